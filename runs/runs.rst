Viterbo-RX runs
===============

Slack is at the slow corner in functional mode, in ns, from placement
parasitics with ideal clocks unless a row says otherwise. Hold, overflow and
DRC stay empty until a run reaches the clock tree, global routing and
detailed routing. Area is standard cells and memories over the core.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 14 8 8 6 8 6 18

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, record
   * - P1
     - rx_pair
     - before 8242225
     - synthesis, 12 taps
     -
     -
     -
     -
     -
     - 51,524 cells, ``pair_sizing``
   * - P2
     - rx_pair
     - 8242225
     - synthesis, 8 taps
     -
     -
     -
     -
     -
     - 41,379 cells, ``pair_sizing``
   * - P3
     - rx_pair
     - 8242225
     - placement, stock
     - -1.00
     - -83.3
     -
     -
     -
     - ``pair_placement``
   * - P4
     - rx_pair
     - 280f6a5
     - placement, repair
     - -0.09
     - -0.21
     -
     - 0 (global route)
     -
     - ``pair_placement``
   * - P5
     - rx_pair
     - 3db0049
     - placement, repair
     - -0.37
     - -12.22
     -
     -
     -
     - 47.0%, ``pair_placement``
   * - P6
     - rx_pair
     - b7a0547
     - placement, two passes
     - +0.06
     - 0.00
     -
     -
     -
     - 47.0%, ``pair_placement``
   * - P7
     - rx_pair
     - 668985f
     - detailed routing, stopped
     - -1.05 (global route)
     - -34.1
     - +0.08
     - 0
     - 1,773 at iteration 3
     - ``pair_route``
   * - P8
     - rx_pair
     - 668985f
     - final, GDS, sign-off
     - -0.62 (sign-off)
     - -15.54
     - -0.002 (sign-off)
     - 0
     - 0
     - 50.9%, 49,909 cells, ``pair_route``
   * - P9
     - rx_pair
     - 83b98d5
     - ECO with delay-cell removal
     - -0.12 (flow extraction)
     - -0.19
     - +0.05
     -
     - 1 short
     - ``pair_route``
   * - P10
     - rx_pair
     - 83b98d5 and later
     - ECO, sign-off timing
     - -0.27 (sign-off)
     - -3.18
     - -0.008 (sign-off)
     -
     - 0
     - ``pair_route``
   * - P11
     - rx_pair
     - 6c10c63
     - ECO round 1 on P8, sign-off timing
     - -0.014 (sign-off)
     - -0.022
     - +0.024 (sign-off)
     -
     - 0
     - ``pair_eco``
   * - P12
     - rx_pair
     - d2d0003
     - ECO round 2 (all steps) on P11, full sign-off, dropped
     - -0.567 (sign-off)
     - -13.98
     - -0.045 (sign-off)
     -
     - 0
     - ``pair_eco``
   * - P13
     - rx_pair
     - d50fd05
     - ECO round 2 (timing only) on P11, full sign-off
     - +0.025 (sign-off)
     - 0
     - +0.034 (sign-off)
     -
     - 0
     - 50.7%, 49,929 cells, ``pair_eco``
   * - P13X
     - rx_pair
     - 42d83c3
     - signoff drc on P13 with the kit's extra rules on
     -
     -
     -
     -
     - 0 (862 rules)
     - ``pair_eco``
   * - P14
     - rx_pair
     - 3258b87
     - P13 built again from an empty build folder, full sign-off
     - +0.025 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, ``pair_eco``
   * - P14X
     - rx_pair
     - 3258b87
     - signoff drc on P14 with the kit's extra rules on
     -
     -
     -
     -
     - 0 (862 rules)
     - ``pair_eco``
   * - T1
     - viterbo_rx
     - 3db0049
     - placement
     - -4.87
     - -295.35
     -
     -
     -
     - strip 22.0%, ``top_placement``
   * - T2
     - viterbo_rx
     - b7a0547
     - placement
     - -0.14
     - -1.07
     - -0.08 (fast, before tree)
     -
     -
     - strip 22.0%, ``top_placement``
   * - T3 to T7
     - viterbo_rx
     - 86883fb
     - placement to final, placed partition views
     - +0.15 (T7, extracted)
     - 0
     - +0.13
     - 0
     - 0
     - strip 25.6%, ``top_route``
   * - T8
     - viterbo_rx
     - 83b98d5
     - final, GDS, sign-off
     - +0.22 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 router markers; deck not finished
     - strip 24.9%, 9,745 cells, ``top_route``
   * - T9
     - viterbo_rx
     - d2d0003
     - final on P11's views, ECO, sign-off without drc
     - +0.175 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0 router markers
     - same DEF as T8, ``top_route``
   * - T10
     - viterbo_rx
     - d50fd05
     - final on P13's views, ECO, sign-off
     - +0.175 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0 router markers; drc extra rules not ended
     - strip 24.9%, 9,752 cells, ``top_route``
   * - T10F
     - viterbo_rx
     - 42d83c3
     - T10, full sign-off again
     - +0.175 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - main rules and four extra groups 0; two extra groups not ended
     - ``top_route``
   * - T11A
     - viterbo_rx
     - 1b936dd
     - T10 built again from an empty build folder on P14's views, ECO with the first fill trim, full sign-off
     - +0.175 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 1 marker (NW.b), 862 rules
     - SIGNOFF OPEN (drc), ``top_route``
   * - T11
     - viterbo_rx
     - ac994cf
     - T11A with the fill trim's row ends aligned
     - +0.244 (ECO, flow extraction)
     -
     - +0.073 (ECO)
     - 0
     - 0 router markers
     - 34,739 fill cells of 302,020 kept, ``top_route``
   * - T11F
     - viterbo_rx
     - ac994cf
     - T11, full sign-off in both modes
     - +0.175 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0 markers, 862 rules (main and extra)
     - SIGNOFF PASS, ``top_route``
   * - P15
     - rx_pair
     - 6b6d86b
     - 52% outline, early memory branch in the tree stage, scan_en tree, two timing-only ECO rounds, full sign-off
     - -0.115 (sign-off)
     - -0.148
     - +0.039 (sign-off)
     - 0
     - 0
     - 51.3%, 49,024 cells, SIGNOFF FAIL (slack, one slew), ``closure``
   * - P15X
     - rx_pair
     - 6b6d86b
     - signoff drc on P15 with the kit's extra rules on
     -
     -
     -
     -
     - 0 (862 rules)
     - ``closure``
   * - T12
     - viterbo_rx
     - 6b6d86b
     - on P15's views, rows cut at the floorplan, scan_en tree, ECO, full sign-off
     - -0.285 (sign-off)
     - -0.604
     - met (sign-off)
     - 0
     - 0 router markers; drc not ended at landing
     - strip 41.6% of its rows, 9,926 cells, 72,586 fill cells, setup miss pending, ``closure``
   * - P16
     - rx_pair
     - 3ef8a0c
     - from an empty build folder (a fresh clone), same outlines and flow as P15 up to the routed database; three ECO rounds that size memory-input drivers, size cells for setup and size down clock buffers above flops; full sign-off with ``--record``
     - +0.127 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - 51.3%, 49,024 cells, SIGNOFF PASS (28 checks), ``closure``
   * - T13
     - viterbo_rx
     - 07b3e98, 3fecb1b
     - on P16's views in the same clone, loop fields alone at the west end, fill_8 and fill_4 first; routed (0 router markers), the ECO's detailed routing did not end; sign-off on the database before the ECO (``-D variant=base``)
     - -1.153 (sign-off, before the ECO)
     - -5.273
     - met (sign-off)
     - 0
     - 0 markers, 862 rules (sign-off, before the ECO)
     - 22,407 fill cells, not signed off, ``closure``
   * - T14
     - viterbo_rx
     - 8ed602f, 6713309
     - on P16's views, wire and via values from sign-off's extraction, setup margin 0.2 ns; ECO with the clock nets' non-default rule off while routing; timing sign-off on the database before the ECO (``--only timing -D variant=base``); the build was lost before the full sign-off
     - +0.243 (sign-off, before the ECO); +0.373 (flow, after the ECO)
     - 0
     - +0.095 (sign-off, before the ECO)
     - 0
     - 0 router markers, ECO routing ended at 0
     - not signed off in full, ``closure``
   * - R1
     - both
     - 6376c18
     - fresh clone, empty build folder, both levels with their ECOs; each level's sign-off with ``--record`` (sign-off refused it with ``--release``); own checks
     - +0.127 partition, +0.243 top (sign-off)
     - 0
     - +0.039 partition, +0.148 top (sign-off)
     - 0
     - 0 markers, main rules at both levels, extra rules at the top
     - SIGNOFF PASS at both levels, record written; own checks 27 of 27; ``closure``
   * - R1X
     - rx_pair
     - 6376c18
     - the kit's extra rules on R1's partition (``tests/drc/pair_extra.sh``)
     -
     -
     -
     -
     - 0 markers, 862 rules, 2,302 s
     - ``closure``
   * - R1R
     - both
     - 6376c18, record of a524926
     - ``signoff run --release`` on R1's databases
     - as R1
     -
     - as R1
     -
     - as R1
     - SIGNOFF PASS at both levels with ``--release``, record compared; top mutants 26 of 30 by the main bench after one set aside; ``closure``
   * - R2
     - both
     - f77b745
     - fresh clone, ``RELEASE=1 make signoff``; stopped during the partition's ECO rounds, since the bench it carried fails sign-off's design check
     -
     -
     -
     -
     -
     - ``closure``
   * - R3
     - both
     - 89442a5
     - fresh clone, empty build folder, ``RELEASE=1 make signoff`` end to end
     - +0.127 partition, +0.243 top (sign-off)
     -
     - +0.039 partition, +0.148 top (sign-off)
     -
     - 0 markers; extra rules on the partition 0 markers, 2,256 s
     - release 1.0: SIGNOFF PASS with ``--release`` at both levels, figures equal to R1; own steps 32 of 32; ``closure``
   * - C1
     - both
     - 4ed1418
     - fresh clone, empty build folder: release 1.0's partition and its rounds (66 min) and top (20 min) with ``make``
     -
     -
     -
     -
     -
     - final netlists and DEFs bit-identical to R3's; ``closure``
   * - Q1
     - rx_pair
     - 7bd8bcc (patch)
     - release 1.1 bench, coverage, mutants
     -
     -
     -
     -
     -
     - lines 99.1%, branches 98.3%; mutants by the main bench 26/30, 17/20
   * - Q2
     - viterbo_rx
     - 7bd8bcc (patch)
     - release 1.1 bench, coverage, mutants
     -
     -
     -
     -
     -
     - lines 99.4%, branches 99.0%; mutants by the main bench 25/30, 14/20 (mutant 21 set aside at a release)
   * - Q3
     - rx_pair
     - 7bd8bcc (patch)
     - Q1 with ``--seed 2``
     -
     -
     -
     -
     -
     - mutants by the main bench 28/30, 15/20
   * - FB1, FB2
     - both
     - 6f6a7b1
     - flat budgets at three corners on release 1.0's layouts, 1.0 and 1.1 budgets
     -
     -
     -
     -
     -
     - FB1 11 rows beyond budget (fails); FB2 passes in all four positions
   * - PB1, PB2
     - rx_pair
     - 6f6a7b1
     - sign-off timing of release 1.0's final partition with the 1.1 budgets, with and without their SDC
     - +0.127
     -
     - +0.003 (output, fast)
     -
     -
     - PB1 passes; PB2 fails ``sdc`` on the changed ports
   * - AS1 to AS3
     - viterbo_rx
     - 5901269
     - strict antenna check of release 1.0's merged top
     -
     -
     -
     -
     - 0 markers
     - 13 min; highest gate 199.5 (AS2, diagnostic)
   * - CI3
     - both
     - f8e44bc
     - CI dry run (clean clone, empty HOME, ``make check``)
     -
     -
     -
     -
     -
     - 29 passed, 0 failed
   * - S1 to S5
     - rx_pair
     - be4ec89 to 85089dc
     - release 1.1 functional ECO on release 1.0's final partition, routed
     - -1.723 (S5, sign-off extraction)
     -
     - +0.0046 (fast)
     -
     - 0 markers
     - 0 release 1.0 cells moved; chains 1,004 x 4; everything but setup passes (``closure``)
   * - F1, F2
     - rx_pair, viterbo_rx
     - 78c571c (patch)
     - function checks after the error register at stage 9
     -
     -
     -
     -
     -
     - mutants by the main bench 26/30 and 17/20, 25/30 and 14/20
   * - G1, G2
     - rx_pair, viterbo_rx
     - a6fe825 (patch)
     - function checks with the result one edge after the last square
     -
     -
     -
     -
     -
     - lines 98.8% and 99.3%; mutants by the main bench 26/30 and 17/20, 25/30 and 14/20
   * - G6, G7
     - rx_pair, viterbo_rx
     - 9027ac4 (patch)
     - function checks after the one-hot window length
     -
     -
     -
     -
     -
     - lines 98.8% and 99.3%; mutants by the main bench 26/30 and 17/20, 25/30 and 14/20
   * - CI4
     - both
     - e814050
     - CI dry run (clean clone, empty HOME, ``make check``) on the last RTL step
     -
     -
     -
     -
     -
     - 29 passed, 0 failed; lines 99.1% and 99.5%; mutants by the main bench 26/30 and 17/20, 25/30 and 14/20
   * - S6 to S14
     - rx_pair
     - 089eab9 to ade5760
     - functional ECO with a fence found by query; error held at stage 9 (S8 on), result one edge later (S12 on)
     - -1.011 (S14, sign-off extraction)
     -
     - +0.004 (S14, fast)
     -
     - 0 markers
     - S11 -1.694, S12 -5.992 (detours in the pin corner); ``closure``
   * - S15, S16
     - rx_pair
     - 9027ac4, 356cacc and e814050
     - functional ECO, one-hot window length (S15); window total held, repair margin 0.8 ns (S16)
     - -0.693 (S15), -1.036 (S16), sign-off extraction
     -
     - +0.001 (S15), -0.003 (S16, ``sts_ready``, fast)
     -
     - 0 markers
     - 0 release 1.0 cells moved; chains 1,016 x 3 and 1,015 (S16); ``closure``
   * - S17
     - rx_pair
     - 4ee75da
     - functional ECO, repair margin 0.15 ns on S16's RTL
     - -0.679 (sign-off extraction, squarer)
     -
     - +0.001 (fast)
     -
     - 0 markers
     - 0 release 1.0 cells moved; chains 1,016 x 3 and 1,015; ``closure``
   * - CI5
     - both
     - f4a262c
     - CI dry run (clean clone, empty HOME, ``make check``) on the squarer of three products
     -
     -
     -
     -
     -
     - 29 passed, 0 failed in 17 min; mutants 30/30 and 20/20 (partition), 28/30 and 17/20 (top)
   * - CI6
     - both
     - 9527d7d
     - CI dry run (clean clone, empty HOME, ``make check``) after the 1.1 budgets
     -
     -
     -
     -
     -
     - 29 passed, 0 failed in 14 min
   * - S18
     - rx_pair
     - f4a262c
     - functional ECO, squarer as three six-bit products at stage 9 and their sum at stage 10; placement density 0.75
     - +0.139 (sign-off extraction, in release 1.0 logic)
     -
     - +0.004 (fast)
     -
     - 0 markers
     - passes at both corners in both modes; 0 release 1.0 cells moved; chains 1,021 x 4; 1,420 s; ``closure``
   * - S18B
     - rx_pair
     - f4a262c (density 0.6)
     - as S18 with global placement at 0.6, second clone
     - -0.144 (sign-off extraction, ``window_total[25]``)
     -
     -
     -
     - 0 markers
     - not kept; ``closure``
   * - R4
     - both
     - 8e1d826
     - ``RECORD=1 make signoff`` on the working build: release 1.0's layouts as built (the top rebuilt, equal to C1's byte for byte), S18's partition, the merged top
     - +0.139 partition, +0.243 top (sign-off)
     -
     - +0.0002 partition (``sts_ready`` output at fast), +0.148 top (sign-off)
     -
     - 0 markers at both levels
     - partition SIGNOFF PASS (30 checks); top 30 checks passed, ``frozen`` failed on the outline alone (DEF start); record written; ``closure``
   * - R4F
     - viterbo_rx
     - a65a057
     - ``signoff run --only frozen`` on R4's layouts, outline left out of the top's frozen table
     -
     -
     -
     -
     -
     - ``frozen`` 7 of 7
   * - FB3
     - both
     - 30cb3bc
     - ``make flat-budgets`` and its demo on R4's layouts, data input minimum 0.15 ns
     -
     -
     -
     -
     -
     - 6 of 6 sessions pass; least top margin 0.047 ns (inputs, fast), 0.015 ns (outputs, slow); demo 5 of 5 bad inputs fail
   * - R5
     - both
     - 30cb3bc
     - fresh clone, empty build folder, ``RELEASE=1 make signoff`` end to end (2 h 24 min)
     - +0.139 partition, +0.243 top (sign-off)
     -
     - +0.0002 partition (output, fast), +0.148 top (sign-off)
     -
     - 0 markers; extra rules on the partition 0 markers, 2,624 s
     - release 1.1: SIGNOFF PASS with ``--release`` at both levels, record compared; 37 of 37 own steps; ECO equal to S18; mutants at the release 26/30 and 17/20, 26/30 and 14/20
   * - M1
     - both
     - e26fef0
     - bench and mutants
     -
     -
     -
     -
     -
     - ``bench_first_runs``
   * - L1
     - model
     - 2300c79 to e26fef0
     - timing loop studies
     -
     -
     -
     -
     -
     - ``timing_loop_model``
   * - A1
     - rx_pair
     - c1bad0b
     - workload activity, release 1.1 RTL
     -
     -
     -
     -
     -
     - all seven gates open in every cycle; rounded increment 0 in 95 to 98% of NEXT updates, 69 to 75% of far echo's; ``power_1_2``
   * - B1 to B4
     - rx_pair
     - c1bad0b
     - sign-off power of 1.1's final partition at pairs A to D
     -
     -
     -
     -
     -
     - 117.03, 117.19, 116.53, 117.08 mW; clock 34.03, registers 29.8 to 30.1, logic 20.5 to 20.8, memories 32.2; ``power_1_2``
   * - F1
     - rx_pair
     - c1bad0b
     - 1.2 RTL against 1.1's, gates as enables (yosys)
     -
     -
     -
     -
     -
     - 7,250 points proven in 74 s; a copy whose zero test drops updates fails
   * - A2
     - rx_pair
     - c1bad0b
     - workload activity, release 1.2 RTL
     -
     -
     -
     -
     -
     - NEXT gates open 2.2 to 5.1% of edges, far echo 25 to 32%, new gates under 0.2%
   * - K0 to K3
     - rx_pair
     - c1bad0b
     - tree stage of the 1.1 RTL with buf_16, buf_8, buf_4/8/16 and buf_8/16 trees
     -
     -
     -
     -
     -
     - clock 32.6, 20.0, 21.1, 25.0 mW (typical, default activity); mean flop arrival -0.133/-0.052, +0.045/-0.057, +0.101/+0.005, -0.046/-0.036 ns off 1.1's (slow/fast, estimate)
   * - V1
     - rx_pair
     - c1bad0b
     - 1.2 RTL, full partition flow and three ECO rounds; sign-off
     - +0.032 (sign-off)
     -
     - +0.039 (sign-off)
     -
     - 0
     - 98.76 mW at pair B; 29 checks passed, ``rtl`` failed on 16 ``MSE`` registers (twin register, fixed in the RTL after); mean flop arrival -0.067 ns slow, -0.010 ns fast
   * - G1 to G4
     - rx_pair
     - f41cc56
     - 1.2 gating bench
     -
     -
     -
     -
     -
     - passes on the 1.2 RTL (G1); fails with an enable held closed (G2, G3) and on the 1.1 RTL (G4)
   * - U1
     - viterbo_rx
     - f41cc56
     - 1.0's routed top with V1's GDS merged, on V1's views; sign-off without the 1.2 gating bench
     - +0.243 (views)
     -
     - +0.148 (views)
     -
     - 0
     - 419.56 mW; 28 checks passed, ``levels``, ``mutants`` (no gating bench yet) and ``record`` failed; flat budgets: two output-hold rows at slow, -0.024 and -0.003 ns
   * - V1C
     - rx_pair
     - a68ba25
     - V1 with a ``buf_4`` stage at the clock port on the routed database (``flow/eco/low_power_clock.tcl``)
     -
     -
     -
     -
     -
     - mean flop arrival +0.041 ns slow, +0.024 ns fast (V1: -0.067, -0.010), memory lead 0.670 to 0.817 ns slow, 0.319 to 0.390 ns fast; sign-off 29 checks passed (setup +0.054 ns, hold +0.047 ns, 98.80 mW at pair B), ``rtl`` failed as in V1 and ``record`` (no row)
   * - CI7
     - both
     - a68ba25
     - CI dry run, fresh clone, empty build folder, ``make check``
     -
     -
     -
     -
     -
     - 33 passed, 0 failed in 25 min, the 1.2 equivalence proof, its bad-input run and the 1.2 partition's benches among them
   * - M10, M11
     - rx_pair
     - a68ba25
     - mean flop clock arrival of 1.0's base flow and of 1.1's final partition (flow database, sign-off's extraction)
     -
     -
     -
     -
     -
     - 1.1: 1.881 ns slow, 0.821 ns fast, memory lead 0.708 to 0.783 and 0.308 to 0.361 ns; 1.0's base: 1.867 and 0.815 ns, against 1.980 and 1.006 ns on the estimate after the tree
   * - V0A, V0
     - rx_pair
     - a68ba25
     - 1.1's RTL through the 1.2 flow, without (V0A, to the tree) and with a ``buf_4`` stage at the clock port, to the third ECO round
     -
     -
     -
     -
     -
     - V0A: check after the tree fails, -0.133/-0.052 ns; V0: mean +0.056/+0.030 ns off 1.1's, memory lead too long; 117.69 mW, frozen passes
   * - V0B
     - rx_pair
     - a68ba25
     - as V0 with a ``buf_8`` at the port, a ``buf_16`` at the top of the run and a memory lead of 0.6 ns
     -
     -
     -
     -
     -
     - mean +0.032/+0.029 ns off 1.1's, memory lead within 1.1's range; setup -0.081 ns after three rounds on the echo write data (rebuffer chains)
   * - V0C
     - rx_pair
     - a68ba25
     - as V0B with the ``buf_16`` three quarters up the run
     -
     -
     -
     -
     -
     - check after the tree passes (-0.016/-0.006 ns); stopped before routing when its tree changed
   * - W1
     - rx_pair
     - 8d2d259
     - 1.2 RTL (window select fixed) through the 1.2 flow with V0C's root stage and the 1.2 output hold repair, to the third ECO round; the tree check stopped it, routed by hand past it
     - -0.101 (sign-off)
     -
     - +0.011 (sign-off); -0.006 at ``scan_out[1]`` (fast, port margins on the flow database)
     -
     - 0 markers
     - mean flop arrival +0.111/+0.051 ns off 1.1's (sign-off's extraction of the base route); memory lead 0.533 to 0.752 ns; 99.58 mW at pair B; 29 checks passed, ``slack`` failed on the echo write data behind a chain of 37 rebuffer cells (296 in all), ``record`` has no row yet
   * - W2
     - rx_pair
     - 8d2d259, root stage taken out
     - as W1 with release 1.0's tree hooks (no stage) and memory lead 0.7 ns; routed past the tree check
     - -0.166 (third ECO round's own)
     -
     - +0.045 (ECO's own)
     -
     -
     - mean +0.027/+0.004 ns off 1.1's on the base route, memory lead 0.627 to 0.709 and 0.261 to 0.315 ns; the first ECO round reached +0.023 ns and the second's reroute lost it at the same write data (341 rebuffer cells)
   * - U2
     - both
     - 3b7a2fb
     - release 1.0's routed top with W1's partition merged, on W1's views: top sign-off, flat timing and the 1.2 budgets (``make low-power-flat-*``)
     - -0.101 (flat, inside the partition)
     -
     - +0.036 (flat, fast)
     -
     - 0 markers
     - 422.77 mW; 30 checks passed, ``levels`` failed on W1's partition verdict, ``record`` has no row; budgets: slow and typical pass with 0.020 ns, fast fails on data inputs (0.125 to 0.168 ns against 0.150 ns) since W1's tree came 0.051 ns late there
   * - W3
     - rx_pair
     - d16a3a7
     - as W2 with memory lead 0.78 ns and output hold repaired 0.04 ns past the 1.2 budgets; stopped after the tree for W4
     -
     -
     -
     -
     -
     - check after the tree: mean +0.027/+0.004 ns (estimate less W2's offsets), memory lead 0.705 to 0.817 ns on the estimate
   * - W4
     - rx_pair
     - 3b7a2fb
     - as W3 with setup repaired without new buffers after the tree and after global routing, three ECO rounds; routed past the tree check
     - +0.050 (sign-off)
     -
     - +0.030 (sign-off); port groups +0.020 or more at every corner and mode
     -
     - 0 markers
     - 99.41 mW at pair B (clock 26.77, registers 23.70, logic 16.70, memories 32.24); 29 checks passed, ``clocks`` failed: 158.4 ps of clock slew at 4 flop clock pins (typical), behind two write-clock leaves that the ECO rounds took from ``buf_4`` to ``buf_2``; mean +0.032/+0.007 ns off 1.1's, memory lead 0.801 to 0.900 and 0.366 to 0.403 ns; record written
   * - W4A to W4D
     - rx_pair
     - 3b7a2fb
     - ``signoff run --only power`` of W4's third ECO round at pairs A to D (scratch copies of the 1.2 configuration naming each instance; B is the full sign-off of W4)
     -
     -
     -
     -
     -
     - 98.98, 99.41, 97.88, 99.31 mW: pair B draws the most, as in release 1.1
   * - W4S
     - rx_pair
     - fc01f92
     - W4's third ECO round through the clock slew round (eco4): lane 3's four far write address flops split off behind a ``buf_8``; ``signoff run --record``
     - +0.049 (sign-off)
     -
     - +0.030 (sign-off); port groups 0.143 ns or more (``make rx_pair-low-power-ports``)
     -
     - 0 markers
     - partition SIGNOFF PASS (30 checks); 99.40 mW at pair B; mean +0.033/+0.008 ns off 1.1's, memory lead 0.802 to 0.901 and 0.366 to 0.403 ns; record written
   * - U3
     - viterbo_rx
     - fc01f92
     - release 1.0's routed top with W4S's partition GDS merged, on W4S's views; ``signoff run --record``
     - +0.243 (sign-off)
     -
     - +0.148 (sign-off)
     -
     - 0 markers
     - top SIGNOFF PASS (31 checks); 422.15 mW; record written
   * - FT4, FB4
     - both
     - fc01f92
     - ``make low-power-flat-timing``, ``low-power-flat-insertion``, ``low-power-flat-skew`` and ``low-power-flat-budgets`` on W4S and U3 (1.2 budget lines, 0.020 ns row margin)
     - +0.081 (flat)
     -
     - +0.038 (flat, fast)
     -
     -
     - flat timing 4 of 4 sessions pass; budgets 6 of 6 sessions pass, least row 0.043 ns (samples at ``u_pair_d``, fast) and 0.082 ns (decisions and status at ``u_pair_a``, slow); insertion 4.317 ns at most (cap 5.10); skew 2 of 2 corners pass; ``budgets_1_2``
   * - CI8
     - both
     - 176952d
     - CI dry run: fresh clone, empty HOME, ``make check``
     -
     -
     -
     -
     -
     - 33 passed, 0 failed
   * - OC1
     - both
     - 93eb6ea
     - own checks on W4S and U3: ``tests/scan/run.sh`` on both levels, the reset X check of the 1.2 tree, ``tests/latency/check.py`` on U3's workload log
     -
     -
     -
     -
     -
     - scan: partition 4 chains of 1,021 flops, top 20 chains of 53 to 1,021 flops pass; reset X pass; latency 17 cycles at every pair (18 allowed)
   * - I1
     - both
     - 51ebf65
     - ``tests/interface/run_checks.sh`` on release 1.2's tree
     -
     -
     -
     -
     -
     - 5 of 6 runs pass; the partition run fails 2 of 20 write-against-update trials (9 and 17) on "no NEXT update due at the write edge", the written value landed in all 20; the interface checks stay on release 1.1's tree in CI
   * - CI9
     - both
     - a8a1a4d
     - CI run on release 1.2: empty build folder, empty HOME, ``make check``, beside other jobs at a load average of about 22 on 15 cores
     -
     -
     -
     -
     -
     - 34 passed, 0 failed in 26 min 47 s; 1.2 partition placed in 7 min, top synthesized in 5 min and placed in 3 min on its views; mutants, both benches: partition 30 of 30 and 20 of 20, top 26 of 30 and 19 of 20 (main bench alone 23 of 30 and 13 of 20)
   * - D1
     - viterbo_rx
     - f438973
     - ``signoff run signoff/viterbo_rx_release_1_3.toml --only lock,design,bench,coverage,mutants`` on the 1.3 tree (core-reset handshake)
     -
     -
     -
     -
     -
     - SIGNOFF PARTIAL; bench 16 of 16, coverage 99.5% lines and 99.0% branches; mutants 26 of 30 and 19 of 20 with the gating bench, 23 of 30 and 13 of 20 with the main bench alone (the same figures and survivors as the 1.2 configuration); crossings not run (no layout)
   * - D2
     - rx_pair
     - 4b01b7c
     - ``signoff run signoff/rx_pair_release_1_3.toml --only lock,design,bench,coverage,mutants`` on the 1.3 tree (restart after a false lock)
     -
     -
     -
     -
     -
     - SIGNOFF PARTIAL; bench 15 of 15, coverage 97.8% lines and 96.3% branches (1.2: 99.1%, 98.4%); mutants 28 of 30 and 18 of 20 (1.2: 30 and 20), main bench alone 24 of 30 and 14 of 20 (1.2: 26 and 17); all four survivors in the restart logic, which no case of the main bench reaches
   * - D3
     - viterbo_rx
     - 8a97e16
     - ``tests/core_reset/run.sh`` on the 1.2 tree and on the 1.3 tree at f438973
     -
     -
     -
     -
     -
     - 1.2: 6 of 6 cases fail (ID reads return 0 without ``apb_pslverr`` in 20 of 101 fall times, STEP in 20 of 131; 16 of 17 stopped-clock reads never complete; 60 time-outs in 220 points at 30 ns core and 10 ns APB); 1.3: 6 of 6 pass, 21 s
   * - D4
     - viterbo_rx
     - f4be16f
     - ``tests/start_up/run.sh`` on the 1.2 tree and on the 1.3 tree at 4b01b7c, four seeds of 60,000 symbols and four training controls
     -
     -
     -
     -
     -
     - 1.2: 16 of 16 pairs lock falsely (about 5,000 decoded errors in the last 10,000 symbols, ``MSE`` 48 to 83), controls pass; 1.3: 16 of 16 pairs with no decoded error (``MSE`` 241 to 1,004), controls pass; seeds 5 to 20: 0 of 64 and 64 of 64 pairs; 18 s a run
   * - X1
     - rx_pair
     - c2c0bd0 (series and RTL)
     - release 1.3 partition by release 1.2's rules from the 1.3 tree (``make rx_pair-release-1-3``): tree, routing, three ECO rounds and the clock slew round; ``signoff run signoff/rx_pair_release_1_3.toml``
     - -0.277 (sign-off)
     - -0.592
     - +0.031 (sign-off)
     -
     - 0 markers
     - SIGNOFF FAIL, on the routed database before the ECO rounds: the 1.3 configuration still named the variant ``base``, so this run judged the routing stage's result and not the clock slew round's (``eco4``). There setup is -0.277 ns on 3 of 8,460 endpoints (``u_control/cycle_count[8]`` through a chain of ``buf_2`` and ``buf_1`` fanout buffers and five wire repeaters to ``u_echo/table_lane[0].forward_match``), the figure that the first ECO round read too; the rounds took it to -0.028 ns (run X1E); coverage and mutants could not run there (the 1.2 tree's gating cases missing from that build; mended in the 1.3 tree target) and passed in a run of their own with the 1.2 tree made (``--only coverage,mutants``); 99.96 mW at pair B; 46,326 synthesized cells; mean clock arrival -0.051/-0.025 ns off 1.1's, memory lead 0.655 to 0.882 and 0.285 to 0.416 ns (after the tree, on the estimate: -0.057/-0.026 ns, 0.630 to 0.785 ns)
   * - R6
     - both
     - 51ebf65
     - release run of release 1.2: fresh clone, empty build folder, ``make signoff`` (without ``--release``, with the two tree rows in ``signoff/pending``), about 3 h 55 min beside other jobs
     - +0.049 / +0.243 (sign-off)
     -
     - +0.030 / +0.148 (sign-off)
     -
     - 0 markers
     - partition SIGNOFF PASS (31 checks, ``lock`` compared), top SIGNOFF PASS (32 checks); 99.404 and 422.15 mW; own steps 40 of 42, the tree steps failing with W3's and W4S's figures (+0.027 ns after the tree; +0.033/+0.008 ns and leads 0.802 to 0.901 and 0.366 to 0.403 ns on sign-off's extraction); strict antenna 8 markers at 2 gates within the 220 allowance; extra DRC rules 0 markers; hand-off 22 files; check lines in ``runs/release_1_2_signoff.txt``
   * - CI10
     - both
     - 74a429e
     - CI run with release 1.3's tests: empty build folder, empty HOME, ``make check``, beside the release run and other jobs
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 24 min 54 s; the core-reset and start-up tests pass on the 1.3 tree and fail on release 1.2's as they must
   * - Y1
     - viterbo_rx
     - f7329e4
     - release 1.3 top by release 1.0's top flow from the 1.3 top RTL on release 1.0's final partition views (``make viterbo_rx-release-1-3-route``), then X1's GDS merged and its views read (``make viterbo_rx-release-1-3``); ``signoff run signoff/viterbo_rx_release_1_3.toml``
     - +0.267 (ECO round)
     - 0
     - +0.148 (ECO round)
     -
     -
     - first try stopped in the ECO round on the new synchronizer, unconstrained (-1.601 ns into ``u_apb_slave.u_ready_sync``), and the second in synthesis on the SDC's relative path; sign-off on X1: crossings 12 of 12, frozen 3 of 3 (ports, pins, pin order against release 1.0's top), slack 39 of 39, bench 16 of 16; ``lvs`` fails because X1 is not signed off; gatesim, mutants and drc with the extra rules still running after 75 minutes when the record was written, so no verdict
   * - CI11
     - both
     - 1d56b0c
     - CI dry run of the landing: fresh clone, empty build folder, empty HOME, ``make check``
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 25 min 25 s
   * - X1E
     - rx_pair
     - ba6e0bb
     - X1's clock slew round (``eco4``) judged by ``signoff run signoff/rx_pair_release_1_3.toml --only parasitics,slack,clocks -D variant=eco4``
     - -0.028 (sign-off)
     - -0.028
     - +0.032 (sign-off)
     -
     -
     - 1 of 8,460 endpoints misses: ``u_echo/table_lane[0].write_data[30]``, the 32-bit adder's carry chain of ``nand3_1`` stages from the forward-match flop, whose clock comes through a far-sink buffer 0.27 ns after the capture flop's on the write gate's subtree; clocks 10 of 10
   * - X2
     - rx_pair
     - 520d40e
     - X1 and its capture-clock delay round ``eco5`` (``make rx_pair-release-1-3-eco5``, ``flow/eco/release_1_3_skew.tcl``) on sign-off's extraction of ``eco4``; ``signoff run --only parasitics,slack,clocks,electrical``
     - +0.018 (sign-off)
     - 0
     - +0.032 (sign-off)
     -
     - 0 (router)
     - one endpoint below the round's 0.05 ns target (the X1E miss, hold 0.298 ns, launch 5.03 ns), given an ``sg13g2_buf_1`` between its clock leaf and its clock pin; one buffer placed, its two nets routed again, 0 antenna violations; slack 39 of 39, clocks 10 of 10, electrical 19 of 19; the round took 8 min 18 s with routing at 8 threads
   * - CI12
     - both
     - 6adc49a
     - CI dry run with CI on release 1.3: fresh clone, empty build folder, empty HOME, ``make check``, beside run Z1
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 22 min 43 s; mutants of both 1.3 levels pass with their extra benches; the 1.3 partition placed (synthesis and placement about 6 minutes), the 1.3 top synthesized and placed on its placed views, ``--early`` PARTIAL on both 1.3 configurations
   * - Z1
     - both
     - 520d40e
     - ``make signoff`` (release 1.3) on the working build that made X1 and X2 (stages kept by their stamps; the 1.0 top's stamps taken from R6's build, whose inputs differ from this commit only in the top rules' ``TOP_RTL`` and ``TOP_SDC`` settings, with equal defaults); stopped after the partition's sign-off
     - +0.018 (sign-off)
     -
     - +0.032 (sign-off)
     -
     - 0 markers
     - partition sign-off 30 passed, failed ``record`` alone (no row for ``rx_pair_release_1_3`` in ``runs/signoff.csv``); mutants 80% and 70% by the main bench alone (24 of 30, 14 of 20); tree steps fail (mean -0.057/-0.026 ns after the tree, -0.051/-0.026 ns and memory lead 0.655 to 0.881 and 0.285 to 0.415 ns on sign-off's extraction); port margins and their demo pass; stopped there, since the top's lvs reads the partition's verdict, and run again with ``RECORD=1`` (Z2)
   * - I2
     - both
     - 520d40e
     - ``tests/interface/run_checks.sh`` on release 1.3's tree
     -
     -
     -
     -
     -
     - 5 of 6 runs pass; the partition run fails 2 of 20 write-against-update trials (edges 462 and 510) on "no NEXT update due at the write edge", as on release 1.2's tree (run I1); 1 min 12 s
   * - D5
     - rx_pair
     - 6adc49a and the new bench
     - ``tests/start_up/restart_tb.sv`` (restart after a false lock, forced by zeroing the FFE of pairs A to C, pair D's FFE frozen) in Verilator on the 1.3 and 1.2 trees and on four hand-made mutants; then ``signoff run signoff/rx_pair_release_1_3.toml --only lock,design,bench,mutants`` with it as an extra bench
     -
     -
     -
     -
     -
     - 1.3 tree: pass for seeds 1 to 9 (restart at edge 2,325, hold until edge 35,093), under 1 s a run; 1.2 tree: fails (no restart); fails on each of the four restart-logic survivors of Z1 (hold compare bit 4, hold count bit 0, signal term stuck at 1, signal count bit 0); sign-off: bench 15 of 15, mutants 30 of 30 and 20 of 20 with the extra benches (24 and 14 by the main bench alone); two conditions of the rule (no restart during the hold, the DFE enable) and the threshold values are not exercised, each shown by a scratch mutant that survives
   * - Z2
     - both
     - 520d40e
     - ``RECORD=1 make signoff`` (release 1.3) on Z1's working build, all layout stages kept by their stamps; writes the 1.3 rows of ``runs/signoff.csv``
     - +0.018 / +0.162 (sign-off)
     -
     - +0.032 / +0.150 (sign-off)
     -
     - 0 markers
     - partition SIGNOFF PASS (30 checks, 99.946 mW at pair B, 46,326 synthesized cells), top SIGNOFF PASS (31 checks, 424.49 mW against 425, ``frozen`` 3 of 3 on release 1.0's top, ``levels`` 1 of 1); tree steps fail as in Z1; flat timing fails on release 1.0's SDC (-1.609 ns into the new core-ready synchronizer, left unconstrained there); the other own steps are in the release 1.3 record
   * - Z2F
     - both
     - c1b5220 (flat timing)
     - ``tests/timing/flat.sh timing`` on Z2's sign-off runs with ``TOP_SDC_FILE=constraints/viterbo_rx_release_1_3.sdc``
     - +0.046 (flat)
     - 0
     - +0.039 (flat, fast)
     -
     -
     - 4 of 4 sessions pass, no unannotated net; slow shift setup +22.3 ns, slow hold +0.137 ns
   * - CI13
     - both
     - 3b96a86
     - CI dry run of the landing: fresh clone, empty build folder, empty HOME, ``make check``, beside run Z3
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 25 min 2 s; the partition's mutants with the restart bench among its extra benches
   * - Z3
     - both
     - 3b96a86
     - ``make signoff`` (release 1.3) on Z2's working build, every layout stage kept by its stamp; 84 min beside CI13
     - +0.018 / +0.162 (sign-off)
     -
     - +0.032 / +0.150 (sign-off)
     -
     - 0 markers
     - partition SIGNOFF PASS (31 checks, ``record`` 20 of 20, mutants 30 of 30 and 20 of 20 with the extra benches, 80% and 70% by the main bench alone), top SIGNOFF PASS (32 checks, ``record`` 20 of 20, 424.49 mW); own steps 43 of 45, the two tree steps failing with Z1's figures; flat timing on the 1.3 SDC +0.046 ns setup, +0.039 ns fast hold; budgets 6 of 6 with 0.020 ns to spare; insertion 4.245 ns; port hold margins 0.081 ns or more; scan 4 x 1,030 and 17,783 flops on 20 chains; hand-off 22 files; strict antenna 0 markers; partition extra DRC rules pass in 49 min; check lines in ``runs/release_1_3_signoff.txt``
   * - D6
     - viterbo_rx
     - 552d799 (bench) on the 1.3 tree before and after the handshake mend
     - ``tests/core_reset/run.sh`` with cases 7 to 10 (second core reset after a release, core reset within an APB reset, APB reset cutting an access at ``core_clk`` 7.5 to 100 ns and stopped, wait states of the first access after an APB reset), then the window judged at seven ``apb_pclk`` cycles (plus five ``core_clk`` cycles at other ratios) and the wait states at five
     -
     -
     -
     -
     -
     - before the mend: 3 of 10 cases fail (case 7: 608 late completions, case 8: 512 spurious errors, case 9: 263 wrong data, among them 0x0000_A2F1 for ``ID`` at ``core_clk`` 40 ns); after it: 10 of 10 pass in 43 s; case 9 measures up to 5 extra wait states at the rated clocks after a cut partition access (3 before the mend), case 10 up to 4 with none cut; the window check passes with the window cut by one cycle and fails when cut by two (3 spurious errors in case 5), the wait-state check fails at a limit of four (6 late completions)
   * - D7
     - viterbo_rx
     - 552d799 (bench)
     - ``tests/core_reset/apb_reset_tb.sv`` (``+test=apb_reset``) in Verilator on the mended 1.3 RTL, on the 1.3 RTL before the mend, and on a copy of the mended RTL whose holding registers load at every ``apb_pclk`` edge
     -
     -
     -
     -
     -
     - mended: BENCH PASS, 480 points (445 accesses cut) at ``core_clk`` 7.5, 40 and 100 ns, 0.5 s; a widened copy passed 3,500 points; before the mend: 42 failures at 40 and 100 ns (33 reads completed by the cut access's acknowledge); holding registers at every edge: 350 failures, a register holding the idle bus's word
   * - D8
     - viterbo_rx
     - 552d799 (RTL), scratch bench
     - last setup phase after the release of a core reset that ends with ``apb_pslverr``, seven phases and 40 start cycles for each ratio, on the 1.3 RTL before and after the mend
     -
     -
     -
     -
     -
     - after the mend (before it): 79.9 (74.2) ns at ``core_clk`` 7.5 ns and ``apb_pclk`` 20 ns; 148.4 (148.4) at 25/20; 299.9 (299.9) at 60/20; 499.9 (499.9) at 100/20; 549.9 (549.9) at 100/50; 199.9 (128.4) at 7.5/50; 54.2 (54.2) at 7.5/10; all within seven ``apb_pclk`` plus five ``core_clk`` cycles
   * - I3
     - both
     - 3c863fc
     - ``tests/interface/run_checks.sh`` on the mended 1.3 tree with the specification's revised partition bench, and its bad-input run
     -
     -
     -
     -
     -
     - 6 of 6 runs pass, 18 of 20 writes met a NEXT update (15 required); the bad-input run fails 2 of 6 runs and catches both mutations; 1 min 5 s
   * - D9
     - viterbo_rx
     - 552d799 before the extra bench
     - ``signoff run signoff/viterbo_rx_release_1_3.toml --only lock,design,bench,coverage,mutants`` on the mended 1.3 RTL
     -
     -
     -
     -
     -
     - bench 16 of 16 and coverage pass; mutants 25 of 30 (bar 26): survivor ``u_apb_slave.request_rise`` stuck at 1, which loads the holding registers at every edge, beside the four survivors of earlier runs; answered by ``tests/core_reset/apb_reset_tb.sv`` as an extra bench (D7), with which the mutants check passes (Y2S)
   * - Y2
     - viterbo_rx
     - 552d799
     - release 1.3 top from the mended top RTL by release 1.0's top flow on release 1.0's final partition views, and its ECO round (``make viterbo_rx-release-1-3-route``), 32 min
     - -0.122 (flow, ECO round)
     -
     - +0.142 (flow)
     -
     -
     - 7,179 synthesized cells; the ECO round's resizer left two delay-line read paths at -0.310 ns on sign-off's extraction of the routed top (``Unable to repair all setup violations``)
   * - Y2S
     - viterbo_rx
     - 552d799
     - Y2 merged with the 1.3 partition's GDS (``make viterbo_rx-release-1-3``), ``signoff run signoff/viterbo_rx_release_1_3.toml``
     - -0.289 (sign-off)
     -
     - +0.149 (sign-off)
     -
     - 0 markers
     - 29 passed (crossings 13 of 13, mutants 2 of 2 with the extra bench, power 424.47 mW); failed: slack on 2 endpoints (``u_delay_line.pending[11]`` and ``[23]`` from the low delay-line memory's read data, through a nor2_2 and an a21oi_2 placed between the two memories that drive nets of about 500 um at slews of 0.84 to 1.13 ns), levels (the partition's sign-off report predates the tree's new top files), record
   * - Y3
     - viterbo_rx
     - 25f81a5
     - long-net buffer round on Y2's ECO database (``make viterbo_rx-release-1-3-wire``, ``flow/eco/release_1_3_top_wire.tcl``) on sign-off's extraction, then merged; ``signoff run ... --only parasitics,slack``
     - +0.030 (sign-off)
     - 0
     - +0.150 (sign-off)
     -
     - 0 (router)
     - 3 buf_8 added beside ``_4264_``, ``_4267_`` and ``_4800_`` (slews 0.92, 0.84 and 1.13 ns), 5 min; slack 39 of 39
   * - CI14
     - both
     - dea84e2
     - CI dry run of the landing: fresh clone, empty build folder, empty HOME, ``make check``
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 24 min 48 s; ``tests/core_reset`` with ten cases, the interface simulations on release 1.3's tree, the top's mutants with the APB-reset bench among its extra benches
   * - Z4
     - both
     - 25f81a5
     - ``RECORD=1 make signoff`` (release 1.3) on the working build of X1, X2, Y2 and Y3; the partition's layout stages kept by their stamps, release 1.0's top remade (its stamps named the partition views by another checkout's path); writes the 1.3 rows of ``runs/signoff.csv``
     - +0.018 / +0.030 (sign-off)
     -
     - +0.032 / +0.150 (sign-off)
     -
     - 0 markers
     - partition SIGNOFF PASS (30 checks, rows equal to Z2's), top SIGNOFF PASS (31 checks, 424.47 mW, 7,179 synthesized cells, levels 1 of 1, mutants 26 of 30 and 18 of 20 with the extra benches); own steps 43 of 45 in 74 min 44 s, the two tree steps failing with Z3's figures; flat timing +0.030 ns setup, +0.039 ns fast hold; budgets 6 of 6 with 0.020 ns to spare; insertion 4.345 ns; scan 17,788 flops on 20 chains; hand-off 22 files; strict antenna 16 markers at 4 gates inside the high delay-line memory's outline, highest ratio 215.8 (220 may stand); partition extra DRC rules pass in 55 min
   * - Z5
     - both
     - 2ef11c9
     - ``make signoff`` (release 1.3) on Z4's working build, every layout stage kept by its stamp
     - +0.018 / +0.030 (sign-off)
     -
     - +0.032 / +0.150 (sign-off)
     -
     - 0 markers
     - partition SIGNOFF PASS (31 checks, ``record`` 20 of 20), top SIGNOFF PASS (32 checks, ``record`` 20 of 20); own steps 43 of 45 in 71 min 44 s with Z4's figures, the two tree steps failing; check lines in ``runs/release_1_3_signoff.txt``
   * - CI15
     - both
     - c290069
     - CI dry run of the landing: fresh clone, empty build folder, empty HOME, ``make check``
     -
     -
     -
     -
     -
     - 42 passed, 0 failed in 20 min 53 s
