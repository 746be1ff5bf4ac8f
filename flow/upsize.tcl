# DESIGN-RULE FIGURES AND UPSIZING
# Shared by the ECO, which sizes on estimates for the nets it changes, and
# the sizing stage after it, which sizes on the ECO's extracted wires.

proc electrical_figures {} {
  return [dict create \
    max_slew_violations [sta::max_slew_violation_count] \
    max_cap_violations [sta::max_capacitance_violation_count] \
    setup_endpoints_failing [sta::endpoint_violation_count max] \
    hold_endpoints_failing [sta::endpoint_violation_count min]]
}

# Drivers that repair_design leaves within 5% of a slew or capacitance
# limit take the next drive strength of their cell: it left two half-sum
# registers at 310 fF and one SRAM data input at 0.60 ns, on nets with one
# long wire, and sign-off read one more at 303 fF where the flow read 300.
proc upsize_rule_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_count 200
  set log [utl::teeStringEnd]
  set drivers {}
  foreach {line name limit slack} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $log] {
    if {$slack >= 0.05 * $limit} continue
    set slash [string last / $name]
    set pin [get_pins "[string map {[ \\[ ] \\]} [string range $name 0 $slash-1]][string range $name $slash end]"]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  set upsized 0
  foreach inst $drivers {
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family strength]} continue
    foreach stronger {2 4 8 16} {
      set master [[ord::get_db] findMaster $family$stronger]
      if {$stronger > $strength && $master ne "NULL"} {
        puts "upsize_rule_violators: [$inst getName] to [$master getName]"
        $inst swapMaster $master
        incr upsized
        break
      }
    }
  }
  puts "upsize_rule_violators: $upsized of [llength $drivers] drivers upsized"
  return $upsized
}
