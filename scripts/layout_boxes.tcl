# Instance boxes of a database, for the layout picture
# Database: $::env(PICTURE_ODB); boxes: $::env(PICTURE_BOXES)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set unit [lindex [split [$inst getName] /] 0]
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
