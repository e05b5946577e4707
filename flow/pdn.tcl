# Power grid: M1/M2 rails, M5/M6 straps to the SRAMs' M4 power, M7 to M9 mesh
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-out
# pdngen cuts its straps at routing obstructions, so M6 and M7 get one over
# the keep-out while the grid is built, and lose it again afterwards.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set grid_fences {}
foreach layer {M6 M7} {
  lappend grid_fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
}

set core [$block getCoreArea]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
# M7 carries almost no signal wires, so it takes dense straps. The deck
# allows no M7 line wider than 0.64 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 2.0

# M8 and M9 are as dense as the deck's 1 um spacing of wide metal allows,
# since the drop is judged from the bumps alone. M9 pairs repeat every 50/9 um,
# so that a VDD strap lies under each VDD bump (x = 25 um and every 50 um)
# and a VSS strap under each VSS bump halfway between.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
set core_x [expr {double([$core xMin]) / $dbu}]
set m9_pitch [expr {50.0 / 9}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width 1.75 -spacing [expr {$m9_pitch / 2 - 1.75}] \
  -pitch $m9_pitch -offset [expr {25 - $core_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays above M6 break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM power on M4, reached from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach obstruction $grid_fences {
  odb::dbObstruction_destroy $obstruction
}

write_db $::env(OUTPUT)
