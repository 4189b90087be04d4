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

Every view is to be built by the Makefile from a clean checkout with the
installed tools.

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
about 3.6 ns is planned at the slow corner. The AFE and PCS trees should be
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
In functional use both must be tied or driven to 0. ``test_mode`` bypasses
the reset synchronizers, so in test the reset ports act on the flops
directly. Only the ``func`` and ``shift`` modes are timed, and a capture
cycle with ``test_mode`` at 1 is not timed on its own. In ``func`` the scan
ports still carry a budget, 1.875 ns on the ``core_clk`` chains and 5 ns on
the ``apb_pclk`` chain, so that none is left unconstrained.

In the routed netlists (runs P8 and T8) each partition's chains are 977,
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

The partitions' rows are filled end to end. In the top's strip, fill cells
stand only within 5 um of the strip's cells along their rows, and the rest
of its rows, about 1 mm2 (the 267,281 fill cells that run T11 took out),
hold no cell: the kit's cells carry their own
well and substrate ties, so nothing there needs them (run record *Top-level
clock trunk, scan and routing*, Fill in the strip). The block's sign-off
runs the kit's main and extra rules but not its density rules, so diffusion,
poly and metal density, and the density fill that they call for, are left
to the chip's own fill step, over the strip as over the channels.

Not delivered yet
-----------------

* The GDS, the final netlists of both levels, their SPEF at each corner and
  the SDC of both modes are built by the Makefile and signed off (runs P14
  and T11F). The block's own LEF abstract and Liberty model of
  ``viterbo_rx`` are not written yet; only the partition's are.
* The outlines that 52% partition utilization gives (README, RTL freeze)
  are not built yet: every layout so far has the outlines of run P8.
