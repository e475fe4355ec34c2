# Liberty view of one corner, and the block's own port figures at that corner

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Libraries of the corner
# The flow lists SS and FF; TT takes the same files under the TT tag.
set corner_libs [string map [list _SS_ _${corner}_] $liberty(slow)]
foreach lib $corner_libs {
  if {![file exists $lib]} { error "no $corner library $lib" }
  read_liberty $lib
}

# Constraints and parasitics
# The views SDC has no driving cell, output load or derate. write_timing_model
# counts a port's driving cell and the output load into every arc, and it
# leaves the derates out.
set ::clock_tree_built 1
read_sdc $views/work/sdc/func.sdc
read_spef $views/spef/${design}_$corner.spef

# Timing model
set raw $views/work/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw

# The model's area is the cell area, written without its semicolon. The view
# gets the outline instead, as in the abstract LEF.
set area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]]
set in [open $raw]
set text [read $in]
close $in
if {[regsub -line {^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$} $text "\\1area : $area;" text] != 1} {
  error "no area line in $raw"
}
# Output pins get no capacitance of their own. The arcs are written with
# the block's extracted parasitics, which hold each port's wire, so the
# wire's capacitance that write_timing_model also gives the pin counts it a
# second time at the top (run flow_21 after its ECO: 152 byp_out_data
# clock-to-output figures up to 1.989% late at SS, 3 outside 1% with no pin
# capacitance). This holds while every port wire is short, which the ECO
# ensures by buffering each output port whose driver lies far from its pin
# (flow/port_buffers.tcl); the read-back fails on a port where it does not.
set zeroed [regsub -all {(direction : output;\n\s*capacitance : )[0-9.]+;} $text {\10.0000;} text]
if {$zeroed == 0} { error "no output pin capacitance in $raw" }
file mkdir $views/lib
set out [open $views/lib/${design}_$corner.lib w]
puts -nonewline $out $text
close $out

# Block figures at the port load
# Inputs: the worst setup and hold constraint at each capture clock, as the
# data delay from the port against the clock delay to the capturing pin.
# Outputs: the latest and the earliest arrival at the port from the clock
# port's edge.
read_sdc $views/work/sdc/load.sdc

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc record {port check clock value pin} {
  upvar #0 figures figures
  set key [list $check $clock]
  set earlier [expr {$check eq "early_clock_to_output"}]
  if {![dict exists $figures $port $key] || ($earlier ? $value < [lindex [dict get $figures $port $key] 0] \
      : $value > [lindex [dict get $figures $port $key] 0])} {
    dict set figures $port $key [list $value $pin]
  }
}

proc input_figures {port} {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 2]
    foreach end $ends {
      if {[$end is_output_delay]} { error "[get_full_name $port] reaches an output port" }
      set clock [$end target_clk]
      if {$clock eq "NULL" || $clock eq ""} continue
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
      record [get_full_name $port] $check [get_name $clock] $value [get_full_name [$end pin]]
    }
  }
}

proc output_figures {port} {
  foreach {side check} {max clock_to_output min early_clock_to_output} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4]
    foreach end $ends {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} continue
      set points [get_property $end points]
      record [get_full_name $port] $check [get_name $clock] \
        [get_property [lindex $points end] arrival] [get_full_name [get_property $end startpoint]]
    }
  }
}

set figures {}
foreach port [all_inputs -no_clocks] {
  input_figures $port
}
foreach port [all_outputs] {
  output_figures $port
}

file mkdir $views/reports
set out [open $views/reports/ports_$corner.rpt w]
puts $out "# $design at $corner, ps: port, check, clock, figure, worst pin"
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  if {![dict exists $figures $port]} {
    puts $out "$port none"
    continue
  }
  dict for {key found} [dict get $figures $port] {
    puts $out [format "%s %s %s %.5f %s" $port {*}$key {*}$found]
  }
}
close $out

report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 1 -format full_clock_expanded \
  -digits 3 > $views/reports/ports_$corner.paths
report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $views/reports/ports_$corner.paths
report_checks -path_delay max -to [all_outputs] -group_path_count 1 -format full_clock_expanded \
  -digits 3 >> $views/reports/ports_$corner.paths
