# rohcd trim settings: flavour swaps on the post-route patch's layout, which move no wire

# The post-route stage's swaps, with the same margins
source $flow_dir/rohcd.postroute.tcl

# Hold swaps on paths short at SS as well as at FF: after the patch's route, one scan path missed hold at SS by
# 0.5 ps (run 34)
set hold_swap_scenes {ss ff}

# Macro clock chains to SLVT while a macro's pins miss this hold margin (ps), kept where they leave the macro's pins
# this setup slack at SS
set macro_clock_swap 1
set macro_clock_hold_margin 3
set macro_clock_setup_floor 20

# Drivers of clock pins over this slew at SS (ps) to SLVT, kept where each register on the net keeps the hold floor
# and this setup slack at SS, or what it had. Sign-off limits the slew at clock pins to 60 ps at TT, and the wire-set
# pins of run 34 read about the same at FF and TT.
set clock_slew_swap_limit 56
set clock_slew_setup_floor 10
