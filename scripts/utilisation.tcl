set root [file normalize [file join [file dirname [info script]] ..]]
set work $root/build/util
file mkdir $work
set passed 0
set failed 0

proc judge {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "utilisation: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc percent {value} {
  return [format %.1f [expr {100.0 * $value}]]
}

# TARGETS
set sram_master RM_IHPSG13_2P_64x32_c2
set partition_master cx_pair
set partition_count 4
set sram_count 16
set clock clk_eng
set clock_period 7.272
set cell_liberty $root/build/kit/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_setup $root/flow/rc.tcl

# Cells that the flow adds after synthesis, matched on their names at the
# top of the hierarchy. Tie cells count as added too, because the flow
# gives every constant load a tie cell of its own.
set tree_cells {clkbuf_* clkload* delaybuf_* sram_clock_* clk_*_root}
set added_cells [concat $tree_cells {
  place[0-9]* wire[0-9]* fanout[0-9]* load_slew[0-9]* max_cap[0-9]* max_length[0-9]*
  rebuffer[0-9]* split[0-9]* split_buffer_* gate_cloning* hold[0-9]*
  input[0-9]* output[0-9]* *_input[0-9]* *_output[0-9]* scan_enable_root
  ANTENNA_* partition_antenna_*}]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set filler_masters {sg13g2_fill_* sg13g2_decap_*}

# REGISTER CLOCK ARRIVALS
# The slow corner's arrival of the engine clock at every register's clock
# pin, and at each partition's clock pin. The macros have no timing view
# here, so their clock pins do not count. The port is driven ideally and no
# derate is set, so that the two levels add without counting a port driver
# twice.
proc clock_arrivals {} {
  global clock clock_period cell_liberty rc_setup partition_master
  read_liberty $cell_liberty
  source $rc_setup
  create_clock -name $clock -period $clock_period [get_ports $clock]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals register [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set pin [get_pins [$inst getName]/$clock]
      lappend arrivals partition [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# A session holds one timing database, so the partition's arrivals are taken
# by this script in a session of its own, which writes them to a file.
if {[info exists ::env(UTIL_ARRIVALS)]} {
  read_db $::env(UTIL_PAIR_DB)
  set file [open $::env(UTIL_ARRIVALS) w]
  foreach {kind name arrival} [clock_arrivals] {
    puts $file [list $kind $name $arrival]
  }
  close $file
  exit 0
}

# INPUTS
set pair_db [setting UTIL_PAIR_DB $root/build/flow/cx_pair/cts.odb]
set top_db [setting UTIL_TOP_DB $root/build/flow/ceroxylon/cts.odb]
set target [setting UTIL_TARGET 52]
set tolerance [setting UTIL_TOLERANCE 5]
foreach {name value} [list UTIL_TARGET $target UTIL_TOLERANCE $tolerance] {
  if {![string is double -strict $value] || $value < 0} {
    judge 0 inputs "$name is '$value', not a number of percent"
    finish
  }
}
foreach {name path} [list UTIL_PAIR_DB $pair_db UTIL_TOP_DB $top_db] {
  if {![file isfile $path]} {
    judge 0 inputs "$name names no file ($path)"
    finish
  }
}
puts "NOTE partition $pair_db"
puts "NOTE top $top_db"

set pair_database [odb::dbDatabase_create]
odb::read_db $pair_database $pair_db
set pair [[$pair_database getChip] getBlock]
read_db $top_db
set top [ord::get_db_block]
foreach {block expected} [list $pair $partition_master $top ceroxylon] {
  if {[$block getName] ne $expected} {
    judge 0 inputs "a database holds [$block getName], expected $expected"
    finish
  }
}

# CELL AREAS
# Three sums a level, in um2: every cell as placed, the same without the
# clock tree, and the cells of synthesis. Scan flops count at the area of
# the flop that they replaced, and sizes chosen by repair stay as they are.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

proc cell_areas {block} {
  global tree_cells added_cells tie_masters filler_masters
  set database [[$block getChip] getDb]
  set sums {all 0.0 placed 0.0 synthesis 0.0 cells 0 synthesis_cells 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [matches $master_name $filler_masters]} continue
    set name [$inst getName]
    set area [area_um2 $master]
    dict set sums all [expr {[dict get $sums all] + $area}]
    dict incr sums cells
    # Clock tree buffers take the name of the net that they drive, escaped
    # slashes included, so only an unescaped slash marks a synthesis cell.
    set top_level [expr {[string first / [string map {\\/ {}} $name]] < 0}]
    if {$top_level && [matches $name $tree_cells]} continue
    dict set sums placed [expr {[dict get $sums placed] + $area}]
    if {$master_name in $tie_masters || ($top_level && [matches $name $added_cells])} continue
    if {[regsub {^sg13g2_sdf} $master_name sg13g2_df unscanned]} {
      set twin [$database findMaster $unscanned]
      if {$twin ne "NULL"} {
        set area [area_um2 $twin]
      }
    }
    dict set sums synthesis [expr {[dict get $sums synthesis] + $area}]
    dict incr sums synthesis_cells
  }
  return $sums
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set pair_areas [cell_areas $pair]
set top_areas [cell_areas $top]
set srams [instances_of $pair $sram_master]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [instances_of $top $partition_master]]
set top_srams [instances_of $top $sram_master]

judge [expr {[llength $partitions] == $partition_count}] regions:partitions \
  "[llength $partitions] instances of $partition_master in the top"
set block_srams [expr {[llength $partitions] * [llength $srams] + [llength $top_srams]}]
judge [expr {$block_srams == $sram_count}] regions:macros \
  "$block_srams instances of $sram_master in the block"
if {![llength $partitions] || ![llength $srams]} {
  finish
}

# WHOLE BLOCK
set top_core [$top getCoreArea]
set core_um2 [expr {double([$top_core dx]) * [$top_core dy] / 1e6}]
set sram_um2 [expr {$block_srams * [area_um2 [[lindex $srams 0] getMaster]]}]
set copies [llength $partitions]
foreach figure {synthesis placed all} {
  set cells_um2 [expr {[dict get $top_areas $figure] + $copies * [dict get $pair_areas $figure]}]
  dict set block_utilisation $figure [expr {($cells_um2 + $sram_um2) / $core_um2}]
  puts [format "NOTE %-9s top %9.0f + %d x partition %9.0f + macros %7.0f um2 over core %9.0f um2 = %s%%" \
    $figure [dict get $top_areas $figure] $copies [dict get $pair_areas $figure] $sram_um2 $core_um2 \
    [percent [dict get $block_utilisation $figure]]]
}
puts "NOTE synthesis leaves out clock tree, repair, hold, port, scan enable and antenna cells by name, and every tie cell"
set start [dict get $block_utilisation synthesis]
set placed [dict get $block_utilisation placed]
judge [expr {abs(100.0 * $start - $target) <= $tolerance}] block:synthesis \
  "[percent $start]% (target $target +- $tolerance), placed without the tree [percent $placed]%,\
  with it [percent [dict get $block_utilisation all]]%"

# REGIONS
# Each region is a list of rectangles in database units. A cell counts with
# the part of its outline inside the region.
proc overlap {box rectangle} {
  lassign $rectangle x0 y0 x1 y1
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# Regions named in empty must hold no cell at all.
proc report_regions {block level regions {empty {}}} {
  global filler_masters
  dict for {region rectangles} $regions {
    set area 0.0
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      set area [expr {$area + max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}]
    }
    if {$area <= 0} {
      judge 0 "region:$level:$region" "not found, empty outline"
      continue
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [matches [[$inst getMaster] getName] $filler_masters]} continue
      set box [$inst getBBox]
      foreach rectangle $rectangles {
        set used [expr {$used + [overlap $box $rectangle]}]
      }
    }
    set utilisation [expr {$used / $area}]
    if {$region in $empty} {
      set good [expr {$used == 0}]
    } else {
      set good [expr {$utilisation > 0 && $utilisation <= 1}]
    }
    judge $good "region:$level:$region" \
      [format "%s%% of %.0f um2" [percent $utilisation] [expr {$area / 1e6}]]
  }
}

# Partition bands and column, from the macros north to south
set pair_core [$pair getCoreArea]
set macro_boxes [lsort -integer -decreasing -index 3 [lmap inst $srams {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
if {[llength $macro_boxes] != 4} {
  judge 0 region:$partition_master "[llength $macro_boxes] instances of $sram_master, expected 4"
} else {
  lassign $macro_boxes macro0 macro1 macro2 macro3
  set column [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
  set middle [expr {([lindex $macro1 1] + [lindex $macro2 3]) / 2}]
  set west [$pair_core xMin]
  set east [$pair_core xMax]
  report_regions $pair $partition_master [dict create \
    upper_band [list [list $west [lindex $macro1 3] $column [lindex $macro0 1]]] \
    lower_band [list [list $west [lindex $macro3 3] $column [lindex $macro2 1]]] \
    column_upper [list [list $column $middle $east [$pair_core yMax]]] \
    column_lower [list [list $column [$pair_core yMin] $east $middle]]]
}

# Top strips, west end and channels, outside the partitions. The channels
# keep no rows, so they must hold no cell.
set boxes [lmap inst $partitions {$inst getBBox}]
set south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set channels {}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lappend channels [list [$left xMax] $south [$right xMin] $north]
}
report_regions $top ceroxylon [dict create \
  north_strip [list [list [$top_core xMin] $north [$top_core xMax] [$top_core yMax]]] \
  south_strip [list [list [$top_core xMin] [$top_core yMin] [$top_core xMax] $south]] \
  west_end [list [list [$top_core xMin] $south [[lindex $boxes 0] xMin] $north]] \
  channels $channels] {channels}

# INSERTION DELAY
# Only databases that hold a clock tree have a latency worth reporting.
proc has_tree {block} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc spread {level values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  judge 1 "clock:$level" [format "%s latency min %.3f mean %.3f max %.3f spread %.3f ns over %d registers" \
    $::clock $low $mean $high [expr {$high - $low}] $count]
  return [list $low $high]
}

proc parsed {level arrivals} {
  set values {}
  foreach {kind name arrival} $arrivals {
    if {![string is double -strict $arrival]} {
      judge 0 "clock:$level" "no arrival at $name ('$arrival')"
      return {}
    }
    dict lappend values $kind $arrival
  }
  if {![dict exists $values register]} {
    judge 0 "clock:$level" "no register on $::clock"
    return {}
  }
  return $values
}

if {![has_tree $pair] || ![has_tree $top]} {
  puts "NOTE clock: no clock tree in both databases, insertion delay not measured"
  finish
}

set arrivals_file $work/pair_arrivals.txt
file delete -force $arrivals_file
if {[catch {exec env UTIL_PAIR_DB=$pair_db UTIL_ARRIVALS=$arrivals_file \
      openroad -no_init -threads 1 -exit [info script] >& $work/pair_arrivals.log}]} {
  judge 0 clock:$partition_master "the partition's timing session failed, see $work/pair_arrivals.log"
  finish
}
set file [open $arrivals_file]
set pair_arrivals [concat {*}[split [string trim [read $file]] \n]]
close $file
set pair_values [parsed $partition_master $pair_arrivals]
set top_values [parsed ceroxylon [clock_arrivals]]
if {![llength $pair_values] || ![llength $top_values] || ![dict exists $top_values partition]} {
  finish
}
spread $partition_master [dict get $pair_values register]
spread ceroxylon [dict get $top_values register]
set pins [dict get $top_values partition]
puts [format "NOTE %s at the partitions' clock pins %.3f to %.3f ns" $clock \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]

# Both levels, every copy of the partition offset by its own pin's arrival
set both [dict get $top_values register]
foreach offset $pins {
  foreach value [dict get $pair_values register] {
    lappend both [expr {$offset + $value}]
  }
}
spread both_levels $both
finish
