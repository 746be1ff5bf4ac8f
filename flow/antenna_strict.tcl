source [file join [file dirname [info script]] common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl
source $root/flow/detailed_route.tcl
set started [clock seconds]

# FLOW_ANTENNA_WORK puts the source database, the reports and the result in
# another folder, so that a trial leaves the level's own folder alone.
if {[info exists ::env(FLOW_ANTENNA_WORK)]} {
  set work [file normalize $::env(FLOW_ANTENNA_WORK)]
  set reports $work/reports
  file mkdir $reports
}
set gates_file [file normalize $::env(FLOW_ANTENNA_GATES)]
# FLOW_ANTENNA_SOURCE names the routed database, sized.odb unless given.
set source sized
if {[info exists ::env(FLOW_ANTENNA_SOURCE)]} {
  set source $::env(FLOW_ANTENNA_SOURCE)
}

read_db $work/$source.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FLAGGED GATES
# One gate pin a line (instance, pin, then the checker's net, ratio and
# place). Names keep their escapes, so lines are split on spaces and never
# read as Tcl lists.
set block [ord::get_db_block]
set gates {}
set file [open $gates_file]
foreach line [split [read $file] \n] {
  set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] {}]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
  lassign $fields name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $source.odb, from $gates_file"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || ![$term isInputSignal] || [$term getNet] eq "NULL"} {
    error "$name/$pin is no connected input of [[$inst getMaster] getName]"
  }
  lappend gates $term
}
close $file
puts "antenna_strict: [llength $gates] gate pins from $gates_file"

# NO FLAGGED GATES
if {![llength $gates]} {
  file copy -force $work/$source.odb $work/antenna_strict.odb
  write_figures antenna_strict [dict create strict_gates 0 strict_diodes 0]
  exit
}

# DIODES
# Each diode takes a site in the rows beside the gate's cell, with its pin
# under a Metal2 track that also crosses the gate pin, so that one Metal2
# run can join them before any higher layer does. A free gap within 20 um
# is taken first. Next to a macro's pins the rows are full, so failing that
# the nearest row's slot is cleared: the cells on it are the only ones that
# the legaliser may move.
remove_fillers
set state [layout_state]
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
set track_pitch [ord::microns_to_dbu 0.48]
set search [ord::microns_to_dbu 20.0]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}

# Site, orientation and the cells in the way, for the nearest slot whose
# blockers are all movable, the fewest first. Rows further than the third
# nearest are taken only when free.
proc diode_slot {pin nearby} {
  global block diode_width track_pitch search
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $search && [$box xMin] <= [$pin xMin] && [$box xMax] >= [$pin xMax]} {
      lappend rows [list $distance $row]
    }
  }
  set best {}
  set rank 0
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {([$pin xMin] + $track_pitch - 1) / $track_pitch * $track_pitch}]
    set last [$pin xMax]
    if {$first > $last} {
      set first [expr {([$pin xMin] + [$pin xMax]) / 2 / $track_pitch * $track_pitch}]
      set last [expr {$first + $track_pitch}]
    }
    for {set track $first} {$track <= $last} {incr track $track_pitch} {
      foreach left [list [expr {$track - $track_pitch}] [expr {$track - 2 * $track_pitch}]] {
        set right [expr {$left + $diode_width}]
        if {($left - [$box xMin]) % $site || $left < [$box xMin] || $right > [$box xMax]} continue
        set blockers {}
        set movable 1
        foreach other $nearby {
          lassign $other x0 y0 x1 y1 inst
          if {$x0 < $right && $left < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            lappend blockers $inst
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
                [string match antenna_strict_* [$inst getName]]} {
              set movable 0
            }
          }
        }
        if {![llength $blockers]} {
          return [list $left [$box yMin] [$row getOrient] {}]
        }
        if {$movable && $rank < 3 && (![llength $best] || [llength $blockers] < [llength [lindex $best 3]])} {
          set best [list $left [$box yMin] [$row getOrient] $blockers]
        }
      }
    }
    incr rank
  }
  return $best
}

set diodes {}
set moving {}
foreach term $gates {
  set inst [$term getInst]
  set pin [$term getBBox]
  set nearby {}
  foreach entry $occupied {
    lassign $entry x0 y0 x1 y1
    if {$x1 > [$pin xMin] - $search && $x0 < [$pin xMax] + $search &&
        $y1 > [$pin yMin] - 2 * $search && $y0 < [$pin yMax] + 2 * $search} {
      lappend nearby $entry
    }
  }
  set diode [odb::dbInst_create $block $diode_master antenna_strict_[expr {[llength $diodes] / 2}]]
  set slot [diode_slot $pin $nearby]
  if {[llength $slot]} {
    lassign $slot x y orient blockers
    $diode setOrient $orient
    $diode setLocation $x $y
    lappend moving {*}$blockers
  } else {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $diode setLocation $x $y
    lappend moving $diode
    puts "antenna_strict: no site for the diode of [$inst getName]/[[$term getMTerm] getName], the legaliser places it"
  }
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  set box [$diode getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $diode]
  lappend diodes $diode $term
}

# LEGALISE
set moving [lsort -unique $moving]
puts "antenna_strict: [llength $moving] cells to move for the diodes"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
join_fences
set failed [catch detailed_placement message]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error $message
}
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach {diode term} $diodes {
  set pin [$term getBBox]
  set cell [$diode getBBox]
  set distance [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2) +
    abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
  puts [format "antenna_strict: %s at %s/%s, %.2f um away, net %s" [$diode getName] \
    [[$term getInst] getName] [[$term getMTerm] getName] [ord::dbu_to_microns $distance] [[$term getNet] getName]]
}

# REROUTE
# The gates' nets lose all their wires, so that the router joins each
# diode from a new guide rather than tapping it onto an old trunk.
set destroyed [destroy_wires [changed_nets $state]]
global_route -end_incremental
puts "antenna_strict: wires of $destroyed nets routed again"
route_in_detail antenna_strict

# Nets of the displaced cells are routed anew and can break the kit's own
# antenna rule, which the flow's rounds then repair.
set round 0
while {[check_antennas] > 0 && $round < $antenna_route_rounds} {
  antenna_round antenna_strict
  incr round
}
set violations [router_violations antenna_strict]
if {$violations} {
  error "detailed routing left $violations violations, see $reports/antenna_strict_drc.rpt"
}
set antennas [check_antennas -report_file $reports/antenna_strict_antennas.rpt]
write_db $work/antenna_strict.odb
write_figures antenna_strict [dict create \
  strict_gates [llength $gates] \
  strict_diodes [expr {[llength $diodes] / 2}] \
  nets_rerouted $destroyed \
  router_violations $violations \
  antenna_nets $antennas \
  antenna_rounds $round \
  stage_minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]]
