# rbc_lane settings of revision D, the 800 ps grade, read after the layout settings

# Repair aims 20 ps past the clock. Release 1.0's 50 ps kept room for the overflow change, which
# revision D carries in its sources.
set setup_margin 20

# The fill takes cells of each threshold flavour, since rows that hold SLVT cells need SLVT fill.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Setup repair runs once, with SLVT on the failing paths alone. The lane meets 800 ps after placement
# but for five scan sums within the margin. The repair pass without SLVT that the other levels run
# resized 2,701 cells there and 1,674 after the tree, and left 5.0 ps after the tree against 29.9 ps.
set repair_before_slvt 0
