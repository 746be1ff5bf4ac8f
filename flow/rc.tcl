# WIRE MODEL
# The platform's values read Metal5 at 0.086 fF/um and every via at 2 ohm.
# Fitted to the slow-corner extraction of the routed partition (8,900 signal
# nets over 50 um, least squares on routed length per layer and via count),
# Metal5 reads 0.211 fF/um and a via 20 ohm. The long nets across the middle
# macros run on Metal5, so their load was read at half its extracted value.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.70E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.97E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.96E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.11E-04
set_layer_rc -layer TopMetal1 -resistance 1.3E-05 -capacitance 1.60E-04
set_wire_rc -signal -resistance 4.4E-04 -capacitance 1.95E-04
set_wire_rc -clock -resistance 4.4E-04 -capacitance 1.95E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

