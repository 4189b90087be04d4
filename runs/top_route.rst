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
rules on the merged GDS, because the top counts fewer than 10,000 cells of
its own. In T8's run two of the six extra groups, the front-end layer rules
and the latch-up rules, each ran flat on one thread for over four hours
without ending, while the main rules (front, back, wells) and the other
four groups ended with 0 markers. T10's drc was still running when the work
was landed, so its run has no report.json and no verdict. By then its main
rules (front, back, wells) and three of the extra groups had ended, each
with 0 markers in its report; the front-end, latch-up and one more extra
group were still running after 50 minutes.
