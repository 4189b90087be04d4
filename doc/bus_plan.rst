Viterbo-RX bus plan
===================

Every long bus of the top runs in the south strip. It starts or ends at a
register at the west or east end of the strip (or at the register block,
the delay line or the timing detector in its middle), and it is registered
once more in a station beside the pins of the partition that it serves. The
long run between the end register and the station takes a whole cycle of its
own, and the short run between the station and the partition pin is the same
in all four positions, so one partition budget holds wherever the partition
stands. The reasons for the strip and the stations are in *Viterbo-RX plan*,
Bus plan.

This document gives each bus as built, its routes and repeaters on the
routed top, and the delays of its segments at sign-off. The figures are from
the routed top of run T11 and its sign-off extraction.

Buses
-----

.. list-table:: Long buses
   :header-rows: 1
   :widths: 16 10 20 14 14 18 8

   * - Bus
     - Width (bits a pair)
     - End register
     - Station
     - Layers, farthest run
     - Repeaters, farthest run
     - Cycles
   * - samples
     - 20
     - west input register ``u_sample_input``
     - ``u_station_P_sample``
     - Metal5 79%, Metal3 20%
     - 3 ``buf_8`` in 4.3 mm (pair D)
     - 2
   * - transmit symbols
     - 4
     - east input register ``u_tx_distribution.east_symbol``
     - ``u_station_P_symbol``
     - Metal5 53%, Metal3 44%
     - 3 ``buf_8`` in 4.4 mm (pair A)
     - 2
   * - config request
     - 27 (``cfg_addr[1:0]`` tied low)
     - request register ``u_config_bus.cfg_*``
     - ``u_station_P_request``
     - Metal5 73%, Metal3 25%
     - 0 to 2 ``buf_8`` in 2.1 mm (pair D)
     - 2
   * - far-echo symbol and valid
     - 2
     - delay line output ``u_delay_line.fe_*``
     - ``u_station_P_far_echo``
     - Metal5 98%
     - 0 or 1 ``buf_8`` in 0.7 mm (pair A)
     - 2
   * - timing error and decision
     - 12
     - timing detector's first stage ``u_timing_detector``
     - ``u_station_P_error``
     - Metal3 66%, Metal5 31%
     - 3 ``buf_8`` or ``buf_16`` in 4.9 mm (pair D)
     - 2
   * - final decision and status
     - 3
     - deskew input register ``u_deskew.east``
     - ``u_station_P_decision``
     - Metal3 94%
     - 0 or 1 ``buf_8`` in 0.8 mm (pair C)
     - 2
   * - config read data
     - 16
     - read data register ``u_config_bus.read_data``
     - ``u_station_P_rdata``
     - Metal3 64%, Metal5 30%
     - 3 or 4 ``buf_8`` in 2.7 mm (pair D)
     - 2
   * - scan in
     - 4
     - port ``scan_in``
     - none
     - Metal3 87%
     - one port buffer in 2.6 mm (pair D)
     - 1
   * - scan out
     - 4
     - port ``scan_out``
     - none
     - Metal3 88%
     - 1 or 2 in 2.7 mm (pair D)
     - 1

P is the pair, a to d. The cycle count runs from the end register to the
register behind the partition pin. An inbound station bus takes one cycle
from the end register to the station and one from the station to the
partition's input register, and an outbound one takes one from the
partition's output register to the station and one on to the end register.
The scan
chain ends have no station, and a scan port meets the first or last flop of
a partition chain in one shift cycle. The netlist holds 28 stations, seven
for each pair.

A few buses need a word more:

* The transmit symbols are rotated for each pair, so bit j of pair P's
  station carries pair (P + j) mod 4, and all four stations hang off the
  same four east input registers.
* ``cfg_addr[1:0]`` is always 0 (*Viterbo-RX interface*, Config bus
  timing). Synthesis ties the D inputs of those two station flops low, and
  the flops stay in place, so the partition pins still see a register.
* The delay line reads one symbol early to make up for the far-echo station
  (*Viterbo-RX interface*, Latency at the ports).
* The timing error reaches the detector through a little logic (the
  negation into ``lagged_candidate`` and the adder into ``tau``), and the
  read data through the pair multiplexer, so their end register is the first
  register behind that logic.
* The config read data takes its two station cycles inside the config bus's
  fixed read latency of six edges.

The sample-to-phase latency of 17 cycles that the testbench measures for
every pair (*Viterbo-RX verification*) includes the station cycles of both
the samples and the timing error.

Cycle check
-----------

``tests/bus/run.sh cycles`` reads the final netlists of both levels as one
flat design in sta and walks from every partition pin of every bus, in all
four positions, away from the partition one register stage at a time until
every register it reaches matches the bus's end register. It also finds the
register behind the pin inside the partition. The functional buses follow D
inputs and the scan buses follow SCD. It then compares the stage count and
the number of pins a pair with the Cycles and Width columns of the table
above. It fails on any difference, on a bit that reaches other registers or
a constant (the two tied address bits aside), and on a table it cannot
parse. On run T11 all 368 pins pass.

``tests/bus/run.sh demo`` shows it failing twice. The first run reads a copy
of this table with the samples row changed from 2 to 3 cycles. The second
reads a copy of the top netlist in which the loads of one flop of
``u_station_d_sample`` are wired to its D net, and reports pair D's samples
as 19 bits of 2 cycles and one of 1.

Layers
------

The buses run east to west. In this kit Metal3 and Metal5 are the
horizontal layers and Metal2, Metal4 and TopMetal1 the vertical ones, so
the long runs lie on Metal3 and Metal5 and the vertical layers carry only the
jogs to the pins. TopMetal1 carries at most 2% of any bus, and the top's
permission to route signals on it serves the north-south connections. Global
routing weights Metal2 and Metal3 down (adjustments of 0.65 and 0.5 against
0.15 on Metal4, Metal5 and TopMetal1), and Metal5 takes half or more of every
sample, transmit symbol and config request run over 2 mm. The timing error,
final decision and read data runs use Metal3 for half or more of their
length, except pair C's timing error and pair A's read data. Every station is
within 156 um of its partition pin along the route, and the station-to-pin
run uses mostly Metal4 and Metal2 up to the partition's south edge.

Repeater interval
-----------------

The repeaters are ``sg13g2_buf_8`` that the flow's design repair put on long
wires, almost all of them at placement. Five ``buf_16`` on the timing error
of pairs C and D are two setup-repair buffers and three sized-up repeaters. We
take a run of length l between two buf_8 and write its delay to first order
as

.. math::

   t(l) = t_0 + R_d c\,l + 0.69\,r C_{in} l + 0.38\,r c\,l^2

where r and c are the wire's resistance and capacitance per um, R_d is the
buffer's drive resistance, C_in its input capacitance and t_0 its delay into
the input of the next buffer. The delay per um, t(l)/l, is lowest at

.. math::

   l = \sqrt{t_0 / (0.38\,r c)}

At the slow corner the Liberty tables of ``sg13g2_buf_8`` give
C_in = 8.0 fF, R_d = 0.59 kOhm (the slope of delay against load up to
0.19 pF) and t_0 = 0.135 ns at an input slew of 0.1 ns. The wire RC comes
from three places: the platform's ``setRC.tcl``, which the flow uses before
extraction (its layer values and a layer-blind value for placement), the
kit's LEF for TopMetal1, which ``setRC.tcl`` leaves out, and sign-off's
extraction of the routed buses (``tests/bus/run.sh routes`` divides the
extracted R and C of every single-load bus net over 500 um by its routed
length, 320 nets and 381 mm in all).

.. csv-table:: Wire RC and the buf_8 interval at the slow corner
   :header: "Wire", "Source", "r (ohm/um)", "c (fF/um)", "Interval (mm)", "Resizer (mm)"

   "placement estimate", "setRC.tcl, signal", 2.07, 0.173, 1.0, 1.06
   "Metal3", "setRC.tcl", 1.54, 0.183, 1.1, 1.21
   "Metal5", "setRC.tcl", 0.68, 0.086, 2.5, 2.67
   "TopMetal1", "LEF", 0.013, 0.111, 16, 19
   "Metal3", "sign-off, run T11", 0.56, 0.179, 1.9, ""
   "Metal5", "sign-off, run T11", 0.60, 0.209, 1.7, ""
   "both", "sign-off, run T11", 0.59, 0.195, 1.8, ""

The Resizer column is the same optimum found numerically with the resizer's
own buffer and wire delay (``tests/bus/run.sh interval``, which also lists
buf_4 and buf_16). Note that the setRC values are fitted to correlation
designs rather than taken from the layer stack. They put three times the
LEF's sheet resistance on Metal3 and less than half of the extracted
capacitance on Metal5. On the extracted wire both layers come out alike, and
the interval for buf_8 is about 1.8 mm.

The flow spaced its buffers against the placement estimate, on which the
resizer also stops a buf_8 at 1.5 mm for slew. That is what the routed top
shows. On the functional runs over 2 mm the buffers sit 0.88 to 1.22 mm
apart on average (the read data of pair D aside), and no buf_8 drives more
than 1.6 mm. That is about 0.6 of the interval on the extracted wire.
The first-order model puts the cost at 7% more delay per mm. That is
0.06 ns and 0.09 ns on the timing error runs of pairs C and D, whose
segments keep 0.76 ns and 0.96 ns of slack, and the other long segments keep
3.16 ns or more, so we leave the spacing as the flow sets it. The model leaves out the slew at each
buffer's input and reads low (the 4.3 mm sample run to pair D takes 2.28 ns
at sign-off, launch included), so it serves only to place the interval.

The runs that stand off the interval, and why:

* The config read data of pairs C and D carries its buffers 0.4 to 0.6 mm
  apart. The read multiplexer merges the two pairs in an ``o21ai_1`` near
  station C, and the design repair put two buffers on the gate's 1.1 mm run
  to the config bus, the first of them 0.27 mm from the gate. The segments
  keep 3.16 ns of slack or more, so we leave them.
* The samples of pair B and the read data of pair A run unbuffered for
  1.5 to 1.8 mm from a ``sdfrbpq_2`` in 14 and 15 of their bits. That is
  within the interval on the extracted wire, and both segments keep 4.0 ns
  of slack or more.
* The timing error of pair D has one 2.1 mm hop, driven by a ``buf_16``
  from setup repair, a little beyond the interval. Its segment keeps
  0.96 ns.
* The scan chain ends run up to 2.3 mm between buffers, driven by the port
  itself or by the flow's port buffers (``buf_1`` and ``buf_2``). They carry
  only shift traffic at 25 MHz with 10 ns budgets at the ports, and they
  meet sign-off's slew and load limits as they are.

Routes by position
------------------

``tests/bus/run.sh routes`` measures every bit of every bus on the routed
top database with odb queries. It follows each bit from the station through
buffers and delay cells to the partition pin and to the end register, and
takes the wire of each net along its routed tree from the driving pin to the
loading pin, layer by layer. Lengths are along the routed wire, from pin to pin, averaged over the bits
of the bus (mean) and for its longest bit (max). The interval is the run's
length over its buffers plus one, averaged over the bits, and the longest
hop is the longest wire between two cells of the run. For the outbound buses
the run is from the station to the end register, through the logic named
above. Station to pin is the longest bit's route between the station and the
partition pin.

.. csv-table:: Long runs of run T11, by bus and pair
   :header: "Bus", "Pair", "Mean (um)", "Max (um)", "Buffers", "Interval (um)", "Longest hop (um)", "Metal5 (%)", "Metal3 (%)", "Station to pin (um)"

   samples, A, 293, 396, 0, 293, 396, 20, 45, 79
   samples, B, 1627, 1793, 0 or 1, 1412, 1793, 67, 29, 83
   samples, C, 2959, 3224, 1 or 2, 1009, 1390, 55, 42, 84
   samples, D, 4296, 4540, 3, 1074, 1377, 79, 20, 83
   transmit symbols, A, 4440, 4460, 3, 1110, 1530, 53, 44, 89
   transmit symbols, B, 3002, 3024, 2 or 3, 875, 1523, 49, 47, 73
   transmit symbols, C, 1555, 1596, 1 or 2, 647, 1337, 33, 60, 80
   transmit symbols, D, 124, 134, 0, 124, 134, 0, 9, 79
   config request, A, 2119, 2305, 0 or 1, 1075, 1594, 61, 36, 156
   config request, B, 748, 895, 0 or 1, 466, 846, 60, 34, 76
   config request, C, 742, 1092, 0 or 1, 508, 1078, 71, 23, 91
   config request, D, 2125, 2521, 0 to 2, 1045, 1539, 73, 25, 148
   far-echo, A, 712, 829, 0 or 1, 505, 822, 98, 0, 94
   far-echo, B, 570, 898, 0, 570, 898, 74, 21, 81
   far-echo, C, 316, 391, 0, 316, 391, 0, 96, 70
   far-echo, D, 689, 764, 0, 689, 764, 98, 0, 75
   timing error, A, 883, 976, 0, 883, 919, 43, 50, 75
   timing error, B, 2099, 2195, 1, 1050, 1331, 37, 60, 79
   timing error, C, 3365, 3440, 2 or 3, 1098, 1358, 64, 34, 94
   timing error, D, 4859, 4894, 3, 1215, 2112, 31, 66, 85
   final decision, A, 36, 51, 0, 36, 51, 0, 74, 73
   final decision, B, 18, 24, 0, 18, 24, 0, 77, 72
   final decision, C, 838, 1131, 0 or 1, 474, 843, 0, 94, 70
   final decision, D, 35, 43, 0, 35, 43, 0, 15, 101
   config read data, A, 1808, 1890, 0 or 1, 1751, 1752, 75, 18, 94
   config read data, B, 377, 461, 0, 377, 322, 24, 47, 85
   config read data, C, 1316, 1406, 2 or 3, 389, 438, 28, 60, 65
   config read data, D, 2717, 2790, 3 or 4, 619, 883, 30, 64, 85
   scan in, A, 1983, 1987, 1, 992, 1962, 0, 84, ""
   scan in, B, 579, 583, 1, 290, 553, 1, 43, ""
   scan in, C, 1256, 1311, 1 or 2, 473, 1131, 1, 73, ""
   scan in, D, 2646, 2650, 1, 1323, 2324, 0, 87, ""
   scan out, A, 1968, 1984, 2 or 3, 533, 928, 17, 65, ""
   scan out, B, 541, 546, 1, 271, 522, 0, 40, ""
   scan out, C, 1281, 1285, 1, 641, 1230, 0, 75, ""
   scan out, D, 2684, 2695, 1 or 2, 1118, 2207, 0, 88, ""

The final-decision stations of pairs A, B and D were placed next to both the
partition pin and the deskew register that they feed, so both of their runs
are short.

Station segments
----------------

Each station has a segment into it and one out of it. For an inbound bus
the segment into the station is the long run from the end register, and the
one out of it ends at the partition pin, where the partition's timing view
adds its own path to its input register. For an outbound bus the short
segment into the station starts at the partition's clock pin and so includes
the partition's clock-to-output path, and the segment out of it is the long
run. A delay counts from the launching clock pin to the capturing data pin,
so it includes the launching register's clock-to-output time.

The figures come from ``tests/bus/run.sh segments``, which runs
``tests/timing/bus_segments.tcl`` on sign-off's database and extraction of
the top with the partitions' slow Liberty views, at the slow corner in
functional mode, and fails on a loaded net without parasitics or on a
negative slack. The demo run shows it failing on a copy of the extraction
without the parasitics of one station net. Scan shift paths leave every
station too, and are left out.

.. csv-table:: Station segments of run T11, sign-off extraction, slow corner, functional mode
   :header: "Bus", "Pair", "Into station (ns)", "Slack (ns)", "Out of station (ns)", "Slack (ns)"

   samples, A, 0.74, 5.95, 0.42, 5.83
   samples, B, 1.53, 4.93, 0.40, 5.79
   samples, C, 1.68, 4.79, 0.43, 5.86
   samples, D, 2.28, 4.20, 0.41, 5.80
   transmit symbols, A, 2.17, 4.35, 0.41, 5.69
   transmit symbols, B, 1.85, 4.83, 0.39, 5.63
   transmit symbols, C, 1.29, 5.30, 0.40, 5.71
   transmit symbols, D, 0.66, 6.12, 0.40, 5.66
   config request, A, 2.06, 4.40, 0.46, 5.87
   config request, B, 1.91, 4.93, 0.59, 5.72
   config request, C, 2.05, 4.48, 0.41, 5.89
   config request, D, 2.23, 4.23, 0.48, 5.86
   far-echo, A, 0.87, 5.77, 0.44, 5.50
   far-echo, B, 1.48, 5.09, 0.43, 5.47
   far-echo, C, 0.61, 6.12, 0.44, 5.53
   far-echo, D, 1.15, 5.21, 0.42, 5.49
   timing error, A, 3.59, 5.10, 5.59, 1.17
   timing error, B, 3.60, 5.07, 5.61, 0.98
   timing error, C, 3.59, 5.09, 5.73, 0.76
   timing error, D, 3.60, 5.08, 5.63, 0.96
   final decision, A, 3.40, 5.30, 0.40, 6.48
   final decision, B, 3.40, 5.26, 0.39, 6.41
   final decision, C, 3.40, 5.33, 0.96, 5.65
   final decision, D, 3.41, 5.27, 0.36, 6.51
   config read data, A, 3.44, 5.22, 2.67, 4.01
   config read data, B, 3.45, 5.20, 1.72, 5.14
   config read data, C, 3.43, 5.23, 2.34, 4.30
   config read data, D, 3.47, 5.19, 3.48, 3.16

For every inbound bus the segment from the station to the partition pin is
0.39 to 0.59 ns in all four positions, so the top's 3.0 ns share at the
partition inputs holds with over 2.4 ns to spare wherever the partition
stands. The outbound segments into the stations are 3.40 to 3.60 ns, almost
all of it the partition's own path from its clock pin to its output pin, and
they keep over 5 ns of slack in every position. The tightest
segment is pair C's timing error from its station into the detector's first
stage, with 0.76 ns of slack, where the 3.4 mm run and the adder into
``tau`` share the cycle.

Not measured
------------

These figures are from the layout of run T11, which still has the outline
of run P8. The segments were timed at the slow corner in functional mode
only, and hold at the fast corner and the shift mode are left to sign-off
and the flat timing check, which cover every path. Timing takes the
extracted coupling capacitance as grounded, so crosstalk on the long
parallel runs is not analysed. The routes, segments and cycle check have not
yet been run on the layouts at the final outline.
