# Clock drivers sized for the routed wires. The tree was built and sized on
# placement estimates; routed, some clock nets run long (run flow_19: a
# BUFx3 on the hop ingest's tap chain drove 22.8 fF with 104.6 ps of slew at
# SS, and its registers came 93 ps late). A clock net whose worst load slew
# at the slow corner is over eco(clock_slew) gets the largest driver of its
# kind and flavour: BUFx16f for a buffer, ICGx5 for a gate. Its pins stay,
# so its extracted parasitics hold; the upstream net sees a larger input,
# so the query runs again until no driver changes.
proc size_clock_drivers {limit} {
  set sized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set swaps {}
    foreach dbnet [sta::find_all_clk_nets] {
      set net [get_nets -quiet [$dbnet getName]]
      if {$net eq ""} continue
      set worst 0.0
      set driver ""
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
          continue
        }
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $pin $property]
          if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
      }
      if {$driver eq "" || $worst <= $limit} continue
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> vt]} {
        set target BUFx16f_ASAP7_75t_$vt
      } elseif {[regexp {^ICGx[0-9]+_ASAP7_75t_(\w+)$} $master -> vt]} {
        set target ICGx5_ASAP7_75t_$vt
      } else {
        continue
      }
      if {$target eq $master} continue
      set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
      if {$lib_cell eq ""} continue
      lappend swaps $cell $lib_cell
    }
    if {[llength $swaps] == 0} break
    foreach {cell lib_cell} $swaps {
      replace_cell $cell $lib_cell
      incr sized
    }
  }
  return $sized
}
