source [file join [file dirname [info script]] .. common.tcl]
source $root/flow/$design/backend.tcl
source $root/flow/figures.tcl

read_db $work/scan.odb
source $root/flow/rc.tcl
set_dont_use $dont_use
read_constraints $root/constraints/$design.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK REGIONS
# The partitions fill the middle of the strip and leave no horizontal layer
# above them, so a tree over the whole die routes its trunks round them and
# loses its balance. The engine and symbol clocks are therefore split into a
# north and a south region, each with a root buffer and a tree of its own
# inside its strip. A buffer at the port drives both roots, the south one
# over the channel nearest to the port.
set partition_boxes [lmap name $partition_instances {[$block findInst $name] getBBox}]
set bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set middle [expr {($bottom + $top) / 2}]
set buffer [$db findMaster $cts_root_buffer]
set step [ord::microns_to_dbu 10]

proc place_buffer {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set region_nets {}
foreach clock $cts_region_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

  set loads {north {} south {}}
  foreach term [$port_net getITerms] {
    set y [[$term getBBox] yMin]
    dict lappend loads [expr {$y >= $middle ? "north" : "south"}] $term
  }

  set port_buffer [odb::dbInst_create $block $buffer ${clock}_root]
  set trunk [odb::dbNet_create $block ${clock}_trunk]
  $trunk setSigType CLOCK
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $trunk
  place_buffer $port_buffer $port_x [expr {[$pin yMin] - 2 * $step}]

  # The south root sits in the channel nearest to the port.
  set channel_x $port_x
  set nearest 1e12
  foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
    set x [expr {([$left xMax] + [$right xMin]) / 2}]
    if {abs($x - $port_x) < $nearest} {
      set nearest [expr {abs($x - $port_x)}]
      set channel_x $x
    }
  }
  foreach region {north south} {
    set region_root [odb::dbInst_create $block $buffer ${clock}_${region}_root]
    set region_net [odb::dbNet_create $block ${clock}_${region}]
    $region_net setSigType CLOCK
    [$region_root findITerm A] connect $trunk
    [$region_root findITerm X] connect $region_net
    foreach term [dict get $loads $region] {
      $term disconnect
      $term connect $region_net
    }
    if {$region eq "north"} {
      place_buffer $region_root $port_x [expr {[$pin yMin] - 3 * $step}]
    } else {
      place_buffer $region_root $channel_x [expr {$bottom - 3 * $step}]
    }
    lappend region_nets $region_net
  }
}

# CLOCK TREE
# The partitions' clock pins are sinks whose insertion delay is the tree
# latency in their timing views, so the top clocks them that much earlier
# than its own flops. Views written before the partition had a tree give no
# usable latency (FLOW_PARTITION_LATENCY none), and the tree then ignores it.
# Every net behind a region root or a clock gate gets a tree of its own.
set latency_option {}
if {[info exists ::env(FLOW_PARTITION_LATENCY)] && $::env(FLOW_PARTITION_LATENCY) eq "none"} {
  set latency_option -no_insertion_delay
}
set tree_nets $region_nets
foreach clock [dict keys $scan_domains] {
  if {$clock ni $cts_region_clocks} {
    lappend tree_nets [[$block findBTerm $clock] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels \
  -repair_clock_nets \
  {*}$latency_option
plain_names

# CLOCK FANOUT
# The tree builder can leave a root with more branches than the fanout
# limit. Its loads are split into groups behind buffers like the driver, so
# every branch below it gains the same stage.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set split 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set split_buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$group]
    set branch [odb::dbNet_create $block [$net getName]_split_$group]
    $branch setSigType CLOCK
    [$split_buffer findITerm A] connect $net
    [$split_buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach term $members {
      lassign [[$term getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / [llength $members]}]
      set y [expr {$y + $load_y / [llength $members]}]
      $term disconnect
      $term connect $branch
    }
    place_buffer $split_buffer $x $y
  }
  incr split
}
puts "clock fanout: $split nets split"

# FAR SINKS
# In the 41.6 um north strip the tree builder left leaf buffers up to 1.47
# mm from registers that they drive (clkbuf_5_6_0_clk_eng_north_regs at x
# 1,607 um for the west sequencer at x 217 to 259 um), and sign-off read
# 344.8 ps of clock slew at 55 sink pins (limit 150 ps); -repair_clock_nets
# did not buffer those wires. Every register or clock gate farther than
# clock_reach from the buffer that drives it moves behind one more buffer at the centre of its group: sinks
# within clock_reach of the westmost far sink of a net form a group. A first
# trial laid repeaters every 200 um on every long clock wire, the trunks
# too: 581 of them put 3.2 ns of skew into clk_eng, so the trunks, whose
# slew sign-off does not count at a sink, keep the builder's wires, and each
# far sink gains the same single stage. The partitions' clock pins are
# left to the next section: a second trial put one buf_4 ahead of two of
# them, which carry about 0.2 pF each, and their clock came 0.6 ns later.
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [ord::microns_to_dbu $clock_reach]
set far_buffer [$db findMaster $clock_far_buffer]
set far_buffers 0
set far_nets 0
set farthest_sink 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} continue
  lassign [term_centre $driver] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal] || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    lassign [term_centre $term] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest_sink [expr {max($farthest_sink, $distance)}]
    if {$distance > $reach} {
      lappend far [list $x $y $term]
    }
  }
  if {![llength $far]} continue
  incr far_nets
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $far] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $reach} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set stage [odb::dbInst_create $block $far_buffer clock_far_$far_buffers]
    set output [odb::dbNet_create $block clock_far_${far_buffers}_net]
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm X] connect $output
    foreach sink $group {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $output
    }
    place_buffer $stage $x $y
    incr far_buffers
  }
}
puts [format "far sinks: %d nets, %d buffers, farthest sink %.1f um from its driver" \
  $far_nets $far_buffers [ord::dbu_to_microns $farthest_sink]]

# PARTITION PIN DRIVERS
# The partition's timing views are written with no driver on its inputs, so
# they assume a sharp edge at every input pin: their setup, hold and clock
# latency are single values with no slew index. At 7e9133a the tree reached
# u_pair_b/clk_eng with 0.94 ns of slew at the slow corner
# (clkbuf_1_1_3_clk_eng_north driving 1.0 pF of wire and two partitions'
# pins), and data inputs came with up to 1.34 ns (a buf_1 behind 0.21 pF).
# Flat timing then read the partition's first clock buffer 0.35 ns slower
# than the views allow, and the two disagreed by up to 0.34 ns at setup and
# 0.14 ns at hold through the partitions' pins. Each partition clock pin
# and each data input therefore gets a driver of its own beside the pin,
# which carries only the pin's load; the long wire ends at the driver's
# input, where the top's own timing counts its slew. Hold repair may still
# put delay cells between a driver and its pin. Two runs kept that net
# from repair (dont_touch): without more, hold repair went back into nets
# that the pins share with the top's own registers (0.82 ns of delay cells
# at the root of the engine reset, 2.8 ns in the FIFO's write enable); with
# an isolation buffer ahead of each driver as well, the ECO left the FIFO's
# paths 2.25 ns short of setup behind long-wire buffers. Both failed in the
# sizing stage (RSZ-0074), so the nets stay free.
proc pin_driver_place {partition_box term master} {
  global outside_dbu
  set pin [$term getBBox]
  if {[$pin yMin] > ([$partition_box yMin] + [$partition_box yMax]) / 2} {
    set y [expr {[$partition_box yMax] + $outside_dbu}]
  } else {
    set y [expr {[$partition_box yMin] - $outside_dbu - [$master getHeight]}]
  }
  return [list [$pin xMin] $y]
}
set outside_dbu [ord::microns_to_dbu [expr {$macro_halo + $antenna_offset}]]
set pin_drivers {clock 0 data 0}
foreach name $partition_instances {
  set partition_inst [$block findInst $name]
  set box [$partition_inst getBBox]
  foreach term [$partition_inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || [$term getSigType] ni {SIGNAL CLOCK}} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "data"}]
    # A pin tied to a constant keeps its tie cell.
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set master [$db findMaster [dict get $partition_pin_driver $kind]]
    set pin_name [[$term getMTerm] getName]
    set driver [odb::dbInst_create $block $master ${name}_[regsub -all {[][]} $pin_name _]_driver]
    set pin_net [odb::dbNet_create $block [$driver getName]_net]
    $pin_net setSigType [$net getSigType]
    [$driver findITerm A] connect $net
    $term disconnect
    $term connect $pin_net
    [$driver findITerm X] connect $pin_net
    place_buffer $driver {*}[pin_driver_place $box $term $master]
    dict incr pin_drivers $kind
  }
}
puts "partition pin drivers: [dict get $pin_drivers clock] clock, [dict get $pin_drivers data] data"

# PARTITION PIN RECEIVERS
# The partition's buf_1 output buffers drove up to 0.22 pF of top wire
# (u_pair_b/rep_valid), whose delay and slew the views read off tables
# sized for the constraints' 20 fF, and the boundary check found the views
# up to 46 ps optimistic there and 83 ps pessimistic at the replica data.
# Each output now ends on a receiver of its own beside the pin.
set receiver_master [$db findMaster $partition_pin_receiver]
set pin_receivers 0
foreach name $partition_instances {
  set partition_inst [$block findInst $name]
  set box [$partition_inst getBBox]
  foreach term [$partition_inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal] || [$term getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin_name [[$term getMTerm] getName]
    set receiver [odb::dbInst_create $block $receiver_master ${name}_[regsub -all {[][]} $pin_name _]_receiver]
    set pin_net [odb::dbNet_create $block [$receiver getName]_net]
    $term disconnect
    $term connect $pin_net
    [$receiver findITerm A] connect $pin_net
    [$receiver findITerm X] connect $net
    place_buffer $receiver {*}[pin_driver_place $box $term $receiver_master]
    incr pin_receivers
  }
}
puts "partition pin receivers: $pin_receivers"
join_fences
detailed_placement -max_displacement $legalise_distance

# PROPAGATED CLOCK
# The port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints $root/constraints/$design.sdc
estimate_parasitics -placement

# REGION BALANCE
# The two regions' trees differ in depth. The earlier region gets buffers
# ahead of its root until the mean arrivals at its registers match.
proc region_means {} {
  global middle block
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set region [expr {[lindex [$inst getLocation] 1] >= $middle ? "north" : "south"}]
      dict lappend sums $clock $region [dict get $corners slow]
    }
  }
  set means {}
  dict for {clock regions} $sums {
    dict for {region values} $regions {
      dict set means $clock $region [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]]
    }
  }
  return $means
}
set means [region_means]
puts "region means before balance: $means"
set balance_file [open $reports/cts_regions.txt w]
puts $balance_file "before $means"
foreach clock $cts_region_clocks {
  set north [dict get $means $clock north]
  set south [dict get $means $clock south]
  set early [expr {$north < $south ? "north" : "south"}]
  set count [expr {round(abs($north - $south) / $cts_stage_delay)}]
  set region_root [$block findInst ${clock}_${early}_root]
  set input [[$region_root findITerm A] getNet]
  lassign [$region_root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set stage [odb::dbInst_create $block $buffer ${clock}_${early}_delay_$index]
    set net [odb::dbNet_create $block ${clock}_${early}_delay_${index}_net]
    $net setSigType CLOCK
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $net
    place_buffer $stage $x $y
    set input $net
  }
  [$region_root findITerm A] disconnect
  [$region_root findITerm A] connect $input
  puts $balance_file "$clock: $count stages ahead of the $early root"
}
join_fences
detailed_placement -max_displacement $legalise_distance
read_constraints $root/constraints/$design.sdc
estimate_parasitics -placement
set means [region_means]
puts "region means after balance: $means"
puts $balance_file "after $means"
close $balance_file
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_checks -scenes slow -path_delay max -from [get_cells $partition_instances] -group_path_count 4 \
  -format full_clock_expanded -digits 3 >> $reports/cts_latency.rpt
report_checks -scenes fast -path_delay min -to [get_cells $partition_instances] -group_path_count 4 \
  -format full_clock_expanded -digits 3 >> $reports/cts_latency.rpt
write_figures cts_tree [dict create clock_far_buffers $far_buffers clock_far_nets $far_nets \
  partition_clock_drivers [dict get $pin_drivers clock] partition_data_drivers [dict get $pin_drivers data] \
  partition_receivers $pin_receivers]

# SYMBOL BUS
# Every bit of the symbol bus runs from a stage register along the north
# strip to the next stage and to its partition's pins, up to 1.3 mm, and one
# such net read 742 fF at sign-off. Each side of the driver gets a repeater
# every bus_repeater_step um out to its farthest load, and every load hangs
# on the last repeater before it.
set repeater_master [$db findMaster $bus_repeater_buffer]
set step_dbu [ord::microns_to_dbu $bus_repeater_step]
set repeaters 0
foreach inst [$block getInsts] {
  if {![llength [lmap pattern $bus_stage_cells {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  lassign [$inst getLocation] driver_x driver_y
  set sides {west {} east {}}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load_x [[$term getBBox] xMin]
    dict lappend sides [expr {$load_x < $driver_x ? "west" : "east"}] [list [expr {abs($load_x - $driver_x)}] $term]
  }
  dict for {side loads} $sides {
    if {![llength $loads]} continue
    set far [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
    set count [expr {$far / $step_dbu}]
    set taps [list $net]
    set sign [expr {$side eq "west" ? -1 : 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set repeater [odb::dbInst_create $block $repeater_master bus_repeater_$repeaters]
      set tap [odb::dbNet_create $block bus_repeater_${repeaters}_net]
      [$repeater findITerm A] connect [lindex $taps end]
      [$repeater findITerm X] connect $tap
      place_buffer $repeater [expr {$driver_x + $sign * $index * $step_dbu}] $driver_y
      lappend taps $tap
      incr repeaters
    }
    foreach load $loads {
      lassign $load distance term
      set tap [lindex $taps [expr {min($distance / $step_dbu, $count)}]]
      if {$tap ne $net} {
        $term disconnect
        $term connect $tap
      }
    }
  }
}
puts "symbol bus: $repeaters repeaters"
join_fences
detailed_placement -max_displacement $legalise_distance

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold
# at the fast one in the same pass.
defer_partition_hold
strengthen_trees $strong_trees $strong_tree_buffer
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
remove_buffer_chains $buffer_chain_limit
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement -max_displacement $legalise_distance

# PARTITION ANTENNAS
# A diode at each partition input, just outside the keep-out beside the pin,
# and one beside each gate that a partition output drives. The placer then
# moves them to the nearest free sites.
set diode [$db findMaster $antenna_cell]
set outside [ord::microns_to_dbu [expr {$macro_halo + $antenna_offset}]]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode partition_antenna_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach name $partition_instances {
  set partition_inst [$block findInst $name]
  set box [$partition_inst getBBox]
  foreach term [$partition_inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ni {SIGNAL CLOCK}} continue
    if {[$term isInputSignal]} {
      set pin [$term getBBox]
      if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $outside}]
      } else {
        set y [expr {[$box yMin] - $outside - [$diode getHeight]}]
      }
      add_diode $net [$pin xMin] $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        add_diode $net {*}[$inst getLocation]
      }
    }
  }
}
puts "partition antennas: $diodes diodes"

# The diodes load long nets that the repair above left at the slew limit,
# among them the test_mode net, which the flow holds constant.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
global_connect
join_fences
detailed_placement -max_displacement $legalise_distance
check_placement -verbose
require_supplies

# A diode far from its pin hangs a long branch on the net.
set farthest 0
foreach inst [$block getInsts] {
  if {![string match partition_antenna_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term getInst] eq $inst} continue
    set box [$term getBBox]
    set nearest [expr {min($nearest, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "partition antennas: farthest %.1f um from a pin of its net" [ord::dbu_to_microns $farthest]]

write_db $work/cts.odb

# FIGURES
estimate_parasitics -placement
write_figures cts [dict create partition_diodes $diodes \
  partition_diode_farthest_um [format %.1f [ord::dbu_to_microns $farthest]]]
