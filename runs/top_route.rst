Top-level clock trunk, scan and routing
=======================================

The top was taken from placement to a routed, filled database on the
partition views written from the placed partition (runs T3 to T7, in a work
folder of their own), and then once more on the views of the routed
partition (run T8). Slack is at the slow corner for setup and the fast
corner for hold, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Setup WNS / TNS
     - Hold
     - Overflow
     - DRC
     - Finding
   * - T3
     - placement
     - -15.11 / -2,737.77
     -
     -
     -
     - the west-end region at twice its members' area held the bigger scan
       flops at 57% against a density of 0.55, and global placement
       diverged (GPL-0323)
   * - T4
     - placement
     - -0.29 / -1.92
     -
     -
     -
     - region at 2.5 times its members' area
   * - T5
     - clock tree
     - -0.79 / -2.78
     - +0.08
     -
     -
     - repair strung 30 rebuffer cells on ``integral_shift`` to
       ``integral[6]``; they are now removed after each repair
   * - T6
     - final
     - +0.15 / 0
     - -0.04 (extracted)
     - 0
     - 0
     - ``scan_in[16]`` into the first chain flop had no port buffer
   * - T7
     - final
     - +0.25 / 0 (flow); +0.15 extracted
     - +0.13 (extracted)
     - 0
     - 2,245, then 0 after 3 antenna rounds
     - scan port buffers added
   * - T8
     - final, routed partition views
     - see the run table
     -
     - 0
     - 0
     - the final netlist named a net after its cell, which Yosys could not
       read (``Cannot add cell clkbuf_0_apb_pclk_split_0``); new nets now
       carry a ``_net`` suffix, and the tree stage ran again

The trunk is a balanced tree of ``buf_16`` cells along the strip, one every
700 um, whose four leaves sit under the partition clock pins. Each leaf
drives a tap for its partition, one for the nearby delay-line memory and one
for the strip's registers, and the tree builder grows only the register
taps and ``apb_pclk`` (``clock_tree_synthesis -clk_nets``). A balance step
then reads the partition's insertion from the ``max_clock_tree_path`` arc of
the slow view it is given and puts delay cells in front of each tap until
the registers reach the common target, the partition pins the target less
the partition's insertion, and the memories the target less 0.7 ns. It was
seen to stop on a missing view (FLW-0990) and on a view without the clock
pin (FLW-0991).

In run T7, with the flow's extraction at the slow corner, the top's flops
were clocked at 3.23 to 3.47 ns (mean 3.38), the memories at 2.67 ns
(0.71 ns before the flops) and the partition pins at 3.34 ns. The balance
works from placement estimates, which put each trunk stage at 0.24 ns where
extraction gives 0.10 ns; the error is common to the partition and register
taps, which still landed within 0.04 ns of each other.

The top's own chains are 409, 409, 410 (``core_clk``) and 24 (``apb_pclk``)
flops in run T7, traced on the final database, with no chain ending on a
synchronizer stage. In T7 the 47 launch registers of the clock crossings were
kept out of the chains, because the crossing exceptions named them with
``get_cells`` and an exception on a swapped cell is lost. The exceptions now
name the synchronizer inputs and the nets between the domains, and those
registers join the chains from run T8.

Not checked in T3 to T7: the merged GDS, DRC and LVS, sign-off, IR drop and
shift-mode timing on its own (the flow times its own mode, with
``scan_en`` free).

Run T8 is the top on the views of the routed partition (run P8), with the
merged GDS holding the four partitions. Sign-off's full run in both modes
(``build/signoff/viterbo_rx``) passed lock, size, design, structure,
equiv, rtl, crossings, grid, bench, coverage, mutants, gatesim, routing,
placement, parasitics, slack (setup +0.220 ns, hold +0.087 ns), corners,
power (485.6 mW with the four partitions), lvs, antenna, macros, ir,
clocks, constrained, exceptions and sdc. It failed electrical on one pin:

.. code-block:: text

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_delay_line.u_memory_high.u_macro/B_DOUT[18] 64.23 fF (at most 64)

The deck was still running its extra rules on the merged GDS when the work
was landed, so drc, and the levels, goals and record checks that follow it,
have no verdict from this run. The levels check cannot pass while the
partition's own run fails.

Run T9 is the top rebuilt on the views of the partition's first ECO round
(run P11). Its netlist and its routed DEF are identical to T8's, since the
views moved the partition's clock-pin insertion by less than the trunk's
steps. The top's ECO (``flow/eco/viterbo_rx.tcl``) then works on sign-off's
extraction of the routed top, where the memory output of T8 read 100.4% of
its limit:

.. code-block:: text

    [INFO FLW-0953] output826/X: 99.4% of its limit at the slow corner, sg13g2_buf_1 now sg13g2_buf_2 at 49.7%
    [INFO FLW-0954] u_delay_line.u_memory_high.u_macro/B_DOUT[18]: 100.4% of its limit at the slow corner, buffered at (2278.43, 160.65)
    [INFO FLW-0955] 3 drivers sized up, 7 buffered
    [INFO FLW-0957] 17 wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 0.

A trial of the same ECO on T8 with the P8 views passed sign-off's
electrical, slack (setup +0.175 ns, hold +0.083 ns), routing, antenna and
clock checks; the worst memory output then reads 54 fF of its 64 fF. The
full sign-off run of T9 with that ECO and the P12 views (T9E) passed 25
checks, electrical and slack among them, and was stopped in its drc when
its partition (run P12) was dropped. Its lvs had ended in an error, since
no finished partition run on the same GDS existed yet:

.. code-block:: text

    ERROR lvs          11 of 12 items passed, 1079 s
            error inside/rx_pair: nothing shows that this macro is clean: give its
            SPICE as netlist, or give its gds and sign that off first

The partition's run must end before the top's lvs starts.

Each ECO round of the partition changes its timing views slightly (its
area, and clock-to-output by under 0.4 ps), and the top's stages take the
views as inputs, so run T10 builds the top again on the views of the
partition's final round (run P13) before the top's ECO.

Run T10 is that build (``make viterbo_rx-eco`` in a fresh work folder). Its
routed DEF is again identical to T8's, and the ECO made the same ten edits.
Sign-off's full run in both modes (``build/signoff/viterbo_rx_t10e``,
``--record``) passed 27 checks before its drc: lock, size, design,
structure, equiv, placement, crossings, bench, antenna, routing, electrical,
parasitics, slack, corners, coverage, grid, clocks, exceptions, constrained,
sdc, gatesim, macros, power, rtl, ir, mutants and lvs. From its reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T10
   * - Setup, slow corner
     - +0.220 ns
     - +0.175 ns
   * - Hold, fast corner
     - +0.087 ns
     - +0.083 ns
   * - Worst memory output load
     - 64.23 fF of 64 (fails)
     - passes
   * - Static IR drop (VDD, VSS)
     -
     - 0.33%, 0.20%
   * - Strip cells, utilization
     - 9,745, 24.9%
     - 9,752, 24.9%

A separate ``--only levels`` run on T10 passes, now that the partition's
own run (P13) passes on the same GDS. The drc check runs the kit's extra
rules on the top's GDS, because the top counts fewer than 10,000 cells of
its own (the partitions are black boxes there; see *Fill in the strip*
below for what made them slow). In T8's run two of the six extra groups, the front-end layer rules
and the latch-up rules, each ran flat on one thread for over four hours
without ending, while the main rules (front, back, wells) and the other
four groups ended with 0 markers. T10's drc was still running when the work
was landed, so its run has no report.json and no verdict. By then its main
rules (front, back, wells) and three of the extra groups had ended, each
with 0 markers in its report; the front-end, latch-up and one more extra
group were still running after 50 minutes.

Run T10F is a second full sign-off run of T10's layout, unchanged, at
commit 42d83c3 (``signoff run signoff/viterbo_rx.toml -j 8 --record``).
Its 27 checks before drc passed
again with the same figures as T10's (setup +0.175 ns, hold +0.083 ns, IR
0.33%), lvs against P13's passing run. Its drc started 14 minutes in.
The main rules (front, back, wells) ended with 0 markers, and the six extra
groups ran on one thread each:

.. list-table::
   :header-rows: 1

   * - Extra group
     - Rules
     - Ended
   * - 1
     - latch-up LU.a
     - ran 38 minutes, 0 markers
   * - 2
     - latch-up LU.d
     - ran 16 minutes, 0 markers
   * - 3
     - latch-up LU.d1
     - ran 12 minutes, 0 markers
   * - 5
     - metal, via and slit rules (M1 to M5, V1 to V4, fill, Slt)
     - ran 6 minutes, 0 markers
   * - 0
     - front-end layers (NW, Act, Gat, pSD, Cnt and the rest)
     - not ended when the work was landed
   * - 4
     - latch-up LU.c, LU.c1 (abutted ties)
     - not ended when the work was landed

The checks after drc (levels, goals, faults, record) never ran in T10F. A
run of ``--only bench,goals,levels`` on the same layout
(``build/signoff/viterbo_rx_t10f_goals``) passed all three: levels against
P13, and the goals with 1,000 symbols per pair per 1,000 cycles, 17 cycles
from sample to phase and a transmit spread of 0. No fault is listed, and
``runs/signoff.csv`` kept T8's figures for the top, since only a finished
full run records them.

Fill in the strip (runs T11A, T11 and T11F)
-------------------------------------------

The two groups that never ended do not read the partitions. signoff's drc
takes each ``rx_pair`` as a black box that passed in the partition's own
run on the same GDS ("black boxes, not checked inside: rx_pair (passed in
.../rx_pair/report.json)"), and keeps only its metal and wells near the
top's shapes. A sign-off run on the top built again from an empty build
folder (below), before the fill step changed and stopped in its drc, wrote a
``checked.gds`` whose top cell held 311,772 instances and no ``rx_pair``:
302,020 of them were fill cells (298,730 ``sg13g2_fill_2`` and 3,290
``sg13g2_fill_1``), beside the strip's own 9,752 cells. The fill step had
filled every row of the strip and the gap, 5.7 mm by 0.3 mm, at a
utilization of 24.9%. Each of the kit's fill cells holds diffusion, poly,
contacts, pSD and NWell: the layers of the front-end group and of the tie
rules LU.c and LU.c1. The two groups were slow on the top's own fill, not on
the partitions. The ``tool:`` row that T10F's text and ``signoff/pending``
gave for it had the cause wrong, and is gone.

The kit's cells carry their own well and substrate ties, so fill far from
any cell ties nothing that needs it. The top's ECO now ends with
``flow/scripts/trim_fill.tcl``: it takes out each run of abutting fill cells
that lies farther than 5 um along its row from the row's other cells, if the
run is 5 um wide or more. Gaps between cells under 15 um stay filled, and
each cell keeps 5 um of fill on either side.

Run T11A is the top built again from an empty build folder on P14's views
(``make viterbo_rx-eco RX_PAIR_ABSTRACT_SOURCE=6_final NUM_CORES=4``) with
that step (commit 1b936dd). The ECO made T10's ten edits (3 drivers sized
up, 7 buffered, 17 wires rerouted, 0 router markers) and took out 267,414
of 302,020 fill cells. Its full sign-off run in both modes ended, for the
first time at the top, in 26 minutes: 29 checks passed, levels and goals
among them, setup +0.17533 ns and hold +0.083226 ns, and the drc, whose
main and extra rule groups had all ended 1,540 s after the run's start,
found one marker:

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 1540 s
            fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...
                 is 0.62 um' at (2938.08, 268.38) in viterbo_rx
            note: black boxes, not checked inside: rx_pair (passed in .../rx_pair/report.json)
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,758: the extra rules were run

At (2938.08, 268.38) the fill of one row ended two sites before the fill of
the row above began again. The NWells of neighbouring rows reach across the
rail that they share, so the two stood 0.48 um apart. An OpenROAD scan of
the row ends of T11A (a throw-away script, not kept) found five places where
one row's cells end and a neighbouring row's begin again two sites on; the
other four lie across a ground rail, where the rows share no NWell. The
trim now shrinks a cut wherever a row's cells end and a neighbouring row's
begin again less than 5 um further on, with the macro halos and the core's
edge as fixed ends (commit ac994cf); the same scan finds none on the
result.

Run T11 is T11A's top with that trim: 267,281 of 302,020 fill cells taken
out, 34,739 kept, and the same ECO edits and slack in the ECO's own report
(setup +0.244 ns, hold +0.073 ns on the flow's extraction). Run T11F is its
full sign-off run in both modes (``signoff run signoff/viterbo_rx.toml -j 8
--record``):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1512 s
            note: black boxes, not checked inside: rx_pair (passed in .../rx_pair/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,758: the extra rules were run
            note: density was not checked
            note: nothing fails under the pending row viterbo_rx:drc in signoff 1.6d: remove the row if its fault is mended
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS viterbo_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

The top is signed off: every check of its full run passes, drc with the
kit's main and extra rules (862 rules, 0 markers) among them, in 26
minutes. From its report.json:

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11F
   * - Setup, slow corner, ``func``
     - +0.175 ns
     - +0.17533 ns, memory ``B_DOUT[18]`` to ``u_delay_line.pending[10]``
   * - Hold, fast corner
     - +0.083 ns
     - +0.083226 ns, ``pcs_tx_symbol[2]`` into ``u_tx_distribution``
   * - Static IR drop (VDD, VSS)
     - 0.33%, 0.20%
     - 0.334%, 0.196%
   * - Clock slew, typical corner
     -
     - 106.1 ps, 0 of 1,308 pins over 150 ps
   * - Power on the workload
     - (485.6 mW in T8)
     - 483.4 mW, the partitions at the 115.1 mW of their own run
   * - lvs
     - pass
     - pass, 44,497 instances, 10,034 nets and 242 ports compared

The drc row of ``signoff/pending`` had nothing under it and was taken out.
The same command run again at commit 1ee6406, with ``signoff/pending``
empty, gave SIGNOFF PASS with 30 checks passed and the same figures, drc
ending 1,640 s after the run's start, and without the note on the pending
row.
T11F recorded the top's figures in ``runs/signoff.csv`` (``--record``). On
T11's final databases the project's own checks gave T10's figures again:
the scan shift simulation passes all 20 chains (1,057 shift cycles, 16,919
scan flops), flat timing in sta passes at both corners in both modes (setup
+0.044 ns slow ``func``, hold +0.034 ns fast, no unannotated net), and the
clock insertion passes at its largest, 4.293 ns slow, 2.840 ns typical and
2.003 ns fast, against 5.1 ns.
