source [file join [file dirname [info script]] .. common.tcl]

# NETLIST
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
source $root/flow/rc.tcl
set_dont_use $dont_use

read_constraints $root/constraints/$design.sdc
require_constrained $reports/floorplan_check_setup.txt
repair_ties
remove_abc_buffers

# DIE AND CORE
set master [[ord::get_db] findMaster $partition]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set count [llength $partition_instances]
lassign $core_offset offset_x offset_y
set core_width [expr {$west_end + $count * $width + ($count - 1) * $channel}]
set core_height [expr {$south_strip + $height + $north_strip}]
set core_area [list $offset_x $offset_y [expr {$offset_x + $core_width}] [expr {$offset_y + $core_height}]]
set die_area [list 0 0 [expr {$core_width + 2 * $offset_x}] [expr {$core_height + 2 * $offset_y}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_cell_tracks

# PARTITIONS
set block [ord::get_db_block]
set x [expr {$offset_x + $west_end}]
set y [expr {$offset_y + $south_strip}]
foreach name $partition_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
    error "$name is not an instance of $partition"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}
require_legal_macros

# KEEP-OUTS
# The channels are the only way between the north and the south strip below
# TopMetal2, so the keep-out fills them across and they keep no rows. With
# rows there, 183 cells went in, the engine reset synchroniser among them,
# and a net from one of them to the south strip took 4.8 mm of route for
# 0.38 mm of span (0.63 pF, 1.7 ns). The cutter takes the keep-out of each
# instance, so the channel's width is set there.
set halo [ord::microns_to_dbu $macro_halo]
set channel_halo [ord::microns_to_dbu [expr {$channel / 2}]]
foreach name $partition_instances {
  odb::dbBox_create [$block findInst $name] $channel_halo $halo $channel_halo $halo
}
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $macro_halo

# REGISTER BLOCK
# The register port and register file are fenced into the west end. Left to
# the placer, they sat under partitions a and b, at the centre of the
# settings and status that they exchange with all four pairs, and took room
# from the replica buffers there. Their pipes to the pairs are staged on the
# way, so the distance costs no cycle.
set first [[$block findInst [lindex $partition_instances 0]] getBBox]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block register_block]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$first xMin] - $channel_halo}] [$core yMax]
set group [odb::dbGroup_create $region register_block]
set members 0
foreach inst [$block getInsts] {
  foreach module $register_modules {
    if {[string match $module/* [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "register block fence holds $members cells"

# PIN FIELDS
# Soft blockages bind only the global placer, so the diodes and buffers that
# come later can still use these rows.
set margin [ord::microns_to_dbu $pin_field_margin]
foreach name $partition_instances {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach edge {south north} {
    set xs {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$term getBBox]
      if {($edge eq "south" && [$pin yMin] == [$box yMin]) || ($edge eq "north" && [$pin yMax] == [$box yMax])} {
        lappend xs [$pin xMin] [$pin xMax]
      }
    }
    if {![llength $xs]} continue
    set depth [ord::microns_to_dbu [dict get $pin_field_depth $edge]]
    if {$edge eq "south"} {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + $depth}]
    }
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  }
}

# PINS
source $root/flow/frozen_pins.tcl
place_frozen_pins $root/flow/$design/pins_1.0.def

write_db $work/floorplan.odb
