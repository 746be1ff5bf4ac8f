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
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_cell_tracks

# MACROS
# Macro k holds lanes 2k and 2k+1, and its instance name carries k, so the
# dictionary order of the names is the order from north to south.
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set found [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
if {[llength $macros] != $sram_count} {
  error "found [llength $macros] instances of $sram_master, expected $sram_count"
}

lassign $core_area core_left core_bottom core_right core_top
set height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set middle [expr {($core_bottom + $core_top) / 2.0}]

# Pins face the bands: 0 and 1 face each other across the upper band, 2 and
# 3 across the lower band, and 1 and 2 sit back to back.
set rows [list \
  [list R0 [expr {$core_top - $height}]] \
  [list MX [expr {$middle + $macro_gap / 2.0}]] \
  [list R0 [expr {$middle - $macro_gap / 2.0 - $height}]] \
  [list MX $core_bottom]]

foreach inst $macros row $rows {
  lassign $row orientation y
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
require_legal_macros

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# FENCES
# Lanes 0 to 3 fill the upper band and lanes 4 to 7 the lower one, so that no
# net of the array has to cross the macros, which block Metal1 to Metal4. A
# strip along each macro's pin edge stays outside the fences for the row
# register and the update, which follow their macro's pins. The east column
# is left to the placer: the north pins draw the symbol history to its upper
# half and the south pins the accumulators to its lower half.
proc fence {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name holds $count cells"
}

set band_right [expr {$core_left + [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]] + $macro_halo}]
set margin [expr {$macro_halo + $pin_strip}]
lassign [lmap inst $macros {ord::dbu_to_microns [[$inst getBBox] yMin]}] bottom0 bottom1 bottom2 bottom3
lassign [lmap inst $macros {ord::dbu_to_microns [[$inst getBBox] yMax]}] top0 top1 top2 top3

fence upper [list [list $core_left [expr {$top1 + $margin}] $band_right [expr {$bottom0 - $margin}]]] u_upper
fence lower [list [list $core_left [expr {$top3 + $margin}] $band_right [expr {$bottom2 - $margin}]]] u_lower

# JUNCTION
# Every net between the upper band and the south half of the column passes
# the east end of the middle macros, beside macro 1's row register, and the
# global router overflowed there. The column's first 60 um beside those
# macros and their pin strips hold no cells, which leaves their tracks to
# those nets.
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $band_right] [ord::microns_to_dbu [expr {$bottom2 - $margin}]] \
  [ord::microns_to_dbu [expr {$band_right + $junction_width}]] [ord::microns_to_dbu [expr {$top1 + $margin}]]

# PINS
source $root/flow/frozen_pins.tcl
place_frozen_pins $root/flow/$design/pins_1.0.def

write_db $work/floorplan.odb
