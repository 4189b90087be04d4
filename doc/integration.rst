Viterbo-RX integration notes
============================

Viterbo-RX is delivered as one hard block, ``viterbo_rx``, of
5,742.72 um x 1,939.14 um in IHP SG13G2. It sits between the AFE on its west
edge and the PCS on its east edge, with APB and test ports on its south edge.
It contains four instances of the partition ``rx_pair`` and 18 two-port SRAMs.
The ports, registers and reset behaviour are specified in *Viterbo-RX
interface*, and the floorplan and clocking in *Viterbo-RX plan*.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - One for each
   * - GDS
     - the top with its four ``rx_pair`` instances and all memories
     - block
   * - LEF
     - abstract of ``viterbo_rx``, with pins and obstructions
     - block
   * - Liberty
     - timing model of ``viterbo_rx``
     - corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   * - netlist
     - final Verilog netlist of the top and the partition
     - block
   * - SPEF
     - parasitics extracted from the final layout of both levels
     - corner (slow with maximum RC, fast with minimum RC, typical)
   * - SDC
     - clocks, case analysis and port budgets
     - mode (``func``, ``shift``)

``make handoff`` writes every view of both levels into ``build/handoff``
from the signed-off databases, checks that each input is the one that its
level's sign-off read, reads each view back once (LEF and GDS in OpenROAD
and KLayout, Liberty and SDC in sta with the netlist, SPEF with no
unannotated net), and lists every file with its sha256 in
``manifest.sha256``. The block's Liberty and abstract are written like the
partition's, one corner to an OpenROAD session, since with several corners
loaded the fast view gets the slow delays. The SDC of each mode is written
out in plain SDC with each port budget's reference register named, because
the source constraints need the ``signoff`` command to resolve the budgets.
The partition's own views are handed off beside the block's, for a chip
that wants to time the partitions inside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - ``func``
     - ``shift``
   * - symbol clock
     - ``core_clk`` (west)
     - AFE symbol clock
     - 7.5 ns (133.33 MHz)
     - 40 ns
   * - APB clock
     - ``apb_pclk`` (south)
     - chip APB clock, asynchronous to ``core_clk``
     - 20 ns (50 MHz)
     - 40 ns

The block generates, divides and forwards no clock. The insertion from
``core_clk`` to every flop and memory is at most 5.1 ns at every corner, and
about 3.6 ns is planned at the slow corner. Flat on the final layouts of run
R1 the largest insertion is 4.33 ns at the slow corner, 2.88 ns at the
typical and 2.04 ns at the fast one, with the flops' mean at 3.70 ns slow. The AFE and PCS trees should be
built to the same insertion, because the port budgets below count from the
mean clock arrival at the block's port registers.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted low and asynchronously, and
are released through synchronizers inside the block. No order between them is
needed, but each clock must run for its release to take effect. The top
leaves reset two ``core_clk`` edges after the release and the partitions two
edges later. The full rules are in *Viterbo-RX interface*, Resets.

A core reset alone clears all core registers, so every configuration
register returns to its reset value and must be written again. Every AFE and
PCS output is 0 until live data reaches it. Each pair clears its echo tables
and reports ready from partition cycle 264 (about 2 us). Far-echo ready
follows once the pair's far-echo delay plus 27 symbols have been sent, which
is about 30 us at the largest delay of 4,000. ``pcs_rx_valid`` rises when all
four pairs are ready. An APB access that overlaps a core reset ends with
``apb_pslverr`` and is not performed, and so can an access that begins within
five ``apb_pclk`` cycles after ``core_rst_n`` rises. Software should repeat
such an access once the core is out of reset.

An APB reset alone clears only the APB slave. The receiver keeps running with
its configuration, and an access in flight is performed in full or not at
all.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 20 20

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input and output delay
   * - AFE
     - west
     - ``afe_sample[79:0]`` in, ``afe_tx_symbol[3:0]`` and
       ``afe_phase[11:0]`` out
     - ``core_clk``
     - 3.0 ns
   * - PCS
     - east
     - ``pcs_tx_symbol[3:0]`` in, ``pcs_rx_decision[3:0]``,
       ``pcs_rx_valid`` and ``pcs_pair_status[7:0]`` out
     - ``core_clk``
     - 3.4 ns
   * - APB
     - south
     - ``apb_*``
     - ``apb_pclk``
     - 10 ns
   * - test
     - south
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - both
     - 10 ns in ``shift``, a quarter of the period in ``func``

Each budget is the part of the period that the neighbour owns, counted from
the mean clock arrival at the port registers. For example, the AFE must bring
``afe_sample`` to the pins within 3.0 ns of the edge, and has 3.0 ns from the
``afe_phase`` pins to its own registers. Every AFE and PCS input goes straight
into a register and every output comes straight from one. The block assumes
that each input is driven by ``sg13g2_buf_4`` and that each output carries
20 fF.

The AFE and PCS pin groups are at the south ends of the west and east edges,
beside the strip. Their exact positions are in the LEF view. The sample bit
order, the latencies at the ports and the phase command are specified in
*Viterbo-RX interface*, Top-level ports and Latency at the ports.

APB
---

The slave is APB3 with wait states, a 12-bit byte address and 32-bit data.
An access holds ``apb_pready`` low until the core has performed it, which
typically takes 8 to 12 ``apb_pclk`` cycles and longer for a partition
register. The register map is in *Viterbo-RX interface*, Register map.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 4p+3 to 4p
     - the four chains of pair *p*
     - ``core_clk``
   * - 18 to 16
     - top
     - ``core_clk``
   * - 19
     - top
     - ``apb_pclk``

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
In ``shift`` the tester's ``scan_en`` is timed as an input with the same 10
ns budget as the scan ports, counted from ``core_clk``, to every scan flop
and clock-gate test input of both levels; ``test_mode`` is a case. Its
distribution is a buffer tree of its own at each level
(``flow/scripts/scan_enable_tree.tcl``), built after scan stitching with at
most eight loads per buffer.
In functional use both must be tied or driven to 0. ``test_mode`` bypasses
the reset synchronizers, so in test the reset ports act on the flops
directly. Only the ``func`` and ``shift`` modes are timed, and a capture
cycle with ``test_mode`` at 1 is not timed on its own. In ``func`` the scan
ports still carry a budget, 1.875 ns on the ``core_clk`` chains and 5 ns on
the ``apb_pclk`` chain, so that none is left unconstrained.

In the routed netlists (run R1, as in runs P8, T8, P15 and T12) each partition's chains are 977,
977, 977 and 974 flops (bits 4p to 4p+3), and the top's own chains are 415,
415 and 416 flops on ``core_clk`` (bits 16 to 18) and 53 on ``apb_pclk``
(bit 19), 16,919 scan flops in all. The synchronizer stages are plain flops
and sit on no chain. The longest chain takes 977 shift cycles.

Power and layers
----------------

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V nominal. Its supply
pins are horizontal TopMetal2 straps across the whole die. The memories' array
supply is joined to ``VDD`` inside the block.

The static IR drop limit of 3% per rail counts from those straps, with 2.0%
inside a partition and 1.0% at the top, and the block's figure is computed
with every strap held at the supply along its length. A chip that feeds the
straps only at the block's edges must count the extra drop along them in its
own budget, as it does its drop up to the straps.

Signals use Metal1 to TopMetal1 (the partitions only up to Metal5), and
TopMetal2 carries power only. The block uses every layer over its whole area,
so chip signals must be routed around it.

Fill and density
----------------

The partitions' rows are filled end to end. The top's strip has rows only
where its logic stands: over the bus stations, in a band of ten rows under
them across the strip, and at the west end, 339 rows of 423,009 um2 in all
(run R1, counted on its final database), and those rows are filled end to
end as well. The rest of the strip and the
channels hold no rows and no cells. The block's sign-off runs the kit's main
and extra rules but not its density rules, so diffusion, poly and metal
density, and the density fill that they call for, are left to the chip's
own fill step, over the strip as over the channels.

Partition budgets
-----------------

One set of budgets serves all four partitions: 3.0 ns of the 7.5 ns period
in and out for the data ports; 4.0 ns for the scan chain ends in ``func``
and 14 ns of the 40 ns shift period for them and ``scan_en`` in ``shift``;
and for ``rst_n`` a bound inside the partition of 3.0 ns in ``func`` (to its
reset synchronizer) and 10 ns in ``shift`` (to every reset pin through the
bypass), which leaves the top the rest of the period. The scan and reset
budgets were set from the top's segments measured on runs P15 and T12,
where the earlier 3.0 ns, 10 ns and 4.5 ns had left the top less than it
needed; the data budgets are unchanged. The table gives, for each port group, the
top's own segment at each of the four positions and what it leaves of the
budget.

Measured in flat timing of both levels on the final layouts of run R1
(``make flat-budgets``), at
slow_1p08V_125C for the maximum delays and at fast_1p32V_m40C for the minimum
ones. Each figure is the worst pin of its group. The segment of an input is
its latest arrival at the partition pin, and that of an output is the time the
top needs from the pin to its register. Both count from the partition's own
clock arrival, as its budgets do. The slack is what is left of the budget, in
ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 6 7 12 10 10 10 10

   * - Port group
     - Ports
     - Direction
     - Mode
     - Budget (ns)
     - ``u_pair_a`` segment / slack
     - ``u_pair_b`` segment / slack
     - ``u_pair_c`` segment / slack
     - ``u_pair_d`` segment / slack
   * - samples
     - ``smp_*``
     - in
     - both
     - 3.0
     - 0.82 / 2.18
     - 0.87 / 2.13
     - 0.83 / 2.17
     - 0.79 / 2.21
   * - transmit symbols
     - ``tx_*``
     - in
     - both
     - 3.0
     - 0.80 / 2.20
     - 0.86 / 2.14
     - 0.78 / 2.22
     - 0.76 / 2.24
   * - far echo
     - ``fe_*``
     - in
     - both
     - 3.0
     - 0.79 / 2.21
     - 0.85 / 2.15
     - 0.77 / 2.23
     - 0.73 / 2.27
   * - config request
     - ``cfg_sel`` ``cfg_write`` ``cfg_addr[*]`` ``cfg_wdata[*]``
     - in
     - both
     - 3.0
     - 0.88 / 2.12
     - 0.95 / 2.05
     - 1.18 / 1.82
     - 0.76 / 2.24
   * - config read data
     - ``cfg_rdata[*]``
     - out
     - both
     - 3.0
     - 0.19 / 2.81
     - 0.21 / 2.79
     - 0.23 / 2.77
     - 0.28 / 2.72
   * - timing error
     - ``ted_*``
     - out
     - both
     - 3.0
     - 0.17 / 2.83
     - 0.21 / 2.79
     - 0.24 / 2.76
     - 0.27 / 2.73
   * - decisions and status
     - ``dec_*`` ``sts_*``
     - out
     - both
     - 3.0
     - 0.15 / 2.85
     - 0.19 / 2.81
     - 0.23 / 2.77
     - 0.26 / 2.74
   * - scan in
     - ``scan_in[*]``
     - in
     - func
     - 4.0
     - 2.52 / 1.48
     - 2.23 / 1.77
     - 2.71 / 1.29
     - 3.27 / 0.73
   * - scan in
     - ``scan_in[*]``
     - in
     - shift
     - 14.0
     - 10.65 / 3.35
     - 10.36 / 3.64
     - 10.83 / 3.17
     - 11.39 / 2.61
   * - scan out
     - ``scan_out[*]``
     - out
     - func
     - 4.0
     - 3.17 / 0.83
     - 2.37 / 1.63
     - 2.91 / 1.09
     - 2.99 / 1.01
   * - scan out
     - ``scan_out[*]``
     - out
     - shift
     - 14.0
     - 11.29 / 2.71
     - 10.49 / 3.51
     - 11.04 / 2.96
     - 11.11 / 2.89
   * - scan enable
     - ``scan_en``
     - in
     - shift
     - 14.0
     - 12.68 / 1.32
     - 11.95 / 2.05
     - 12.54 / 1.46
     - 12.89 / 1.11
   * - reset
     - ``rst_n``
     - in
     - func
     - 4.5 (period less the partition's bound)
     - 3.07 / 1.43
     - 2.63 / 1.87
     - 2.61 / 1.89
     - 1.99 / 2.51
   * - reset
     - ``rst_n``
     - in
     - shift
     - 30.0 (period less the partition's bound)
     - 3.72 / 26.28
     - 3.29 / 26.71
     - 3.27 / 26.73
     - 2.64 / 27.36
   * - clock
     - ``clk``
     - in
     - both
     - 3.10 (insertion cap less the partition's own tree)
     - 2.32 / 0.79
     - 2.33 / 0.77
     - 2.33 / 0.77
     - 2.29 / 0.81

Every group keeps its maximum budget in all four positions.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 12 12 12 12

   * - Port group
     - Direction
     - Mode
     - Minimum delay (ns)
     - ``u_pair_a`` slack
     - ``u_pair_b`` slack
     - ``u_pair_c`` slack
     - ``u_pair_d`` slack
   * - samples
     - in
     - both
     - 0.2
     - 0.04
     - 0.04
     - 0.02
     - 0.00
   * - transmit symbols
     - in
     - both
     - 0.2
     - 0.04
     - 0.04
     - 0.01
     - 0.02
   * - far echo
     - in
     - both
     - 0.2
     - 0.05
     - 0.06
     - 0.04
     - 0.03
   * - config request
     - in
     - both
     - 0.2
     - 0.05
     - 0.05
     - 0.02
     - 0.01
   * - config read data
     - out
     - both
     - -0.3
     - 0.19
     - 0.19
     - 0.23
     - 0.24
   * - timing error
     - out
     - both
     - -0.3
     - 0.19
     - 0.22
     - 0.22
     - 0.24
   * - decisions and status
     - out
     - both
     - -0.3
     - 0.19
     - 0.22
     - 0.22
     - 0.24
   * - scan in
     - in
     - func
     - 0.2
     - -0.01
     - -0.10
     - 0.01
     - 0.06
   * - scan in
     - in
     - shift
     - 0.0
     - 0.20
     - 0.10
     - 0.21
     - 0.26
   * - scan out
     - out
     - both
     - -0.3
     - 0.58
     - 0.42
     - 0.50
     - 0.57
   * - scan enable
     - in
     - shift
     - 0.0
     - 0.87
     - 0.62
     - 0.82
     - 0.95

The top exceeds the minimum delay for scan in (``func``, ``u_pair_a``,
``u_pair_b``).

Known limits
------------

* Both levels are signed off at the final outlines: SIGNOFF PASS in full
  runs of both modes (run R1, which rebuilt both levels from an empty build
  folder), and again with ``--release`` (run R1R). The top's mutants meet
  the release bars exactly (26 of 30 and 14 of 20 by its top-level bench),
  and its four survivors change no output of the block (*Viterbo-RX
  verification*, Surviving mutants).
* The scan input's minimum delay of 0.2 ns in ``func`` is missed by
  0.10 ns at ``u_pair_b`` and by 0.01 ns at ``u_pair_a`` (Partition
  budgets, run R1). Flat hold timing, which includes these paths, passes at
  the fast corner with 0.050 ns. Every maximum budget holds in all four
  positions.
* The top's ``max_clock_tree_path`` in its Liberty follows the partitions'
  clock pins, not the insertion to the top's own flops; take the insertion
  from this document.
* The top's flow and ECO take wire and via values from sign-off's
  extraction (``flow/viterbo_rx/layer_rc.tcl``, fit on run T13); the
  partition's flow keeps the kit platform's values, whose Metal5
  capacitance is about a third of the extraction's, and its ECO rounds
  repair on sign-off's extraction instead. A change of the routing layers
  or of the extraction rules needs the fit run again
  (``flow/scripts/layer_rc_fit.py``).
* The top's ECO takes the clock tree's non-default rule off its 16 clock
  nets while it routes, since the router reads the rule's double spacing
  against the tapered wire at pins as markers, and puts the rule back
  before it writes the database. The clock nets keep the wires that the
  flow's routing gave them under the rule.
* Supply pins are TopMetal2 straps across the whole die, and the IR-drop
  figures assume every strap held at the supply along its length.
