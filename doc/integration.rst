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
from every constraint file that the level's sign-off read in that mode, in
its order (for the partition the release's budget files after
``rx_pair.sdc``), each checked against the sign-off record, and out in plain
SDC with each port budget's reference register named, because the source
constraints need the ``signoff`` command to resolve the budgets.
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
seven ``apb_pclk`` cycles after the release. At other clock ratios the
window is seven ``apb_pclk`` cycles plus five ``core_clk`` cycles. The
release is the later of the rise of ``core_rst_n`` and the first edge after
it of each clock that was stopped then. Software should repeat such an
access once the core is out of reset.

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

Antennas across the partition's edge
------------------------------------

The partition's abstract carries no antenna values, so neither the top's
router nor sign-off's antenna check sees the gates behind a partition input.
Each net that crosses the edge is therefore protected at both ends before
global routing. A diode is placed beside the first cell of each of the
partition's 61 inputs, and the top places one beside each of the 140 top
gates that a partition output drives.

The kit's antenna deck would pass most of these nets even without the
diodes, because it takes any diffusion on a net, a driver's included, as
protection for the whole net, even where only a higher metal joins it. We
therefore run the kit's deck on the merged top GDS with a stricter reading
(``make antenna-strict``), in which a diode protects only the layers from the
one that joins it upward. A Metal ratio up to 220 against the limit of 200
may stand, and any other marker fails the check. On a small layout with a
diode that only Metal3 joins, the check reports the gate and the kit's own
reading does not (``make antenna-strict-demo``).

On release 1.0's merged top (run AS1) the check found no marker, in
13 minutes on one core and 3.0 GB. A second run with the Metal limit lowered
to 100 (run AS2, not part of the check) shows how close the gates come. It
found 620 transistor gates at 100 or more, none of them on a net that
crosses the partition's edge:

.. list-table::
   :header-rows: 1

   * - Gates at a ratio of 100 or more (run AS2)
     - Gates
     - Highest ratio
   * - Top logic
     - 299
     - 199.1 (``net1098``, up to Metal4)
   * - Partition logic
     - 285
     - 199.5 (``u_dfe/_1831_``, up to Metal4)
   * - Delay-line memory inputs at the top
     - 22
     - 144.4
   * - Echo-table memory inputs in the partition
     - 14
     - 126.6
   * - Partition inputs, and top gates on nets that cross the edge
     - 0
     - below 100

Release 1.1's merged top (run R4) has no marker either, in 14 minutes on two
threads. Run AS2's lowered limit was not repeated on it.

Partition budgets
-----------------

One set of budgets serves all four partitions. The data ports take 3.0 ns
of the 7.5 ns period in and out. The scan chain ends take 4.0 ns in
``func``, and in ``shift`` they and ``scan_en`` take 14 ns of the 40 ns
shift period. ``rst_n`` is bounded inside the partition to 3.0 ns in
``func`` (to its reset synchronizer) and to 10 ns in ``shift`` (to every
reset pin through the bypass), which leaves the top the rest of the period.
The scan and reset budgets were set from the top's segments measured on runs
P15 and T12, where the earlier 3.0 ns, 10 ns and 4.5 ns had left the top
less than it needed.

The minimum delays protect hold across the boundary. An input's minimum
delay is the earliest time after the partition's mean clock arrival at which
the top may change it. An output's minimum delay is minus the time for which
the partition holds the output after that arrival, so a more negative value
asks more of the partition and gives more to the top. Release 1.1 changes
four of them in the partition's sign-off configuration and in constraints
that are read after release 1.0's (``constraints/rx_pair_eco.sdc``), so
release 1.0's flow is unchanged:

* The data inputs (``smp_*``, ``tx_*``, ``fe_*`` and the config request)
  take 0.15 ns, where release 1.0 gave them 0.2 ns. The signal quality
  unit's flops moved the partition's mean clock arrival at the fast corner
  a few picoseconds later, and on release 1.1's layouts the top's earliest
  sample at ``u_pair_d`` came 0.197 ns after it (run R4), 0.003 ns inside
  the old budget. The partition's input registers hold these inputs with
  0.21 ns or more to spare at 0.2 ns (S18's layout at the fast corner), so
  they hold 0.15 ns with 0.16 ns to spare.

* ``cfg_rdata`` is held for 0.36 ns (minimum delay -0.36 ns), and
  ``ted_*``, ``dec_*`` and ``sts_*`` for 0.335 ns, where release 1.0 gave
  them 0.3 ns. At the slow corner the top's registers behind these pins need
  up to 0.352 ns (``cfg_rdata[0]`` at ``u_pair_b``) and 0.326 ns
  (``sts_fe_ready`` at ``u_pair_a``), measured in run FB1. The partition's
  output flops hold them longer at every corner. The least they leave is at
  the fast corner, where the clock-to-output delay is shortest: 0.003 ns on
  ``cfg_rdata[14]`` and 0.008 ns on ``sts_ready`` on release 1.0's layout
  (run PB1), and 0.0002 ns on ``sts_ready`` on release 1.1's (run R4),
  whose new clock leaves load the register tree. On release 1.1's layouts
  the top keeps 0.015 ns on ``cfg_rdata[0]`` at ``u_pair_b`` and 0.017 ns
  on ``sts_fe_ready`` at ``u_pair_a`` at the slow corner (run FB3).
* The scan inputs take 0.0 ns in ``func``, as in ``shift``. With ``scan_en``
  held at 0 they reach only the scan flops' scan data pins, whose value is
  never captured, so the 0.2 ns of the data inputs protected no data there.
  ``shift`` times the same pins with data against 0.0 ns.

The partition's sign-off times the port budgets for setup and for hold at
all three corners. ``make flat-budgets`` measures the top's own segment at
every partition pin in all four positions at each of those corners, and fails
on any row beyond its budget. The first table gives the budgets, and the
other two give what the top uses of them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 7 14 10

   * - Port group
     - Ports
     - Direction
     - Mode
     - Maximum (ns)
     - Minimum (ns)
   * - samples
     - ``smp_*``
     - in
     - both
     - 3.0
     - 0.15
   * - transmit symbols
     - ``tx_*``
     - in
     - both
     - 3.0
     - 0.15
   * - far echo
     - ``fe_*``
     - in
     - both
     - 3.0
     - 0.15
   * - config request
     - ``cfg_sel`` ``cfg_write`` ``cfg_addr[*]`` ``cfg_wdata[*]``
     - in
     - both
     - 3.0
     - 0.15
   * - config read data
     - ``cfg_rdata[*]``
     - out
     - both
     - 3.0
     - -0.36
   * - timing error
     - ``ted_*``
     - out
     - both
     - 3.0
     - -0.335
   * - decisions and status
     - ``dec_*`` ``sts_*``
     - out
     - both
     - 3.0
     - -0.335
   * - scan in
     - ``scan_in[*]``
     - in
     - func
     - 4.0
     - 0.0
   * - scan in
     - ``scan_in[*]``
     - in
     - shift
     - 14.0
     - 0.0
   * - scan out
     - ``scan_out[*]``
     - out
     - func
     - 4.0
     - -0.3
   * - scan out
     - ``scan_out[*]``
     - out
     - shift
     - 14.0
     - -0.3
   * - scan enable
     - ``scan_en``
     - in
     - shift
     - 14.0
     - 0.0
   * - reset
     - ``rst_n``
     - in
     - func
     - 4.5 (period less the partition's bound)
     -  
   * - reset
     - ``rst_n``
     - in
     - shift
     - 30.0 (period less the partition's bound)
     -  
   * - clock
     - ``clk``
     - in
     - both
     - insertion cap less the partition's own tree
     -  

Measured in flat timing of both levels on release 1.1's final layouts (run
FB3, on R4's layouts), on both sides at each corner (slow_1p08V_125C,
typ_1p20V_25C, fast_1p32V_m40C). Each figure is the worst pin of its group.
The segment of an input is its latest arrival at the partition pin, and
that of an output is the time the top needs from the pin to its register.
Both count from the partition's own clock arrival, as its budgets do. The
slack is what is left of the budget, in ns.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 12 12 12

   * - Port group
     - Mode
     - Corner
     - ``u_pair_a`` segment / slack
     - ``u_pair_b`` segment / slack
     - ``u_pair_c`` segment / slack
     - ``u_pair_d`` segment / slack
   * - samples
     - both
     - slow
     - 0.81 / 2.19
     - 0.86 / 2.14
     - 0.82 / 2.18
     - 0.78 / 2.22
   * - samples
     - both
     - typical
     - 0.47 / 2.53
     - 0.49 / 2.51
     - 0.46 / 2.54
     - 0.45 / 2.55
   * - samples
     - both
     - fast
     - 0.30 / 2.70
     - 0.30 / 2.70
     - 0.28 / 2.72
     - 0.28 / 2.72
   * - transmit symbols
     - both
     - slow
     - 0.79 / 2.21
     - 0.85 / 2.15
     - 0.77 / 2.23
     - 0.75 / 2.25
   * - transmit symbols
     - both
     - typical
     - 0.46 / 2.54
     - 0.49 / 2.51
     - 0.44 / 2.56
     - 0.43 / 2.57
   * - transmit symbols
     - both
     - fast
     - 0.29 / 2.71
     - 0.30 / 2.70
     - 0.27 / 2.73
     - 0.26 / 2.74
   * - far echo
     - both
     - slow
     - 0.78 / 2.22
     - 0.84 / 2.16
     - 0.77 / 2.23
     - 0.72 / 2.28
   * - far echo
     - both
     - typical
     - 0.45 / 2.55
     - 0.48 / 2.52
     - 0.44 / 2.56
     - 0.41 / 2.59
   * - far echo
     - both
     - fast
     - 0.29 / 2.71
     - 0.29 / 2.71
     - 0.27 / 2.73
     - 0.25 / 2.75
   * - config request
     - both
     - slow
     - 0.87 / 2.13
     - 0.94 / 2.06
     - 1.18 / 1.82
     - 0.75 / 2.25
   * - config request
     - both
     - typical
     - 0.49 / 2.51
     - 0.54 / 2.46
     - 0.67 / 2.33
     - 0.43 / 2.57
   * - config request
     - both
     - fast
     - 0.31 / 2.69
     - 0.33 / 2.67
     - 0.39 / 2.61
     - 0.27 / 2.73
   * - config read data
     - both
     - slow
     - 0.20 / 2.80
     - 0.21 / 2.79
     - 0.24 / 2.76
     - 0.29 / 2.71
   * - config read data
     - both
     - typical
     - 0.15 / 2.85
     - 0.17 / 2.83
     - 0.19 / 2.81
     - 0.21 / 2.79
   * - config read data
     - both
     - fast
     - 0.11 / 2.89
     - 0.13 / 2.87
     - 0.14 / 2.87
     - 0.15 / 2.85
   * - timing error
     - both
     - slow
     - 0.18 / 2.82
     - 0.22 / 2.78
     - 0.25 / 2.75
     - 0.27 / 2.73
   * - timing error
     - both
     - typical
     - 0.14 / 2.86
     - 0.17 / 2.83
     - 0.19 / 2.81
     - 0.20 / 2.80
   * - timing error
     - both
     - fast
     - 0.10 / 2.90
     - 0.13 / 2.87
     - 0.14 / 2.86
     - 0.14 / 2.86
   * - decisions and status
     - both
     - slow
     - 0.16 / 2.84
     - 0.20 / 2.80
     - 0.24 / 2.76
     - 0.27 / 2.73
   * - decisions and status
     - both
     - typical
     - 0.14 / 2.87
     - 0.16 / 2.84
     - 0.19 / 2.81
     - 0.20 / 2.80
   * - decisions and status
     - both
     - fast
     - 0.09 / 2.91
     - 0.12 / 2.88
     - 0.14 / 2.86
     - 0.14 / 2.86
   * - scan in
     - func
     - slow
     - 2.52 / 1.48
     - 2.23 / 1.77
     - 2.70 / 1.30
     - 3.27 / 0.73
   * - scan in
     - shift
     - slow
     - 10.64 / 3.36
     - 10.36 / 3.64
     - 10.83 / 3.17
     - 11.39 / 2.61
   * - scan in
     - func
     - typical
     - 2.27 / 1.73
     - 2.09 / 1.91
     - 2.36 / 1.64
     - 2.71 / 1.29
   * - scan in
     - shift
     - typical
     - 10.39 / 3.60
     - 10.21 / 3.79
     - 10.48 / 3.52
     - 10.84 / 3.16
   * - scan in
     - func
     - fast
     - 2.13 / 1.87
     - 2.00 / 2.00
     - 2.17 / 1.83
     - 2.41 / 1.59
   * - scan in
     - shift
     - fast
     - 10.26 / 3.74
     - 10.13 / 3.87
     - 10.30 / 3.70
     - 10.53 / 3.47
   * - scan out
     - func
     - slow
     - 3.17 / 0.83
     - 2.37 / 1.63
     - 2.91 / 1.09
     - 2.99 / 1.01
   * - scan out
     - shift
     - slow
     - 11.30 / 2.70
     - 10.49 / 3.50
     - 11.04 / 2.96
     - 11.11 / 2.89
   * - scan out
     - func
     - typical
     - 2.64 / 1.36
     - 2.17 / 1.83
     - 2.50 / 1.50
     - 2.62 / 1.38
   * - scan out
     - shift
     - typical
     - 10.77 / 3.23
     - 10.29 / 3.71
     - 10.63 / 3.37
     - 10.75 / 3.25
   * - scan out
     - func
     - fast
     - 2.35 / 1.65
     - 2.05 / 1.95
     - 2.26 / 1.74
     - 2.40 / 1.60
   * - scan out
     - shift
     - fast
     - 10.47 / 3.53
     - 10.17 / 3.83
     - 10.38 / 3.62
     - 10.53 / 3.47
   * - scan enable
     - shift
     - slow
     - 12.68 / 1.32
     - 11.95 / 2.05
     - 12.54 / 1.46
     - 12.89 / 1.11
   * - scan enable
     - shift
     - typical
     - 11.64 / 2.36
     - 11.19 / 2.81
     - 11.54 / 2.46
     - 11.77 / 2.23
   * - scan enable
     - shift
     - fast
     - 11.05 / 2.95
     - 10.75 / 3.25
     - 10.98 / 3.02
     - 11.12 / 2.88
   * - reset
     - func
     - slow
     - 3.07 / 1.43
     - 2.63 / 1.87
     - 2.61 / 1.89
     - 1.99 / 2.51
   * - reset
     - shift
     - slow
     - 3.72 / 26.28
     - 3.29 / 26.71
     - 3.27 / 26.73
     - 2.64 / 27.36
   * - reset
     - func
     - typical
     - 1.93 / 2.57
     - 1.64 / 2.86
     - 1.56 / 2.94
     - 1.20 / 3.30
   * - reset
     - shift
     - typical
     - 2.38 / 27.62
     - 2.09 / 27.91
     - 2.00 / 28.00
     - 1.65 / 28.35
   * - reset
     - func
     - fast
     - 1.27 / 3.23
     - 1.07 / 3.43
     - 0.95 / 3.55
     - 0.75 / 3.75
   * - reset
     - shift
     - fast
     - 1.60 / 28.40
     - 1.39 / 28.61
     - 1.27 / 28.73
     - 1.07 / 28.93
   * - clock
     - both
     - slow
     - 2.32 / 0.78
     - 2.33 / 0.77
     - 2.34 / 0.77
     - 2.30 / 0.81
   * - clock
     - both
     - typical
     - 1.53 / 2.24
     - 1.54 / 2.23
     - 1.55 / 2.22
     - 1.52 / 2.25
   * - clock
     - both
     - fast
     - 1.07 / 3.08
     - 1.08 / 3.07
     - 1.09 / 3.06
     - 1.07 / 3.08

Every group keeps its maximum budget in all four positions at every corner.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 12 12 12

   * - Port group
     - Mode
     - Corner
     - ``u_pair_a`` minimum slack
     - ``u_pair_b`` minimum slack
     - ``u_pair_c`` minimum slack
     - ``u_pair_d`` minimum slack
   * - samples
     - both
     - slow
     - 0.49
     - 0.53
     - 0.49
     - 0.41
   * - samples
     - both
     - typical
     - 0.22
     - 0.23
     - 0.21
     - 0.17
   * - samples
     - both
     - fast
     - 0.08
     - 0.09
     - 0.07
     - 0.05
   * - transmit symbols
     - both
     - slow
     - 0.51
     - 0.54
     - 0.49
     - 0.47
   * - transmit symbols
     - both
     - typical
     - 0.22
     - 0.24
     - 0.21
     - 0.20
   * - transmit symbols
     - both
     - fast
     - 0.08
     - 0.09
     - 0.06
     - 0.07
   * - far echo
     - both
     - slow
     - 0.53
     - 0.57
     - 0.54
     - 0.50
   * - far echo
     - both
     - typical
     - 0.24
     - 0.26
     - 0.24
     - 0.22
   * - far echo
     - both
     - fast
     - 0.09
     - 0.10
     - 0.09
     - 0.08
   * - config request
     - both
     - slow
     - 0.54
     - 0.55
     - 0.48
     - 0.45
   * - config request
     - both
     - typical
     - 0.24
     - 0.25
     - 0.20
     - 0.19
   * - config request
     - both
     - fast
     - 0.10
     - 0.10
     - 0.06
     - 0.06
   * - config read data
     - both
     - slow
     - 0.05
     - 0.01
     - 0.12
     - 0.17
   * - config read data
     - both
     - typical
     - 0.19
     - 0.18
     - 0.24
     - 0.27
   * - config read data
     - both
     - fast
     - 0.26
     - 0.25
     - 0.29
     - 0.30
   * - timing error
     - both
     - slow
     - 0.03
     - 0.07
     - 0.09
     - 0.13
   * - timing error
     - both
     - typical
     - 0.17
     - 0.20
     - 0.21
     - 0.24
   * - timing error
     - both
     - fast
     - 0.23
     - 0.26
     - 0.26
     - 0.28
   * - decisions and status
     - both
     - slow
     - 0.02
     - 0.06
     - 0.06
     - 0.13
   * - decisions and status
     - both
     - typical
     - 0.17
     - 0.20
     - 0.20
     - 0.24
   * - decisions and status
     - both
     - fast
     - 0.23
     - 0.26
     - 0.26
     - 0.28
   * - scan in
     - both
     - slow
     - 0.49
     - 0.26
     - 0.56
     - 0.66
   * - scan in
     - both
     - typical
     - 0.30
     - 0.15
     - 0.33
     - 0.40
   * - scan in
     - both
     - fast
     - 0.20
     - 0.10
     - 0.21
     - 0.26
   * - scan out
     - both
     - slow
     - 1.06
     - 0.62
     - 0.76
     - 0.97
   * - scan out
     - both
     - typical
     - 0.74
     - 0.49
     - 0.59
     - 0.71
   * - scan out
     - both
     - fast
     - 0.58
     - 0.42
     - 0.50
     - 0.57
   * - scan enable
     - shift
     - slow
     - 2.20
     - 1.59
     - 2.10
     - 2.40
   * - scan enable
     - shift
     - typical
     - 1.34
     - 0.96
     - 1.27
     - 1.46
   * - scan enable
     - shift
     - fast
     - 0.87
     - 0.62
     - 0.82
     - 0.95

Every group keeps its minimum delay in all four positions at every corner.

Release 1.1
-----------

Release 1.1 adds the signal quality register of each pair (``MSE``,
``MSE_CTRL`` and ``STATUS[3]``, *Viterbo-RX interface*, Signal quality). It
is made as a functional ECO on release 1.0's routed partition. Every cell
of 1.0 keeps its master and its place, the new cells sit in free sites,
and only the nets that the change reaches are routed again. The
partition's outline, pins and pin order are unchanged, and so is the top's
own layout, which is release 1.0's routed top with the new partition GDS
merged in. Both levels are signed off with ``--release`` in release run
R5 (README, Release 1.1).

A chip that took release 1.0 must take these views again:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - GDS of the top
     - new, since it contains the changed partition
   * - partition GDS, netlist, Liberty and SPEF
     - new
   * - top netlist and SPEF
     - unchanged, beside the partition's new netlist and SPEF
   * - partition LEF
     - unchanged: the abstract written from S18's database equals release
       1.0's byte for byte
   * - SDC of the partition
     - release 1.1's budgets (Partition budgets)

Firmware reads the link quality of pair *p* at ``MSE`` in the pair's
window and converts it to a signal-to-error ratio of 48.16 - 10 log10(``MSE``)
dB. The ECO adds 1,801 cells to each partition (run S18): 1,307 of the
unit's logic and 179 scan flops, 23 clock leaf buffers, 87 input taps, 16
read data gates, 185 repair buffers, 4 scan link buffers and 14 antenna
diodes. The partition's chains grow to 1,021 flops each, its utilization
to 52.6% and its power on the workload to 117.0 mW (run R4).

Release 1.1's figures, from run R4 (commit 8e1d826) on S18's partition and
the merged top, with the budgets of commit 30cb3bc in run FB3:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Top
   * - Setup, slow ``func``
     - +0.139 ns
     - +0.243 ns
   * - Hold, fast
     - +0.0002 ns (``sts_ready`` output budget), +0.040 ns between
       registers
     - +0.148 ns
   * - Flat timing
     - slow ``func`` setup +0.170 ns, hold +0.226 ns; fast hold +0.051 ns
     -
   * - Clock insertion (flat)
     - 4.334 ns slow, 2.880 ns typical, 2.041 ns fast
     -
   * - Memory clock lead
     - 0.708 to 0.783 ns slow, 0.308 to 0.361 ns fast
     -
   * - Scan chains
     - 4 x 1,021 flops
     - 20 chains, 17,635 flops
   * - Power on the workload
     - 117.0 mW
     - 492.6 mW
   * - Budgets
     - all rows in all four positions at all three corners (FB3)
     -


Known limits
------------

* Release 1.0's two levels are signed off at the final outlines: SIGNOFF
  PASS in full runs of both modes (run R1, which rebuilt both levels from an
  empty build folder), and again with ``--release`` (run R1R). Release
  1.1 is signed off at both levels with ``--release`` (release run R5). The top's mutants met the release bars of 1.0 exactly (26 of 30 and
  14 of 20 by its top-level bench), and its four survivors change no output
  of the block (*Viterbo-RX verification*, Surviving mutants).
* The output minimum delays of release 1.1 leave little on either side of
  the boundary. On release 1.1's layouts the top keeps 0.015 ns on
  ``cfg_rdata[0]`` at ``u_pair_b`` and 0.017 ns on ``sts_fe_ready`` at
  ``u_pair_a`` at the slow corner (run FB3), and the partition keeps
  0.0002 ns on ``sts_ready`` at the fast corner (run R4). A change to the
  top's wiring at these pins, to the partition's output flops or to its
  register tree needs both measured again.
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
