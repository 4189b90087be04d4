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
run R1, which built both levels at their final outlines, and from the top's
sign-off extraction on that run.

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
     - Metal5 82%, Metal3 16%
     - 3 ``buf_8`` in 4.4 mm (pair D)
     - 2
   * - transmit symbols
     - 4
     - east input register ``u_tx_distribution.east_symbol``
     - ``u_station_P_symbol``
     - Metal5 58%, Metal3 36%
     - 4 ``buf_8`` in 5.0 mm (pair A)
     - 2
   * - config request
     - 27 (``cfg_addr[1:0]`` tied low)
     - request register ``u_config_bus.cfg_*``
     - ``u_station_P_request``
     - Metal5 50%, Metal3 45%
     - 0 to 3 ``buf_8`` in 2.6 mm (pair D)
     - 2
   * - far-echo symbol and valid
     - 2
     - delay line output ``u_delay_line.fe_*``
     - ``u_station_P_far_echo``
     - Metal5 78%, Metal3 19%
     - 0 or 2 ``buf_8`` in 1.4 mm (pair D)
     - 2
   * - timing error and decision
     - 12
     - timing detector's first stage ``u_timing_detector``
     - ``u_station_P_error``
     - Metal5 79%, Metal3 18%
     - 4 or 5 ``buf_8`` or ``buf_16`` in 5.2 mm (pair D)
     - 2
   * - final decision and status
     - 3
     - deskew input register ``u_deskew.east``
     - ``u_station_P_decision``
     - Metal5 72%, Metal3 20%
     - 2 ``buf_8`` in 3.3 mm (pair A)
     - 2
   * - config read data
     - 16
     - read data register ``u_config_bus.read_data``
     - ``u_station_P_rdata``
     - Metal3 56%, Metal5 34%
     - 4 to 7 ``buf_8`` in 3.6 mm (pair D)
     - 2
   * - scan in
     - 4
     - port ``scan_in``
     - none
     - Metal3 87%
     - one port buffer, and a ``buf_8`` on two bits, in 2.6 mm (pair D)
     - 1
   * - scan out
     - 4
     - port ``scan_out``
     - none
     - Metal3 78%, Metal5 10%
     - a port buffer and a ``buf_8`` in 2.7 mm (pair D)
     - 1

P is the pair, a to d. The cycle count runs from the end register to the
register behind the partition pin. An inbound station bus takes one cycle
from the end register to the station and one from the station to the
partition's input register, and an outbound one takes one from the
partition's output register to the station and one on to the end register.
The layers and repeaters are those of the farthest run, the pair with the
longest mean run. The scan chain ends have no station, and a scan port meets
the first or last flop of a partition chain in one shift cycle. The netlist
holds 28 stations, seven for each pair.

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
parse. On run R1 all 368 pins pass, for the nine buses in all four
positions.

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
jogs to the pins. TopMetal1 carries under 1% of any bus, and the top's
permission to route signals on it serves the north-south connections. Global
routing weights Metal2 and Metal3 down (adjustments of 0.65 and 0.5 against
0.15 on Metal4, Metal5 and TopMetal1), and Metal5 takes half or more of every
functional run over 2 mm, the config read data of pairs C and D aside. Those
two lie 59% and 56% on Metal3, and most runs under 1 mm lie mainly on Metal3
as well. Every station is within 187 um of its partition pin along the route,
and the station-to-pin runs are about half Metal4, a third Metal3 and the
rest Metal2 up to the partition's south edge.

Repeater interval
-----------------

The repeaters on the functional runs are 389 ``sg13g2_buf_8`` from the
flow's design repair, 378 of them put on long wires and 11 for load
capacitance or slew. Twelve ``buf_16`` on the timing error of pairs B, C
and D are six setup-repair buffers and six sized-up repeaters. We take a run
of length l between two buf_8 and write its delay to first order as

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
from three places: the platform's ``setRC.tcl`` (its layer values and a
layer-blind value for placement), the kit's LEF for TopMetal1, which
``setRC.tcl`` leaves out, and sign-off's extraction of the routed buses
(``tests/bus/run.sh routes`` divides the extracted R and C of every
single-load bus net over 500 um by its routed length, 383 nets and 410 mm in
all). The partition's flow works with the platform's values before
extraction, while the top's flow takes values fitted to sign-off's
extraction (*Viterbo-RX integration notes*, Known limits).

.. csv-table:: Wire RC and the buf_8 interval at the slow corner
   :header: "Wire", "Source", "r (ohm/um)", "c (fF/um)", "Interval (mm)", "Resizer (mm)"

   "placement estimate", "setRC.tcl, signal", 2.07, 0.173, 1.0, 1.06
   "Metal3", "setRC.tcl", 1.54, 0.183, 1.1, 1.21
   "Metal5", "setRC.tcl", 0.68, 0.086, 2.5, 2.67
   "TopMetal1", "LEF", 0.013, 0.111, 16, 19
   "Metal3", "sign-off, run R1", 0.555, 0.182, 1.9, ""
   "Metal5", "sign-off, run R1", 0.635, 0.219, 1.6, ""
   "both", "sign-off, run R1", 0.611, 0.205, 1.7, ""

The Resizer column is the same optimum found numerically with the resizer's
own buffer and wire delay (``tests/bus/run.sh interval``, which also lists
buf_4 and buf_16). Note that the setRC values are fitted to correlation
designs rather than taken from the layer stack. They put three times the
LEF's sheet resistance on Metal3 and less than half of the extracted
capacitance on Metal5. On the extracted wire Metal5 has the larger RC of
the two, and the interval for buf_8 is about 1.7 mm over both layers.

On the functional runs over 2 mm the buffers sit 0.89 to 1.11 mm apart on
average (the read data of pairs C and D aside), and no buf_8 on a functional
run drives more than 1.36 mm. That is about 0.6 of the interval on the
extracted wire, which the first-order model prices at 7% more delay per mm.
The timing error segments of pairs B, C and D keep 0.93 to 1.13 ns of slack,
the read data segment of pair D keeps 1.69 ns and every other segment
2.20 ns or more, so we leave the spacing as the flow sets it. The model
leaves out the slew at each buffer's input and reads low (the 4.4 mm sample
run to pair D takes 2.69 ns at sign-off, launch included), so it serves only
to place the interval.

The runs that stand off the interval are these:

* The config read data of pairs C and D is far off the interval. The read
  multiplexer merges the two pairs in an ``o21ai_1`` next to station C, and
  the gate's run on to the config bus, 1.4 to 2.9 mm long depending on the
  bit, carries 4 to 7 buf_8 placed 0.28 to 0.45 mm apart. That is about a
  quarter of the interval or less. The routes do not show why the design
  repair spaced them so closely. Pair D's bits reach the gate from their
  station over 1.4 to 1.5 mm without a buffer. The segments keep 3.13 ns
  (pair C) and 1.69 ns (pair D) of slack.
* Two of the 20 sample bits of pair B run 1.72 and 1.73 mm unbuffered from
  a ``sdfrbpq_2``, about the interval on the extracted wire. The other 18
  carry one buf_8. The segment keeps 5.26 ns of slack.
* The far-echo valid bit of pair C runs 1.57 mm unbuffered from a
  ``sdfrbpq_2``, almost all of it on Metal5, about the Metal5 interval. Its
  segment keeps 4.93 ns.
* The scan chain ends run up to 2.0 mm between cells, driven by the port
  itself, by the flow's port buffers (``buf_1`` and ``buf_2``) or, on the
  scan outputs of pair D, by a buf_8. They carry only shift traffic at
  25 MHz with 10 ns budgets at the ports, and the top passed sign-off on
  run R1 with them as they are.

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

.. csv-table:: Long runs of run R1, by bus and pair
   :header: "Bus", "Pair", "Mean (um)", "Max (um)", "Buffers", "Interval (um)", "Longest hop (um)", "Metal5 (%)", "Metal3 (%)", "Station to pin (um)"

   samples, A, 63, 137, 0, 63, 137, 0, 35, 69
   samples, B, 1709, 1756, 0 or 1, 941, 1732, 74, 21, 129
   samples, C, 3161, 3329, 2, 1054, 1286, 55, 40, 126
   samples, D, 4446, 4678, 3, 1111, 1263, 82, 16, 128
   transmit symbols, A, 4967, 5026, 4, 993, 1306, 58, 36, 82
   transmit symbols, B, 3546, 3628, 3, 886, 1289, 52, 41, 69
   transmit symbols, C, 1951, 1982, 2, 650, 1230, 21, 74, 74
   transmit symbols, D, 492, 515, 1, 246, 432, 20, 69, 79
   config request, A, 1782, 3534, 0 to 3, 686, 1241, 51, 45, 168
   config request, B, 1437, 2136, 0 to 2, 609, 1104, 52, 40, 187
   config request, C, 1581, 2633, 0 to 2, 607, 1360, 52, 40, 100
   config request, D, 2559, 4024, 0 to 3, 912, 1360, 50, 45, 96
   far-echo, A, 392, 404, 0, 392, 404, 0, 94, 78
   far-echo, B, 83, 122, 0, 83, 67, 0, 74, 79
   far-echo, C, 804, 1573, 0, 804, 1573, 96, 1, 72
   far-echo, D, 1397, 2669, 0 or 2, 508, 1208, 78, 19, 69
   timing error, A, 532, 580, 0, 532, 554, 6, 72, 81
   timing error, B, 2053, 2144, 1 or 2, 999, 1198, 65, 31, 86
   timing error, C, 3438, 3536, 2 or 3, 1099, 1275, 74, 22, 89
   timing error, D, 5180, 5304, 4 or 5, 994, 1284, 79, 18, 76
   final decision, A, 3283, 3316, 2, 1094, 1268, 72, 20, 60
   final decision, B, 499, 516, 0, 499, 516, 30, 64, 67
   final decision, C, 339, 517, 0, 339, 517, 0, 91, 71
   final decision, D, 342, 384, 0, 342, 384, 0, 92, 75
   config read data, A, 1440, 2025, 0 or 1, 858, 847, 33, 59, 81
   config read data, B, 567, 1019, 0 to 2, 314, 449, 13, 72, 96
   config read data, C, 2232, 2951, 4 to 7, 354, 454, 26, 59, 64
   config read data, D, 3624, 4347, 4 to 7, 585, 1468, 34, 56, 89
   scan in, A, 1982, 1987, 1, 991, 1846, 0, 83, ""
   scan in, B, 576, 579, 1, 288, 459, 2, 42, ""
   scan in, C, 1252, 1270, 2, 417, 823, 3, 70, ""
   scan in, D, 2645, 2650, 1 or 2, 1102, 1990, 1, 87, ""
   scan out, A, 1946, 1950, 1, 973, 1805, 0, 83, ""
   scan out, B, 538, 542, 1, 269, 395, 0, 40, ""
   scan out, C, 1275, 1284, 1 or 2, 531, 1036, 27, 47, ""
   scan out, D, 2683, 2695, 2, 894, 2022, 10, 78, ""

The final-decision stations of pairs B, C and D stand within 0.52 mm of the
deskew register that they feed, so both of their runs are short. Pair A's
run to it is 3.3 mm long and carries two buf_8. The far-echo valid bits of
pairs C and D run 1.57 mm and 2.67 mm, while the symbol bits of those pairs
run 0.13 mm or less, so their mean and longest runs differ widely.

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

.. csv-table:: Station segments of run R1, sign-off extraction, slow corner, functional mode
   :header: "Bus", "Pair", "Into station (ns)", "Slack (ns)", "Out of station (ns)", "Slack (ns)"

   samples, A, 1.04, 5.80, 0.41, 5.69
   samples, B, 1.31, 5.26, 0.46, 5.67
   samples, C, 1.87, 4.57, 0.46, 5.70
   samples, D, 2.69, 3.73, 0.46, 5.79
   transmit symbols, A, 2.23, 4.42, 0.40, 5.57
   transmit symbols, B, 1.80, 4.88, 0.43, 5.50
   transmit symbols, C, 1.31, 5.43, 0.39, 5.64
   transmit symbols, D, 0.83, 6.03, 0.41, 5.64
   config request, A, 2.33, 4.23, 0.48, 5.64
   config request, B, 1.90, 4.72, 0.58, 5.57
   config request, C, 1.89, 4.56, 0.85, 5.43
   config request, D, 2.33, 4.04, 0.45, 5.77
   far-echo, A, 0.61, 6.12, 0.40, 5.65
   far-echo, B, 1.09, 5.80, 0.41, 5.57
   far-echo, C, 1.38, 4.93, 0.41, 5.64
   far-echo, D, 1.36, 5.13, 0.41, 5.69
   timing error, A, 3.07, 5.58, 4.60, 2.20
   timing error, B, 3.06, 5.56, 5.50, 1.11
   timing error, C, 3.07, 5.52, 5.65, 0.93
   timing error, D, 3.05, 5.51, 5.61, 1.13
   final decision, A, 2.82, 5.85, 1.90, 4.57
   final decision, B, 2.83, 5.80, 1.58, 4.95
   final decision, C, 2.83, 5.76, 0.80, 5.59
   final decision, D, 2.82, 5.74, 0.61, 6.16
   config read data, A, 2.78, 5.85, 3.89, 2.79
   config read data, B, 2.75, 5.94, 3.08, 3.81
   config read data, C, 2.73, 5.87, 3.53, 3.13
   config read data, D, 2.73, 5.82, 5.06, 1.69

For every inbound bus the segment from the station to the partition pin is
0.39 to 0.85 ns in all four positions, so the top's 3.0 ns share at the
partition inputs holds with over 2.1 ns to spare wherever the partition
stands. The outbound segments into the stations are 2.73 to 3.07 ns, almost
all of it the partition's own path from its clock pin to its output pin, and
they keep 5.51 ns of slack or more in every position. The tightest segment
is pair C's timing error from its station into the detector's first stage,
with 0.93 ns of slack, where the 3.4 mm run and the adder into ``tau`` share
the cycle. The timing error of pairs B and D follows with 1.11 ns and
1.13 ns, and the read data of pair D with 1.69 ns.

Not measured
------------

The routes, the segments and the cycle check have run on the layouts of
run R1 at the final outlines, and all pass. The routes cover 64 legs, the
28 stations keep positive slack on both sides, and the 9 buses match the
table in all four positions. The segments were timed at the slow corner in
functional mode only, and hold at the fast corner and the shift mode are
left to sign-off and the flat timing check, which cover every path. Timing
takes the extracted coupling capacitance as grounded, so crosstalk on the
long parallel runs is not analysed.
