# Options of the place-and-route tool's own, which the layout scripts add to the stock commands

# The tree builder spends skew on slack unless a limit bounds it, and sign-off holds the registers
# on port paths within 30 ps of the mean arrival.
set tree_options [list -max_skew $clock_max_skew]

# Setup repair with cells kept for it alone changes only the cells of failing paths. Without this option,
# repair at placement sizes every cell together, most of them on paths that meet.
set repair_only_options [list -few_cells]
