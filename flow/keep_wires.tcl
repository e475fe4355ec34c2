# A stage that only swaps cell flavours on the routed wires, held to its input
#
# Every cell must keep its place, orientation and footprint, no cell or net
# may come or go, and every net that had a wire must still have it. The
# stage's output is read by the session, its input as a second database.

set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
read_db $stage_out
set block [ord::get_db_block]
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $stage_in
set before [[$before_db getChip] getBlock]

set errors {}
set insts 0
foreach inst [$before getInsts] {
  incr insts
  set name [$inst getName]
  set after [$block findInst $name]
  if {$after eq "NULL"} {
    lappend errors "cell $name removed"
    continue
  }
  set old [$inst getMaster]
  set new [$after getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    lappend errors "cell $name: [$old getName] became [$new getName], of another footprint"
  }
  if {[$inst getLocation] ne [$after getLocation] || [$inst getOrient] ne [$after getOrient]} {
    lappend errors "cell $name moved"
  }
}
if {[llength [$block getInsts]] != $insts} {
  lappend errors "cells: $insts before, [llength [$block getInsts]] after"
}

set nets 0
set wired 0
foreach net [$before getNets] {
  incr nets
  if {[$net getWire] eq "NULL"} continue
  incr wired
  set name [$net getName]
  set after [$block findNet $name]
  if {$after eq "NULL"} {
    lappend errors "net $name removed"
  } elseif {[$after getWire] eq "NULL"} {
    lappend errors "net $name lost its wire"
  }
}
if {[llength [$block getNets]] != $nets} {
  lappend errors "nets: $nets before, [llength [$block getNets]] after"
}

puts "keep_wires: $insts cells, $wired of $nets nets with a wire, $stage_in against $stage_out"
if {[llength $errors] > 0} {
  set footprints [llength [lsearch -all $errors "*of another footprint"]]
  set lost [llength [lsearch -all $errors "*lost its wire"]]
  puts "keep_wires: $footprints cells of another footprint, $lost nets without their wire"
  foreach line [lrange $errors 0 9] { puts "  $line" }
  foreach line [lrange [lsearch -all -inline $errors "*lost its wire"] 0 9] { puts "  $line" }
  error "keep_wires: [llength $errors] changes beyond flavour swaps"
}
puts "keep_wires: every cell in place with its footprint, every wire kept"
