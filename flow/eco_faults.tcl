# FAULT REPORTS OF THE ECO STAGE
# The router's reports and the database give a bracketed net name with escapes (select_b\[14\]). A fault's sources
# are therefore taken as the words of its line, not as a Tcl list, which would drop the escapes, and names are
# given without them.
proc eco_plain_name {name} {
  return [string map [list \\ ""] $name]
}

# Each fault as {nets x1 y1 x2 y2 layer}, with the plain names of the nets that it names
proc eco_faults {text} {
  set faults {}
  set pattern {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\) on Layer (\S+)}
  foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach word [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $word -> name]} { lappend nets [eco_plain_name $name] }
    }
    lappend faults [list $nets $x1 $y1 $x2 $y2 $layer]
  }
  return $faults
}

# ROUTER SESSIONS
# The router's messages go to a log of the session, which is printed after it, and its last violation count is
# returned.
proc eco_detailed_route {route_log args} {
  utl::redirectFileBegin $route_log
  set failed [catch { detailed_route {*}$args } message]
  utl::redirectFileEnd
  set handle [open $route_log]
  set route_text [read $handle]
  close $handle
  puts -nonewline $route_text
  if {$failed} { utl::error FLW 93 "detailed routing failed: $message" }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_text]
  if {![llength $counts]} { utl::error FLW 94 "the router printed no violation count, see $route_log" }
  return [lindex $counts end]
}
