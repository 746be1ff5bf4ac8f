set report $::env(FLAT_REPORT)

source [file join [file dirname [info script]] design.tcl]

# REPORT
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set boundary [get_pins -quiet -of_objects $partitions]
set file [open $report w]
puts $file "corner $corner, $check, mode func"
puts $file "partitions [join [lmap partition $partitions {get_full_name $partition}]]"
puts $file ""
puts $file "annotation: every loaded driver annotated, $loadless drivers without load"
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts $file "port budgets of [join [split $chosen ,] " from "]"
}
close $file

report_worst_slack -$side -digits 4 >> $report
report_tns -$side -digits 4 >> $report
report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
set file [open $report a]
puts $file "\nWorst paths through the partitions' pins"
close $file
report_checks -path_delay $side -through $boundary -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report

set file [open $report a]
puts $file "end of report"
close $file
