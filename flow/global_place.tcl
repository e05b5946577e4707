# Timing-driven global placement in the main mode
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)
read_constraints
set_dont_use $dont_use
# The clock mux is built from named SLVT cells that no tool may resize or swap.
set_dont_touch [get_cells -hierarchical *u_clock_mux/*]

# The channels and the strip below the SRAMs hold the background engine, and
# the rest of the core holds the correction filter at about 40% density, so
# the target is a little above that.
# CI places without the timing-driven passes, which take 14 of the stage's
# 15 minutes and only resize and buffer; its checks don't judge slack.
set modes {-routability_driven}
if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN)} {
  lappend modes -timing_driven
}
global_placement {*}$modes -density 0.55 -pad_left 1 -pad_right 1

# new buffers and resized cells need their supply pins connected
global_connect

write_db $::env(OUTPUT)
