# MIDDLE MACROS
# Macros 1 and 2 span the west of the partition back to back. They block
# Metal1 to Metal4 and Metal5 runs horizontally over them, so a net with pins
# on both sides of them, west of the column, has no vertical track and must
# detour through the column. The global router seldom finds a detour that
# long and overflows over the macros instead.
proc middle_macros {} {
  set boxes [lsort -integer -index 1 [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMax] [$box yMin] [$box yMax]
  }]]
  if {[llength $boxes] != 4} {
    error "expected four macros, found [llength $boxes]"
  }
  set column_left [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]] + [ord::microns_to_dbu $::macro_halo]}]
  return [list $column_left [lindex $boxes 1 1] [lindex $boxes 2 2]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the given kinds with loads west of the column across the middle
# macros from their driver, as {net driver far-loads}. A driver in the column
# counts too: the shortest tree to loads on both sides still runs over the
# macros.
proc crossing_nets {kinds} {
  lassign [middle_macros] column_left middle_bottom middle_top
  set middle [expr {($middle_bottom + $middle_top) / 2}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni $kinds} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lappend loads $term
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [inst_centre [$driver getInst]] x y
    set north [expr {$y > $middle}]
    set far {}
    foreach term $loads {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$term getBBox]
        set x [$box xMin]
        set y [$box yMin]
      } else {
        lassign [inst_centre $inst] x y
      }
      if {$x < $column_left && ($y > $middle) != $north} {
        lappend far $term
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far]
    }
  }
  return $found
}

# Each crossing net keeps its near loads, and its far loads move to a buffer
# of their own, 60 um into the column beyond the junction and just past the
# macros on their side. The net then runs east along one band and the new one
# west along the other.
proc split_crossing_nets {kinds master prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  lassign [middle_macros] column_left middle_bottom middle_top
  set north_mouth [expr {$middle_top + [ord::microns_to_dbu 20]}]
  set south_mouth [expr {$middle_bottom - [ord::microns_to_dbu 20]}]
  set middle [expr {($middle_bottom + $middle_top) / 2}]
  set count 0
  foreach entry [crossing_nets $kinds] {
    lassign $entry net driver far
    set name ${prefix}_$count
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr count]
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach term $far {
      $term disconnect
      $term connect $output
    }
    lassign [inst_centre [$driver getInst]] x y
    $buffer setLocation [expr {$column_left + [ord::microns_to_dbu 60]}] [expr {$y > $middle ? $south_mouth : $north_mouth}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "split_crossing_nets: $count [join $kinds /] nets split at the middle macros"
  return $count
}

# Nets still crossing, which stop the stage.
proc require_no_crossing {kinds} {
  set left [crossing_nets $kinds]
  if {[llength $left]} {
    error "[llength $left] nets cross the middle macros, first [[lindex $left 0 0] getName]"
  }
}

# SPLIT BALANCE
# The tree builder balances the tree before the splits, so the loads behind
# a split buffer and its second buffer arrive two stages late: the update
# block's write-data registers read 0.69 ns over the port registers' mean.
# Each split is hung higher up its tree, at the buffer whose arrival is
# earlier by the split's lateness against its siblings.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
        if {[[$term getMTerm] getName] in {A CLK}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

proc mean_arrival {terms} {
  if {![llength $terms]} {
    return ""
  }
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [get_property [get_pins [term_name $term]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $terms]}]
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc buffer_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

proc balance_splits {fanout_limit} {
  set block [ord::get_db_block]
  set splits {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_split_\d+$} [$inst getName]]} {
      lappend splits [list [get_property [get_pins [$inst getName]/A] arrival_max_rise] $inst]
    }
  }
  set moved 0
  foreach entry [lsort -real -index 0 $splits] {
    set split [lindex $entry 1]
    set input [[$split findITerm A] getNet]
    set far [clock_sinks [[$split findITerm X] getNet]]
    set far_terms [lmap term $far {term_name $term}]
    set near {}
    set branch $input
    while {![llength $near] && $branch ne ""} {
      set near [lmap term [clock_sinks $branch] {expr {[term_name $term] in $far_terms ? [continue] : $term}}]
      set driver [buffer_driver $branch]
      set branch [expr {$driver eq "" ? "" : [[$driver findITerm A] getNet]}]
    }
    if {![llength $near] || ![llength $far]} continue
    set late [expr {[mean_arrival $far] - [mean_arrival $near]}]
    if {$late < 0.05} continue
    set target [expr {[get_property [get_pins [$split getName]/A] arrival_max_rise] - $late}]
    set best ""
    set net $input
    while {[set driver [buffer_driver $net]] ne ""} {
      set net [[$driver findITerm A] getNet]
      set upper [buffer_driver $net]
      if {$upper eq ""} break
      set arrival [get_property [get_pins [$upper getName]/X] arrival_max_rise]
      if {$arrival < $target} break
      if {[llength [$net getITerms]] <= $fanout_limit} {
        set best $net
      }
    }
    if {$best eq ""} continue
    [$split findITerm A] disconnect
    [$split findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "balance_splits: %s %.3f ns late, hung on %s" [$split getName] $late [$best getName]]
    incr moved
  }
  puts "balance_splits: $moved of [llength $splits] splits hung higher"
}

# A gate whose own tree is deep clocks its registers late against the rest:
# the write gate's tree of nine levels put the write-data registers up to
# 0.69 ns over the port registers' mean. Such a gate's clock pin is hung
# higher up the ungated tree, so that the middle of its registers' spread
# comes near the mean of every register.
proc upper_net {net target fanout_limit} {
  set best ""
  while {[set driver [buffer_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    set upper [buffer_driver $net]
    if {$upper eq ""} break
    if {[get_property [get_pins [$upper getName]/X] arrival_max_rise] < $target} break
    if {[llength [$net getITerms]] <= $fanout_limit} {
      set best $net
    }
  }
  return $best
}

proc balance_gates {clock fanout_limit threshold} {
  set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set own [lmap term $sinks {get_property [get_pins [term_name $term]] arrival_max_rise}]
    set late [expr {([tcl::mathfunc::min {*}$own] + [tcl::mathfunc::max {*}$own]) / 2 - $mean}]
    if {$late < $threshold} continue
    set target [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $late}]
    set best [upper_net [[$inst findITerm CLK] getNet] $target $fanout_limit]
    if {$best eq ""} continue
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
    estimate_parasitics -placement
    puts [format "balance_gates: %s, %d registers %.3f ns late, hung on %s" [$inst getName] [llength $sinks] $late [$best getName]]
    incr moved
  }
  puts [format "balance_gates: %d gates hung higher, register mean %.3f ns" $moved $mean]
}
