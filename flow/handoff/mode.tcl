source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/handoff/header.tcl

# Sign-off names the mode in SIGNOFF_MODE, and the constraints then hold
# scan_en and test_mode at that mode's values.
set mode $::env(SIGNOFF_MODE)
set database $work/final.odb
set handoff $::env(HANDOFF_DIR)/$design
file mkdir $handoff

read_db $database
source $root/flow/rc.tcl
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc

# CONSTRAINTS
set sdc $handoff/${design}_$mode.sdc
write_sdc -no_timestamp $sdc
write_header $sdc [header_lines [info script] $database "mode $mode, constraints/$design.sdc as sign-off reads it"]
