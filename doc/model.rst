Viterbo-RX reference model
==========================

The reference model is a bit-true Python model of ``viterbo_rx`` at its
ports, one call per rising edge of ``core_clk``. It follows the arithmetic of
*Viterbo-RX datapath* and the port timing of *Viterbo-RX interface*, and it
comes with an integer test channel that closes the timing loop through
``afe_phase``. The model generates the cases in ``tests/cases``, and the
top-level testbench plays them and compares every output at every edge.

Structure
---------

The model is split by unit, as the plan splits the design, so that a
mismatch can be traced to one unit by comparing its state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``model/rx_pair.py``
     - ``Ffe``, ``EchoCanceller``, ``NextCanceller``, ``FarEcho``,
       ``DfeViterbi`` (DFE tail and the two detectors), ``PairControl``
       (readiness, hold, timing-error start, step shifts),
       ``SignalQuality`` (release 1.1) and ``RxPair``, the partition
   * - ``model/viterbo_rx.py``
     - ``DelayLine``, ``TimingDetector`` (detector, loop filter and phase
       accumulator) and ``ViterboRx``, which holds the input registers,
       stations, transmit distribution, deskew and the reset
   * - ``model/channel.py``
     - the test channel and its pulse tables
   * - ``model/closed_loop.py``
     - plays the channel against the model with ``afe_phase`` fed back
   * - ``model/gen_cases.py``
     - writes the cases, or checks them with ``--verify``
   * - ``model/loop_check.py``
     - timing-loop polarity, lock and step response
   * - ``model/drift_study.py``
     - long runs with a detector offset and with fixed transmit patterns
   * - ``model/equalization_study.py``
     - equalization with main tap 2 or 3 and the pulse tables with or
       without a half-symbol delay
   * - ``model/as_first_specified.py``
     - the timing-loop rules and the LMS shift as first specified, used
       only by the two studies above
   * - ``model/fixed.py``
     - saturation, sign extension and PRBS-23

Inside ``RxPair.edge`` each step is one register of the pipeline table in
*Viterbo-RX datapath*, Pipeline, and works on the symbol that the table puts
there at that edge. Every step reads the state as held after the previous
edge, and the LMS updates of the edge come last, so "as held after edge *E*"
falls out of the order of the code. The top is modelled register by
register. Partitions run from edge 4 and top registers from edge 2, as
*Viterbo-RX interface*, Resets, gives. Every pipeline register starts from
the value that a symbol with all-zero inputs gives, so the first
add-compare-select steps take symbols -3 to -1 with ``r`` = 0.

Coverage
--------

The model covers everything that the ports show with every register at its
reset value and ``FFE_TAPS`` = 8 (main tap 3): the sample, transmit and
decision paths, the FFE, echo, NEXT and far-echo cancellers, the DFE tail,
both detectors, the LMS updates with the main-tap hold, readiness, the table
sweep, the delay line with its fill count, the timing detector and loop
filter, and the deskew. A core reset can be asserted at any row. It returns
every register to its reset value and restarts the edge count, while the
echo tables and the delay line keep their contents.

The APB slave, the config bus and scan are not modelled. Studies can still
set registers, because ``PairRegisters`` and ``TopRegisters`` take any value,
but no case does.

The memories start from random words. ``--verify`` replays every case from
another random fill and must give the same rows, so an output that depends
on power-up contents shows up as a mismatch. The delay line returns its
stored word for every ``f(k)``, including the unspecified ones before
*D* + 12, so this also catches a far-echo window that reads them.

In every case the path metrics stay within the 4,096 that the datapath
specification allows, and ``gen_cases.py`` fails if a case takes them
beyond it.

Test channel
------------

The channel is integer arithmetic on tables, so the testbench can compute
the same ``afe_sample`` as the model from ``afe_phase`` and
``afe_tx_symbol``.

Row *t* is the *t*-th rising edge of ``core_clk`` in a case, counted from 0
at the first row of the file and through any reset. The sample that the top
captures at row *t* is taken with ``afe_phase`` as driven after row *t* - 1
(0 for *t* = 0). The transmit history ``x_q(r)`` is bit *q* of
``afe_tx_symbol`` after row *r*, and 0 for *r* < 0.

Each pair *p* has a far-end symbol stream ``c_p`` and a noise stream, both
PRBS-23 (x^23 + x^18 + 1) from the seeds in the case's parameter file. One
step computes ``b = s[22] xor s[17]``, shifts ``b`` into bit 0 of the 23-bit
state ``s`` and outputs ``b``. ``c_p(t)`` is output bit *t* of the far-end
stream (the first step gives ``c_p(0)``), and ``c_p(t)`` = 0 for *t* < 0.
The far-end transmitter runs through core resets. ``s(b)`` is +1 for 1 and
-1 for 0, as in the datapath specification.

For row *t*, pair *p* and half *h* (0 for the early sample, 1 for the late
one)::

    u    = sext12(afe_phase(t-1)) + offset_p(t) + 2048*h
    i    = u >>> 6
    f    = u - 64*i
    Y(k) = sum over j >= 0 of
             s(c_p(t-j))                  * H_far(k + 64j)
           + s(x_p(t-1-j))                * H_echo(k + 64j)
           + s(x_((p+1) mod 4)(t-1-j))    * H_next1(k + 64j)
           + s(x_((p+2) mod 4)(t-1-j))    * H_next2(k + 64j)
           + s(x_((p+3) mod 4)(t-1-j))    * H_next3(k + 64j)
           + s(x_p(t-1-D-j))              * H_far_echo(k + 64j)
    y    = Y(i) + (((Y(i+1) - Y(i)) * f) >>> 6)
    x    = sat10((y + w - 32 + 8) >>> 4)

``H(k)`` is 0 outside 0 to 1023, *D* is the far-echo delay, and ``w`` takes
the next six bits of the pair's noise stream, first bit in bit 0. Each row
takes six bits for the early sample and then six for the late one, so the
noise is uniform from -2 to +2 ADC steps. ``offset_p(t)`` is the pair's base
offset, plus the step size from the step row on. The early sample goes to
bits 20p+9 to 20p of ``afe_sample`` and the late one to bits 20p+19 to
20p+10.

The phase is read as a signed 12-bit number, so ``afe_phase`` = 4095 samples
one step before 0. The channel slips a symbol only where the phase passes
half a symbol period, and no working loop comes near that.

The tables are in 1/16 of an ADC step at T/64 spacing, so 64 entries make a
symbol period and 4,096 phase steps make 64 table entries. Each entry is
``round(16 * shape(k/64))``, where *k* is the entry and times are in
symbol periods. A Gaussian ``G(c, sigma)`` below is ``exp(-((t - c) / sigma)² / 2)``.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Table
     - Shape
     - Entries 64j, ADC steps
   * - ``far``
     - ``128 (p(t) - p(t - 2)) / max(p)``, where ``p`` is 0.65
       ``G(3.0, 0.42)`` plus 0.35 of the same Gaussian through a one-pole
       low-pass with a time constant of 0.8 (summed at T/64 over 8 symbol
       periods). This is the 1-D² shape with a mild post-cursor.
     - 0, 0, 6.5, 126.9, 22.6, -120.0, -27.1, -6.2, -1.8
   * - ``echo``
     - a hybrid residue, ``14 G(1.5, 0.35) - 10 G(2.5, 0.35)``, and from
       t = 3 a tail of ``-4 exp(-(t - 3)/2) (1 - exp(-4 (t - 3)))``
     - 0, 5.1, 1.4, -3.6, -2.4, -1.5, -0.9, -0.6, -0.3
   * - ``next1`` to ``next3``
     - ``g (G(c, 0.3) - G(c + 0.7, 0.3))`` with gain *g* and centre *c* of
       6 and 1.2, -5 and 1.6, 7 and 1.0, for the pairs one, two and three
       places on
     - 0, 4.8, -5.5 and 0, -0.7, 1.0 and 0, 6.6, -4.2
   * - ``far_echo``
     - ``8 G(1.0, 0.4) - 5 G(2.0, 0.4)``, delayed by *D* = 30 symbols in
       the channel
     - 0.4, 7.8, -4.6, -0.2

The main FFE tap (index 3) takes the early sample of symbol *n* - 1, and
the far-end peak falls on that sample at ``afe_phase`` = 0. A delay common
to every path, such as the AFE's own filter delay, changes neither the
dispersion nor the interference, so the tables carry none. With the main
tap alone, that sample is already close to the 1-D² target of symbol *n*,
and the FFE only has to remove the small pre-cursor and post-cursor. A
far-end symbol entering the channel at row *m* comes out on
``pcs_rx_decision`` at row *m* + 48. The far echo lands at lags 32 to 40 of
the own symbols, inside the window that the reset value of ``FE_DELAY`` (32)
gives. The far-echo pulse is cut off at entry 0, where it is still 6/16 of
an ADC step.

For the studies, ``build_tables`` also takes main tap 2, which takes the
late sample of symbol *n* - 1. It then delays every pulse by half a symbol
(entry *k* is ``round(16 * shape(k/64 - 0.5))``), which puts the far-end
peak on that sample. The cases never use these tables.

The interference is small on purpose. The echo tables step by 1/256 of the
error per visit at the reset value of ``STEP``, and each address is visited
once in about 256 symbols, so an entry settles with a time constant of
about 65,000 symbols. A test of a few thousand cycles leaves most of the
echo in place, and it must stay well inside the decision margin.

Equalization
~~~~~~~~~~~~

The pulse tables used to carry a half-symbol delay, which put the far-end
peak on the late sample that main tap 2 takes. With main tap 3 the peak must
fall on the early sample, and the undelayed tables put it there. The delay
only moves the sample stream by one sample, so main tap 2 with the delay
sees exactly what main tap 3 sees without it, apart from the first half
symbol of the far-echo pulse. The eight taps then span one sample earlier,
with three pre-cursor taps instead of two and four post-cursor taps instead
of five. At ``afe_phase`` = 0 the far-end pulse on the two samples of a
symbol, lags 0 to 8 in ADC steps, is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Tables
     - Lags 0 to 8
   * - undelayed, early
     - 0, 0, 6.5, 126.9, 22.6, -120.0, -27.1, -6.2, -1.8
   * - undelayed, late
     - 0, 0.2, 56.9, 83.3, -43.9, -79.8, -11.9, -3.4, -0.9
   * - delayed, early
     - 0, 0, 0.2, 56.9, 83.3, -43.9, -79.8, -11.9, -3.4
   * - delayed, late
     - 0, 0, 6.5, 126.9, 22.6, -120.0, -27.1, -6.2, -1.8

``equalization_study.py`` plays the ``workload`` case with each main tap on
both tables. The error ``e(n)`` is in the detector's units, where 128 is the
distance from a level to the decision threshold. Rows 2,000 to 3,999 are
after training and before the timing loop starts, and in the last 2,000
rows the loop runs. Decision errors are counted from row 3,000.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 13 13 12 14

   * - Main tap
     - Tables
     - Decision errors A/B/C/D
     - ``e`` rms, rows 2,000 to 3,999
     - ``e`` rms, last 2,000 rows
     - Largest ``|e|``, last 2,000 rows
     - ``afe_phase``, last 1,000 rows
   * - 3
     - undelayed
     - 0/0/0/0
     - 12.1
     - 15.8
     - 54
     - 712
   * - 3
     - delayed
     - 3522/3438/3488/3515
     - 8.3
     - 7.6
     - 31
     - 0
   * - 2
     - delayed
     - 0/0/0/0
     - 11.9
     - 21.8
     - 75
     - 1,042
   * - 2
     - undelayed
     - 3522/3562/3488/3485
     - 9.4
     - 8.3
     - 31
     - 0

With main tap 3 on the undelayed tables the trained FFE stays close to the
main tap alone, with mean taps ``c_k`` of -4, -16, 8, 122, 0, -13, -2 and
-13 over the four pairs. The error grows from 12.1 to 15.8 rms once the
loop runs, because the loop settles about 700 steps after the phase at
which the FFE trained (see Timing loop). With main tap 2 it has grown to
21.8 by the end of the case, which is the start of the walk described in
Timing hold with eight taps. When the tables do not match the main tap,
that tap takes a sample on which the pulse is split over two symbols (56.9
and 83.3). Training then fails. The main tap falls from 128 to between 28
and 50, the detectors put out a fixed pattern that does not follow the
far-end symbols, and the timing loop never moves. The small error of these
runs only shows that the filters have adapted the signal away.

Case files
----------

``gen_cases.py`` writes three kinds of file, each loadable with
``$readmemh``, and release 1.1 adds a fourth (see Signal quality). Every
file starts with a comment line naming the command.

``channel_pulses.hex`` holds the six tables as 16-bit two's complement
words: ``far`` at words 0 to 1023, then ``echo``, ``next1``, ``next2``,
``next3`` and ``far_echo``, 1,024 words each.

``NAME_channel.hex`` holds the case's parameters as 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - rows in the case
   * - 1
     - decision latency in rows (48)
   * - 2 to 5
     - far-end seeds of pairs A to D
   * - 6 to 9
     - noise seeds of pairs A to D
   * - 10
     - far-echo delay *D* in symbols (30)
   * - 11 to 14
     - base phase offsets of pairs A to D, signed, in phase steps
   * - 15
     - first row of the offset step, 0xFFFFFFFF for none
   * - 16
     - offset step size, signed
   * - 17, 18
     - first check window, first row and row after the last
   * - 19, 20
     - second check window, 0 and 0 when unused

``NAME.hex`` holds one 120-bit word a row, with an underscore between fields.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Bits
     - Digits
     - Field
     - Direction
   * - 119:116
     - 1
     - ``core_rst_n``
     - driven before the row's edge
   * - 115:112
     - 1
     - ``pcs_tx_symbol``
     - driven before the row's edge
   * - 111:108
     - 1
     - ``afe_tx_symbol``
     - expected after the row's edge
   * - 107:104
     - 1
     - ``pcs_rx_decision``
     - expected after the row's edge
   * - 103:100
     - 1
     - ``pcs_rx_valid``
     - expected after the row's edge
   * - 99:92
     - 2
     - ``pcs_pair_status``
     - expected after the row's edge
   * - 91:80
     - 3
     - ``afe_phase``
     - expected after the row's edge
   * - 79:0
     - 20
     - ``afe_sample``, pair D first
     - driven before the row's edge

The outputs of a row must be read before the inputs of the next row are
applied, because ``core_rst_n`` clears the outputs as soon as it falls. The
testbench can play ``afe_sample`` from the file, or compute it from the
DUT's own ``afe_phase`` and ``afe_tx_symbol`` and compare it with the file.
In every row of a check window, bit *p* of ``pcs_rx_decision`` must equal
``c_p(t - 48)``.

.. list-table::
   :header-rows: 1
   :widths: 14 9 30 26 21

   * - Case
     - Rows
     - Transmit streams
     - Events
     - Check windows
   * - ``workload``
     - 10,000
     - PRBS-23, one seed a pair
     - none
     - 3,000 to 10,000
   * - ``phase_step``
     - 10,000
     - as ``workload``
     - every offset steps by +512 (T/8) at row 6,500
     - 3,000 to 6,500 and 7,500 to 10,000
   * - ``core_reset``
     - 12,000
     - as ``workload``
     - ``core_rst_n`` low in rows 5,500 to 5,503
     - 3,000 to 5,500 and 8,500 to 12,000
   * - ``constant``
     - 7,000
     - A and C all ones, B and D all zeros
     - none
     - 3,000 to 7,000
   * - ``alternating``
     - 7,000
     - 0101 on A and C, 1010 on B and D
     - none
     - 3,000 to 7,000

Every case holds ``core_rst_n`` low in rows 0 to 3. The base offsets are 0,
+48, -40 and +24 phase steps for pairs A to D, so the pairs see slightly
different timing through one phase command. The constant and alternating
streams make every echo table read and write the same address in every
cycle. The reset case checks that the sweep, ``sts_ready`` and the far-echo
ready bit start again.

The five cases hold 46,000 rows. ``gen_cases.py`` prints the results below
and fails on a decision error in a check window. It also fails unless every
far-echo ready bit of ``pcs_pair_status`` rises at edge 101 and
``pcs_rx_valid`` at edge 310 after each reset, which every case gives. The
timing error is 0 up to symbol 4,363, so ``afe_phase`` cannot move before
edge 4,378 (row 4,382). The settling row is the first from which
``afe_phase`` stays within 64 steps of its mean over the last 1,000 rows of
the stretch.

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Case
     - Decision errors
     - ``afe_phase`` settled from row
     - ``afe_phase``, last 1,000 rows
   * - ``workload``
     - 0
     - 5,100
     - 690 to 733
   * - ``phase_step``
     - 0 in both windows
     - 5,097, and 7,234 after the step
     - 184 to 216
   * - ``core_reset``
     - 0 in both windows
     - 10,559 after the reset
     - 661 to 721
   * - ``constant``
     - 0
     - 5,114
     - 498 to 512
   * - ``alternating``
     - 0
     - 5,122
     - 474 to 489

In ``phase_step`` the mean phase is 715 over rows 5,500 to 6,499 and 203
over rows 9,000 to 9,999, so the loop takes back the 512-step offset within
one step. It settles 734 rows after the step and overshoots its new mean
by 174 steps on the way. In ``core_reset`` the loop runs for only 1,118
rows before the reset, too few to count as settled. After the reset it
starts again at row 9,882 and settles 677 rows later, at a mean of 693.

Fixed transmit patterns
~~~~~~~~~~~~~~~~~~~~~~~

The cancellers used to drift on a constant transmit stream. The LMS
increments were first specified as ``g(n) >>> S``, which rounds toward minus
infinity, so a small error of either sign gives increments that are biased
by half a unit on average. With a constant symbol on every tap those biases
add up in the same direction instead of averaging out. The FFE, NEXT,
far-echo and DFE increments now use the shift rounded to nearest
(*Viterbo-RX datapath*, LMS updates). The echo increment is exact and keeps
its plain shift.

``drift_study.py`` runs both patterns for 20,000 rows with either shift. The
centroid is the tap position weighted by coefficient power, mean over the
pairs, and its rate is fitted over the second half of the run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 22 14 18

   * - Pattern
     - Shift
     - Largest ``F_k >>> 4``, rows 4,000 and 20,000
     - Centroid, rows 2,000 and 20,000
     - Centroid, taps per 10,000 rows
     - Decision errors
   * - constant
     - truncating
     - 18 and 175
     - 3.06 and 3.14
     - -0.006
     - 0
   * - constant
     - rounded
     - 2 and 2
     - 3.02 and 3.02
     - +0.001
     - 0
   * - alternating
     - truncating
     - 2 and 2
     - 3.04 and 3.08
     - +0.002
     - 0
   * - alternating
     - rounded
     - 2 and 2
     - 3.02 and 3.02
     - -0.002
     - 0

With the truncating shift on constant data the largest far-echo
coefficient grows by about 10 every 1,000 rows. Run for 60,000 rows
(``--pattern-rows 60000``), it reaches 591, and decisions fail on pair B
from row 29,116, on D from 36,481 and on A and C from about 49,200. With
the rounded shift it stays at 2 over the same 60,000 rows, the centroid
stays between 3.017 and 3.028 taps on either pattern, and no decision
fails. The phase moves by less than 14 steps per 10,000 rows on either
pattern.

Signal quality
--------------

Release 1.1 adds the ``MSE`` register of *Viterbo-RX interface*, Signal
quality, to the model as ``SignalQuality`` in ``model/rx_pair.py``. Each
``RxPair`` holds one. At edge *n* + 11, in the step after the LMS updates,
the square of ``e(n)`` of a ready symbol is added to the window's sum.
When the window holds 2\ :sup:`W` squares, its result
``min(S >> W, 0xFFFF)`` is held and the next window starts empty. At the
next edge ``MSE`` takes the result and ``STATUS[3]`` is set, so a last
symbol *n* gives its result at edge *n* + 12. A core reset creates the unit
afresh, so *W* returns to 12, ``MSE`` to 0 and a held result is lost.
``RxPair.write_mse_ctrl`` performs a write of ``MSE_CTRL`` at the next
edge. It clamps bits 4:0 to 8 to 16, drops the running window and takes
the place of that edge's square, so a window whose last square would have
been added there gives no result. A result held from the edge before still
reaches ``MSE`` at the write's edge. No case writes ``MSE_CTRL``, because the testbench
can't place an APB write at a known edge, so the cases carry what the
bench needs to follow such a write itself.

``NAME_quality.hex`` holds one 128-bit word a row, pair D first, with an
underscore between pairs. The 32 bits of each pair are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 31:20
     - ``e(n)`` of the symbol whose square the row's edge adds, 0 when it
       adds none
   * - 17
     - ``STATUS[3]`` after the row's edge, at the reset *W*
   * - 16
     - 1 when the row's edge adds a square (a ready symbol)
   * - 15:0
     - ``MSE`` after the row's edge, at the reset *W*

``gen_cases.py`` prints each change of ``MSE`` with the edge since the
last reset, and fails unless ``MSE`` takes the results exactly at edges
4,375 and 8,471 after each reset. The last square of window *k* is added at
edge 278 + 4,096 *k*, and its result comes at the edge after. With ``--verify`` the quality
files are compared as well. The squared errors of the trained test channel
are small, so ``MSE`` stays in the hundreds, about 25 dB:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Case
     - Result, edge after the reset
     - ``MSE`` of pairs A, B, C, D
   * - ``workload``
     - 4,375 and 8,471
     - 178, 186, 178, 191, then 318, 341, 229, 326
   * - ``phase_step``
     - 4,375 and 8,471
     - 178, 186, 178, 191, then 340, 361, 245, 342
   * - ``core_reset``
     - 4,375, and 4,375 after the second reset
     - 178, 186, 178, 191, then 184, 180, 185, 201
   * - ``constant``
     - 4,375
     - 55, 25, 45, 57
   * - ``alternating``
     - 4,375
     - 49, 37, 51, 45

Timing loop
-----------

As first specified, the timing loop did not lock on the test channel. Four
changes to the specification fixed it, and the model now follows the
changed specification only. ``as_first_specified.py`` keeps the old rules,
and the truncating shift, for ``loop_check.py``, which takes each change
back in turn, and for ``drift_study.py``.

We measured the detector with the loop open and the FFE frozen after
training, stepping the sampling offset of every pair (``loop_check.py``).
The term is ``tau`` as the datapath specification now gives it.

=============  =====================
Offset, steps  Mean detector term
=============  =====================
-256           +85.9
-128           +77.6
0              +64.9
+128           +54.1
+256           +43.2
=============  =====================

A later sample gives a smaller term (-0.084 a phase step), so the loop,
which adds the term to the phase, moves an early sample later until the
term is zero. By extrapolation that is about 780 steps after the phase at
which the FFE trained, and the loop settles near there (714 with four
pairs), because the detector, with the lag-1 and lag-3 terms added back,
reads zero away from the FFE's own optimum. The term as first specified was
the negative of this one, so the loop moved the sample away from that zero.

The changes, each in the specification section that now holds it:

#. *Viterbo-RX datapath*, Timing detector and loop filter: ``tau_p(n) =
   te_p(n-1) * t_p(n) - te_p(n) * t_p(n-1)``, the two products swapped.
#. *Viterbo-RX datapath*, LMS updates: the held main tap pairs every tap at
   distances 1 to ``MAIN`` with its mirror. Holding only the two
   neighbours left the taps one symbol either side of the main tap free to
   carry a timing slope, so the FFE followed the phase through them.
#. *Viterbo-RX datapath*, Error and timing error: ``te(n)`` is 0 until
   symbol 268 + ``HOLD_AFTER``. When the loop started at readiness, the
   FFE re-timed itself as fast as the loop moved the phase, and the
   integrator wound up.
#. *Viterbo-RX interface*, Partition registers: ``STEP`` resets to 0x6A86
   and ``STEP_FE`` to 0x0009. With constant or alternating transmit
   streams every NEXT, far-echo and echo update acts on one mode, with a
   gain of 48/64 + 16/256 + 4/256 = 0.83 a symbol at the old reset values
   (0x6686 and 0x0008). An LMS loop whose update reaches the estimate eight
   symbols late is stable only below about 0.2. The new values give 0.094.

``loop_check.py`` runs 12,000 rows with a T/8 step (+512) at row 8,000, or
7,000 rows without a step for constant data. Lock is the settling row
before the step, the phase is the mean of the last 1,000 rows before it,
and the spread is their range. The return is counted from the step, and the
overshoot is how far the phase goes beyond its new mean. Errors are counted
from row 3,000. The run as first specified also takes back the rounded
shift.

.. list-table::
   :header-rows: 1
   :widths: 30 9 8 8 9 10 26

   * - Run
     - Lock row
     - Phase
     - Spread
     - Return, rows
     - Overshoot
     - Decision errors A/B/C/D
   * - as first specified
     - none
     - -31
     - 4,090
     - none
     -
     - 4337/4608/4545/4495
   * - without change 1
     - none
     - -40
     - 4,095
     - none
     -
     - 3466/3358/3626/3581
   * - without change 2
     - none
     - -1,138
     - 149
     - none
     -
     - 3459/3555/3505/3414
   * - without change 3
     - none
     - -243
     - 146
     - none
     -
     - 4398/4567/4528/4527
   * - without change 4, constant data
     - none
     - 3
     - 4,093
     -
     -
     - 1929/1852/1985/2003
   * - four pairs
     - 5,097
     - 714
     - 50
     - 783
     - 173
     - 0
   * - pair A only
     - 6,343
     - 622
     - 103
     - 1,094
     - 172
     - 0
   * - four pairs, constant data
     - 5,114
     - 505
     - 14
     -
     -
     - 0
   * - four pairs, main tap 2
     - 6,795
     - 1,030
     - 88
     - none
     -
     - 0
   * - pair A only, main tap 2
     - none
     - 908
     - 121
     - none
     -
     - 0

Each change is needed, and no run that lacks one of them locks, with either
main tap. ``loop_check.py`` fails when the detector slope is not negative,
or when a run under the specification does not lock, return after the step
or decide every symbol, and every run passes. The gain is the same with one
pair and with four (``kp`` = 2, ``ki`` = 10), as the pair scaling intends.
The last two rows come from ``loop_check.py --main 2``, which fails. With
four pairs the phase is back near 500 by row 9,000 but climbs to 644 by row
12,000, so it has not settled 4,000 rows after the step. Pair A alone
wanders too much to count as locked before the step and ends 180 steps
beyond the expected return.

Detector offset and drift
-------------------------

``drift_study.py`` runs 100,000 rows and adds a constant to every pair's
detector term from row 10,000, after lock. It prints the phase, followed
across its wrap, and the FFE centroid every 5,000 rows. The rates below are
fitted over the second half of the run.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 16 14 14

   * - Run
     - Main tap
     - Offset
     - Phase, mean of second half
     - Phase, steps per 10,000 rows
     - Centroid, taps per 10,000 rows
     - Decisions fail from row
   * - hold of the neighbours only
     - 3
     - 0
     - walks
     - -1,320
     - -0.0250
     - 5,007
   * - hold as specified
     - 3
     - 0
     - 711
     - -0.2
     - -0.0022
     - none
   * - hold as specified
     - 3
     - +8
     - 778
     - -1.2
     - -0.0025
     - none
   * - hold as specified
     - 3
     - -8
     - 643
     - +1.1
     - -0.0015
     - none
   * - hold of the neighbours only
     - 2
     - 0
     - walks
     - +7,226
     - -0.0179
     - 4,933
   * - hold as specified
     - 2
     - 0
     - walks
     - -161,958
     - +0.0204
     - 19,221
   * - hold as specified
     - 2
     - +8
     - walks
     - +1,178,657
     - +0.0175
     - 17,101
   * - hold as specified
     - 2
     - -8
     - walks
     - -1,024,523
     - -0.0024
     - 21,270

With the neighbours alone held, the detector's own offset is enough to walk
the phase, and the FFE follows until every pair fails. With the hold as
specified, an offset of ±8 moves the phase by about ±67 steps and then
nothing drifts. The centroid stays between 2.98 and 3.05 taps, and no
decision is wrong. An offset of this size costs a small fixed phase error,
not a walk of the phase and the FFE together. The rows for main tap 2 come
from ``drift_study.py --main 2``, which fails.

Timing hold with eight taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main tap used to be ``FFE_TAPS / 4``, tap 2 for eight taps. The hold
then paired taps 1 and 3 and taps 0 and 4, one symbol either side, and
taps 5 to 7 adapted freely. They take the samples 1.5 to 2.5 symbols before
the main one, around the second lobe of the 1-D² target, which has no DFE
tap. Moving them re-times that lobe, and the timing detector, whose
``t(m)`` includes it, follows. The phase and the FFE then walk together as
they do with only the neighbours held, only later. With no offset the
phase goes from 1,008 at row 10,000 to 1,257 at row 15,000 and 1,812 at row
20,000, the centroid from 2.10 to 2.71 taps, and decisions fail on every
pair from row 19,221. The cases of that time passed, because the walk took
more than their 12,000 rows to build up.

With the main tap at 3, as now specified, the hold covers taps 0 to 6, 1.5
symbols either side, and only tap 7 adapts freely. Tap 7 lies two symbols
from the main tap, on the second lobe itself. One free tap there changes
the size of the lobe, but moving it takes a free tap on either side, as
taps 5 and 7 were with the main tap at 2. Nothing walks in 100,000 rows.

Regenerating and checking
-------------------------

From the repository root::

    python3 model/gen_cases.py               # writes tests/cases, about 20 s
    python3 model/gen_cases.py --verify      # replays and compares, about 20 s
    python3 model/equalization_study.py      # about 20 s
    python3 model/loop_check.py              # about 40 s
    python3 model/drift_study.py             # about 3 minutes

Each script uses four processes. ``--verify`` fails on a missing file, a
missing header line or any line that differs, and both modes fail on a
decision error in a check window, a wrong status edge or a path metric
beyond 4,096. ``equalization_study.py`` fails on a decision error with the
specification's main tap. ``drift_study.py`` fails on a decision error in a
run under the specification, and ``--pattern-rows`` lengthens its runs on
fixed patterns. ``loop_check.py`` and ``drift_study.py`` take ``--main 2``
for the record of Timing hold with eight taps, and both then fail. The cases
are always written for the specification's main tap.
