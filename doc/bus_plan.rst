Viterbo-RX bus plan
===================

Every long bus of the top runs in the south strip and is registered once in
a station beside the partition that it serves, so a partition port always
meets the same short segment whatever its position. The long run between a
station and the register at the west or east end of the strip takes a whole
cycle of its own. This document gives each bus as built and the delays that
the routed top measured on it. The reasons for the strip and the stations
are in *Viterbo-RX plan*, Bus plan.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 18 26

   * - Bus
     - Width
     - From, to
     - Station
     - Cycles, end register to partition register
   * - samples
     - 20 bits a pair
     - west input register to the partition's sample input
     - ``u_station_P_sample``
     - 2 (station, then the partition's input register)
   * - transmit symbols
     - 4 bits a pair
     - east input register to every partition, own pair first
     - ``u_station_P_symbol``
     - 2
   * - config request
     - 27 bits a pair (select, write, 9-bit address, 16-bit data)
     - config bus to the partition
     - ``u_station_P_request``
     - 2
   * - far-echo symbol and valid
     - 2 bits a pair
     - delay line to the partition
     - ``u_station_P_far_echo``
     - 2, which the delay line reads one symbol early for
   * - timing error and decision
     - 12 bits a pair
     - partition to the timing detector
     - ``u_station_P_error``
     - 1 from the partition's output register to the station, 1 to the
       detector's first stage
   * - final decision and status
     - 3 bits a pair
     - partition to the deskew at the east end
     - ``u_station_P_decision``
     - 1 and 1
   * - config read data
     - 16 bits a pair
     - partition to the config bus
     - ``u_station_P_rdata``
     - 1 and 1, within the config bus's fixed read latency

P is the pair, a to d. The netlist holds 28 stations, seven for each pair,
and one register on each bus at the west or east end, which the cycle
counts above assume. The sample-to-phase latency of 17 cycles that the
bench measures for every pair (*Viterbo-RX verification*) includes both
station cycles.

Layers and repeaters
--------------------

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for the
supply. Global routing weights Metal2 and Metal3 down (adjustments of 0.65
and 0.5) so that the long runs go to Metal4, Metal5 and TopMetal1. The
repeaters are those that the flow's repair puts in, not a fixed spacing:
the longest inbound runs (samples to pair D and transmit symbols to pair A,
4.4 mm) carry three repeaters, about one every 1.1 mm, and the timing error
from pair C to the detector (3.8 mm) carries eight, including the buffers of
its fanout into the detector.

Measured segments
-----------------

Each station has a segment into it and one out of it. For an inbound bus the
segment into the station is the long run from the end register, and the one
out of it is the short run to the partition pin, which ends at the
partition's input register through its timing view. For an outbound bus it
is the other way round, and the short segment into the station starts at the
partition's clock pin, so it includes the partition's own clock-to-output
path. A delay counts from the launching clock pin to the capturing data pin,
so it holds the launching register's clock-to-output time. The length is the
sum of the distances between the pins along the worst path, not the routed
wire. The figures come from ``tests/timing/bus_segments.tcl`` and
``bus_segments.py`` on the routed top with the flow's own extraction, at the
slow corner in functional mode. They are estimates next to sign-off's
maximum RC, which on the partition read about 0.26 ns worse on the longest
paths.

.. list-table:: Station segments, slow corner, flow extraction (run T8)
   :header-rows: 1
   :widths: 22 6 12 10 10 12 10 10

   * - Bus
     - Pair
     - Into station (ns)
     - Length (um)
     - Repeaters
     - Out of station (ns)
     - Length (um)
     - Repeaters
   * - samples
     - A
     - 0.70
     - 371
     - 0
     - 0.41
     - 74
     - 0
   * - samples
     - B
     - 1.41
     - 1699
     - 0
     - 0.39
     - 75
     - 0
   * - samples
     - C
     - 1.57
     - 3172
     - 2
     - 0.42
     - 67
     - 0
   * - samples
     - D
     - 2.13
     - 4440
     - 3
     - 0.40
     - 76
     - 0
   * - transmit symbols
     - A
     - 2.03
     - 4408
     - 3
     - 0.40
     - 87
     - 0
   * - transmit symbols
     - B
     - 1.74
     - 3032
     - 3
     - 0.38
     - 62
     - 0
   * - transmit symbols
     - C
     - 1.23
     - 1603
     - 2
     - 0.39
     - 69
     - 0
   * - transmit symbols
     - D
     - 0.63
     - 104
     - 0
     - 0.39
     - 69
     - 0
   * - config request
     - A
     - 1.91
     - 2272
     - 1
     - 0.45
     - 157
     - 0
   * - config request
     - B
     - 1.78
     - 632
     - 1
     - 0.57
     - 52
     - 0
   * - config request
     - C
     - 1.91
     - 1055
     - 1
     - 0.40
     - 92
     - 0
   * - config request
     - D
     - 2.07
     - 2474
     - 1
     - 0.47
     - 149
     - 0
   * - far-echo symbol and valid
     - A
     - 0.82
     - 593
     - 0
     - 0.43
     - 83
     - 0
   * - far-echo symbol and valid
     - B
     - 1.36
     - 858
     - 0
     - 0.42
     - 83
     - 0
   * - far-echo symbol and valid
     - C
     - 0.58
     - 387
     - 0
     - 0.43
     - 60
     - 0
   * - far-echo symbol and valid
     - D
     - 1.06
     - 764
     - 0
     - 0.41
     - 78
     - 0
   * - timing error and decision
     - A
     - 3.58
     - 56
     - 0
     - 5.40
     - 1241
     - 5
   * - timing error and decision
     - B
     - 3.59
     - 68
     - 0
     - 5.41
     - 2329
     - 6
   * - timing error and decision
     - C
     - 3.59
     - 69
     - 0
     - 5.55
     - 3843
     - 8
   * - timing error and decision
     - D
     - 3.59
     - 64
     - 0
     - 5.42
     - 5214
     - 5
   * - final decision and status
     - A
     - 3.40
     - 68
     - 0
     - 0.39
     - 52
     - 0
   * - final decision and status
     - B
     - 3.40
     - 73
     - 0
     - 0.38
     - 25
     - 0
   * - final decision and status
     - C
     - 3.39
     - 65
     - 0
     - 0.91
     - 1059
     - 1
   * - final decision and status
     - D
     - 3.40
     - 95
     - 0
     - 0.35
     - 39
     - 0
   * - config read data
     - A
     - 3.43
     - 81
     - 0
     - 2.48
     - 1894
     - 0
   * - config read data
     - B
     - 3.44
     - 68
     - 0
     - 1.62
     - 448
     - 0
   * - config read data
     - C
     - 3.43
     - 59
     - 0
     - 2.22
     - 1334
     - 3
   * - config read data
     - D
     - 3.46
     - 84
     - 0
     - 3.25
     - 2739
     - 3

Scan shift paths leave every station too, and the script leaves them out.
For every inbound bus the short segment to the partition pin is 0.38 to
0.57 ns in all four positions, so the partition's input budget of 3.0 ns
holds with over 2.4 ns to spare wherever the partition stands. The outbound
segments into the stations are 3.4 to 3.6 ns, almost all of it the
partition's clock-to-output inside its 3.0 ns budget and the station's
setup. The tightest station is pair C's error station, whose run into the
timing detector's first stage leaves 0.96 ns. The final-decision stations of
pairs A, B and D were placed next to both the partition pin and the deskew
register that they feed, so both of their segments are short.

Not measured here: the fast corner, sign-off's RC corners, and the
crosstalk on the long parallel runs, which the flow does not model.
