source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/partition_lef.tcl
source $root/flow/handoff/header.tcl

set database $work/final.odb
set handoff $::env(HANDOFF_DIR)/$design
file mkdir $handoff

read_db $database
set block [ord::get_db_block]

# NETLISTS
# The physical netlist holds every cell of the layout with its supply pins.
# The simulation netlist leaves out the cells that carry no logic, found by
# their LEF class: fill and decap (CORE SPACER), antenna diodes, well taps
# and end caps.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    dict incr physical_only [$master getName]
  }
}
set physical $handoff/${design}_physical.v
write_verilog -include_pwr_gnd $physical
write_header $physical [header_lines [info script] $database "every cell of the layout, supply pins included"]

set simulation $handoff/${design}_sim.v
write_verilog -remove_cells [dict keys $physical_only] $simulation
set removed [join [lmap {name count} $physical_only {format "%s %d" $name $count}] ", "]
write_header $simulation [header_lines [info script] $database "without physical-only cells: $removed"]

# ABSTRACT
# The partition's abstract is the routed view that the top's sign-off
# reads. The top's own is written by the same procedure.
set lef $handoff/$design.lef
if {$design eq "cx_pair"} {
  set view $work/views/$design.lef
  copy_with_header $view $lef [list \
    "Copied with [relative_path [info script]] from [relative_path $view]," \
    "which flow/views.tcl wrote [source_line $database]"]
} else {
  write_partition_lef $lef
  write_header $lef [header_lines [info script] $database "abstract by write_partition_lef of flow/partition_lef.tcl"]
}

# SPARE CELLS
# Every spare with its place and orientation, and for a spare flop the net
# of its clock pin, for a metal-only ECO.
set spare_list $handoff/${design}_spares.csv
set channel [open $spare_list w]
puts $channel "instance,cell,x_um,y_um,orientation,clock_net"
set spare_count 0
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  lassign $inst name inst
  if {![string match spare_* $name]} continue
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%.2f,%.2f,%s,%s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $clock]
  incr spare_count
}
close $channel
if {!$spare_count} {
  error "no spare cell in $database"
}
write_header $spare_list [header_lines [info script] $database "$spare_count spare cells, lower left corners in um"]

# LAYOUT
# The GDS is a byte copy of the streamed layout, so it carries no header.
# The manifest names its source.
file copy -force $work/final.gds $handoff/$design.gds
