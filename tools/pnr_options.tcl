# Options of the place-and-route tool's own, which the layout scripts add to the stock commands

# The tree builder spends skew on slack unless a limit bounds it, and sign-off holds the registers
# on port paths within 30 ps of the mean arrival.
set tree_options [list -max_skew $clock_max_skew]
