Viterbo-RX plan
===============

Viterbo-RX is the receive DSP of a four-pair long-reach industrial Ethernet
PHY, built in IHP SG13G2 for a 133 MHz symbol clock (7.5 ns). Each pair
carries one precoded binary symbol per clock, and the AFE delivers two T/2
samples of every pair in each clock. For each pair we equalize the samples to
a 1-D² target, subtract echo, NEXT and far echo, and detect the symbols with
two interleaved two-state Viterbi detectors. A timing detector at the top
steers the ADC sampling phase, and a deskew lines up the four decision streams
for the PCS. The ports and registers are specified in *Viterbo-RX interface*
and the arithmetic in *Viterbo-RX datapath*.

Data flow
---------

The top level ``viterbo_rx`` holds four copies of the hardened partition
``rx_pair`` (``u_pair_a`` to ``u_pair_d``, pairs 0 to 3) in a row along the
north edge, and its own logic and memories in a strip along the south edge.
These two modules are the sign-off levels.

A sample pair enters at the west edge, is registered there and runs east
along the strip to the partition that owns it. The partition equalizes it,
subtracts the canceller estimates and decides. The timing error and the
tentative decision run back west to the timing detector, which updates the
12-bit phase command to the AFE. Final decisions run east to the deskew and
leave at the east edge.

Transmit symbols enter at the east edge. They go out to the AFE at the west
edge, feed the echo and NEXT cancellers of every partition, and are written
into the delay line that gives each pair its far-echo window.

Levels and units
----------------

.. list-table:: Partition units at ``FFE_TAPS`` = 8
   :header-rows: 1
   :widths: 18 40 12 15 15

   * - Unit
     - Function
     - Estimate, cells
     - Synthesis, cells
     - of them flops
   * - ``ffe``
     - T/2-spaced FFE with ``FFE_TAPS`` taps (8, main tap 3), sign-data
       LMS, main-tap hold
     - 4,000 (500 a tap)
     - 9,810
     - 495
   * - ``echo_canceller``
     - four echo tables in SRAM, each for a group of eight own symbols
       (span 32), LMS write-back with forwarding, reset sweep, and the four
       memory wrappers
     - 4,500 and 4 SRAMs
     - 5,685
     - 1,177
   * - ``next_canceller`` (three)
     - 16-tap binary-input filter on one other pair's transmit symbols
     - 4,000 for three
     - 15,214 for three
     - 1,173
   * - ``far_echo``
     - 16-tap binary-input filter on the pair's own delayed symbols
     - 1,500
     - 5,059
     - 391
   * - ``viterbi_pair``
     - two interleaved two-state detectors, survivor depth 16
     - 1,000
     - 598
     - 99
   * - ``dfe_tail``
     - adaptive taps at lags 1 and 3 to 10 on tentative decisions
     - 1,000
     - 3,477
     - 234
   * - ``pair_control``
     - config registers, error, step shifts, enables, ready and hold
       counters, status
     - 1,000
     - 1,436
     - 252
   * - rest of ``rx_pair``
     - port registers and the reset synchronizer
     -
     - 96
     - 86
   * - ``rx_pair``
     - one partition
     - 17,000
     - 41,375
     - 3,907

The counts are those of the flow's synthesis of the signed-off partition
(run P14, ``make rx_pair-synth``), taken from its hierarchical netlist
``1_2_yosys.v`` by ``flow/scripts/unit_cells.py``. They leave out the 2,734
buffers that ABC inserts and the flow removes before placement, and they
include 12 tie cells and 13 delay cells. Sign-off's size check leaves those
out as well and counts 41,350 (run P14). Run P2 counted 41,379 on the same
RTL, four more in the echo canceller, and the difference is in the flow's
synthesis. The unit estimates add up to the 17,000 of the partition
at 8 taps.

.. list-table:: Top level
   :header-rows: 1
   :widths: 30 40 15 15

   * - Part
     - Function
     - Synthesis, cells
     - of them flops
   * - ``timing_detector``
     - Mueller-Muller detector on each pair, pair mask, sum scaled by the
       number of enabled pairs, proportional-integral loop filter, phase
       command
     - 3,220
     - 203
   * - ``bus_station`` (29)
     - the west input register and 28 station groups on the long buses,
       seven beside each partition's pins
     - 416
     - 416
   * - rest of the strip
     - APB slave, register block, config bus, transmit distribution,
       delay line, deskew and reset synchronizers
     - 3,059
     - 689
   * - ``viterbo_rx`` own logic
     - estimate 11,000 and 2 SRAMs
     - 6,695
     - 1,308
   * - whole design
     - four partitions and the top, estimate 79,000 and 18 SRAMs
     - 172,195
     - 16,936

The top's synthesis (run T11) keeps only the stations and the timing
detector as modules of their own and merges the rest, so the rest of the
strip is counted as one. The counts again leave out ABC's buffers (418 at
the top) and include 2 tie cells, which sign-off's count of 6,693 leaves
out. The top's units are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``apb_slave``
     - APB3 slave on ``apb_pclk``, with a level request and acknowledge into
       the core domain
   * - ``register_block``
     - top registers in the core domain, and partition register access over
       the config bus
   * - ``config_bus``
     - core-domain register bus to the four partitions, one select each, fixed
       read latency
   * - ``tx_distribution``
     - transmit symbols to every partition in the same cycle, and to the AFE
   * - ``delay_line``
     - 512 words of 32 bits in two SRAMs (eight symbols of four pairs a
       word), per-pair far-echo symbol and valid, delay 32 to 4,000 symbols
   * - ``timing_detector``
     - as above
   * - ``deskew``
     - per-pair delay of 0 to 15 cycles on the final decisions, PCS outputs
   * - ``bus_station``
     - register groups on the long buses, one group beside each partition's
       pins

Every SRAM, clock gate and synchronizer sits behind a wrapper module
(``sram_2p_256x32``, ``clock_gate``, ``reset_sync`` and ``bit_sync``).

Sizing
------

``FFE_TAPS`` is the sizing parameter. The rule was to set it at the first
synthesis to the even value from 8 to 16 that brings the partition nearest
its 17,000-cell estimate. The first synthesis at 12 taps gave 51,524 cells in
Yosys's own count, which includes ABC's buffers and the four memories
(run P1). The same count at 8 taps is 44,113, so ``FFE_TAPS`` is 8, the least
allowed.

The estimate is not met. The partition has 41,375 cells, 2.4 times
17,000, and the whole design about 172,000 against 79,000. The difference
comes from the units as follows.

* ``ffe``, 9,810 against 4,000. Each tap has a 12 x 10 multiplier whose
  22-bit product is registered, a 16-bit coefficient with its own 17-bit
  saturating LMS adder that runs every symbol, the select that pairs it with
  its mirror tap under the hold, and its share of a 26-bit adder tree. That
  comes to about 1,200 cells and 62 flops a tap.
* ``next_canceller``, 5,049 to 5,116 each against about 1,330. Each of the
  16 taps has a 16-bit coefficient with its own saturating LMS adder and a
  write select, and the estimate sums 16 terms of 12 bits in two stages.
  Beyond its 391 flops a canceller has about 290 cells a tap. The three are
  the same RTL, and ABC maps the first with 67 more cells.
* ``far_echo``, 5,059 against 1,500. It is the NEXT filter again, with the
  far-echo valid holding its estimate at 0, and is as large as a NEXT
  canceller for the same reason.
* ``dfe_tail``, 3,477 against 1,000. Its nine coefficients have the same
  per-tap LMS adders as the NEXT taps. The stage before the detector adds
  the FFE output, five canceller estimates and eight tail terms in one
  20-bit tree, then forms and saturates the detector input for both values
  of the last decision, and the timing error is a sum of its own.
* ``pair_control``, 1,436 against 1,000. Each of the four step shifts is a
  16-bit barrel shifter with its rounding bit, and the echo step a 32-bit
  one. Its 252 flops include the 38-stage pipeline that carries far-echo
  valid to ``sts_fe_ready`` and the registered increments of every unit.
* ``echo_canceller``, 5,685 against 4,500. The estimate was raised from
  3,000 to 4,500 for about 1,300 forwarding flops (*Viterbo-RX design
  review*, row 13), and synthesis gives 1,177 flops. The four 32-bit
  write-back subtractors, the seven address compares of each lane and the
  bypass of each memory wrapper (33 flops, 752 cells for the four wrappers)
  make up the rest.
* ``viterbi_pair``, 598 against 1,000. The two detectors share one
  add-compare-select and each keeps a single 13-bit metric difference, so
  the unit is small. Most of its 99 flops hold the survivor paths.

So the 81 coefficients held in flops (8 FFE, 48 NEXT, 16 far echo and 9 DFE)
drive the size. Each of them is updated every symbol by its own saturating
adder, and each binary-input filter sums 16 terms of 12 bits in two cycles.
The estimates left room for neither. Getting near 17,000 cells would take
time-shared LMS updates or narrower coefficients, which change the arithmetic
in *Viterbo-RX datapath* and the adaptation speed. We keep the arithmetic and
size the floorplan from the counts (see Outline below).

The top's own logic comes to 6,695 cells, within its estimate of 11,000.
Its largest unit is the timing detector, at 3,220 cells.

Place and route adds to the synthesized partition. The routed partition
(runs P13 and P14) has 49,929 cells without fill:

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis
     - Routed
   * - flops
     - 3,907
     - 3,907
   * - logic and inverters
     - 37,436
     - 37,758
   * - buffers
     - 2,734 (removed before placement)
     - 6,307
   * - delay cells
     - 13
     - 672
   * - tie cells
     - 12
     - 1,153
   * - antenna diodes
     -
     - 125
   * - clock gates
     - 7
     - 7
   * - total, without ABC's buffers
     - 41,375
     - 49,929

The buffers are the clock tree's and those of the slew, fanout and timing
repairs, and the delay cells come from hold repair. At the top the strip has
9,752 routed cells (runs T10 and T11). At the final outlines the routed partition has 49,024
cells and the strip 9,994 (run R1).

With 8 taps the main tap is 3. Once the hold is on, every pair of taps
within three of the main tap (taps 0 and 6, 1 and 5, 2 and 4) moves
together, and only tap 7 adapts freely (*Viterbo-RX datapath*, FFE). Only
8 taps have been checked with the hold (*Timing loop in the reference
model*, run L1), so a longer FFE would need a wider hold first.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Use
     - Count
     - Port A
     - Port B
   * - echo tables
     - 4 in each partition
     - reads the estimate
     - writes back, or clears after reset
   * - delay line
     - 2 at the top
     - writes
     - reads

All 18 are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 um wide and
136.97 um tall, with every signal pin on the bottom edge (Metal2) and the
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) on Metal4. The wrapper ties
the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` to 1, and drives the bit
masks all ones. The PDK gives the memory's fast view at -55 C, and that view
stands in at the fast corner.

The echo tables are the one memory hazard. A word is read for symbol *n* and
written back with its LMS increment about eight cycles later, and the same
address can be read again in between (a constant transmit stream does this
every cycle). The write-back therefore adds its increment to the newest
pending word of that address. When a read meets a write of the same address,
the wrapper does not read the macro and returns the written word, because the
macro gives no defined read data then. The wrapper's simulation model flags
any collision that still reaches the macro, since the PDK's behavioural model
returns the old word there and would hide a missing bypass. The exact rule is
in *Viterbo-RX datapath*, Echo canceller.

SRAM contents are random at power-up and survive a core reset. The echo
tables are cleared by a 256-cycle sweep on port B after every core reset, and
the pair reports not ready until the sweep and the write-back pipeline are
done. The delay line is not cleared. A fill count holds each pair's far-echo
valid low until the window holds only symbols sent since the reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - ``func``
     - ``shift``
   * - symbol clock
     - ``core_clk`` (west)
     - ``core_clk``
     - 7.5 ns
     - 40 ns
   * - APB clock
     - ``apb_pclk`` (south)
     - ``apb_clk``
     - 20 ns, asynchronous to ``core_clk``
     - 40 ns

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, with
5% OCV derates early and late on cells and nets. There are two modes. In
``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, and in
``shift`` it holds both at 1. No scan chain mixes the two clock domains, so
the clocks stay unrelated in both modes.

The only crossings between the domains are the APB request and acknowledge
(levels through ``bit_sync``), the address, data and direction holding
registers that the core copies on the edge where it sees the request, the
core-reset flag in the APB domain, the core's ready level that lets the
flag clear, and the rearm toggle that the APB side sends after an APB reset
and the core returns. The core's request synchronizer resets to 1, so after
a core reset only a real low on the request arms the core.

The core raises its ready level when it leaves ``REARM``, that is once it is
out of reset and has seen the request low. The flag clears at an
``apb_pclk`` edge where the APB side's own synchronizer has seen the end of
the reset, the ready level has passed a second synchronizer and the slave is
idle. The ready synchronizer is held in reset until the first of these has
seen the release, so it never shows a level from before the reset, and an
APB reset leaves it running. No request therefore reaches a core that is still in reset, whichever
clock starts first. The slave ignores the two samples of the flag that its
synchronizer still holds after the flag clears, and the core takes requests
again once it has seen the flag low. The window is longest after a reset
shorter than an ``apb_pclk`` cycle while an access has its request raised,
because the core then waits for the failed access to drop the request
before it raises the ready level. An access whose setup phase begins within
seven ``apb_pclk`` cycles after ``core_rst_n`` rises, or after the first
edge of a clock that was stopped then, can therefore still end with
``PSLVERR`` (*Viterbo-RX interface*, Core reset alone).

An APB reset drops the request at once, but a slow core can have sampled it
just before and still take the cut access, and raise its acknowledge after
the next request has risen. The slave therefore toggles a rearm request once
it leaves the reset, and the core returns the toggle at an edge where it is
idle and sees the request low. The two toggles pass the same synchronizer
depth, so a returned toggle was sampled after the reset dropped the request.
The slave raises no request until it has seen the toggle returned and the
acknowledge low, and it loads the holding registers only as the request
rises. Both ends of the toggle are cleared by the core reset alone.

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through ``reset_sync`` in their own domain. Each partition releases its reset
through a second ``reset_sync`` two edges later. ``test_mode`` (``scan_mode``
in the partition) bypasses the synchronizers. What each reset does alone is
specified in *Viterbo-RX interface*, Resets.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` (around ``sg13g2_slgcp_1``) with its
test input on ``scan_en``, so that scan shifts every flop. In release 1.2
each partition has ten gates. The echo tables' port enables are as in
release 1.0 (*Viterbo-RX datapath*, Echo canceller): port A reads once for
each ready symbol at edge *n* + 2, and port B writes once for each ready
symbol with ``PAIR_CTRL[1]`` set at edge *n* + 10 and once for each address
of the sweep. The power analysis of release 1.1 found that every read is
used and that 2.6% of the writes store the word already held, so the
memory enables were left as they are.

A gate passes an edge only in the cases listed below, and in every edge
while the partition is held in reset (``rst_n`` low, and the two edges after
it that the partition's reset synchronizer takes), so that the asynchronous
clear does not depend on an edge of the reset. Edges are numbered as in
*Viterbo-RX datapath*, Pipeline, and a config request captured at edge *k*
is performed or sampled at edge *k* + 1 (*Viterbo-RX interface*, Config
bus timing).

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Gate
     - Registers behind it
     - Edges that it passes
   * - ``u_ffe``, ``u_next_1`` to ``u_next_3``, ``u_far_echo``, ``u_dfe``
       (``u_coefficient_gate``)
     - the unit's coefficients and its read register
     - edge *n* + 10 when the unit's update of symbol *n* is due
       (*Viterbo-RX datapath*, LMS updates) and its rounded increment
       ``g(n) >> S`` is not 0; edge *k* + 1 for a config write to one of
       the unit's coefficients; edge *k* + 1 for every config read of the
       partition, whatever its address
   * - ``u_echo.u_write_gate``
     - the four write addresses and write words of port B
     - edge *n* + 9 for each write of port B at edge *n* + 10, sweep or
       write-back
   * - ``u_control.u_control_gate``
     - ``PAIR_CTRL``, ``STEP``, ``STEP_FE``, ``HOLD_AFTER``, the control
       unit's read register and the partition cycle counter
     - edge *k* + 1 for every config request, read or write; the 303
       edges that end partition cycles 0 to 302, while the cycle counter
       runs
   * - ``u_control.u_flag_gate``
     - the readiness, timing-live, hold and far-echo valid flags that
       travel with each symbol
     - edge *t* when a flag differs between two consecutive symbols *m* - 1
       and *m*, for readiness with *m* from *t* - 7 to *t* - 1, timing-live
       (*m* >= 268 + ``HOLD_AFTER`` and ready) with *m* from *t* - 8 to
       *t* - 1, hold (``STATUS[2]``) with *m* from *t* - 7 to *t* - 1, and
       ``v(m)`` with *m* from *t* - 38 to *t* - 1
   * - ``u_quality.u_result_gate``
     - ``MSE_CTRL``, the window's total, ``MSE``, ``STATUS[3]`` and the unit's
       read register
     - edge *k* + 1 for a write of ``MSE_CTRL`` and for every config read of
       the partition; the edge that adds a window's last square and the edge
       after it (*Viterbo-RX interface*, Signal quality)

With the test channel's workload the NEXT gates pass 2 to 5% of the edges
and the far-echo gate about 30%, where in release 1.1 every coefficient
gate passed every edge of an adapting unit. An update whose rounded
increment is 0 changes no coefficient, since ``sat16(C + 0) = C``, so the
gate's rule keeps every value that release 1.1 would compute. Behind a
closed coefficient gate the step and the tap signs that feed the
coefficient adders are held at 0, so the adders do not switch either.
Releases 1.0 and 1.1 have only the coefficient gates, opened on every due
update and on a config write, and the echo write gate.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Top ports
   * - 4 in each partition, 16 in all
     - ``rx_pair``
     - ``core_clk``
     - ``scan_in[4p+3:4p]`` for pair *p*
   * - 3
     - ``viterbo_rx``
     - ``core_clk``
     - ``scan_in[18:16]``
   * - 1
     - ``viterbo_rx``
     - ``apb_pclk``
     - ``scan_in[19]``

That gives twenty chains at the top ports, numbered the same on
``scan_out``. Chains are stitched by location with their ends at the south
edge of each level, and no chain ends on the first stage of a synchronizer.
Shift runs at 25 MHz on both clocks, and in ``shift`` the scan ports have
10 ns in and out. In ``func`` they are timed as well, so that none is an
unconstrained endpoint. The partition's scan ports carry the partition
budget (3.0 ns, with the same minimums as its data ports), and the top's
carry a quarter of their clock's period (1.875 ns on ``core_clk`` and 5 ns
on ``apb_clk``).

Latency
-------

The loop from a sample at the west edge to the phase command binds. Every
pair has the same stages, so the four errors reach the timing detector
aligned. Edges are counted from the edge *n* at which the partition captures
symbol *n*, as in *Viterbo-RX datapath*, Pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Edge
     - Cycles
   * - West input register
     - top, west end
     - n-2
     - 1
   * - Sample station
     - strip, beside the pair's pins
     - n-1
     - 1
   * - Partition input register
     - partition
     - n
     - 1
   * - FFE products and adder tree
     - partition
     - n+1 to n+4
     - 4
   * - Canceller subtraction
     - partition
     - n+5
     - 1
   * - Branch metrics, add-compare-select
     - partition
     - n+6, n+7
     - 2
   * - Error
     - partition
     - n+8
     - 1
   * - Partition output register
     - partition
     - n+9
     - 1
   * - Error station
     - strip, beside the pair's pins
     - n+10
     - 1
   * - Timing detector, four-pair sum
     - top
     - n+11, n+12
     - 2
   * - Loop filter
     - top
     - n+13
     - 1
   * - Phase command register
     - top, west end
     - n+14
     - 1
   * - Total
     -
     -
     - 17 of 18

This matches the 17 registers from ``afe_sample`` to ``afe_phase`` in
*Viterbo-RX interface*, Latency at the ports. The echo, NEXT and far-echo
estimates depend only on transmit symbols and are ready at n+4 beside the
FFE output, so they cost the loop only the subtraction. The detector loop is
one cycle. One detector's add-compare-select gives the tentative decision that
selects the lag-1 DFE term in the other detector's branch metric in the next
cycle. Both branch metrics for both values of that decision are computed a
cycle earlier, so only a select, an add and a compare are left in the loop.

Transmit symbols pass three registers in every position (east input,
transmit station, partition input), so all four partitions receive them in
the same cycle. The AFE output register takes them from the east input
register one cycle after capture.

Bus plan
--------

The far pairs' buses run in the south strip and not through the partitions.
A registered feedthrough would add a cycle for each partition crossed, six in
all for pair D's samples and errors, and the loop has one cycle to spare. An
unregistered feedthrough would make the partition budget depend on position.
In the strip the top has every layer up to TopMetal1, while a feedthrough
would have to share Metal1 to Metal5 with the partition's own routing.

.. list-table:: Bus plan (lengths estimated from the placed stations, run T1)
   :header-rows: 1
   :widths: 18 14 20 16 18 14

   * - Bus
     - Width
     - Direction
     - Layers
     - Stations
     - Longest run
   * - samples
     - 20 bits a pair
     - west end to each partition
     - Metal3 and Metal5 along the strip, Metal4 up to the pins
     - one for each pair
     - about 4.5 mm, to pair D
   * - timing error and tentative decision
     - 12 bits a pair
     - each partition to the west end
     - as above
     - one for each pair
     - about 5.0 mm, from pair D
   * - transmit symbols
     - 4 bits, rotated for each pair
     - east end to every partition and to the west end
     - as above
     - one for each pair
     - about 5.7 mm, to the AFE output register
   * - final decision and status
     - 3 bits a pair
     - each partition to the east end
     - as above
     - one for each pair
     - about 4.7 mm, from pair A
   * - far-echo symbol and valid
     - 2 bits a pair
     - delay line to each partition
     - as above
     - one for each pair
     - about 2.5 mm, to pair A
   * - config bus
     - 27 bits out and 16 back a pair
     - register block to each partition
     - as above
     - one for each pair each way
     - about 2.2 mm

Every station group sits within about 200 um of its partition's pins, and
in the placed top every station register is within 156 um of its partition
pin (run T1). The segment from a station to a partition pin is therefore the
same short one for every bus in all four positions. The long runs are then
paths between top registers with a whole cycle each, repeated about every
400 um (about eleven repeaters on the 4.5 mm sample run to pair D). The
transmit run from the east input register to the AFE output register
crosses the whole die and is the longest, at about 5.7 mm. A 400 um segment
of Metal5 (0.2 um wide, 0.103 ohm a square) is about 210 ohm, so a run's
delay grows about linearly with its length and the spacing is set by slew.

Over the delay-line memories Metal3 is blocked and Metal5 carries their grid
stripes, so the buses pass in the band north of them. That band is
261 - 137 = 124 um tall. The busiest cut, under pairs B and C next to the
register block, carries about 170 wires, which on two layers at the 0.42 um
pitch of Metal3 and Metal5 take 85 x 0.42 = 36 um of tracks.

The far-echo bus has a station beside each partition like the other buses,
2 bits a pair (symbol and valid). The delay line reads one symbol early to
allow for the station's cycle, so the far-echo symbol still reaches the
partition with its transmit symbol (*Viterbo-RX interface*, Latency at the
ports). Every partition input now meets the same short segment.

Each partition receives ``tx_symbol[0]`` as its own pair's symbol and
``tx_symbol[1]`` to ``tx_symbol[3]`` as the next three pairs in cyclic order
(pair C gets C, D, A and B). The top wires this rotation at each station, and
the NEXT cancellers follow the same order.

The segment delays for the four positions are not measured yet. They come
with the first routed layout of the top.

Partition budget
----------------

Every partition port except the clock, the reset and scan is registered
inside the partition next to its pin. Of the 7.5 ns period the top owns
3.0 ns at each port and the partition owns 4.5 ns.

.. list-table::
   :header-rows: 1

   * - Partition SDC
     - Maximum
     - Minimum
   * - input delay
     - 3.0 ns
     - 0.2 ns
   * - output delay
     - 3.0 ns
     - -0.3 ns

The input minimum is the earliest that a station's output can change at the
fast corner, and the partition's input registers must hold against it. The
output minimum of -0.3 ns keeps each partition output stable for 0.3 ns after
the edge, so that a station clocked slightly later than the partition's
registers still meets its hold.

One budget serves all four positions because the positions look the same from
the partition. Every instance is the same abstract with all pins on its south
edge, each pin meets a station within about 200 um (156 um at most in run
T1), and the clock reaches each partition's clock pin at the common target
minus the partition's own insertion.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - die
     - 5,742.72 um x 1,939.14 um, 2.96 times as wide as tall
   * - partitions
     - four of 1,395.36 um x 1,591.38 um (417 rows) in a row along the
       north, pair A at the west end, 29.76 um channels between them, all
       placed R0
   * - strip
     - 5,673.6 um x 260.8 um along the south edge, about 40 um below the
       partitions
   * - partition memories
     - one column of four against the north edge, pins facing south, with a
       70 um channel below each memory for that table's port registers
   * - partition logic
     - FFE and port registers along the south edge by the pins, echo update
       logic under the memory column, detector and DFE between them
   * - strip, west end
     - sample input registers, timing detector, phase command, AFE transmit
       output, clock entry
   * - strip, middle
     - the two delay-line memories side by side under pairs B and C, against
       the south edge with pins facing north (MX), the long buses in the band
       above them, APB slave and register block by the APB pins
   * - strip, east end
     - transmit symbol input, deskew, PCS outputs

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``core_clk``, ``core_rst_n``, ``afe_*``
     - 98
   * - east
     - ``pcs_*``
     - 17
   * - south
     - ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 125
   * - partition south edge
     - every ``rx_pair`` port
     - 96

The west pins sit beside the strip's west end. At twice the 0.42 um track
pitch they take about 82 um of its 261 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power grid
   * - ``rx_pair``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 stripes, TopMetal1 straps
   * - ``viterbo_rx``
     - Metal1 to TopMetal1
     - Metal1 rails, Metal5 stripes over its memories, TopMetal1 straps in
       the strip, TopMetal2 straps over the die

Outline
~~~~~~~

Utilization is standard-cell area plus macro area over core area, measured
by the project's script on the final layout without fill. The partition
target is 52%. The outline is sized from the synthesis at 8 taps.

* Cells: 603,000 um² without ABC's buffers, 56,000 um² more once the flops
  become scan flops, and 15% for the clock tree and repair, about
  758,000 um².
* Memories: 4 x 702.83 um x 136.97 um = 385,000 um².
* Core at 52%: (758,000 + 385,000) / 0.52, about 2,200,000 um².

The shape comes from the die. Four partitions of width *w* with three 30 um
channels and the margins make the die 4\ *w* + 160 um wide, and the gap, the
strip and the margins add 345 um to the partition height *h*. A die three
times as wide as tall needs 4\ *w* + 160 = 3(*h* + 345), and with
*w* *h* of about 2,190,000 um² that gives *w* = 1,395 um. The height was
then set so that the core inside the partition's margins keeps about that
area, which takes 417 rows (1,576.26 um of core, 1,591.38 um of outline).
The core is 1,385.76 um x 1,576.26 um = 2,184,318 um², which puts the
estimate above at 52.3%. The extra height makes the die 2.96 times as wide
as tall rather than 3.

The placed partition is at 47.0% (run P5, *Partition placement*), before the
clock tree and the repairs that follow it.

The memory column with its channels takes 4 x (137 + 70) = 828 um of the
1,591 um height. That leaves 763 um across the full width below it and
692 um beside it.

The die holds 4 x 1,395.36 + 3 x 29.76 = 5,670.72 um of partitions and
channels in a core 5,673.6 um wide, and 1,591.38 um of partitions, the gap
and the 260.8 um strip in a core 1,893.78 um tall. With the margins that
gives 5,742.72 um x 1,939.14 um.

In the placed top the strip is at 22.0% (run T1), with 133,580 um² of cells
and 192,533 um² of memories. The rest is left to the bus band, the stations
and the repeaters.

Clock tree
----------

The top builds its own ``core_clk`` trunk along the strip, with buffers
placed by script at each partition's clock pin and at the strip's sink
groups. Each partition pin is driven at the common target minus that
partition's own insertion from its abstract, so the flops of both levels meet
near one arrival. The insertion to every flop and memory must stay below
5.1 ns at every corner, to match the AFE and PCS trees. The plan is about
3.6 ns at the slow corner, which leaves 1.5 ns of margin.

The memories are tapped from the register tree about 0.7 ns before the
flops, at about 2.9 ns. The memory inputs have a long hold (about 1.0 ns on
``B_DIN`` at the slow corner) and the read takes about 5.3 ns. With the early
clock the data is launched 0.7 ns after the memory's own edge, so only about
0.3 ns of that hold is left to the data path. The read data is ready
5.3 - 0.7 = 4.6 ns after the flops' edge instead of 5.3 ns, which leaves
2.9 ns to the next register before uncertainty and derates. Address and
enables are captured 0.7 ns early and still keep more than 4 ns of setup
slack. We tap the memories by script because the stock builder's own macro
tree would clock them early by an amount that nobody chose.

``apb_pclk`` has a small tree of its own in the middle of the strip, by the
APB pins.

On the routed design (runs P8 and T8, sign-off's slow corner with maximum
RC, timed flat across both levels) the largest insertion is 4.29 ns, under
the 5.1 ns cap. The top's flops are clocked at 3.65 to 3.92 ns (mean
3.82 ns), the partitions' at 3.30 to 3.86 ns (mean 3.57 ns), and the top's
two memories at 3.16 ns, 0.65 ns before the top's flops. The partitions'
flops land 0.24 ns ahead of the top's, because the balance step works from
placement estimates of the trunk. The partitions' own memories are clocked
with their flops, at 3.60 to 4.09 ns, since the partition's stock tree does
not tap them early. At the typical corner the largest insertion is 2.82 ns.

Power
-----

A partition has Metal1 rails, Metal5 stripes across the memories' Metal4
supply pins, and TopMetal1 straps, which are also its supply pins. The top has
Metal1 rails and TopMetal1 straps in the strip, Metal5 stripes across its two
memories joined to those straps, and TopMetal2 straps (``VDD`` and ``VSS``)
over the whole die. The TopMetal2 straps join the partitions' TopMetal1 pins
by connection only.

The current of a partition cell flows through the top's TopMetal2 straps
first and then through the partition's own grid, so the two drops add. The
3% static limit is therefore shared out as 2.0% inside a partition and 1.0%
at the top. At the typical 1.20 V supply that is 24 mV and 12 mV, 36 mV in
all.

Targets
-------

The measured column names the run. Routed figures are sign-off's, at its
RC corners, and the top's slack rests on the routed partition's timing
views. R1 rebuilt both levels at the final outlines with their ECOs, from
an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - Target
     - Requirement
     - Plan
     - Measured
   * - symbol clock
     - 7.5 ns (133.33 MHz), 40 ns in shift
     - as required
     - routed: partition +0.127 ns setup, +0.039 ns hold, top +0.243 ns
       and +0.148 ns, both modes; flat across both levels +0.157 ns setup,
       +0.050 ns hold (R1)
   * - APB clock
     - 20 ns, asynchronous, 40 ns in shift
     - as required
     - met (T8)
   * - corners
     - slow (1.08 V, 125 C) for setup and hold, fast (1.32 V, -40 C) for
       hold, 5% OCV early and late
     - typical (1.20 V, 25 C) for power and IR drop
     - all three timed, maximum RC at slow and minimum at fast (P8, T8)
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - as required
     - as required (P8, T8)
   * - clock insertion
     - at most 5.1 ns to every flop and SRAM
     - about 3.6 ns at the slow corner, memories about 0.7 ns earlier
     - largest 4.33 ns at the slow corner, the memories 0.31 to 0.79 ns
       before the mean flop (R1, flat)
   * - AFE ports
     - 3.0 ns input and output delay
     - ``sg13g2_buf_4`` drivers, 20 fF loads
     - met (T8)
   * - PCS ports
     - 3.4 ns input and output delay
     - as above
     - met (T8)
   * - APB ports
     - 10 ns input and output delay
     - as above
     - met (T8)
   * - scan ports
     - 10 ns in ``shift``
     - in ``func`` 3.0 ns at the partition, a quarter of the period at the
       top
     - met at both levels (R1)
   * - partition ports
     - one budget for all four positions
     - 3.0 ns maximum, 0.2 ns and -0.3 ns minimum
     - every maximum budget met in all four positions; the scan input's
       0.2 ns minimum in ``func`` missed by up to 0.10 ns (R1,
       *Viterbo-RX integration notes*, Partition budgets)
   * - sample to phase command
     - at most 18 cycles
     - 17 cycles
     - 17 cycles (M1, ``workload``)
   * - transmit arrival
     - same cycle at every partition
     - three registers in every position
     - spread 0 cycles (M1, ``workload``)
   * - throughput
     - one symbol per pair per clock
     - 1,000 decisions per 1,000 cycles for the slowest pair
     - 1,000 symbols per 1,000 cycles (M1, ``workload``)
   * - cells
     - about 17,000 a partition and 11,000 at the top
     - ``FFE_TAPS`` = 8
     - not met: 41,350 logic cells a partition at synthesis and 49,024
       routed, 6,693 at synthesis and 9,994 routed at the top (R1)
   * - outline
     - about three times as wide as tall
     - 5,742.72 um x 1,939.14 um
     - 5,742.72 um x 1,905.12 um at 52%, 3.01 to 1 (R1)
   * - utilization
     - 52% in the partitions
     - 52% at the final layout
     - 51.3% in the routed partition, 25.6% in the strip (R1)
   * - channels
     - at most 40 um
     - 30 um between partitions, 40 um to the strip
     - 29.76 to 30.24 um between partitions, 37.8 um to the strip (R1)
   * - layers
     - partitions to Metal5 with grid on Metal5 and TopMetal1, top to
       TopMetal1 with power on TopMetal2
     - as required
     - held by sign-off's routing check at both levels (R1)
   * - static IR drop
     - 3% per rail
     - 2.0% in a partition plus 1.0% at the top
     - 0.21% in the partition, 0.50% at the top (R1)
   * - sign-off
     - passes at both levels
     - ``signoff`` at ``rx_pair`` and ``viterbo_rx``
     - SIGNOFF PASS at both levels (R1), and with ``--release`` (R1R)
