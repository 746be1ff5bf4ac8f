# EXTRACTED WIRES
# Sign-off reads the extracted capacitance 12% higher at the slow corner
# (max RC) and 12% lower at the fast one (min RC).
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# One SPEF a corner, NAME_CORNER.spef in the work folder. Each scale
# applies to the extracted values, not to the last scaled ones. Extraction
# rewrites the wires of the session and drops the router's patches, so a
# database must be written before this runs.
proc write_parasitics {name} {
  global kit work corners capacitance_scale
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set file $work/${name}_$corner.spef
    write_spef $file
    flat_divider $file
  }
}

# The SPEF writer declares the slash as divider, and the timer then finds
# no net at the SRAMs' outputs (u_store/g_macro[0].u_macro/u_sram), which
# stayed without wires. The bar is declared instead and set while reading.
# Cells named after a module's net (clkbuf_0_u_store/row_clk) are found in
# neither form (STA-1648), so the gated clock trees read pin loads only.
proc flat_divider {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "$file has no divider line"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc read_parasitics {name} {
  global work corners
  sta::set_path_divider |
  foreach corner $corners {
    read_spef -corner $corner $work/${name}_$corner.spef
  }
  sta::set_path_divider /
}
