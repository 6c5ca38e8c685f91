# The lane's final database with spare_g00_4_nand2x1 one site east of its place
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set inst [$block findInst spare_g00_4_nand2x1]
if {$inst eq "NULL"} {
  error "spare_g00_4_nand2x1 not found"
}

# The database moves no FIRM or dont_touch cell, so both are lifted for the move and set again.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site}] $y
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
write_db $::env(OUTPUT)
