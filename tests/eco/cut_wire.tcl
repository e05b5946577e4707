# Takes the wires off one signal net of a routed database, so that the ECO
# round has a net to route even where timing needs no repair.
read_db $::env(INPUT)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
    odb::dbWire_destroy [$net getWire]
    puts "cut_wire: [$net getName]"
    break
  }
}
write_db $::env(OUTPUT)
