# Bad input for the bypass column check: one stage 2 register is moved 50 um
# west of its column. Writes $::env(BAD_ODB) from $::env(CHECK_ODB).

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {![string match u_bypass_pipe/u_stage2_gate/* [$inst getName]]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set moved [$iterm getInst]
      break
    }
  }
}
if {$moved eq ""} {
  error "no stage 2 register found"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 50 * [$block getDbUnitsPerMicron]}] $y
puts "moved [$moved getName] 50 um west"
write_db $::env(BAD_ODB)
