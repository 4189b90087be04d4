Partition ECO rounds (runs P11 and P12)
=======================================

Run P8 missed setup by 0.62 ns, and the ECO of run P10 still by 0.27 ns. We
read the worst paths of P10 again. Most of them start at an echo-table
memory, and the memory's clock pin sits at the end of a chain of ten
``sg13g2_buf_16`` that the tree builder put in to balance the macro tree
against the register tree:

.. code-block:: text

    clkbuf_1_1_0_clk/X                        1.1180
    delaybuf_10_core_clk/X ... delaybuf_19_core_clk/X
                                              2.3698
    clkbuf_leaf_0_clk/X                       2.4821
    u_echo/table_lane[0].u_table/u_macro/A_CLK 2.6546
    u_echo/table_lane[0].u_table/u_macro/A_DOUT[18]  5.5926  8.2471
    ...
    u_echo/table_lane[0].word[178]$_DFF_PN0_/D       9.0553
    slack (VIOLATED)                                -0.2732

At the slow corner the four memories were clocked at 2.08 to 2.68 ns, while
the partition's flops average 1.98 ns. A memory clocked late loses its read
path, whose clock-to-output is 5.6 ns, and it also makes hold at its own
inputs harder. That is why the flow's hold repair had put 407 delay cells
on the write data, address and enables, several of them on stems that also
feed the echo write-back sum, which then missed setup.

The ECO now does three more things before its repair, each on sign-off's own
extraction of the routed database (a ``signoff run --only parasitics``, which
read -0.619 ns before the edits, exactly sign-off's P8 figure):

* It takes out the single-load delay buffers between each memory clock
  pin's branch point and its leaf buffer (26 buffers in three chains). Their
  nets lose their wires first, since taking buffers out after incremental
  global routing has started stops it with GRT-0703.
* It turns every delay cell whose loads reach a memory pin into an
  ``sg13g2_buf_1`` in the same place (407 cells), so the nets keep their
  routes. Hold repair then puts back only what is still needed.
* It gives the far sinks of a clock net a buffer of their own wherever a
  sink's slew is over 0.16 ns at the slow corner, which is about 0.13 ns at
  the typical corner where sign-off's limit is 0.15 ns (9 nets, among them
  the ``u_next_2`` leaf that failed at 171.7 ps).

.. code-block:: text

    [INFO FLW-0983] 26 delay buffers taken out of the memories' clock branches
    [INFO FLW-0984] 407 hold delay cells before memory pins made plain buffers
    [INFO FLW-0985] clknet_7_74__leaf_clk_regs: 4 far clock sinks on a buffer of their own
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0981] 474 cells added or resized
    [INFO FLW-0982] 712 wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 0.

Run P11 is that round on P8 (8 threads, 30 minutes). Sign-off's slack,
clocks, electrical, routing and antenna checks on it:

.. list-table::
   :header-rows: 1

   * - Check
     - P8
     - P10
     - P11
   * - Setup, slow corner (ns, endpoints)
     - -0.619, 75
     - -0.273, 36
     - -0.014, 2
   * - Hold (ns)
     - -0.002
     - -0.008
     - +0.024
   * - Fanout over 8
     - 2 clock roots at 32
     - none
     - none
   * - Clock slew at the typical corner
     - 171.7 ps on 2 pins
     - 171.7 ps on 2 pins
     - passes
   * - Router markers, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The two endpoints left are ``u_echo/table_lane[3].write_data[26]`` and its
neighbour, fed from ``forward_match``. The repair works on the extraction
before its own edits and on estimates for the rerouted nets, so a second
round on P11's own extraction follows (``rx_pair-eco``, variant ``eco2``).

Run P12 was the second round on P11, with every step of the first. Its
clock-chain walk first went past the leaf on P11, where the chain was
already gone, took out the macro tree's root delay buffer, and the routing
stalled at 14 to 58 Metal4 shorts and spacing markers for 30 iterations; we
stopped it and made the walk stop above the leaf's own chain (on P8 it picks
the same 26 buffers, so P11 stands as built). The corrected round routed
clean, but sign-off's full run on it failed setup by 0.57 ns on 41
endpoints and hold by 0.045 ns:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.56722 ns (at least 0),
         config_address[1]$_DFF_PN0_/Q to u_next_1/coefficient[144]$_DFF_PN0_/D;
         41 of 8027 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.045423 ns (at least 0),
         u_echo/table_lane[0].read_address[0]$_DFF_PN0_/Q to
         u_echo/table_lane[0].write_address[1]$_DFF_PN0_/SCD; 4 of 8025 endpoints miss

Two of its edits did that. ``repair_design`` took the flow's 0.6 ns slew
limit on sign-off's extraction as 13 violations and rebuffered the
configuration address behind a ``buf_4`` driving 3 fF and three ``buf_1``
(151 fF and 0.78 ns at the first), which its placement estimate timed at
+0.05 ns. The far-sink step split the memories' clock net once more and
moved the clock of scan flops beside lane 0. The second round now repairs
timing alone (``ECO_TIMING_ONLY``), and P12 was dropped.

Run P13 is that round on P11:

.. code-block:: text

    ECO before
    worst slack max -0.014
    worst slack min 0.024
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0043] Swapped pins on 2 instances.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO repaired
    worst slack max 0.028
    worst slack min 0.036
    [INFO FLW-0981] 3 cells added or resized

It routed clean, and sign-off's full run in both modes
(``build/signoff/rx_pair``) gives SIGNOFF PASS with 28 checks passed:

.. code-block:: text

    slack setup/func/slow_1p08V_125C 0.02454 ns (at least 0),
          u_control/echo_scaled_error[8]$_DFF_PN0_/Q to u_echo/table_lane[3].write_data[26]$_DFF_PN0_/D
    slack hold/func/fast_1p32V_m40C 0.034007 ns (at least 0)
    clocks slew/func/typ_1p20V_25C 124.57 ps (at most 150); 0 of 3907 pins over
    ir drop/VDD 0.181 % (at most 2)
    power total 115.1 mW on the run test=workload
    SIGNOFF PASS rx_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P13
   * - Setup, slow corner
     - -0.619 ns, 75 endpoints
     - +0.025 ns
   * - Hold, fast corner
     - -0.002 ns
     - +0.034 ns
   * - Clock slew, typical corner
     - 171.7 ps
     - 124.6 ps
   * - Cells, utilization
     - 49,909, 50.9%
     - 49,929, 50.7%
   * - Power on the workload
     - 115.6 mW
     - 115.1 mW

The drc check ran the kit's main rules only (``extra_rules = false``, over
10,000 cells). The extra rules last ran on P8, where they passed. The
figures were recorded in ``runs/signoff.csv`` by this run (``--record``).

Run P13X is signoff's drc on P13's GDS with the kit's extra rules on
(``tests/drc/pair_extra.sh``: the partition's configuration written to the
build folder without its ``extra_rules = false``, run with ``--only drc``
at ``-j 6``, commit 42d83c3). It passed, 3 of 3 items, 0 markers, "ran 862
KLayout rules" (590 without the extra rules), in 7,376 s. Its six extra
groups ran side by side on one thread each; the front-end layer group took
93 minutes and the abutted-tie latch-up group (LU.c, LU.c1) 118 minutes,
the longest. P13's sign-off run stands as the partition's record; P13X adds
only the drc item.

Run P14 is P13 built again from an empty build folder on a fresh machine
(``make rx_pair-eco NUM_CORES=4``, commit 3258b87, whose flow files are
P13's). Each step printed P13's figures: the first round read -0.619 ns
before its edits and made 474 edits with 712 wires rerouted, the second read
-0.014 ns before and +0.028 ns after with 3 edits, and both routed with 0
markers. Sign-off's full run in both modes (``build/signoff/rx_pair``) gives
SIGNOFF PASS with 29 checks passed, setup +0.02454 ns and hold +0.034001 ns
(P13: +0.034007 ns), and 115.05 mW on the workload. Its
``record`` check passed without ``--record``, so ``runs/signoff.csv`` keeps
P13's row.

Run P14X is ``tests/drc/pair_extra.sh -j 6`` on P14 (started at commit
3258b87). signoff's drc with the kit's extra rules on passed, 3 of 3
items, "ran 862 KLayout rules", 0 markers, 7,644 s after its start; the
abutted-tie latch-up group was again the last to end. The script's own
closing lines did not run: its file was edited while it ran, and bash,
which reads a script as it goes, stopped on the changed text (exit 2) after
signoff had printed its result. The result above is signoff's own output.
