# The detailed router's report of the violations that it left, read back:
# a stage fails on any violation, on a line that it cannot parse, or on a
# count that differs from the router's own.
proc read_router_report {file} {
  if {![file exists $file]} { error "router report: no report $file" }
  set f [open $file]
  set text [read $f]
  close $f
  set result {}
  set entry {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $entry] && [lindex $entry 1] eq ""} { error "router report: incomplete entry $entry" }
      if {[llength $entry]} { lappend result $entry }
      set entry [list $type {} {} {}]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources] && [llength $entry] == 4} {
      lset entry 3 $sources
    } elseif {[regexp {^bbox = (\(.*\)) on Layer (\S+)$} $line -> box layer] && [llength $entry] == 4} {
      lset entry 1 $layer
      lset entry 2 $box
    } else {
      error "router report: unparsed line in $file: $line"
    }
  }
  if {[llength $entry]} {
    if {[lindex $entry 1] eq ""} { error "router report: incomplete entry $entry" }
    lappend result $entry
  }
  return $result
}

proc check_router_report {file count} {
  set violations [read_router_report $file]
  foreach violation $violations {
    puts "router report: left: [join $violation { | }]"
  }
  if {[llength $violations] != $count} {
    error "router report: $file lists [llength $violations] violations, the router counted $count"
  }
  if {[llength $violations]} { error "router report: [llength $violations] violations left" }
  puts "router report: no violation in $file"
}
