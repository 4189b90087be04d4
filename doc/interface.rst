Viterbo-RX interface
====================

This document gives what is seen at the ports of ``viterbo_rx`` and of its
partition ``rx_pair``, and at the APB registers. The arithmetic behind the
outputs is in the datapath specification (see *Viterbo-RX datapath*). Every
number that a testbench needs is given here or there, once.

Conventions
-----------

A symbol is one bit, with 1 for +1 and 0 for -1. Samples, errors and
coefficients are two's complement. Edges are rising edges of ``core_clk``.
Edge 0 is the first edge at which ``core_rst_n`` is sampled high after a core
reset, and every cycle count below is counted in those edges. An input that
changes after edge *k*-1 and is stable before edge *k* is captured at edge
*k*. An output that a register updates at edge *k* is read after edge *k*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - west
     - symbol clock, 133.33 MHz (7.5 ns)
   * - ``core_rst_n``
     - in
     - west
     - core reset, asserted low, asynchronous assertion
   * - ``afe_sample[79:0]``
     - in
     - west
     - two T/2 samples a pair; pair *p* at bits 20p+19 to 20p, early sample
       in bits 20p+9 to 20p, late sample in bits 20p+19 to 20p+10, 10 bits
       signed each
   * - ``afe_tx_symbol[3:0]``
     - out
     - west
     - transmit symbols to the AFE, bit *p* for pair *p*
   * - ``afe_phase[11:0]``
     - out
     - west
     - ADC sampling phase command, unsigned, 4096 steps per symbol period,
       a larger value samples later
   * - ``pcs_tx_symbol[3:0]``
     - in
     - east
     - transmit symbols from the PCS, bit *p* for pair *p*
   * - ``pcs_rx_decision[3:0]``
     - out
     - east
     - final decisions after deskew, bit *p* for pair *p*
   * - ``pcs_rx_valid``
     - out
     - east
     - 1 when all four pairs are ready
   * - ``pcs_pair_status[7:0]``
     - out
     - east
     - bits 2p+1 and 2p are the far-echo ready and ready bits of pair *p*
   * - ``apb_pclk``
     - in
     - south
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - south
     - APB reset, asserted low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - south
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - south
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - south
     - read data, valid while ``apb_pready`` is 1 in the access phase
   * - ``apb_pready``
     - out
     - south
     - transfer done
   * - ``apb_pslverr``
     - out
     - south
     - transfer failed and was not performed
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - south
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in[19:0]``
     - in
     - south
     - scan chain inputs; bit 4p+j is ``scan_in[j]`` of pair *p*, bits 18
       to 16 are the top's ``core_clk`` chains and bit 19 its ``apb_pclk``
       chain
   * - ``scan_out[19:0]``
     - out
     - south
     - scan chain outputs, numbered as ``scan_in``

Before the scan chains are stitched, ``scan_out`` is tied low in the RTL.

Partition ports
---------------

Every port of ``rx_pair`` is on its south edge and, apart from the clock,
reset and scan ports, is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - symbol clock
   * - ``rst_n``
     - in
     - reset, asserted low; synchronized inside the partition
   * - ``smp_sample[19:0]``
     - in
     - late sample in bits 19 to 10, early sample in bits 9 to 0
   * - ``tx_symbol[3:0]``
     - in
     - bit 0 is the own pair's transmit symbol, bits 1 to 3 the next three
       pairs in cyclic order
   * - ``fe_symbol``
     - in
     - own transmit symbol delayed by the pair's far-echo delay
   * - ``fe_valid``
     - in
     - 1 when the far-echo window holds only symbols sent since the core
       reset
   * - ``cfg_sel``, ``cfg_write``
     - in
     - config bus request and direction
   * - ``cfg_addr[8:0]``
     - in
     - byte offset in the partition's register window
   * - ``cfg_wdata[15:0]``
     - in
     - write data
   * - ``cfg_rdata[15:0]``
     - out
     - read data
   * - ``ted_error[10:0]``
     - out
     - timing error of the current symbol
   * - ``ted_decision``
     - out
     - tentative decision of the same symbol
   * - ``dec_symbol``
     - out
     - final decision
   * - ``sts_ready``, ``sts_fe_ready``
     - out
     - ready and far-echo ready of the symbol on ``dec_symbol``
   * - ``scan_en``, ``scan_mode``
     - in
     - scan shift enable and test mode (synchronizer bypass)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four scan chains

The top connects ``tx_symbol[j]`` of pair *p* to the symbol of pair
(*p* + *j*) mod 4, so pair C (p = 2) receives C, D, A and B in that order.
Instances ``u_pair_a`` to ``u_pair_d`` are pairs 0 to 3.

Config bus timing
~~~~~~~~~~~~~~~~~

A request is one cycle with ``cfg_sel`` high, and a longer pulse performs
it again. ``cfg_addr[1:0]`` is always 0. The partition captures ``cfg_sel``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at edge *k*. A write is performed at edge *k* + 1. A read
samples the register at edge *k* + 1 and drives the value on ``cfg_rdata``
from edge *k* + 2 until the next read. An address with no register reads 0
and ignores writes. The bus carries at most one request every four cycles.

Latency at the ports
--------------------

Each count is the number of registers on the path. An input captured at
edge *k* reaches the last register at edge *k* + count - 1, and what
``dec_symbol`` carries at edge *m* reaches ``pcs_rx_decision`` at edge
*m* + count.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
   * - ``afe_sample`` to the partition's sample register
     - 3 (west input, sample station, partition input)
   * - ``afe_sample`` to ``afe_phase``
     - 17
   * - ``pcs_tx_symbol`` to ``afe_tx_symbol``
     - 2
   * - ``pcs_tx_symbol`` to every partition's transmit register
     - 3 (east input, transmit station, partition input)
   * - partition ``dec_symbol`` to ``pcs_rx_decision``
     - 3 plus the pair's deskew delay
   * - delay-line output to the partition's far-echo register
     - 2 (far-echo station, partition input)

The transmit symbol captured by the partitions at edge *k* therefore left on
``afe_tx_symbol`` at edge *k* - 1.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Each partition releases
its own reset through a second two-flop synchronizer, two edges after the
top. With ``test_mode`` (``scan_mode`` in the partition) at 1 the
synchronizers are bypassed.

After a core reset released before edge 0, top registers first leave their
reset values at edge 2 and partition registers at edge 4. The partition's
cycle *q* is edge *q* + 4.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every core register, in the top and in the partitions.
While it is asserted and until the outputs are driven again from live data,
every AFE and PCS output is 0. The echo tables and the delay line keep their
contents, which are treated as unknown, and so do the read-data registers of
the memory wrappers.

After the reset each partition clears its four echo tables in partition
cycles 0 to 255 and reports ``sts_ready`` = 0 for every symbol captured
before partition cycle 264. The far-echo symbols stay invalid until enough
symbols have been written since the reset (see *Viterbo-RX datapath*, far
echo). All configuration returns to its reset value.

``core_rst_n`` also sets a flag in the APB domain asynchronously. Every APB
access that overlaps a core reset, from its setup phase to its last cycle,
ends with ``apb_pslverr`` = 1 and is not performed. ``apb_pslverr`` = 1
always means that the access was not performed. Because the APB side sees
the end of a core reset through two-flop synchronizers in both domains, an
access whose setup phase begins within five ``apb_pclk`` cycles after
``core_rst_n`` rises may also end with ``apb_pslverr`` = 1. The setup phase
begins at the ``apb_pclk`` edge before the one that samples ``apb_psel``
high. An access may complete without
error when ``core_rst_n`` falls within four ``apb_pclk`` cycles before the
edge that ends it, and it was then performed before the reset, which clears
its effect.

After its reset the core performs a request only after it has seen the
request low and the APB side has cleared its core-reset flag, so a request
raised before or during the reset is never performed late.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB slave and the APB half of the handshake. The
core keeps running with its configuration. An access in flight at an APB
reset is performed in full or not at all, and its acknowledge never
completes a later access. The first access after the reset is performed
normally.

APB access
----------

The slave is APB3 with wait states. An access takes ``apb_pready`` low until
the core has performed it. ``apb_pready`` is sampled high at the sixth rising
edge after the setup phase begins for a top register, and at the eighth for a
partition register. ``apb_pslverr`` is 1 only for an access that
overlaps a core reset. An address with no register reads 0, ignores writes
and completes without error.

Two requests never meet inside the core, because the handshake allows one
access at a time.

Register map
------------

Top registers are 32 bits wide. Partition registers are 16 bits wide and
read as zero-extended words. Bits that no field lists read 0 and ignore
writes. Each stage of the timing loop uses ``TIMING_CTRL`` as held after the
previous edge. Pair *p*'s window starts at 0x800 + 0x200 *p*.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_0001
     - identification
   * - 0x004
     - ``TIMING_CTRL``
     - RW
     - 0x0000_A2F1
     - [0] loop enable, [7:4] pair mask, [11:8] proportional shift
       ``kp``, [15:12] integral shift ``ki``
   * - 0x008
     - ``PHASE``
     - RO
     - 0
     - [11:0] current ``afe_phase``
   * - 0x00C
     - ``PAIR_STATUS``
     - RO
     - 0
     - [3:0] ready and [7:4] far-echo ready of pairs A to D, the same
       values that ``pcs_pair_status`` carries at the same edge
   * - 0x010 + 4p
     - ``DESKEW_p``
     - RW
     - 0
     - [3:0] decision delay of pair *p* in cycles
   * - 0x020 + 4p
     - ``FE_DELAY_p``
     - RW
     - 32
     - [11:0] far-echo delay of pair *p* in symbols; bits 11:0 of the write
       data, read as unsigned, are clamped to 32 to 4000

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are within the pair's window and are the values on ``cfg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``PAIR_CTRL``
     - RW
     - 0x003F
     - adaptation enables: [0] FFE, [1] echo, [2] NEXT, [3] far echo,
       [4] DFE; [5] main-tap hold enable
   * - 0x004
     - ``STEP``
     - RW
     - 0x6A86
     - step shifts: [3:0] FFE, [7:4] echo, [11:8] NEXT, [15:12] DFE
   * - 0x008
     - ``STEP_FE``
     - RW
     - 0x0009
     - [3:0] far-echo step shift
   * - 0x00C
     - ``HOLD_AFTER``
     - RW
     - 0x1000
     - symbols after ready until the FFE main tap is held
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ready, [1] far-echo ready, [2] main tap held
   * - 0x040 + 4k
     - ``FFE_k``
     - RW
     - see datapath
     - FFE coefficient *k*, k < ``FFE_TAPS``
   * - 0x080
     - ``DFE_1``
     - RW
     - 0
     - DFE lag-1 coefficient
   * - 0x084 + 4(j-3)
     - ``DFE_j``
     - RW
     - 0
     - DFE lag *j* coefficient, j = 3 to 10
   * - 0x0C0 + 4k
     - ``FE_k``
     - RW
     - 0
     - far-echo coefficient *k*, k = 0 to 15
   * - 0x100 + 0x40(j-1) + 4k
     - ``NEXT_j_k``
     - RW
     - 0
     - NEXT coefficient *k* for ``tx_symbol[j]``, j = 1 to 3

The echo tables are not visible on the bus. ``STATUS`` reads the state of the
symbol most recently captured by the partition.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - A config write and an LMS update of the same coefficient in one cycle
     - The written value is stored and that cycle's update is lost. Later
       updates are added to the written value.
   * - A config write to a coefficient whose unit is frozen
     - The value is stored; the unit's clock gate opens for the write.
   * - A table read and a write-back to the same address in one cycle
     - The wrapper does not read the memory and returns the word being
       written.
   * - A write-back and an older pending write-back to the same address
     - The later write-back adds its increment to the pending word, so both
       increments are kept.
   * - The table sweep and a write-back
     - They never meet: write-backs start only for symbols captured at or
       after partition cycle 264, after the sweep has ended.
   * - A delay-line read and the word being written
     - They never meet: the read address is at least two words behind the
       word being assembled, and three from a delay of 33.
   * - A write to ``FE_DELAY_p`` in mid-traffic
     - If the write takes effect at edge *w*, ``fe_valid`` follows the new
       delay from edge *w* + 3, and ``f(k) = b(k - D)`` holds again from
       *k* = *w* + 26.
   * - Two APB accesses
     - They never meet: the slave holds ``apb_pready`` low until the core has
       finished one access.
