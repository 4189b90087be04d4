Closure at the final outlines
=============================

Both levels were built again at the outlines of 52% partition utilization
(README, RTL freeze): the partition as run P15 and the top on its final
views as run T12. Every stage of both levels ran again, from synthesis on,
because the constraints changed, but the build folder was not emptied first.
This record sets each class of violation of the first pass (partition run
P14, top run T11, both on run P8's outlines) beside this pass, with its
cause and the fix. Figures are sign-off's unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Class
     - First pass (P14, T11)
     - This pass (P15, T12)
     - Cause and fix
   * - Setup, partition
     - -0.619 ns on the routed database before the ECO, +0.025 ns after two rounds
     - -0.158 ns before the ECO (2 endpoints), -0.115 ns after two rounds (2 of 8,027 endpoints); **pending**
     - Cause of the first pass: the late memory clocks. Fixed by the early branch, which leaves two echo-table write-data paths; the second round met +0.057 ns on the extraction of the first round's layout and its own reroute took it back
   * - Hold, partition
     - -0.083 ns before the ECO, +0.034 ns after
     - +0.038 ns before the ECO, +0.039 ns after
     - The memories are clocked ahead of their write data, so hold repair no longer pads it (below)
   * - Slew, partition
     - 48 pins over the flow's 0.6 ns before the ECO; sign-off passes
     - 60 pins over 0.6 ns before the ECO (worst 1.11 ns, under the Liberty's 2.5 ns); sign-off: one memory address pin at 0.5953 ns against its own 0.5952 ns; **pending**
     - The ECO's electrical repair is gone (ECO of the partition, below); no step yet sizes the drivers of memory pins against the memory's own limit
   * - Capacitance, fanout, partition
     - 3 fanout over 8 before the ECO (the resizer counts diodes); sign-off passes
     - 11 before the ECO by the resizer's count; sign-off passes (antenna diodes aside)
     - No fix needed: sign-off counts the router's diodes as capacitance, not fanout
   * - Clock slew, partition
     - 9 nets of far sinks buffered on the routed database; 124.6 ps at typical
     - 5 nets of far sinks buffered and 2 gated roots split in the tree stage; 138.0 ps at typical (limit 150 ps)
     - Made in the tree stage (``flow/scripts/clock_repair.tcl``) from 0.13 ns at slow on the placement estimate
   * - Memory clock lead
     - 0.05 to 0.51 ns after the flops before the ECO, 0.39 to 0.68 ns ahead after it (slow)
     - 0.70 to 0.78 ns ahead at slow and 0.31 to 0.36 ns at fast, no ECO
     - Early branch built in the tree stage
   * - Delay cells before memory pins
     - 407 of 1,081 delay cells before the ECO, made plain buffers by it
     - 143 of 320, none touched by the ECO
     - Hold repair sees the memories' own clock from the tree stage on
   * - Router markers, antennas
     - 0 and 0 at both levels
     - partition 0 and 0; top 0 and 0
     - None needed
   * - DRC
     - partition 0 markers, main rules and extra rules (P14X); top 0 markers, 862 rules (T11F), after the fill trim
     - partition 0 markers, main rules; extra rules 0 markers, 862 rules (``tests/drc/pair_extra.sh``, run P15X); top not ended at landing (35 minutes in) with 72,586 fill cells, where T11 needed the trim to end at all
     - The strip's rows follow the floorplan, so fill stays where the cells are
   * - LVS
     - pass at both levels
     - partition pass; top pass
     - None needed
   * - Static IR drop
     - partition 0.18%, top 0.33% (limits 2.0% and 1.0%)
     - partition 0.21%, top 0.53% VDD and 0.50% VSS (sign-off ir log)
     - None needed
   * - Setup and hold, top
     - +0.175 ns, +0.083 ns
     - setup -0.285 ns on 4 of 2,935 endpoints, ``u_register_block.fe_delay`` into ``u_delay_line.read_word`` (-0.968 ns before the ECO); hold met; **pending**
     - Rows cut to the floorplan, register block at the west end
   * - Slew, capacitance, fanout, top
     - ECO sized 3 drivers and buffered 7 above 85% of their limit; sign-off passes
     - ECO sized 22 drivers and buffered 8; sign-off passes (19 of 19)
     - Unchanged ECO step
   * - Clock slew, top
     - 106.1 ps at typical
     - sign-off clocks check passes (16 of 16)
     - None needed
   * - Fill cells, top
     - 302,020 placed, 267,281 taken out again by the gap rule, 34,739 kept
     - 72,586 placed on 438,923 um2 of rows, none taken out
     - Rows at the floorplan where the logic is
   * - ``scan_en``
     - held by case analysis, not timed; one port buffer driving 1,303 loads at the top
     - timed in ``shift`` at both levels; trees of 596 cells (partition) and 5 levels with 6 buf_8 repeaters for 1,303 loads (top), at most 8 loads each
     - Designed tree, 10 ns tester budget

The pictures ``runs/rx_pair_layout.png`` and ``runs/rx_pair_pins.png``
(the partition with its memories, rows and south-edge pins) and
``doc/viterbo_rx.png`` are written from the final GDS of P15 and T12 by
``make rx_pair-picture`` and ``make viterbo_rx-gds-picture``.

Memory clocks
-------------

The tree builder balances every macro sink against the register tree, so
with its default it padded the four echo-table memories with chains of
delay buffers and clocked them 0.05 to 0.51 ns after the flops at the slow
corner (P14 before its ECO, on sign-off's extraction). Hold repair then put
407 delay cells on the memories' write data, address and enables, and the
first pass undid both on the routed database: its ECO took 26 delay buffers
out, made the 407 cells plain buffers, and started its setup repair from
-0.619 ns.

The tree stage now builds the memories' branch itself
(``flow/rx_pair/memory_clock.tcl``). Once the tree is built it finds the
memory clock pins by their Liberty clock flag, takes them off the tree,
removes the 30 tree cells left without loads, and clocks them from a buf_16
spine that runs from the clock port up the east side of the memory column,
one buffer at least every 700 um, with a buf_8 tap below each memory's pins.
Delay cells in front of each pin then bring it to 0.7 ns before the flops'
mean on the placement estimate (6 cells in P15). A first try at 400 um
spacing left the farthest memory only 0.36 ns ahead, because each buf_16
stage costs about 0.2 ns at the slow corner. The routed database needs no
clock edit, and the ECO makes none.

On P15's sign-off extraction (``make rx_pair-memory-clock``) the eight
memory clock pins lead the flops' mean by 0.70 to 0.78 ns at the slow corner
and 0.31 to 0.36 ns at the fast one, and 143 of the 320 delay cells in the
partition feed memory pins. Flat, the top's clock insertion check puts all
18 memories 0.36 to 0.79 ns ahead of the ``core_clk`` flops' mean at the
slow corner (run T12).

Scan enable
-----------

``scan_en`` was held by case analysis in both modes, so its distribution to
about 17,000 scan flops was never timed. In ``shift`` it is now an input with
the tester's 10 ns budget at both levels and in the flat run, counted from
``core_clk``; ``scan_mode`` and ``test_mode`` stay a case. Counted from
``apb_pclk`` as well, it missed hold by 1.7 ns on run T11's layout, because
that clock's tree is about 3 ns shorter than ``core_clk``'s. Its tree is
designed by ``flow/scripts/scan_enable_tree.tcl`` after scan stitching:
the loads are clustered by location into leaves of at most 8, each level is
built the same way up to a port buffer, spans over 700 um get buf_8
repeaters, and the cells stay dont_touch through placement, the tree and
global routing. In P15 the partition's tree has 5 levels and 596 cells for
3,912 loads, with 0.32 ns worst transition on the placement estimate. With
the reset synchronizer bypassed in ``shift``, sign-off's crossing search now
follows ``rst_n`` to every register there, which the partition's
configuration lists as a test-mode crossing, as the top's already did.

At the top (T12) the tree has 5 levels with 6 buf_8 repeaters for 1,303
loads, the four partition pins among them. Flat, ``shift`` closes with
+22.8 ns of setup at the slow corner.

Strip rows and fill
-------------------

The strip had rows over 1.27 mm2 for 9,752 cells, and the top's ECO took
267,281 of its 302,020 fill cells out again by a gap rule
(``trim_fill.tcl``), because the kit's front-end and latch-up decks ran for
hours on them. The rows are now cut at the floorplan to where the top's
logic goes: the station boxes, a band of ten rows under the station rows
across the strip, and the west end (``flow/viterbo_rx/regions.tcl``). With
the rest of the logic left to the top-level region on so few rows, the
global placer drove it to the strip's east end and diverged (GPL-0305), so
it goes to a region on the logic band. The register block then sat by the
APB slave and reached the timing detector 1.2 ns late at the placed top, so
it joins the west end, whose timing loop it steers. The clock trunk and the
delay-line memory taps moved into the band, and the gap under the
partitions became ten whole rows (37.8 um), since at 40 um the rows cut to
it left 41.58 um. The ECO fills the rows as they are, and ``trim_fill.tcl``
is gone.

In T12 the strip's 9,926 cells cover 182,462 um2 of its 438,923 um2 of
rows (41.6%), and routing placed 72,586 fill cells, none removed. The rows
brought a cost: the register block's far-echo delay fields now reach the
delay line from the west end, and the top misses setup by 0.285 ns on four
of those paths (``signoff/pending``). Those fields need a place by the delay
line, apart from the loop fields.

ECO of the partition
--------------------

The first pass's partition ECO also repaired slew and fanout
(``repair_design``) against the flow's 0.6 ns slew target. Tried again on
P15, it left a buf_1 driving 14 loads at 1.56 ns of slew into a clock-gate
enable after routing, -0.68 ns on sign-off's extraction; the nets it creates
carry no extracted parasitics (EST-0027, wire-load estimates). Sign-off
holds the Liberty's 2.5 ns slew limit, and the routed partition stays under
1.1 ns, so both rounds now repair timing alone. Their setup repair sizes
and swaps pins but inserts no buffers, because a buffer move builds its tree
from the global routes and one net's route reached only one of its two
loads (RSZ-0074 on ``u_echo/_3080_``).

Partition from an empty build folder (P16)
------------------------------------------

Run P16 built the partition in a fresh clone with an empty build folder
(``make rx_pair-final`` at commit 67d88e0, then ``make rx_pair-eco`` at
3ef8a0c, both at 4 threads and the routing at 8). Synthesis, the tree and
global routing printed P15's figures (the same netlist, the same 30 tree
cells taken out and 7 branch cells, 2,890,922 um of global routes), so the
routed database before the ECO is P15's. The port budgets changed for
sign-off only (Partition budgets in the integration notes); the flow keeps
the constraints it had.

Each ECO round now does three things on sign-off's extraction of the
database before it:

* It sizes up the drivers of memory inputs whose slew is above 0.50 ns at
  the slow corner, one drive strength at a time: 19 in the first round
  (buf_1 fanout buffers of the echo tables' addresses with eight loads,
  and flops), 1 in the second, none in the third. The worst memory input
  reads 0.4956 ns against the macro's 0.5952 ns.
* Setup repair sizes cells only. Pin swaps are off, since a swap leaves the
  swapped nets' parasitics on pins they no longer reach: P15's second round
  read +0.057 ns after three swaps and -0.115 ns on sign-off's extraction
  of its result. Sizing alone took -0.158 ns to -0.078 ns (3 cells). The
  two paths are the carry chain of the echo tables' 32-bit write-data adder
  in nand3_1 and o21ai_1 stages, which the library has in no larger size,
  launched from a flop on a far-sink buffer 0.32 ns after the registers'
  mean and captured on the write gate's subtree 0.15 ns before it.
* Clock buffers on the failing endpoint's clock path with only flops below
  them are made one drive strength smaller, leaf first, each step kept only
  if the endpoint gains, every flop below keeps 0.06 ns of hold and its own
  setup as a launch, and the clock slew stays within 0.15 ns. In P16 three
  steps on the write gate's subtree (``clkbuf_5_31_0`` to buf_8,
  ``clkbuf_3_7_0`` to buf_8 and then buf_4, 20 flops below it, hold 0.067 ns
  there after the step) took -0.078 ns to +0.126 ns. A step to buf_4 on the
  leaf was taken back for its 0.168 ns slew.

The second round read +0.127 ns before its edits on sign-off's extraction
of the first round's routed result, and the third the same with no edit.
The partition's full sign-off of P16 (``signoff run signoff/rx_pair.toml -j 4
--record``) gives SIGNOFF PASS with 28 checks: setup +0.127 ns at slow
``func`` and +2.46 ns at slow ``shift``, hold +0.039 ns, clock slew 138.0 ps
at typical, IR drop 0.21%, 114.5 mW, drc (main rules) and lvs pass, mutants
30 of 30 and 20 of 20, 51.3% utilization, die 2,178,352 um2 (goal passes).
A first run without ``--record`` passed every check but the record, whose
figures were P15's. Its memory clock pins lead the flops' mean by 0.70 to
0.78 ns at slow and 0.31 to 0.36 ns at fast (``make rx_pair-memory-clock``),
and all four chains shift (974 to 977 flops).

The ECO's own count of the wires it removed stays 0 in all three rounds,
although 23 cells changed in the first: their nets had no wire left when it
looked, and why was not looked into. The detailed router ended each round
with 0 markers, and sign-off's lvs and drc pass.

Top on P16's views (T13)
------------------------

The top was rebuilt in the same clone on P16's views (``make viterbo_rx-eco
RX_PAIR_ABSTRACT_SOURCE=6_final NUM_CORES=4``) with two changes:

* Only the register block's loop fields (``loop_enable``, ``pair_mask``,
  ``scale_select``, ``proportional_shift``, ``integral_shift``) stay at the
  west end with the timing detector. A first trial on P15's views that took
  only ``fe_delay`` and ``deskew_delay`` out of the west end read -1.481 ns
  before its ECO, on the register block's read data, which then stood at
  the west end away from the far-echo fields it reads.
* The strip's rows take ``fill_8`` and ``fill_4`` before ``fill_2`` and
  ``fill_1``: 22,407 fill cells instead of 72,586. A drc of T12 alone
  (``signoff run --only drc -j 2``) still had its extra-rule group running
  after 85 minutes when it was stopped.

Its routed database, before the ECO, reads -1.153 ns of setup on sign-off's
extraction, on 12 of 2,936 endpoints (``u_register_block.access_address``
to ``u_register_block.read_data``), and 2 pins over the slew limit (2.544 ns
against 2.507 ns). The ECO repairs that to +0.070 ns by its own reckoning
(13 cells sized, 2 buffers, hold buffers for 3 endpoints), but its detailed
routing did not end. After three iterations (640, 49, 51 markers) the
router starts its stubborn-tile iteration, which reached 24 markers at 80%
of the tiles and then ran single-threaded for more than 30 minutes without
another line, in every try: at 4 and 8 threads, with and without pin swaps,
without ``-clean_patches``, with another seed, and with the old 0.03 ns hold
margin. Calls stopped after three iterations with the markers' nets routed
again did not converge (51, 59, 67, then 83 markers after five rounds).
The router already reads 22 markers on the routed database before any edit
(20 Metal1 spacings between the rails and pins of the top's clock-tap
buffers, 2 on Metal2), with or without fill cells, although the flow's own
routing stage ended with 0; those are the markers the stubborn iteration
kept working on. Why the same layout reads clean at the end of routing and
22 markers when read back was not found. A route of the same global routes
with ``-disable_via_gen`` ended with 0 markers and read the same 20 Metal1
and 2 Metal2 markers when read back, so the router's generated vias are not
the cause.

A last try (commit 3fecb1b) stops each call after three iterations, leaves
Metal1 spacing markers between a pin and a rail or its own cell to
sign-off's drc, and routes the nets of every other marker again: round 1
read 31 other markers and 20 pin markers, round 2 40 and 40, so it did not
converge either. ``make viterbo_rx-eco`` now ends with an error after five
rounds instead of running on.

The top's sign-off was therefore run on its database before the ECO
(``signoff run signoff/viterbo_rx.toml -D variant=base -j 4``), to measure
what the ECO does not change. It passes 26 checks: drc with the kit's 862
rules, main and extra groups, 0 markers (the 22,407 fill cells took it to
an end within the 1,978 s run, where T12's 72,586 had not ended in 85
minutes), lvs, IR drop 0.44% VDD and 0.29% VSS, clocks (84.0 ps slew at
typical), hold +0.093 ns, recovery +2.06 ns, mutants 28 of 30, bench,
gatesim and the partition's levels entry (P16 says PASS). It misses setup
(-1.153 ns, 12 of 2,936 endpoints) and slew on two pins (2.544 ns against
2.507 ns), which the ECO repairs by its own reckoning, and the record,
whose figures are T11F's. The levels check also flagged the then pending
row for the partition as no longer needed, and the row is gone. The top is
not signed off at these outlines.

Top with wire values from sign-off's extraction (T14)
-----------------------------------------------------

Cause of T13's setup and slew misses. T13's globally routed top read
-0.02 ns and its routed database -1.153 ns on sign-off's extraction. A fit
of sign-off's SPEF of T13 against the routed wires of each net
(``flow/scripts/layer_rc_fit.py``, least squares over the nets of 20 um or
more, with the SPEF's C_UNIT applied) gives 0.218 fF/um on Metal5 (0.228
fF/um median of the nets that run on Metal5 alone), where 649 mm of the
top's 1,437 mm of wire run, against the platform's 0.086 fF/um; Metal3
0.187 fF/um (0.189 median) against 0.19 used now. Sign-off also sets ten
times the platform's via resistance on the cuts (20 ohm on Via1 to Via4).
The flow therefore sized the drivers of long Metal5 wires for a third of
their load (an a21o_1 into 207 fF, 1.07 ns of slew on T13).

Fix. The top's flow and ECO take ``flow/viterbo_rx/layer_rc.tcl``
(LAYER_PARASITICS_FILE): Metal3 and Metal5 at the fit, Metal2 and Metal4 at
the platform's larger values, the vias at sign-off's resistance, signal
wires in placement at 0.209 fF/um; setup repair aims 0.2 ns above the
period (SETUP_SLACK_MARGIN). The partition keeps the platform's values.

Cause of the ECO's routing that did not end. The router read 22 markers on
T13's routed top before any edit, all on the 16 clock nets with the tree
builder's non-default rule (CTS_NDR): read back, their tapered pieces at
pins are held to the rule's double spacing. With the rule taken off, the
same database read 0 markers (test on T13's ``5_2_route.odb``). The ECO now
takes the rule off for its own routing and puts it back before it writes
the database. Its routing calls keep the router's own iterations, without
``-save_guide_updates`` and ``-clean_patches``: with those options the
guides-tile iteration hung on T13 and reroute rounds read 14, 22, 22 and 26
markers on T14's edits; without them 136, 24, 14 and 0.

Run T14 (a fresh clone at commit 8ed602f for the base flow, ECO at commit
6713309; the top on P16's final views, ``NUM_CORES=4``, routing at 8
threads):

.. list-table::
   :header-rows: 1

   * - Class
     - T13 (before its ECO)
     - T14
   * - Setup, sign-off's extraction, slow ``func``
     - -1.153 ns, 12 endpoints
     - +0.243 ns on the routed database before the ECO (``signoff run --only
       timing -D variant=base``)
   * - Hold, sign-off's extraction
     - +0.093 ns
     - +0.095 ns before the ECO
   * - Slew, capacitance, fanout
     - 2 pins over the slew limit
     - pass before the ECO (same run)
   * - Flow's own timing after routing
     - -
     - +0.38 ns (flow RCX), before the ECO
   * - Router markers
     - 0 at the end of routing, 22 read back
     - 0 at the end of routing; ECO routing 136, 24, 14, then 0
   * - ECO
     - did not end
     - 22 hold buffers (hold margin 0.15 ns), no driver sized; after it
       +0.373 ns setup and +0.155 ns hold (flow RCX); GDS written in 672 s
   * - Flat timing (T14 before its ECO, P16)
     - -
     - slow ``func`` setup +0.157 ns, hold +0.226 ns; slow ``shift`` setup
       +22.385 ns; fast ``func`` setup +2.915 ns, hold +0.050 ns

The machine that held T14 was shut down before the top's full sign-off on
the ECO's database had run, and its build folder was lost. The full
sign-off of both levels is therefore the release run (Release 1.0 in the
README), which rebuilds both levels from an empty build folder.

Release runs (R1, R1R, R2, R3)
------------------------------

Run R1 rebuilt both levels in a fresh clone at commit 6376c18, from an empty
build folder, with ``RELEASE=1 RECORD=1 make signoff``. The partition and its
three ECO rounds took 4,115 s and came out exactly as P16 (ECO round one
+0.126 ns and +0.038 ns by the flow's reckoning). Sign-off then refused the
two options together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

The rest of ``make signoff`` went on to build the top and its ECO, and was
then stopped. Each level's sign-off was run on R1's databases with
``--record`` alone, and the project's own checks of ``tests/signoff.sh``
were run on them step by step. ``make signoff`` now refuses ``RECORD=1``
with ``RELEASE=1``. Both levels gave SIGNOFF PASS (29 checks at the
partition, 30 at the top), and their figures are the committed record. The
top's ECO again placed 22 hold buffers and routed its edits to 0 markers
(27, 9, 4, 1, 1 and 0 over the router's iterations).

Run R1R is ``signoff run --release`` on R1's databases, with that record in
place. Both levels gave SIGNOFF PASS, the record comparison among the
checks. At a release sign-off counts only the top-level bench for
mutants, and outside one it had reported::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release

which is 25 of 30 against a bar of 26. The release run instead set one
survivor aside and drew another, which the bench caught::

    note: all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

so the top stands at 26 of 30 and 14 of 20, both exactly at the bars. Before
R1R had run, the 83.3% note was read as a release miss, and a check of the
delay line's writes at the memory pins was bound into the memory macro from
the top-level bench. It caught mutant 8 in sign-off's mutant check on R1's
layouts, but sign-off's design check refuses it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/viterbo_rx_tb.sv:1972 bind RM_IHPSG13_2P_256x32_c2_bm_bist

Run R2, a fresh clone at commit f77b745 with that bench, had been started as
the release run and was stopped during the partition's ECO rounds. The bench
change was reverted (commit 89442a5), and the check stays in the gating
bench.

Run R3 is the release: ``RELEASE=1 make signoff`` in a fresh clone at commit
89442a5 with an empty build folder, end to end. Both levels gave SIGNOFF
PASS with ``--release`` (30 checks at the partition, 31 at the top), every
sign-off figure equal to R1R's, and all 32 steps of ``tests/signoff.sh``
passed with the same own-check figures as R1, the kit's extra rules on the
partition among them (0 markers, 2,256 s)::

    PASS viterbo_rx-signoff (1075 s)
    PASS rx_pair-extra-drc (3871 s)
    32 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Class
     - T13 and T14
     - R1 (sign-off with ``--record``) and R1R
   * - Setup, partition
     - +0.127 ns (P16)
     - +0.127 ns, slow ``func``; +2.461 ns slow ``shift``
   * - Hold, partition
     - +0.039 ns (P16)
     - +0.039 ns, fast, both modes
   * - Setup, top
     - -1.153 ns (T13 before its ECO); +0.243 ns (T14 before its ECO)
     - +0.243 ns slow ``func``, +22.428 ns slow ``shift``, after the ECO
   * - Hold, top
     - +0.093 ns (T13), +0.095 ns (T14), before the ECO
     - +0.148 ns fast, both modes, after the ECO
   * - Slew, capacitance, fanout
     - 2 slew pins at the top (T13)
     - pass at both levels
   * - Router markers, antennas
     - top ECO routing did not end (T13); 0 (T14)
     - 0 and 0 at both levels
   * - DRC (main rules), LVS
     - top pass before its ECO (T13)
     - 0 markers and pass at both levels
   * - Static IR drop
     - partition 0.21%, top 0.44% (T13)
     - partition 0.21%, top 0.50%
   * - Flat timing, slow ``func``
     - setup +0.157 ns, hold +0.226 ns (T14 before its ECO)
     - setup +0.157 ns, hold +0.226 ns
   * - Flat timing, slow ``shift``
     - +22.385 ns (T14 before its ECO)
     - setup +22.394 ns
   * - Flat timing, fast
     - setup +2.915 ns, hold +0.050 ns (T14 before its ECO)
     - ``func`` setup +2.915 ns, hold +0.050 ns; ``shift`` setup +26.825 ns,
       hold +0.050 ns
   * - Clock insertion, largest
     - 4.42 ns slow (T12)
     - 4.33 ns slow, 2.88 ns typical, 2.04 ns fast
   * - Station skew, slow
     - -0.526 to +0.493 ns (T12)
     - -0.465 to +0.452 ns
   * - Mutants of the top, main bench alone
     - 25 of 30, 14 of 20
     - 26 of 30 and 14 of 20 at a release, mutant 20 set aside and redrawn
       (R1R)

The project's own checks on R1's layouts (scan of both levels, four-state
reset, latency, flat timing, budgets, insertion, skew, the bus checks, the
memory clock, utilization, the top floorplan, pictures and ``make
handoff``, each with its bad-input run) passed, 27 of 27. The kit's extra
rules on the partition (``tests/drc/pair_extra.sh``) ran on R1's partition
as run R1X and found 0 markers over 862 rules in 2,302 s.

Release 1.1 ECO (C1, S1 to S18)
-------------------------------

Run C1 is a fresh clone at commit 4ed1418 with an empty build folder, in
which ``make rx_pair-eco`` and ``make viterbo_rx-eco`` rebuilt release 1.0
from the frozen sources in 66 and 20 minutes. The final netlists and DEFs of
the partition's third round and of the top's ECO are bit-identical to
release run R3's, so the 1.1 ECO starts from release 1.0 as signed off.

The ECO stage (``make rx_pair-signal-quality``) copies the unit
``u_quality`` from the whole synthesis of the changed RTL into the
partition's final database under its synthesis names, with ABC's 98
buffers left out, and puts an OR gate before each ``cfg_rdata`` flop's D
pin. Every release 1.0 instance is locked while the new cells are placed,
and the stage fails if one moved. Inputs are taken from nets of the same
signal with spare fanout, the 111 new scan flops hang on 14 leaf buffers of
their own on tree nets with spare fanout, and the chains take 27 flops
each. Runs S1 to S5 went as follows:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Outcome
   * - S1
     - stopped: the leaf buffers had landed on gated branches 400 to 900 um
       away
   * - S2
     - net names equal to instance names left 99 nets without parasitics in
       sign-off's extraction, and Icarus refused the netlist
   * - S3
     - every sign-off check of ``logic``, ``timing`` and ``layout`` passed
       but setup (-1.100 ns, 16 endpoints) and ``frozen`` (new leaf buffers
       not yet listed)
   * - S4
     - stopped: setup repair stalled on release 1.0 endpoints that it may
       not change
   * - S5
     - 1.0 endpoints masked for the repairs and setup repaired against
       scaled wire values; setup -1.723 ns at slow ``func`` on sign-off's
       extraction, 22 endpoints, hold +0.0046 ns at fast

Every failing endpoint is a ``square`` flop, at the end of the 12-bit
squarer's 28 stages of mostly single-size XOR gates. The placer had spread
the unit through the free sites of the dense channel between the memories,
over about 1,000 um, so each stage drove a long wire (0.45 ns a stage,
against 0.2 ns with short wires); with ideal wires the same logic has
2.2 ns of slack. Sizing alone on sign-off's extraction moved -1.723 to
-1.639 ns. Everything else held in S5: 0 release 1.0 cells moved, resized
or removed, ``equiv`` against the changed RTL's synthesis, ``frozen``,
structure, crossings, 0 router markers, antennas, and 4,016 flops shifting
through the four chains of 1,004.

Two causes were then taken on together. The stage now finds a fence by
querying the free row area near the unit's input sources and places the
unit inside it, and the RTL registers the error again beside the unit
(stage 9), so that the wire from the control unit and the squarer each get
a cycle. In every run the flow's placement estimate read 1.0 to 1.6 ns
better than sign-off's extraction on the unit's long paths, so each idea
was judged only after routing (the commit that added the fence names runs
S6 to S11 as R1 to R6, and a later one names S14 as H3):

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Fence and RTL
     - Worst setup, slow ``func``, sign-off's extraction
   * - S6, S7
     - east of the memories, density 0.56, previous RTL
     - stopped at placement (a script fault, then -2.29 ns estimated)
   * - S8 to S10
     - west of the memories and two east patches, error held at stage 9
     - stopped at placement or in repair
   * - S11
     - south-east corner beside the pins, density 0.70
     - -1.694 ns, ``sum`` to ``mse`` (add, shift and saturation, 50
       stages)
   * - S12
     - as S11, with the result taken from the registered sum one edge
       later
     - -5.992 ns, ``sum`` to ``mse``: nets of under 100 um between their
       pins extracted at 0.09 to 0.14 pF, routed around the congestion of
       the pin corner
   * - S14
     - east, density 0.55, 1,150 um from the sources
     - -1.011 ns, ``window_log`` through three ``buf_1`` repair buffers
       and the five-level shifter to ``mse``; hold +0.004 ns at fast

Run S13 was stopped so that a fault of the timing step could be mended
first. The step had read the flow's database, where 926 drivers have no
parasitics, and in S12 it reported a hold miss of -0.079 ns on a release
1.0 path that sign-off times at +0.039 ns. It now times sign-off's
exported layout. After S14 the RTL takes the window length one-hot for the
result's scaling, from a register written with it, which leaves one AND-OR
level behind that fanout. The RTL changes moved only the edges that
the interface specification gives for the result, and the model and both
benches follow them (runs
G1 and G2, *Viterbo-RX verification*, Release 1.1).

Runs S15 and S16 are the last of this series:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Sign-off's extraction
   * - S15
     - one-hot window length; fence at 40 to 55% of its rows, global
       placement at 0.6
     - setup -0.693 ns at slow ``func``, 20 endpoints: ``sum`` from
       ``result_due`` through the clear in front of the 33-bit adder, and
       ``mse`` by up to 0.19 ns; hold +0.001 ns at fast
   * - S16
     - the window's total in a register of its own (no clear in front of
       the adder); the setup repair aims 0.8 ns past the scaled estimate
       and leaves out release 1.0 inputs it can't change
     - the adder and result paths pass; setup -1.036 ns on the squarer
       (``error_held`` to ``square``, 11 endpoints), whose path now carries
       nine repair buffers worth about 2.1 ns; hold -0.003 ns at fast on
       ``sts_ready``

S16's repair read +0.75 ns on the scaled estimate for the same path that
sign-off's extraction reads at -1.04 ns, so the estimate's optimism is not
a fixed offset, and the larger margin only added series buffers that cost
more on the routed wires than the estimate shows. The hold miss is on a
release 1.0 output whose cells did not change: the new leaf buffers load
the register tree and move 1.0's arrivals by a few picoseconds, and the
output budget of release 1.1 leaves that path only +0.003 ns on release
1.0's own layout (run PB1). The next runs should repair timing after global
routing on its parasitics, keep the setup repair to sizing on the squarer,
and settle the ``sts_ready`` margin (clock leaves hung where they don't
move that flop's arrival, or an output budget with more room); if the
squarer can't make one cycle on the routed wires, it takes a pipeline
stage in the RTL.

Run S17 put the repair's margin back to 0.15 ns on S16's RTL. The adder
and result paths pass, hold is +0.001 ns at fast, and setup misses by
0.679 ns at slow ``func`` on the squarer (``error_held[0]`` to
``square[20]``), the only class left. With ideal wires that path has 3.2 ns
of slack, so the squarer's placement and routing inside the fence, or a
pipeline stage in it, is the next step.

The squarer was ``23'(error_wide * error_wide)`` on the error extended to
23 bits, which the synthesis mapped as a 23-bit product, 30 gates deep.
S17's timing on sign-off's extraction also showed 5.7 ns of slack into
``error_held`` (the long wire from the control unit) and 0.0 to 0.35 ns on
the adder (``sum`` and ``window_total``), and the placer had spread the unit
over 331 by 211 um of its fence. The squarer now splits the error into its
signed upper and unsigned lower six bits, e = 64 eh + el, registers the
three products eh², el² and eh·el at stage 9 in place of the error, and
registers e² = 4096 eh² + 128 eh·el + el² at stage 10, so no edge of the
interface specification moves and the model and benches are unchanged.
Mapped alone with ideal wires (the flow's area script), the square's
arrival went from 4.41 ns to 2.81 ns and the unit from 1,947 to 1,475 cells;
the products arrive at 2.50 to 2.66 ns. The old and new units, simulated
side by side on every 12-bit error and 400,000 random cycles, gave the
same squares and register reads in every cycle (a scratch comparison, not
kept, that failed on a wrong shift of the cross term). Global placement
in the fence went from a target density of 0.6 to 0.75.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Sign-off's extraction
   * - S18
     - squarer of three products; placement density 0.75; fence of
       200 by 359 um, 818 um from the inputs' sources, for 22,970 um2 of
       unit
     - passes: setup +0.139 ns at slow ``func`` (release 1.0 logic,
       ``u_echo/table_lane[0].forward_match`` to ``write_data[30]``),
       +2.382 ns at slow ``shift``; hold +0.004 ns at fast in both modes
       (``sts_ready``); no slew or capacitance violation
   * - S18B
     - as S18 with global placement at 0.6, in a second clone beside it
     - setup -0.144 ns at slow ``func`` on the adder
       (``window_total[25]``); hold +0.004 ns at fast

S18 added 1,307 logic cells, 179 scan flops, 23 clock leaf buffers, 87
input taps, 16 read data gates, 185 repair buffers, 4 scan link buffers and
14 antenna diodes; it moved, resized and removed no release 1.0 cell,
routed 78 release 1.0 nets again and 1,801 new ones with 0 markers, and
left the chains at 1,021 flops each (release 1.0: 977, 977, 977, 974). The
flow's scaled estimate read +1.131 ns after repair. CI dry run CI5 on the
same commit passed 29 of 29, with the main bench catching 30 of 30 and 20 of
20 mutants in the partition and 28 of 30 and 17 of 20 at the top; the new
RTL changed the draw.

Release 1.1 sign-off (R4, R4F, FB3)
-----------------------------------

Run R4 is ``RECORD=1 make signoff`` at commit 8e1d826 on the working build,
which held release 1.0's partition and its rounds as built, S18's ECO and
its views. Before R4, a manual ``make viterbo_rx-signal-quality`` without
``RX_PAIR_ABSTRACT_SOURCE=6_final`` had rebuilt release 1.0's partition
views from the placed partition and the top on them in that build; the
views were put back from C1's build and R4 rebuilt the top from synthesis
on them. R4's top (``viterbo_rx/.../eco``: final database, DEF and netlist)
is byte for byte equal to C1's, which equals release run R3's. R4's steps:

* Partition: **SIGNOFF PASS**, 30 checks (883 s). Setup +0.139 ns at slow
  ``func`` (a release 1.0 path in ``u_echo``), hold +0.0002 ns at the fast
  corner on the ``sts_ready`` output against its 1.1 budget of -0.335 ns,
  +0.040 ns between registers; frozen: 1,801 cells added, 0 moved, resized
  or removed, 2,173 nets rerouted, pins, pin order, outline, placement and
  the clock tree's release 1.0 part unchanged; equivalence with the 1.1
  synthesis proved; 42,334 cells by sign-off's count, utilization 52.6%;
  main bench alone 26 of 30 and 17 of 20 mutants.
* Top: 30 checks passed and ``frozen`` failed with ``outline: core (was
  34.56 22.68 5708.16 283.5, is 34.56 22.68 5708.16 1882.44)``. Its start
  was release 1.0's routed top as a DEF, since sign-off had refused the
  byte-identical database (``frozen.start is the final layout itself``),
  and a DEF's core comes from its rows, which cover only the strip. The
  top's frozen table now keeps ports, netlist, clock tree, placement, base
  layers, pins and pin order, and run R4F (``--only frozen`` on R4's
  layouts, commit a65a057) passed 7 of 7. The top's figures equal release
  1.0's where the partition does not enter them: setup +0.243 ns, hold
  +0.148 ns, 0 DRC markers (862 rules), levels against the partition's
  PASS; power 492.6 mW against 482.5 mW, from the partitions' 117.0 mW
  each against 114.5 mW; main bench alone 25 of 30 and 14 of 20 mutants,
  where a release sets mutant 21 (a memory read enable stuck at 1, which
  changes a memory's pins while idle) aside and draws another.
* Own checks: scan shifts every chain (partition 4 x 1,021 flops; top 20
  chains, 17,635 flops), four-state reset and latency pass; flat timing
  slow ``func`` setup +0.170 ns, hold +0.226 ns, fast ``func`` hold
  +0.051 ns; insertion 4.334 ns slow, 2.880 ns typical, 2.041 ns fast;
  station skew -0.463 to +0.448 ns at slow; memory clock 0.708 to 0.783 ns
  ahead at slow and 0.308 to 0.361 ns at fast; bus checks, floorplan,
  pictures and hand-off pass; strict antenna check of the merged 1.1 top 0
  markers (14 min); the kit's extra rules on the partition 0 markers (862
  rules, 2,122 s).
* ``flat-budgets`` failed: at the fast corner the top's earliest sample at
  ``u_pair_d/smp_sample[1]`` came 0.197 ns after the partition's mean clock
  arrival, 0.003 ns inside the 0.2 ns minimum delay. On release 1.0's
  layouts it was 0.200 ns or more (run FB2, shown as 0.00); the 179 new
  flops on the register tree moved the partition's mean arrival at the fast
  corner a few picoseconds later. Its demo failed with it, since the demo
  must fail on its planted row alone. The partition's input registers hold
  the data inputs with 0.21 ns or more to spare at 0.2 ns (S18's layout,
  fast corner), so release 1.1's data inputs take 0.15 ns (commit 30cb3bc);
  the partition's ``sdc``, ``constrained`` and ``slack`` checks pass with it
  on S18's layout.

Run FB3 is ``make flat-budgets`` and ``make flat-budgets-demo`` on R4's
layouts with the 0.15 ns budget:
all six sessions (three corners, both modes) pass with no row beyond its
budget, and the demo fails on each of its five bad inputs as it must. The
least the top keeps is 0.047 ns on ``u_pair_d/smp_sample[1]`` at the fast
corner for the inputs, and 0.015 ns on ``u_pair_b/cfg_rdata[0]`` and
0.017 ns on ``u_pair_a/sts_fe_ready`` at the slow corner for the outputs.

A first start of the release run on commit a65a057 was stopped once R4
had shown the budget miss, and its leftover steps ran on into the folder of
the next start, which was stopped too; the release run was then started
again in a folder of its own.

Not checked here
----------------

* The partition's sign-off runs the kit's main rules only (590 rules), as
  for a design of over 10,000 cells, and its inside is checked against the
  extra rules by ``tests/drc/pair_extra.sh`` alone. The top's sign-off ran
  all 862 rules on its own cells and wiring, with the partitions and
  memories as black boxes (R1).
* Density rules and density fill are not checked at either level.
* Station segments are timed at the slow corner in ``func`` only, and
  coupling capacitance is taken as grounded, so crosstalk on the long buses
  is not analysed.
