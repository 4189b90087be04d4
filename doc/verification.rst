Viterbo-RX verification
=======================

The top-level testbench ``viterbo_rx_tb`` checks ``viterbo_rx`` from its
ports alone. It was written from *Viterbo-RX interface* and *Viterbo-RX
datapath*, and it plays the cases of the reference model (see *Viterbo-RX
reference model*, Case files). The bench is ``tb/viterbo_rx_tb.sv``, with the
test channel in ``tb/test_channel.sv``. It instantiates the design once, as
``dut``, overrides no parameter and reads nothing but its ports and the
files in ``tests/cases``.

How the bench drives the design
-------------------------------

``core_clk`` takes its period from ``+period_ns``. ``apb_pclk`` runs at
20 ns with its edges 3.1 ns off the 10 ns grid, so they never meet a core
edge. At 7.5 ns the two clocks repeat their relative phase every 60 ns,
which the latency measurement below relies on.

Every core input is driven on the falling edge of ``core_clk`` and every
core output is read on the falling edge, so an input is captured at the next
rising edge and an output is read after the edge that updated it. The
outputs of a row are read before the inputs of the next row are applied,
because ``core_rst_n`` clears the outputs as soon as it falls. The APB master
drives on the falling edge of ``apb_pclk`` and samples ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` on the rising edge. It leaves one idle
cycle between accesses and drops ``apb_psel`` at once when ``apb_presetn``
falls.

A case is replayed row by row. Its first rows hold ``core_rst_n`` low, and
the bench holds the core in reset for three cycles before the first row. The
test channel computes ``afe_sample`` from the design's own ``afe_phase`` and
``afe_tx_symbol``, so the timing loop is closed, and the bench compares that
sample with the one in the case as long as every output so far has matched.
A difference there is a fault of the bench's channel, not of the design.

In every row of a case the bench checks the following.

* ``afe_phase``, ``afe_tx_symbol``, ``pcs_rx_decision``, ``pcs_rx_valid``
  and ``pcs_pair_status`` equal the case, reset rows included.
* In the case's check windows, each bit of ``pcs_rx_decision`` equals the
  far-end symbol sent 48 rows earlier.
* After each core reset the ready bits and ``pcs_rx_valid`` are low until
  edge 310 and high from it, and each far-echo ready bit is low until edge
  ``FE_DELAY`` + 69 and high from it.
* While ``core_rst_n`` is low every AFE and PCS output is 0, from 0.1 ns
  after it falls.

``PHASE``, ``PAIR_STATUS`` and ``STATUS`` change while they are read, so a
read of one passes when its value was on the ports, or due for the partition,
at some edge of the access. The bench keeps the last 1,024 edges of
``afe_phase`` and ``pcs_pair_status`` for this.

Runs
----

Each run is named by its ``+test`` argument. Every run releases the APB
reset first and the core reset about 10 ns later, and waits ten APB cycles
before its first access.

.. list-table::
   :header-rows: 1
   :widths: 16 34 38 12

   * - Run
     - Stimulus
     - Checks
     - Review rows
   * - ``workload``
     - the latency segments below, then the ``workload`` case: four PRBS
       transmit streams, echo, NEXT and far echo on every pair, all
       adaptation on, 10,000 rows
     - every output against the case, decisions from row 3,000, ``PHASE``
       and ``PAIR_STATUS`` during traffic, each pair's latencies, the three
       figures
     - 9, 10
   * - ``phase_step``
     - the ``phase_step`` case: every sampling offset steps by +512 (T/8) at
       row 6,500 with all adaptation on
     - every output against the case, decisions in both windows,
       ``afe_phase`` locked (spread at most 160 steps over 1,000 rows) before
       the step and at the end, and moved by -512 within 100 steps
     - 5, 14
   * - ``core_reset``
     - the ``core_reset`` case: ``core_rst_n`` low in rows 5,500 to 5,503 in
       full traffic; a write of ``TIMING_CTRL`` in the first APB cycle after
       the reset
     - every output against the case, zeros during the reset, the restart of
       ready and far-echo ready, the first access performed
     - 1, 2, 17
   * - ``tx_patterns``
     - the ``constant`` and ``alternating`` cases, so every echo table reads
       and writes one address in every cycle
     - every output against the cases, decisions from row 3,000, no
       collision assertion from the memory wrapper
     - 11
   * - ``fe_max_delay``
     - traffic with a far echo 3,998 symbols late in the channel, a core
       reset at row 600, ``FE_DELAY_3`` = 4000 in the first access after it
       and the other three pairs next
     - far-echo ready of pair D low until edge 4,069 and high from it, the
       other pairs low from 48 edges after their write until then, ready at
       edge 310, decisions from 3,000 rows after the reset
     - 2, 17
   * - ``apb_core_reset``
     - 200 writes, to ``DESKEW_1`` and to a partition ``STEP`` by turns, each
       crossed by a core reset of 1 to 10 core cycles at a different phase,
       from well before the setup phase to after ``apb_pready``
     - ``PSLVERR`` whenever the reset overlaps the access, except in its last
       four cycles, and never when it ended more than five cycles before the
       setup phase or started after the access, the reset value after ``PSLVERR``, the new value only when the
       reset ended before the access, and a read in the first cycle after
       each reset
     - 3, 15
   * - ``apb_reset``
     - 34 writes of ``DESKEW_2`` and 34 reads of a pair D NEXT coefficient,
       each crossed by an APB reset of 3.7, 21.3 or 47.9 ns at steps of
       11.3 ns across the access
     - old or new value after a cut write, the right data on the first
       access after each reset (a read or a write by turns), the register
       read last before the access unchanged, and every register at the end
     - 4, 16
   * - ``registers``
     - every register of the top and of all four partition windows, with
       adaptation off, written twice: a pattern upward through the
       addresses, then its complement downward
     - reset values, the field masks, ``FE_DELAY`` clamping, read-only
       registers and addresses without a register, byte address bits 1:0,
       the FFE length from the taps that hold a written value, a distinct
       value in every register read back after each of the two passes, and
       ``STATUS`` against readiness, far-echo delay and the main-tap hold
     - 9
   * - ``loop_gain``
     - traffic from a core reset with the pair mask at 0001, then again at
       1111, at the reset gain (``kp`` = 2, ``ki`` = 10), then eight short
       segments with the loop open
     - ``afe_phase`` settles (spread at most 160 steps over 1,000 rows
       3,000 rows after it starts), decisions right there, and 50 rows after
       it starts the phase has moved by the same amount within a factor of
       two in both; with the loop open, the scale *K* for one to four pairs
       and the limit of the timing error (see below)
     - 8
   * - ``apb_reset_traffic``
     - the ``workload`` case with an APB reset across a write of
       ``TIMING_CTRL`` at row 4,000 and another, 7.3 ns long, across a
       partition read at row 6,000
     - every output against the case, the first access after each reset,
       ``PHASE`` and ``PAIR_STATUS``
     - 16
   * - ``coefficients``
     - traffic on the ``workload`` channel with constant transmit streams
       (0101) and the loop off: one unit frozen in each pair, then taps
       written at +32767 and -32768 in NEXT, far echo and the FFE's paired
       taps, then single FFE and DFE taps at a limit with a step shift
       of 12
     - frozen coefficients unchanged and a write to one of them stored,
       enabled coefficients moving, no tap wrapping past a limit, taps
       leaving a limit in steps of at most 8, the held main tap unchanged
       and its paired taps equal (see below)
     -
   * - ``fe_delays``
     - traffic with ``FE_DELAY`` at 37, 150, 420 and 900 for pairs A to D,
       the channel's far echo of each pair two symbols shorter and four
       times as strong
     - far-echo ready of each pair low until edge ``FE_DELAY`` + 69 and
       high from it (checked from 48 edges after its write), decisions of
       every pair in rows 2,000 to 2,999
     - 2
   * - ``gating`` (second bench)
     - ``workload`` channel traffic for about 1,500 edges: coefficient
       writes and reads during the sweep, pair A's stream constant in edges
       420 to 559, a different set of units frozen in each pair with writes
       and reads of frozen coefficients, then a core reset and a second
       sweep, and a read of an adapting DFE tap
     - each coefficient gate pulses once at the edge of each due update,
       once for a write to a frozen unit and never otherwise, the echo
       tables are swept to zero and then read and written only at the
       addresses and edges of *Viterbo-RX datapath*, the delay line writes
       each word once in order with the right symbols, no memory has both
       ports on one address, and at the ports of every ``rx_pair``,
       ``cfg_rdata`` holds the last read's value until the next read and
       every output is 0 while ``rst_n`` is low
     - 1, 11

The writes in ``core_reset`` and ``apb_reset_traffic`` store the value that
the register already holds, so they leave the case valid whether they are
performed or not. Loop gain is a property check, because mask writes over
APB land at edges that the model cannot predict.

At the reset gain an unscaled sum (review row 8) still locks, but it sets
off several times as fast with four pairs as with one, which the slew
comparison catches.

In ``fe_delays`` every pair reads another word of the delay line. With the
test channel's own far echo a wrong far-echo symbol costs no decision, so
the run scales that echo by four. The decisions then survive only when the
far echo is cancelled: with the far-echo unit of one pair frozen, that pair
makes about 160 errors in the 1,000 rows checked.

The ``gating`` run belongs to a second bench, ``viterbo_rx_gating_tb`` in
``tb/viterbo_rx_gating_tb.sv``, which looks inside the design. It binds a
monitor to every ``sg13g2_slgcp_1`` cell and every memory macro and checks
their pins against what the specification implies (a unit's coefficients
change only on an update or a config write, a table is read only for a ready
symbol, the delay line stores every symbol once). It also binds a monitor
to the ports of every ``rx_pair`` and a probe to the config bus (see
Surviving mutants, Partition ports). Binding by cell name is
needed because the mutant check simulates a flattened netlist, where those
cells are the only instances left and a hierarchical name such as
``dut.u_pair_a`` doesn't exist. Sign-off lists the bench under
``[[extra_bench]]`` at both levels, so it counts for coverage and mutants
but not at a release. Its run takes under half a second, on the RTL and on the mutant
netlist.

Coefficients in traffic
-----------------------

The ``coefficients`` run reads coefficients over APB while traffic runs. Its
transmit streams are constant, which matters for the limit checks below.
Taps 0 to 7 of the FFE exist at every length, so the run uses only those.

**Frozen units.** After 1,500 rows each pair clears one adaptation enable
(pair A NEXT, B FFE, C DFE, D far echo). The bench reads every coefficient
of the frozen unit and of one enabled unit (the DFE, or the FFE in pair C),
writes a new value to one frozen coefficient, waits 300 rows and reads them
all again. Every frozen coefficient must read as before, the written one as
written, and at least one enabled coefficient must have moved. The echo
tables are not on the bus, so the echo enable is not checked this way.

**Limits.** With a constant stream every tap of a NEXT or far-echo filter
sees the same symbol in every cycle. LMS then trains only the sum of the
taps and moves each of them by the same increment. The bench writes one tap
at +32767 (``0x7FFF``) and another at -32768 (``0x8000``), which leaves that
sum nearly as it was, so from then on every positive increment pushes the
first tap against its limit and every negative one the second. After 600
rows the first must read above +16,384 and the second below -16,384, and
they must not both still be at their limits. A tap that wrapped would sit
near the other end of the range. Pairs A and C test NEXT (stream 1 taps 0
and 15, stream 3 taps 9 and 6), and B and D test far echo (taps 0 and 15,
8 and 7). The taps are written with the unit frozen. The pair under test
runs with a shift of 7 in that unit, because the three NEXT streams and the
far echo all train the same sum. With a NEXT shift of 4 the three streams
alone would give that loop a gain of 3, and the default NEXT shift of 10
rounds most increments to 0.

**Both limits in the FFE.** Under the hold the two taps of a pair take one
shared increment, so two paired taps at opposite limits behave like the
NEXT taps above: every increment pushes one of them against its limit.
Pairs A, B and C do this with taps 0 and 6, 1 and 5, and 2 and 4, with a
shift of 12, and the check is the one for NEXT and far echo. It runs before
the small steps below, and the taps go back to 0 after it.

The DFE has no such pairing, and no stimulus was found that pushes a DFE
tap against its limit. A lone tap at a limit is always pushed back toward
its trained value. Two taps at opposite limits cancel only in symbols whose
two decisions agree. In the others their sum is near ±4095 and LMS pulls
both taps in, and with constant far-end symbols a single wrong decision
starts a run of them that ends the same way. The DFE's clamp is therefore
not reached in any run, and the DFE is checked only by the small steps
below.

**Small steps.** A shift of 12 keeps every increment between -8 and 8. With
every unit frozen the bench writes pair A's ``FFE_7`` at -32768, pair B's
``FFE_7`` at +32767, pair C's ``FFE_2`` and ``FFE_4`` at -32768 with the
main tap held (``HOLD_AFTER`` = 0), and pair D's ``DFE_10`` at -32768. It
then enables that one unit in each pair. The tap is now 16 times the sample
where it should be near 0, the error saturates, and LMS walks the tap back
from the limit. After 400 rows each tap must have left its limit by at least
256 and by at most 8 per row since it was enabled. Pair C's two paired taps
take the same increments and must read equal, and its main tap must not
have moved. A limit that clamps values inside the range (at -32752, say)
would hold a tap at -32768 for good, since no step reaches 16.

Pair C's hold is enabled one access before its FFE. The hold of symbol *n*
uses ``PAIR_CTRL`` as held after edge *n*, but the enable as held after
edge *n* + 7, so in the other order up to seven updates still move the main
tap.

Timing loop with the loop open
------------------------------

The pattern source ignores ``afe_phase``, so in a short segment on it the
loop is open: pair A sends the same timing errors whatever the loop does.
Each open-loop segment of ``loop_gain`` starts like a latency segment, with
a core reset at the same phase of both clocks, and sets pair A's
``PAIR_CTRL`` to 0x0020, its ``HOLD_AFTER`` to 0 and the pair mask. The
other pairs keep ``HOLD_AFTER`` at its reset value and send zeros, so a
wider mask changes nothing but *K*.

**Scale.** With ``FFE_0`` at 0x0100, as in the latency segments, pair A's
errors move ``afe_phase`` steadily. The masks 0001, 0101, 1011 and 1111 are
run in turn. At row 341 the phase must have moved by at least 200 steps
with pair A alone, and with 2, 3 and 4 pairs by that amount times *K* / 256
(128, 85 and 64), within four steps and 2%. On the RTL the moves are -492,
-246, -166 and -123 steps.

**Timing error limit.** The pattern drops to ±64 and the main tap is set to
0x2000 (4.0), so the FFE gives the ideal ±256 and every error is 0. One
early sample of pair A at row 302 is set to 250, 340 or 511, which gives
that symbol an error of about -1000, -1360 or -2040. The last two are past
the 11-bit timing error, which holds both at -1024, so ``afe_phase`` must be
the same in every row of the two segments. Without the impulse the phase
must not move, and with the one inside the limit it must move the same way
and no further (202 steps against 208 on the RTL).

Figures
-------

The ``workload`` run prints each figure once.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Figure
     - Measurement
     - Required
   * - ``sample_to_phase_cycles``
     - largest over the pairs, edges from the capture of a changed sample to
       the first change of ``afe_phase``, both counted
     - 17
   * - ``tx_arrival_spread_cycles``
     - latest minus earliest partition, the same count from a changed
       ``pcs_tx_symbol`` bit
     - 0
   * - ``pair_symbols_per_kcycle``
     - decisions with the pair's ready bit set and equal to the case, slowest
       pair, over the 1,000 rows from the first ``pcs_rx_valid``
     - 1000

The two latencies come from twelve short segments, three for each pair, each
starting with a core reset at the same phase of both clocks. After the
reset the bench sets the measured pair's ``PAIR_CTRL`` to 0x0020 (no
adaptation, hold enabled), its ``HOLD_AFTER`` to 0, so that its timing error
flows from the first ready symbol, its ``FFE_0`` and ``NEXT_1_0`` to 0x0100,
and the pair mask to that pair alone. Both samples of every pair carry a
noiseless 1-D² signal of the pattern 1100, so every decision is right
whatever the main-tap position, and every symbol has a nonzero
Mueller-Muller weight. The first segment is the reference. The second
replaces the late sample of the pair at row 302 by the opposite full-scale
value, which reaches ``z(n)`` through ``FFE_0``. The third inverts the next
pair's transmit symbol from row 302 on, which reaches the pair through
``NEXT_1_0`` on ``tx_symbol[1]``. The first row where ``afe_phase`` departs
from the reference gives the count. A departure before row 302 fails the
run, since the segments must be identical until then.

Each pair's counts are also printed on lines of their own, and the bench
holds every pair to the values below.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Line
     - Count
     - Required
   * - ``PAIR p sample_to_phase_cycles N``
     - from the second segment of pair *p*
     - 17
   * - ``PAIR p tx_to_phase_cycles N``
     - from the third segment, ``pcs_tx_symbol`` bit *p* + 1 through
       partition *p*
     - 17
   * - ``PAIR p tx_arrival_cycles N``
     - ``tx_to_phase`` - ``sample_to_phase`` + 3
     - 3

The partitions' transmit registers are not visible at the ports, so the
arrival is derived. Behind the partition's input register the sample and the
transmit symbol take the same stages, since ``z(n)`` and ``next(n)`` are both
ready at edge *n* + 4, so the transmit count less the sample count gives the
difference between their arrivals. The sample's own arrival is the
3 registers of *Viterbo-RX interface*, Latency at the ports. A pair whose
transmit station were one stage short would print 16, 2 and fail there,
where the spread figure would show it only as a difference between pairs.

The run also prints ``workload_start_ns`` and ``workload_end_ns``, which
bound the sustained traffic for the power check.

Checks beside the bench
-----------------------

Two scripts cover what the bench can't. Each prints a PASS or FAIL line,
exits non-zero on a failure, and fails on a missing tool, model or log line
it can't read. With ``--demo-bad`` each runs on a faulty input instead and
passes only when the fault is caught.

.. list-table::
   :header-rows: 1
   :widths: 22 34 32 12

   * - Check
     - Stimulus
     - Checks
     - Review rows
   * - ``tests/reset/run.sh``
     - Icarus, four-state: both resets low with every input defined, then
       400 core edges of PRBS traffic with one top and one partition read;
       ``viterbo_rx``, and ``rx_pair`` alone with its far-echo window valid
       from edge 60
     - no output X or Z at any falling edge of either clock from 0.5 ns on,
       every read completed; lists the flops without a reset and the
       registers still unknown at the end
     - 1, 2
   * - ``tests/latency/check.py``
     - the log of the ``workload`` run, or a run of its own
     - every pair's sample-to-phase count within the specification's 18,
       transmit arrival spread 0, the two figures equal to the pair lines
     - 10

The reset run reaches edge 400, past the rise of the ready bits at edge 310
and of far-echo ready at edge 101, so the first reads of the swept echo
tables and of the delay line are inside it. On the RTL both levels pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Output samples
     - Unknown outputs
     - Registers unknown at edge 400
   * - ``rx_pair``
     - 406
     - 0
     - 4 of 137
   * - ``viterbo_rx``
     - 570
     - 0
     - 18 of 678

The unknown registers are the ``bypass_data`` words of the memory wrappers,
which load only on a read that meets a write and are selected only then. The
flops without a reset are those words, each wrapper's ``bypass_select``
(known from its first read), and the APB slave's holding registers, which
``apb_presetn`` must not clear (*Viterbo-RX design review*, row 4). Icarus
writes no unpacked arrays to its VCD, so the unknown count covers scalar and
packed registers only, while the Yosys list of flops without a reset covers
all of them. Note also that four-state RTL takes the false branch of an
``if`` on X, so an X that only meets a condition can stay hidden here.
Sign-off's gate-level runs from random and all-ones starts are the check for
that.

The reset demo removes the reset of the APB slave's state register in a copy
of the RTL, and ``apb_pready`` comes out X as soon as the APB side leaves
reset. The latency demo doctors three copies of a passing log (pair D at
19 cycles, a pair line missing, a pair line that doesn't parse), and each
must fail.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings.

* The setup phase of an access begins at the rising edge of ``apb_pclk``
  before the one that samples ``apb_psel``. The windows around a core reset
  in *Viterbo-RX interface*, Core reset alone (seven cycles after its end,
  four before the edge that ends the access), are measured from that edge
  and from the edge that ends the access, with 0.5 ns of margin.
* The main bench's ``apb_core_reset`` run reads the window after a reset as
  five cycles. The flag clears after five core edges (two in the core's
  reset synchronizer, two in its request synchronizer and one to raise
  ``core_ready``), or two ``apb_pclk`` edges in the APB side's release
  synchronizer if that is later, and then three ``apb_pclk`` edges (two in
  the ready synchronizer and one to clear the flag). Seven cycles are reached only
  after a reset shorter than an ``apb_pclk`` cycle that meets a partition
  write with the next access's request raised, and none of the run's 200
  points does so: it passes on release 1.3's RTL.
* An access that ends with ``apb_pslverr`` in the window after a core reset
  is tried again, and the register is checked after the retry.

Surviving mutants
-----------------

Sign-off's mutant check draws 30 mutants over all modules (``all``) and 20
more in control logic (``control``) at each level. Numbers are those of its
mutant list. The twelve runs of this bench catch 26 of 30 and 16 of 20 in
``rx_pair``, and 25 of 30 and 14 of 20 in ``viterbo_rx``. The gating bench,
an extra bench at both levels, catches all eight survivors of ``rx_pair``
(30 of 30 and 20 of 20) and six at the top (28 of 30 and 17 of 20).
Sign-off counts an extra bench only outside a release. At a release it sets
aside a survivor that changes only a memory's idle pins, reads that no
output uses, the order of words or scan mode, and draws another mutant in
its place. At the top it set mutant 20 aside and its replacement was
caught, so this bench stands at 26 of 30 and 14 of 20 there, both exactly
at the bars (run R1R, ``signoff run --release`` on the layouts of run R1).
The four survivors of the ``all`` draw (5, 17, 7 and 8 below) change no
output of ``viterbo_rx``, so a better test of this bench can't catch them.
An assertion in the RTL can't either, because the mutant check reads the
RTL without its assertions. A check of the delay line's writes at its memory
pins, bound into the memory macro from this bench, does catch mutant 8
(``fe_delays`` fails at edge 8 with a write two edges after the last one),
but sign-off's design check refuses a bench that reaches inside the design
(``bench/inside``), so that check stays in the gating bench.

Partition ports
~~~~~~~~~~~~~~~

At the partition level the mutant is in all four instances of ``rx_pair``,
and the bench is this top-level bench, so a mutant must reach the ports of
``viterbo_rx`` to be caught. Three survivors of ``rx_pair`` change its own
ports but never the top's, because the top reads ``cfg_rdata`` only at the
config bus's fixed latency and holds everything in reset while the
partitions reset. They break two rules of *Viterbo-RX interface* (Config bus
timing, and Partition reset alone) that the gating bench now checks at the
ports of every ``rx_pair``:

* ``cfg_rdata`` holds the value of the last read from edge *k* + 2 until the
  next read, and 0 from the reset to the first read.
* Every output is 0 from 0.1 ns after ``rst_n`` falls until it rises,
  because a reset clears all registers of the partition at once.

The mutant check flattens the whole top into one module, so in the top's
mutant netlist no partition port is left to watch. The bench therefore
requires all four partition monitors wherever the top's own modules exist
(it binds a probe to the config bus) and none where they don't. On the RTL
it checks about 1,480 edges and one or two reads at each partition's ports.

Survivors of ``rx_pair``
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 40 20

   * - Mutants
     - Change
     - Why the top's ports never show it
     - First failure in ``gating``
   * - 9
     - the second stage of the partition's reset synchronizer is not reset
     - The partition's reset starts at the first edge after ``rst_n`` falls
       instead of at once. That edge moves only state that the reset then
       clears, with every input from the top already 0, and the top's
       registers behind the partition are in reset. An echo table may take
       one more write-back, but the tables are swept after every reset.
     - ``sts_ready`` of every pair still 1 at 0.1 ns after ``rst_n`` falls
       in the core reset in traffic
   * - 18
     - bit 5 of the control registers' read register set at every edge
       without a read
     - ``cfg_rdata`` carries the read value at edge *k* + 2 only, and that
       is the value that the return station passes to the config bus's
       capture. The bus ignores ``cfg_rdata`` at every other edge.
     - ``cfg_rdata`` of every pair goes from 0x0000 to 0x0020 at edge 5,
       before any read
   * - 110
     - the DFE's read register loaded at every edge, not only on a read
     - ``cfg_rdata`` then follows the DFE coefficient at the address on the
       bus, which may move or change after the read. The capture argument
       of 18 applies.
     - ``cfg_rdata`` of every pair changes at edge 774, when a write to
       pair A's ``DFE_4`` puts a DFE address on the bus
   * - 10, 19, 93, 99
     - a coefficient clock gate held open (NEXT 2's test input inverted,
       NEXT 3's update flag stuck at 1, the far echo's or NEXT 2's write
       term stuck at 1)
     - Without an update the step is 0, so an open gate reloads every
       coefficient with its own value. No register changes anywhere.
     - the gate pulses at edge 6, before any update is due
   * - 97
     - the echo tables' write enable stuck at 1
     - Port B rewrites, at every edge without a write-back, the word last
       written to the address last written. That word is the newest value
       of the address, so the table, the read bypass and the words in
       flight that compare against the write all keep their values.
     - port B writes word 0 twice during the sweep, at edge 1

Survivors of ``viterbo_rx``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these changes an output of ``viterbo_rx``, and none changes a pin of
a clock gate or memory, which is all that the gating bench sees of the
flattened top.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mutants
     - Change
     - Why no output shows it
   * - 5
     - bit 4 of the sum inverted in the upper limit compare of one tap of
       pair A's NEXT 2
     - A 17-bit sum is above +32767 exactly when bit 16 is 0 and bit 15 is
       1, so bit 4 never changes the compare (checked over all 131,072
       values). The mutant is equivalent, but sign-off's proof doesn't
       finish on the whole top.
   * - 17
     - bit 0 of the config bus's active pair inverted
     - It is loaded inverted with the request and toggles at every edge
       after it, so at the capture six edges later it names the right pair.
       The register block issues its next request only after the capture,
       and the active pair selects nothing else.
   * - 97
     - pair C's far-echo update flag is not reset
     - The flag only opens the coefficient gate, whose enable is forced to 1
       while the partition is in reset. At the first edge in reset the flag
       takes the cleared update flag of the pair control, and the reset
       lasts at least two edges, so the flag is 0 when it ends.
   * - 105
     - pair D's far-echo byte also taken in an empty read slot
     - Pair D's own read lands at the edge that leaves phase 4 of the
       eight-edge frame (``count[2:0]``), and the window takes it at the
       edge that leaves phase 6. The extra load comes at the edge that
       leaves phase 0, after the window has taken the byte, and the next
       own read replaces it before the next shift.
   * - 106
     - pair A's FFE read register loaded at every edge, not only on a read
     - As ``rx_pair`` 110. At the partition level the port check above
       catches this kind of mutant, but the flattened top has no partition
       ports.

The same change as 105 on pair A's byte would land at the edge that leaves
phase 5, before the window takes it. With the RTL changed that way by hand,
``fe_delays`` fails with 155 wrong decisions on pair A, while
``fe_max_delay`` and ``workload`` pass, because their four delays are equal
and every pair reads the same word.

Caught only by the gating bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top the gating bench catches these survivors of the top-level bench.
None of them changes an output of ``viterbo_rx`` either. At a release
sign-off sets mutant 20 aside by its rule for unused reads and draws
another in its place (above).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Mutants
     - Change
     - Why no output shows it
     - First failure in ``gating``
   * - 7, 90, 98, 100
     - a coefficient clock gate held open (pair C's DFE test input
       inverted, pair D's FFE write term or pair B's FFE update term stuck
       at 1, pair D's third NEXT reset term inverted)
     - as ``rx_pair`` 10
     - the gate pulses at edge 6, before any update is due
   * - 8
     - an extra delay-line write in slot 5
     - It writes the word being assembled, which the write in slot 7
       overwrites, and every read stays at least two words behind that word.
     - the word written at edge 7 doesn't hold the last eight symbols, and
       the next write comes two edges later
   * - 20
     - pair C's echo table read enable stuck at 1
     - The extra reads come during the sweep and before the first ready
       symbol. Their words give no estimate and no write-back, and from the
       first ready symbol on the tables are read at every edge anyway.
     - the tables are read at edge 1, during the sweep

Release 1.1: signal quality
---------------------------

Release 1.1 adds ``MSE``, ``MSE_CTRL`` and ``STATUS[3]`` to every partition
(*Viterbo-RX interface*, Signal quality). The 1.1 bench is the bench above
with the ECO's ``eco/signal_quality/bench.patch`` applied, in the ECO's copy
of the sources, and it reads its cases from that copy
(``build/eco/signal_quality/tests/cases``). It keeps the twelve runs and
checks the new registers inside them. All twelve runs take about 3 s
together on RTL. The APB master and the MSE checks run as processes of
their own, which the runs call, because Verilator copies a task into every
place that calls it and the bench's build had grown to five minutes.

How the bench knows MSE
~~~~~~~~~~~~~~~~~~~~~~~

Every case comes with ``NAME_quality.hex``, which gives for each row and
pair the error ``e(n)`` whose square the row's edge adds and the model's
``MSE`` and ``STATUS[3]`` after that edge (*Viterbo-RX reference model*,
Signal quality). When it loads a case the bench computes ``MSE`` again from
the errors and fails on any difference from the model's. A read's capture
edge is not visible at the top, but it lies after the edge at which the APB
access starts and no later than the edge at which it ends. A read of
``MSE`` or ``STATUS`` therefore passes when the value was due after one of
those edges.

With *W* at its reset value and no write, the due value is the model's. A
write of ``MSE_CTRL`` that completes before edge 279, where the first ready
symbol's square is added, starts the windows with symbol 268 whatever edge
performed it. Window *j* then adds its last square exactly at edge
278 + 2\ :sup:`W` *j*, ``MSE`` takes its result at the edge after, and
the bench computes the values from the errors. A write in traffic is
performed at an edge that the ports don't show. The bench keeps every edge
of its access as a candidate, computes the windows that each candidate
gives, and drops a candidate as soon as a read doesn't fit it. A read that
fits no candidate fails. For a candidate edge *m*, a window whose last
square came at edge *m* - 1 still gives its result, and the next window
starts with the square of edge *m* + 1.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Signal quality checks
   * - ``workload``
     - ``MSE`` and ``STATUS`` of every pair at rows 2,000, 6,000 and 9,000
       (before the first result, after edge 4,375 and after edge 8,471)
       against the model, and ``MSE_CTRL`` at 12
   * - ``phase_step``
     - *W* = 8 written to every pair before edge 279. ``MSE`` and ``STATUS``
       of the four pairs from 60 edges before the first result, then one
       ``MSE`` read across each result edge from window 2 to 36, started
       from 31 edges before that edge to 3 after it, and one read in
       mid-window (see below)
   * - ``core_reset``
     - *W* changed in mid-window in traffic: pair A to 9, pair B to 10 (with
       bits 15:5 set), pair C to 12, the value it holds. Reads of every
       pair at rows 3,000, 4,600 and 5,100. The core reset then falls in a
       window of every pair. The first access after it reads pair A's
       ``MSE`` (0), and ``MSE_CTRL`` (12), ``MSE`` (0) and ``STATUS[3]`` (0)
       of every pair follow. The first window after the reset is checked
       against the model at row 10,000
   * - ``tx_patterns``
     - ``MSE`` and ``STATUS`` of every pair 400 rows before the end of each
       case
   * - ``apb_reset_traffic``
     - ``MSE`` and ``STATUS`` of every pair after the first APB reset, and
       of pair C as the third access after the second
   * - ``registers``
     - ``MSE`` 0 before any window can end, ``MSE_CTRL`` at 12 after reset,
       in both pattern passes and after twelve writes (0, 7, 8, 9, 12, 16,
       17, 31, 0xFFFF_FFE9, 0xFFFF, 0x20 and 0x7FEA, read back as 8, 8, 8,
       9, 12, 16, 16, 16, 9, 16, 8 and 10), ``STATUS[3]`` in every
       ``STATUS`` check, and then the two segments below, each from a core
       reset
   * - ``apb_reset``
     - ``MSE_CTRL`` at 9 to 12 in pairs A to D before the sweep. Every
       fourth access after an APB reset reads one ``MSE_CTRL``, and all four
       are read at the end
   * - ``apb_core_reset``
     - every fourth write is to ``MSE_CTRL`` (0x1000 plus the point, so
       bits 15:5 are set and bits 4:0 run through 0 to 31). The read in the
       first cycle after the core reset gives 12 after ``PSLVERR`` and the
       clamped value when the write was performed after the reset

**Constant errors.** With the samples at 0, adaptation off and every
coefficient at its reset value but ``NEXT_1_0``, every symbol has
``e(n)`` = -(``NEXT_1_0`` >>> 4), since the transmit symbols are 0 and the
decisions settle at once. Window lengths are written before edge 279, so
the result edges are exact. The first window of each pair holds squares of
0 from before the ``NEXT_1_0`` write and is only checked for its timing and
range. After it the values are exact:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Pair
     - *W* (write), errors
     - Checks
   * - A
     - 11 (0x0B), 1,449
     - a window of 2,048 squares sums to 4,299,982,848, past 2\ :sup:`32`,
       and must give 0xFFFF (a 32-bit sum would give 2,449)
   * - B
     - 8 (3), 2,047, then 256, 363 and 513
     - 0xFFFF for each. The squares of 256, 363 and 513 have bit 16, 17 and
       18 as their only bit from bit 16 up
   * - C
     - 9 (0xFFE9), 100, then 725 and 1,025
     - 10,000, then 0xFFFF with bit 19 and bit 20 alone from bit 16 up
   * - D
     - 10 (0x0A), 127, restarted at 9 (0xFFE9) about 400 edges before its
       first window would end
     - ``STATUS[3]`` still 0 after edge 1,303, where the first window's
       result would have come, and 1 with ``MSE`` 16,129 from the result of
       the restarted window

``MSE`` written with 0xFFFF in pair B before its first result still
reads 0.

**Repeating levels.** Every sample repeats every 256 rows with the level
((17 *t*) mod 201) - 100 for row *t*, adaptation is off, and every ``e(n)``
is minus the early sample of the symbol before. The squares of one period
add up to 3,360 times 256 plus 255, so every window of 2\ :sup:`8` or
2\ :sup:`9` symbols gives ``MSE`` 3,360 wherever it starts, and a window
whose sum didn't start from 0 gives 3,361. Pairs A and B get *W* = 8 and 9
before edge 279, pairs C and D the same in traffic at edge 700.

A read at a window's end
~~~~~~~~~~~~~~~~~~~~~~~~

In ``phase_step`` the result edges are exact and the case gives the value
before and after each. A read whose access ends before the result edge
must return the old value, one that starts at or after it the new value,
and one that spans it either value, whole. The start of the read moves by
one edge from each window to the next, so the reads cross the result edge
at every offset. In run G2 16 of the reads that spanned a result edge
returned the old value and 6 the new one, and the run fails unless both
occur. Which
value a spanning read must return depends on its capture edge, which the
top's ports don't show, so the exact edge is checked at the partition's
ports (below).

Partition ports
~~~~~~~~~~~~~~~

``tests/interface/pair_tb.sv`` drives the partition's requests from a table,
one for each edge, so every capture edge is known. After a partition reset
the samples carry levels within ±127, adaptation is turned off at edge 7,
and every coefficient is at its reset value, so ``r(n)`` is the early sample
of symbol *n* - 1, the decisions stay 0 and ``e(n)`` = -``r(n)``. The bench
computes ``MSE``, ``STATUS[3]`` and *W* after every edge from the levels
and compares every read with the value after its capture edge:

* reads at edges 2, 3 and 4 after the reset return 0, 0 and 12;
* *W* = 8 (written as 0xFFE0) from the first ready symbol, which the
  partition captures at its edge 266, so window *j* adds its last square at
  edge 276 + 256 *j* and ``MSE`` takes its result at edge 277 + 256 *j*;
  ``STATUS[3]`` is read at every edge from 530 to 535 and ``MSE`` at every
  other edge from 520 to 1,479 and from 1,900 to 1,949, so a read at the
  result edge and one at the edge before it are both checked;
* a write of *W* = 9 (0x29) performed at edge 901 restarts the window in
  mid-window, so no result comes at edge 1,045, and a write of 9 performed
  at edge 1,413, where that window would add its last square, drops its
  result, so none comes at edge 1,414 and the next one comes at edge 1,926;
* the partition's reset alone at edge 2,100, in mid-window, clears
  ``cfg_rdata`` at once, and after it the reads at edges 2 to 4 return 12,
  0 and 0 again;
* the first window of *W* = 8 after that reset adds its last square at
  edge 532, and a write of the same *W* performed at edge 533, where its
  result is due, must leave the result in ``MSE`` and ``STATUS[3]`` at
  that edge. The next window starts with the square of edge 534, so its
  result comes at edge 790 and none at 789. ``STATUS[3]`` is read at every
  edge from 530 to 535 but 532, which carries the write, ``MSE`` at every
  other edge from 520 to 539 and from 780 to 799.

``run_checks.sh`` takes the RTL from its own root, so in the ECO's copy it
simulates the copy's RTL. ``--demo-bad`` also makes every signal quality
window one symbol longer in its copy of the RTL, and that run must fail
with wrong reads in ``pair``. In a second copy of the RTL it blocks the
result of a window when a write of ``MSE_CTRL`` comes at the result edge,
and ``pair`` on that copy (run ``pair_result``) must fail on the lost
result. The second copy keeps the window length, because a window one
symbol longer would meet the write with its last square and give no
result anyway.

Figures
~~~~~~~

Runs G1 and G2 are ``signoff run signoff/rx_pair_eco.toml`` and
``signoff run signoff/viterbo_rx_eco.toml``, each with ``--only
lock,design,bench,coverage,mutants -j 3``, on the 1.1 RTL that takes a
window's result one edge after its last square and the bench that follows
it. Run G3 is G1 with ``--seed 2``, another draw of mutants, which puts
seven mutants in the new logic. Both levels pass the bench and coverage,
and the figures count the main bench alone, as a release does. The RTL
then took the window length one-hot for the result's scaling (commit
9027ac4), which changes no port, and runs G6 and G7 repeated G1 and G2 on
it with the benches unchanged: both pass, with 26 of 30 and 17 of 20 in
the partition and 25 of 30 and 14 of 20 at the top by the main bench, the
same survivors and coverage (98.8% and 98.0%, 99.3% and 98.7%), and the
interface simulations pass on it too. The last RTL step holds a window's
total in a register of its own (commit 356cacc), which again changes no
port and leaves out the clear whose branch no run could reach. On it the
CI dry run CI4 gave the same mutant figures by the main bench, with
coverage of 99.1% and 98.4% in the partition and 99.5% and 99.0% at the
top, and the interface simulations pass.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Run
     - Lines, branches
     - Mutants ``all``
     - Mutants ``control``
     - In the new logic
   * - G1, ``rx_pair``
     - 98.8%, 98.0%
     - 26 of 30 (bar 26)
     - 17 of 20 (bar 14)
     - 3 drawn, 3 caught
   * - G2, ``viterbo_rx``
     - 99.3%, 98.7%
     - 25 of 30, 26 at a release if the mutant drawn for 21 is caught
     - 14 of 20 (bar 14)
     - 2 drawn, 2 caught
   * - G3, ``rx_pair``, ``--seed 2``
     - 98.8%, 98.0%
     - 28 of 30
     - 15 of 20
     - 7 drawn, 5 caught

Coverage is 0.3 points lower than with the RTL before, because of one
branch of the new logic and its line, which no run reaches. ``sum`` is
cleared when a result is due and no square comes at that edge. Ready
symbols follow one another without a gap until a reset, and the reset
clears ``result_due``, so the square of the next symbol always comes at
that edge and the other arms of the same ``if`` are taken instead.

The mutants drawn in the new logic, with the first run that failed on
each:

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run, number
     - Change
     - Caught by
   * - G1, 5
     - bit 4 of *W* stuck at 1 in the window's first count
     - ``phase_step``
   * - G1, 18
     - the window end condition inverted
     - ``apb_reset_traffic``
   * - G1, 100
     - the window's last count never matched
     - ``apb_reset_traffic``
   * - G2, 2
     - ``STATUS[3]`` of pair B not reset
     - ``core_reset``
   * - G2, 102
     - pair B's error flag stuck at 1
     - ``phase_step``
   * - G3, 6, 14, 25, 29
     - error flag stuck at 1, ``result_due`` inverted, square flag stuck
       at 0, a sum bit stuck at 0
     - ``apb_reset_traffic``
   * - G3, 100
     - the ``MSE_CTRL`` write condition inverted
     - ``apb_core_reset``

None of the three runs drew a change to the update of ``MSE`` itself, and
``result_due`` was drawn once (G3, 14). The exact edge of the result, and
a write at that edge, are checked at the partition's ports (below).

The survivors of G1 and G2 are the mutants of release 1.0 under new
numbers, since the draw takes each expression's own text and only a few
draws moved. Each keeps the reason given above:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level, 1.1 number
     - Release 1.0 number
     - Kind
   * - ``rx_pair`` 10
     - 9
     - reset synchronizer's second stage not reset (caught by ``gating``)
   * - ``rx_pair`` 11, 21, 93, 99
     - 10, 19, 93, 99
     - a coefficient clock gate held open (``gating``)
   * - ``rx_pair`` 20
     - 18
     - bit 5 of the control registers' read register set without a read
       (``gating``)
   * - ``rx_pair`` 97
     - 97
     - the echo tables' write enable stuck at 1 (``gating``)
   * - ``viterbo_rx`` 6
     - 5
     - equivalent compare bit in a NEXT limit
   * - ``viterbo_rx`` 18
     - 17
     - config bus active pair, right again at the capture
   * - ``viterbo_rx`` 8, 90, 98, 100
     - 7, 90, 98, 100
     - a coefficient clock gate held open (``gating``)
   * - ``viterbo_rx`` 9
     - 8
     - extra delay-line write in slot 5 (``gating``)
   * - ``viterbo_rx`` 21
     - 20
     - echo table read enable stuck at 1 (``gating``), set aside at a
       release
   * - ``viterbo_rx`` 97, 106, 107
     - 97, 105, 106
     - far-echo update flag not reset, pair D's extra byte load, FFE read
       register loaded at every edge

The top therefore stands where release 1.0 stood: 25 of 30 by the main
bench, and 26 only if the mutant that a release draws in place of 21 is
caught. In release 1.0 the mutant drawn in its place, a DFE history bit,
was caught by the main bench, but no release run was made for 1.1, so its
figure at a release is not known yet. Release 1.0's mutant 13 of the top,
a bit of pair C's ``cfg_rdata``, is no longer drawn. Its line is one that
the patch changed.

The squarer of three products (commit f4a262c) changed the text of the
new logic again. On it, CI dry run CI5 and sign-off run R4 drew the same
survivors as G1 and G2 with two shifts of number: in ``rx_pair`` the read
register's bit 5 is now 21 and the clock gate of NEXT 3 is 22, and at the
top the extra byte load and the FFE read register are now 107 and 108.
The main bench alone again catches 26 of 30 and 17 of 20 in ``rx_pair``
and 25 of 30 and 14 of 20 at the top, with mutant 21 of the top (the echo
table's read enable stuck at 1) the one that a release sets aside. In
release run R5 sign-off set it aside and its replacement was caught, so the
top stands at 26 of 30 and 14 of 20 at the release, as in release 1.0.

Two survivors of G3 in the new logic, ``square_valid`` and
``error_valid`` not reset (95 and 108), change no port. Both flags follow
the ready flag of the pipeline, which the reset clears, and the
partition's reset synchronizer holds the partition in reset for at least
two edges after ``rst_n`` rises, so both are 0 when it ends. Only with
``scan_mode`` at 1, where the synchronizer is bypassed, could a reset
pulse with no clock edge leave one set. ``held_valid``, the flag of the
product registers at stage 9, sits between the two and would change no port
for the same reason. None of G1 to G3 drew its lost reset. The other
survivors of G3 (9, 12 and 94) are in logic of release 1.0.

The main bench doesn't see the edge of a result by itself. Run G4 built it
as in G1 on the earlier 1.1 RTL, which took a window's result at the edge
of its last square, and ran ``phase_step``, ``registers`` and
``workload``. All three passed, because a read at the top may have been
captured at any edge of its access. ``pair_tb.sv`` on the same RTL (run
G5) failed on 4 reads, each captured at the edge before a result edge,
where that RTL already showed the new value.

Readings of the specification for 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first ready symbol is 268 in the top's edges. At the partition's own
  ports the bench takes partition cycle 264 as the rule, which is the
  partition's edge 266, so its windows add their last squares at
  276 + 2\ :sup:`W` *j* and give their results one edge later.
* Squares are added for every ready symbol whatever the adaptation enables
  in ``PAIR_CTRL``, since Signal quality names only readiness. The constant
  error segments rely on this and pass.

Building and running
--------------------

From the project root, with the RTL file list and the PDK's SRAM model::

    verilator --binary --timing +define+FUNCTIONAL --top-module viterbo_rx_tb \
        tb/test_channel.sv tb/viterbo_rx_tb.sv rtl/lib/*.sv rtl/pair/*.sv rtl/top/*.sv \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    obj_dir/Vviterbo_rx_tb +test=workload +period_ns=7.5

A local run also needs a behavioural model of ``sg13g2_slgcp_1``, which
sign-off supplies itself. A run passes when its last line is ``BENCH PASS``.
Every failure prints ``BENCH FAIL`` with the time, the edge count since the
last core reset and the values seen and expected, and a run stops after 20
of them. A watchdog ends any run at 2 ms. All twelve runs take about 5 s
together on RTL.

``tests/latency/check.py`` without ``--log`` builds the bench this way, with
the kit's own cell models (``sg13g2_stdcell.v`` and ``sg13g2_udp.v``) for
the clock gate, and runs ``workload``. The build then takes about five
minutes, so CI gives it the log of sign-off's ``workload`` run instead.
``tests/reset/run.sh`` needs Icarus and Yosys and takes about 15 s for both
levels.

Release 1.2
-----------

Release 1.2 changes the clock gates' rules on purpose (*Viterbo-RX plan*,
Clock gates), so release 1.1's gating bench stays as it is for releases 1.0
and 1.1, and release 1.2 has a gating bench of its own,
``viterbo_rx_gating_1_2_tb`` (``+test=gating_1_2``), which the 1.2
configurations list under ``[[extra_bench]]`` at both levels. Its case is
played through the reference model by ``tests/power/gating_cases.py``,
which the 1.2 tree step runs after the usual case generation, and carries
for every row and pair the model's error, whether each unit's update is due
and whether its rounded increment is 0, the flags of each symbol, the
write-back words and every config access. The bench binds to every clock
gate cell and memory macro, as the 1.1 bench does, and checks that each of
the ten gates of a partition passes exactly the edges that the plan gives,
that every memory read and write lands at its address and edge, and that the
case exercises every rule (zero and non-zero increments in every unit, reads
at addresses without a register, window ends, both counter runs after a
reset, a change of far-echo valid). It passes on the 1.2 RTL (run G1), and
fails with one enable held closed (G2, the NEXT gate's read term; G3, the
control gate's counter term) and on the 1.1 RTL (G4). With both benches the
partition's mutants came to 30 of 30 and 20 of 20 and the main bench alone
to 26 of 30 and 17 of 20 (G6, a scratch configuration on the 1.2 RTL).

The bench does not check that the step and tap signs behind a closed gate
are held at 0 (a top-level mutant there survived in G7), the scan test
input, or read data of the tables. Request capture edges are those that the
design showed in the bench's first run, and the bench checks them at every
access.

Each new enable is proved against release 1.1's form rather than asserted:
``tests/formal/equivalence.sh`` proves the 1.2 partition RTL sequentially
equivalent to 1.1's, with every clock gate taken as the enable that its
latch samples at each rising edge (run F1, 7,250 points), and the landing
checks run it together with a copy whose zero test drops real updates, on
which it must fail.

Release 1.3
-----------

Release 1.3's mended faults each have a test at the top's ports that
fails on the RTL before the mend and passes on 1.3's. CI runs each on
release 1.2's tree as its bad input. ``tests/core_reset/run.sh`` (Verilator,
ten cases, under a minute) reads ``ID`` and a partition register while
``core_rst_n`` falls at every offset around the acknowledge, releases the
core reset with ``core_clk`` stopped and at other clock ratios, sends a
second core reset soon after a release, ends a core reset inside an APB
reset, and cuts reads and writes by an APB reset at ``core_clk`` periods
from 7.5 to 100 ns and with ``core_clk`` stopped. Each access is checked
against *Viterbo-RX interface*, Core reset alone and APB reset alone,
including the window after a release (seven ``apb_pclk`` cycles at the
rated clocks, plus five ``core_clk`` cycles at other ratios) and the five
extra wait states of the first access after an APB reset. Cases 1 to 6
fail on release 1.2 (run D3), and cases 7 to 9 fail on the 1.3 RTL before
its handshake was mended (run D6). The window check passes when the window
is cut by one cycle and fails when it is cut by two, since the RTL ends
its failed accesses 1.3 ``apb_pclk`` cycles before the window's end at the
rated clocks.

The top's extra bench ``tests/core_reset/apb_reset_tb.sv``
(``+test=apb_reset``, under a second) cuts reads and writes by an APB
reset at ``core_clk`` 7.5, 40 and 100 ns, while the idle bus addresses a
writable register with a word the master never writes. It fails on the
1.3 RTL before the mend and on a copy whose holding registers load at
every edge (run D7).

``tests/start_up/run.sh`` plays the mild channel that locked release 1.2's
pairs falsely, four seeds of 60,000 symbols, and four training controls.
Every pair must converge with no decoded error in the last 10,000 symbols
(run D4: 16 of 16 pairs lock falsely on 1.2, 16 of 16 converge on 1.3). A
run takes about 18 s, too long for sign-off's benches, so it stands beside
them.

The restart bench (``tests/start_up/restart_tb.sv``, ``+test=restart``) is
an extra bench of the 1.3 partition's configuration and takes under a
second. Firmware writes the FFE of pairs A to C to zero with adaptation on,
which is the false state, and the same to pair D with its FFE frozen. Each
of A to C must restart at the end of a block within two blocks, keep every
FFE and DFE coefficient at its reset value through the 32-block hold and
adapt again after it, and pair D must keep its zeros. A quiet first block,
whose decisions repeat with nothing on the samples, must not restart a
pair. The bench catches the four restart-logic mutants that the other
benches left (run D5), so the partition's mutants come to 30 of 30 and 20
of 20 with the extra benches, while the main bench alone stays at 24 of 30
and 14 of 20, the figure that binds at a release. Two conditions of the
rule are not exercised: no restart during a hold, and the DFE enable. Nor
are the threshold values (256 samples of at least 128); a scratch mutant of
each survives the bench.
