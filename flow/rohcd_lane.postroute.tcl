# rohcd_lane post-route settings

# Lower the older SRAM by four M4 tracks into its halo
# Abutting the current SRAM, it left the current SRAM's rd_out[0] pin 48 nm from its M4 obstruction, where a wide
# shape needs 72 nm (runs 11 and 14).
set macro_moves {fakeram_256x64 0 -0.192}

# SLVT swaps after the route
# The full re-route of the eco stage cost 32.7 ps of setup (run 14). Swap until every path has the margin at SS, and keep
# no swap that leaves its cell under the hold floor at FF.
set swap_setup_margin 20
set swap_rounds 6
set swap_hold_floor 5

# No slew swaps, since the lane meets the slew limit (run 21)
set slew_swap 0

# No hold swaps, since the lane meets hold after its ECO (run 21)
set hold_swap_rounds 0
