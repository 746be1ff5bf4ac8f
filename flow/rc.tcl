# WIRE MODEL
# The platform's values read Metal5 at 0.086 fF/um and every via at 2 ohm.
# Fitted to the slow-corner extraction of the routed partition (8,900 signal
# nets over 50 um, least squares on routed length per layer and via count),
# Metal5 reads 0.211 fF/um and a via 20 ohm. The long nets across the middle
# macros run on Metal5, so their load was read at half its extracted value.
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so the fast corner takes 0.88/1.12 of the fit: with
# the slow values there, every hold figure of the flow was optimistic.
set wire_capacitance {Metal1 1e-10 Metal2 1.70E-04 Metal3 1.97E-04 Metal4 1.96E-04 Metal5 2.11E-04 TopMetal1 1.60E-04}
set wire_resistance {Metal1 8.54576E-03 Metal2 4.4E-04 Metal3 4.4E-04 Metal4 4.4E-04 Metal5 4.4E-04 TopMetal1 1.3E-05}
set via_resistance {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3}
set wire_scale {slow 1.0 typ 0.893 fast 0.786}

# A session without corners (the utilisation script) takes the slow values.
set rc_corners [expr {[info exists corners] ? $corners : {}}]
foreach corner [expr {[llength $rc_corners] ? $rc_corners : {slow}}] {
  set scale [dict get $wire_scale $corner]
  set option [expr {[llength $rc_corners] ? [list -corner $corner] : {}}]
  dict for {layer capacitance} $wire_capacitance {
    set_layer_rc {*}$option -layer $layer -resistance [dict get $wire_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$option -signal -resistance 4.4E-04 -capacitance [expr {1.95E-04 * $scale}]
  set_wire_rc {*}$option -clock -resistance 4.4E-04 -capacitance [expr {1.95E-04 * $scale}]
  dict for {via resistance} $via_resistance {
    set_layer_rc {*}$option -via $via -resistance $resistance
  }
}
