# Well taps and row ends
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)

# Rows within 2 um of an SRAM are cut, so that no sliver row is left beside it.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(OUTPUT)
