# The lane's final database with input A of spare_g00_4_nand2x1 off its tie net
read_db $::env(BUILD_DIR)/6_final.odb
set inst [[ord::get_db_block] findInst spare_g00_4_nand2x1]
if {$inst eq "NULL"} {
  error "spare_g00_4_nand2x1 not found"
}

# The database changes no connection of a dont_touch cell or net, so both flags are lifted and set again.
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(OUTPUT)
