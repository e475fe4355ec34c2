# Worst setup slack of the SRAM paths at the slow corner, by store: the read
# from the macro through select to the capturing flop, and the address, data
# and enable into the macro. Appended to $report.

set out [open $report a]
set macros [get_cells -hierarchical * -filter "ref_name == $sram_master"]
foreach {store pattern} {hop *g_hop* aperture *g_aperture*} {
  set store_macros {}
  foreach macro $macros {
    if {[string match $pattern [get_full_name $macro]]} {
      lappend store_macros $macro
    }
  }
  if {[llength $store_macros] == 0} {
    error "no $store SRAM"
  }
  foreach {direction label} {-from "read, macro to flop" -to "macro inputs"} {
    set paths [find_timing_paths -path_delay max -scenes slow $direction $store_macros -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed path $direction the $store SRAMs"
    }
    set path [lindex $paths 0]
    puts $out [format "%s SRAM %s: worst setup slack %.1f ps (%s to %s)" $store $label \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
