Partition clock tree and routing
================================

The first pass to a routed ``rx_pair`` took the placed partition of run P6
through the stock clock tree, global and detailed routing. After the tree
(run P7) setup was at -2.28 ns over 3,814 endpoints before repair and
-0.49 ns over 667 after it, and global routing then read -1.05 ns over 4,465
endpoints, so its repair ran for 11 minutes without closing:

.. code-block:: text

    repair_timing ... final | ... | -0.487 | -2.1 | -81.7 | 667 | u_next_3/u_coefficient_gate/u_cell/GATE
    [WARNING RSZ-0062] Unable to repair all setup violations.

Two causes showed in the paths. The config address register drove 0.28 pF
through a ``buf_1`` with 0.9 to 1.0 ns slews, which the Liberty limit of
2.5 ns allows, so placement repair had left them. And the register tree was
13 to 14 buffers deep (2.4 ns at the slow corner), because the tree builder
put a buffer every 100 um. The worst "gating" endpoints were not gating
checks at all: they were the reset bypass from ``rst_n`` into the clock-gate
enables, which the flow sees with ``scan_mode`` free and which the SDC bound
to the functional 4.5 ns.

Run P8 took three changes: a 0.6 ns slew limit in the flow's own SDC mode,
buffers every 200 um in the tree, and the shift-mode bound of 10 ns on the
reset bypass (in functional mode ``rst_n`` still reaches only its
synchronizer, within 4.5 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - P7
     - P8
   * - Placed WNS (ns)
     - +0.06
     - +0.05
   * - Register tree depth
     - 13 to 14
     - 8 to 9
   * - After the tree, before repair (ns, endpoints)
     - -2.28, 3,814
     - -0.29, 11
   * - After the tree and repair (ns)
     - -0.49
     - +0.01
   * - Global route, after repair (ns)
     - -1.05
     - -0.22
   * - Global-route overflow
     - 0
     - 0
   * - Detailed routing
     - stopped at 1,773 markers, iteration 3
     - 0 markers, 42 minutes at 8 threads

In P8 the router took three antenna rounds (7, then 2, then 0 violations).
Each input of the partition carries a diode (61 of them). The final
database at the slow corner with the flow's nominal extraction read
-0.36 ns over 25 endpoints, and hold at the fast corner -0.09 ns.

Sign-off's run on P8 (``build/signoff/rx_pair``) passed structure,
crossings, placement, routing, antenna, grid, equiv, rtl, lvs, bench and
coverage, and failed these:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.61947 ns, u_control/echo_scaled_error[6]$_DFF_PN0_/Q
         to u_echo/table_lane[3].write_data[26]$_DFF_PN0_/D; 75 of 8027 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.00201 ns, ... write_address[3] to u_macro/B_ADDR[3]
    fail fanout/func/slow_1p08V_125C: clkbuf_0_u_dfe/coefficient_clk/X 32 (at most 8),
         clkbuf_0_u_ffe/coefficient_clk/X 32

Sign-off's maximum RC (1.12 times the nominal capacitance) reads 0.26 ns
worse than the flow's extraction. The worst path is the echo write-back
sum, a ripple carry of about 20 gates, and hold repair had put 1.75 ns of
delay cells on the operand's shared stem, where every bit's long path
passes them. The two fanout misses are gated subtrees in a compact group,
where no buffer spacing applied and the root drove 32 cluster buffers.

The ECO on the routed database (``flow/eco/rx_pair.tcl``) splits every
clock buffer over fanout 8, repairs slew, setup with a 0.25 ns margin for
the RC corner, and hold, and routes the changed nets again. Its first
version (run P9) also removed the 17 delay cells that sat on failing setup
paths. That joined the echo operand's net across a memory, where the only
way over is Metal5 under the memory's supply stripes, and the router left
one short to VDD there after 64 iterations:

.. code-block:: text

    violation type: Short
        srcs: net:echo_scaled_error\[6\] net:VDD
        bbox = (382.1200, 897.9400) - (382.3200, 901.9400) on Layer Metal5

Removing the delay cells gained nothing either (-0.122 ns against -0.119 ns
without it, flow extraction), so the second version (run P10) leaves them.
P10 routed clean, with three antenna rounds, and sign-off's timing,
electrical, clock, routing and antenna checks on it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - P8
     - P10
   * - Setup, slow corner (ns, endpoints)
     - -0.619, 75
     - -0.273, 36
   * - Hold, fast corner (ns, endpoints)
     - -0.002, 1
     - -0.008, 8
   * - Fanout over 8
     - 2 clock roots at 32
     - none
   * - Clock slew at the typical corner
     - 171.7 ps on 2 pins
     - 171.7 ps on 2 pins
   * - Router markers, antennas
     - 0, 0
     - 0, 0

The repair stopped on makeBufferedNet failures (RSZ-0075) on the memories'
read data. The worst path is now the echo table's read data into the word
registers. The top was built on P8, because P10 came too late for a second
top run; P10 is the start of the next pass. Not done on P10: DRC, LVS,
gatesim and equivalence.
