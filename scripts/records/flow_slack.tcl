source [file join [file dirname [info script]] .. .. flow common.tcl]
source $root/flow/parasitics.tcl

# The final database with its extracted wires, timed as sign-off's
# functional mode holds scan_en and test_mode: the flow leaves them free, so
# their setup checks at the clock gates' test enables are left out here.
read_db $work/final.odb
source $root/flow/rc.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
read_parasitics final
set_false_path -setup -from [get_ports {scan_en test_mode}]
# At the top the data inputs are held to sign-off's fast-corner reference
# registers too, as the port-hold stage holds them.
if {[file exists $root/flow/$design/references.tcl]} {
  source $root/flow/$design/references.tcl
  add_fast_references
}

set file [open $reports/final_slack.txt w]
foreach scene {slow fast} {
  foreach {check min_max} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
    puts $file [format "%s_wns_%s_ns %.3f" $check $scene $slack]
  }
}
close $file
