# Replace every functional flop by its scan twin, before placement
source [file join [file dirname [info script]] load.tcl]
source $root/flow/scan_rules.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# odb swaps only masters with the same pins, so each flop is rebuilt under its
# own name. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops replaced by SDFH"

write_db $::env(OUTPUT)
