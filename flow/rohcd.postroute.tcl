# rohcd post-route settings

# The top moves no macro, so its own detailed route is kept
set macro_moves {}

# SLVT swaps after the route
# The top's route is kept whole, so a swap is its only repair that moves no wire. Swap until every path has the margin
# at SS, and keep no swap that leaves its cell under the hold floor at FF.
set swap_setup_margin 10
set swap_rounds 6
set swap_hold_floor 5

# Drivers of pins over the slew limit at SS to SLVT, since the top keeps its route whole
set slew_swap 1

# Hold swaps to a slower flavour on paths short of the margin at FF, kept only where setup keeps its floor at SS
set hold_swap_margin 0
set hold_swap_rounds 4
set hold_swap_setup_floor 20
