# Views of one corner, the routed database and its parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set corner $::env(IR_CORNER)

source $platform/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _${corner}_] $liberty(slow)] {
  if {![file exists $lib]} {
    error "no $corner Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc constraints/func.sdc
read_spef $::env(IR_SPEF)

# Activity of one window; every pin must get it from the VCD.
proc read_window {file} {
  read_vcd -scope $::env(IR_SCOPE) $file
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated ""
  set unannotated ""
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^vcd\s+(\d+)$} $line -> count]} {
      set annotated $count
    } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
      set unannotated $count
    } elseif {$line ne ""} {
      error "unread annotation line in $file: $line"
    }
  }
  if {$annotated eq "" || $annotated == 0 || $unannotated eq ""} {
    error "no activity annotated from $file"
  }
  return [list $annotated $unannotated]
}

# Windows of the selection table, as dicts by column
proc read_windows {path} {
  set file [open $path]
  set header [split [gets $file] "\t"]
  set windows {}
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "unparsed line in $path: $line"
    }
    set record {}
    foreach key $header value $fields {
      dict set record $key $value
    }
    lappend windows $record
  }
  close $file
  if {[llength $windows] == 0} {
    error "no window in $path"
  }
  return $windows
}
