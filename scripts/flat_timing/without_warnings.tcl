# Warnings while the design and its constraints are read stop the run,
# because each one is a name that matched nothing or a file read in part.
proc without_warnings {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    puts "FAIL $label: $message"
    exit 1
  }
  set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning|Error).*$} $log]
  if {[llength $warnings]} {
    puts "FAIL $label gave [llength $warnings] warning(s), first: [lindex $warnings 0]"
    exit 1
  }
}
