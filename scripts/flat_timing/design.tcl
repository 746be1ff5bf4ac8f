# The top and its four partitions read for one corner, for flat timing
# (flat_timing.tcl) and for the comparison at the partitions' pins
# (boundary.tcl) and at the top's ports (ports.tcl). With FLAT_PAIR_LIBERTY
# set, each partition is its timing view instead of its netlist, as at the
# top's sign-off. FLAT_MODE names the sign-off mode (func by default).
set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne ""} {
  set mode $::env(FLAT_MODE)
}
set kit $::env(FLAT_KIT)
set views [expr {[info exists ::env(FLAT_PAIR_LIBERTY)] && $::env(FLAT_PAIR_LIBERTY) ne ""}]

source [file join [file dirname [info script]] without_warnings.tcl]

# LIBRARIES
set voltage [dict get {slow 1p08V_125C fast 1p32V_m40C} $corner]
set sram_voltage [dict get {slow 1p08V_125C fast 1p32V_m55C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_${corner}_${voltage}.lib
read_liberty $kit/lib/RM_IHPSG13_2P_64x32_c2_${corner}_${sram_voltage}.lib

# NETLISTS
# The partition's own netlist is linked under each instance, so that the
# paths run through its cells and clock tree rather than a timing model;
# or, with views, its timing view stands for it.
if {$views} {
  without_warnings "reading the partition's timing view" {read_liberty $::env(FLAT_PAIR_LIBERTY)}
} else {
  without_warnings "reading the partition netlist" {read_verilog $::env(FLAT_PAIR_NETLIST)}
}
without_warnings "reading the top netlist" {read_verilog $::env(FLAT_TOP_NETLIST)}
without_warnings "linking ceroxylon" {link_design -no_black_boxes ceroxylon}

set partitions [get_cells -quiet -filter "ref_name == cx_pair" *]
if {[llength $partitions] != 4} {
  puts "FAIL ceroxylon holds [llength $partitions] instances of cx_pair, not 4"
  exit 1
}
set unmapped {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped]} {
  puts "FAIL [llength $unmapped] cells have no Liberty cell, first [lindex $unmapped 0]"
  exit 1
}

# PARASITICS
proc read_parasitics {} {
  global partitions
  global views
  read_spef $::env(FLAT_TOP_SPEF)
  if {$views} return
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PAIR_SPEF)
  }
}
without_warnings "reading the parasitics" read_parasitics

# CONSTRAINTS
# One mode of the top's SDC, with its port budgets taken from the
# mean clock arrival of the built tree. At the top's sign-off each partition
# is a macro, so its registers are left out of that mean here too while the
# SDC is read.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set prefixes [lmap partition $partitions {string cat [get_full_name $partition] /*}]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  global prefixes
  set own {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set inside 0
    foreach prefix $prefixes {
      if {[string match $prefix [get_full_name $object]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend own $object
    }
  }
  return $own
}
without_warnings "reading constraints/ceroxylon.sdc" {source $::env(FLAT_SDC)}
rename ::sta::all_registers ""
rename ::sta::all_registers_flat ::sta::all_registers
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Loads set by the SDC reach nets whose reduced models the arrivals above
# have already built only once the parasitics are read again.
without_warnings "reading the parasitics again" read_parasitics

# ANNOTATION
# A driver with no load has no net in the SPEF: the clock tree's dummy loads
# and the SRAMs' unused read data on port B. Every other driver must be
# annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> count listed partial]} {
  puts "FAIL report_parasitic_annotation gave no count"
  exit 1
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    lappend unannotated [string trim $name]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set others [get_pins -quiet -of_objects $net -filter "direction != output"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $others] || [llength $ports]} {
    lappend unannotated [get_full_name $pin]
  }
}
set loadless [expr {$count - [llength $unannotated]}]
if {[llength $unannotated] || $partial} {
  puts [join [lrange [split $annotation \n] 0 20] \n]
  puts "FAIL [llength $unannotated] loaded drivers unannotated, $partial partially annotated"
  exit 1
}

