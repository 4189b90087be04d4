# Wire and via parasitics of the top's flow (LAYER_PARASITICS_FILE)
#
# The kit's platform values put 0.086 fF/um on Metal5, where most of the
# top's long wires run (649 mm of 1,437 mm in run T13). Sign-off's
# extraction at the slow corner gives 0.218 fF/um there (fit over 5,754
# nets; 0.228 fF/um median of the nets on Metal5 alone), by
# flow/scripts/layer_rc_fit.py on T13's routed top and its sign-off SPEF.
# With the platform values the placed and globally routed top read -0.02 ns
# and its routed database -1.153 ns on sign-off's extraction, through
# weak drivers left on long Metal5 wires (a21o_1 into 207 fF, 1.07 ns of
# slew), and two pins reached 2.54 ns of slew against 2.51 ns.
#
# Each layer's capacitance is the larger of the platform's value and the fit
# above: Metal3 and Metal5 take the fit (0.19 and 0.228 fF/um), Metal2 and
# Metal4 keep the platform's (its 0.169 and 0.166 fF/um against fits of
# 0.125 and 0.084 fF/um). The layers' resistance stays the platform's,
# which is above the fit on every layer. The vias take the resistance that
# sign-off sets on the cuts before its extraction: 20 ohm on Via1 to Via4,
# 4 ohm on TopVia1 and 2.2 ohm on TopVia2, ten times the platform's.
# Units: kohm/um, pF/um and kohm, as in the platform's file.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.90E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.28E-04

# Placement's estimate: signal wires at the mean of Metal3 and Metal5,
# which carry five sixths of the top's wire; clock wires as the platform's,
# since the clock trunk's target is set in terms of that estimate
# (flow/viterbo_rx/route.mk).
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.09E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
