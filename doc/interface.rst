Viterbo-RX interface
====================

Viterbo-RX receives the four pairs of a long-reach Ethernet PHY. The top
level ``viterbo_rx`` takes two T/2 samples of each pair from the AFE in each
symbol clock, sends the ADC phase command back, and hands final decisions and
pair status to the PCS. Its registers sit behind an APB3 slave. Each pair is
detected in its own copy of the partition ``rx_pair``. This document gives
what is seen at the ports of both levels and at the registers, so that either
level can be verified from it. The arithmetic behind the outputs is in
*Viterbo-RX datapath*. The numbers that a testbench needs are given here or
there, once.

Conventions
-----------

A symbol is one bit, with 1 for +1 and 0 for -1. Samples, errors and
coefficients are two's complement. Edges are rising edges of ``core_clk``.
Edge 0 is the first edge at which ``core_rst_n`` is sampled high after a core
reset, and cycle counts at the top are counted in those edges. An input
that changes after edge *k* - 1 and is stable before edge *k* is captured at
edge *k*. An output that a register updates at edge *k* is read after edge
*k*.

At the partition's own ports the edges are counted the same way from its
``rst_n``. Inside ``viterbo_rx`` the partition's edge 0 is the top's edge 2,
and the partition's cycle *q*, counted from 0 at the first edge that its
registers see out of reset, is the top's edge *q* + 4.

APB edges are rising edges of ``apb_pclk``. The setup phase of an access
begins at the edge before the one that samples ``apb_psel`` high, and its
edges are counted from there, so the first edge that samples ``apb_psel`` is
edge 1.

Top-level ports
---------------

The AFE and PCS inputs go straight into registers and the AFE and PCS
outputs come straight from registers. The reset value is what an output shows from
the moment its reset is asserted until live data reaches it.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 13 9 47

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - symbol clock, 133.33 MHz (7.5 ns), west edge
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, asserted low, see Resets
   * - ``afe_sample``
     - in
     - 80
     - ``core_clk``
     -
     - two T/2 samples of each pair, 10 bits each. Pair *p* is in bits
       20p+19 to 20p, with the early sample in bits 20p+9 to 20p and the
       late sample in bits 20p+19 to 20p+10
   * - ``afe_tx_symbol``
     - out
     - 4
     - ``core_clk``
     - 0
     - transmit symbols to the AFE, bit *p* for pair *p*
   * - ``afe_phase``
     - out
     - 12
     - ``core_clk``
     - 0
     - ADC sampling phase, unsigned, 4096 steps per symbol period. A larger
       value samples later
   * - ``pcs_tx_symbol``
     - in
     - 4
     - ``core_clk``
     -
     - transmit symbols from the PCS, bit *p* for pair *p*
   * - ``pcs_rx_decision``
     - out
     - 4
     - ``core_clk``
     - 0
     - final decisions after the deskew, bit *p* for pair *p*
   * - ``pcs_rx_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - 1 when the four ready bits that ``pcs_pair_status`` carries at the
       same edge are all 1
   * - ``pcs_pair_status``
     - out
     - 8
     - ``core_clk``
     - 0
     - bit 2p is ready and bit 2p+1 is far-echo ready of pair *p*, for the
       decision on ``pcs_rx_decision[p]`` at the same edge
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     -
     - APB reset, asserted low, see Resets
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     -
     - not used, because the slave follows the access phase from its own
       state
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     -
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - byte address. Bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - write data. Bits 31:16 are ignored, since no field lies above bit 15
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - data of the last read that completed without error. It is valid with
       ``apb_pready`` in a read and holds its value otherwise
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - 1 for exactly one cycle at the end of each access, and 0 between
       accesses
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - 1 together with ``apb_pready`` when the access failed because of a
       core reset, and 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode, 0 in functional mode. At 1 it bypasses the reset
       synchronizers of both levels
   * - ``scan_in``
     - in
     - 20
     - see Scan
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - see Scan
     - last flop
     - scan chain outputs, numbered as ``scan_in``. Each carries the last
       flop of its chain, and the RTL ties them to 0

The slave does not check ``apb_penable``. An access starts when ``apb_psel``
is sampled high while the slave is idle, and the master must hold
``apb_psel``, ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` until
``apb_pready`` as APB requires. The slave copies them at edge 1.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Clock
   * - 4p+3 to 4p
     - the four chains of pair *p*
     - ``core_clk``
   * - 18 to 16
     - the top's own chains
     - ``core_clk``
   * - 19
     - the top's own chain
     - ``apb_pclk``

Shift runs with ``scan_en`` and ``test_mode`` at 1. The chain lengths come
with the netlist (*Viterbo-RX integration notes*, Scan).

Partition ports
---------------

All ports of ``rx_pair`` are on its south edge. Apart from the clock, the
reset and the scan ports, each port is registered inside the partition next
to its pin. Symbol *n* is the one whose sample the partition captures at
edge *n*.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 11 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - symbol clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - partition reset, asserted low, released through the partition's own
       synchronizer
   * - ``smp_sample``
     - in
     - 20
     - ``clk``
     -
     - late sample in bits 19:10, early sample in bits 9:0
   * - ``tx_symbol``
     - in
     - 4
     - ``clk``
     -
     - bit 0 is the pair's own transmit symbol, bits 1 to 3 the next three
       pairs in cyclic order
   * - ``fe_symbol``
     - in
     - 1
     - ``clk``
     -
     - own transmit symbol delayed by the pair's far-echo delay
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     -
     - far-echo valid ``v(k)``, 1 when the 16 symbols of the far-echo
       window were all sent since the core reset (see Latency at the
       ports)
   * - ``cfg_sel``
     - in
     - 1
     - ``clk``
     -
     - config request, one cycle for each request
   * - ``cfg_write``
     - in
     - 1
     - ``clk``
     -
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 9
     - ``clk``
     -
     - byte offset in the partition's register window
   * - ``cfg_wdata``
     - in
     - 16
     - ``clk``
     -
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - ``clk``
     - 0
     - data of the last read, held until the next read
   * - ``ted_error``
     - out
     - 11
     - ``clk``
     - 0
     - timing error ``te(n)`` of symbol *n*, from edge *n* + 9
   * - ``ted_decision``
     - out
     - 1
     - ``clk``
     - 0
     - tentative decision ``a(n)`` of the same symbol
   * - ``dec_symbol``
     - out
     - 1
     - ``clk``
     - 0
     - final decision ``d(n)``, from edge *n* + 39
   * - ``sts_ready``
     - out
     - 1
     - ``clk``
     - 0
     - readiness of the symbol on ``dec_symbol``
   * - ``sts_fe_ready``
     - out
     - 1
     - ``clk``
     - 0
     - ``v(n)`` of the symbol on ``dec_symbol``
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode, bypasses the partition's reset synchronizer
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     -
     - the partition's four scan chains
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - last flop
     - chain outputs, tied to 0 in the RTL

The top connects ``tx_symbol[j]`` of pair *p* to the symbol of pair
(*p* + *j*) mod 4, so pair C (p = 2) receives C, D, A and B in that order.
Instances ``u_pair_a`` to ``u_pair_d`` are pairs 0 to 3, and each
partition's ``rst_n`` is the top's synchronized core reset.

Config bus timing
~~~~~~~~~~~~~~~~~

A request is one cycle with ``cfg_sel`` high, and a longer pulse performs it
again in each cycle. The partition captures ``cfg_sel``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` at edge *k*.

* A write is performed at edge *k* + 1.
* A read samples the register at edge *k* + 1, so it returns the value as
  held after edge *k*. The value is on ``cfg_rdata`` from edge *k* + 2 until
  the next read.
* An offset with no register, or with bits 1:0 not 0, reads 0 and ignores
  writes.

The partition takes a request in each cycle, and a read directly after a
write of the same register returns the written value. The top sends
``cfg_addr[1:0]`` as 0 and at most one request for each APB access.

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
   * - ``pcs_tx_symbol`` to each partition's transmit register
     - 3 (east input, transmit station, partition input)
   * - partition ``dec_symbol`` to ``pcs_rx_decision``
     - 3 plus the pair's ``DESKEW_p``
   * - delay-line output to the partition's far-echo register
     - 2 (far-echo station, partition input)

The transmit symbol captured by the partitions at edge *k* therefore left on
``afe_tx_symbol`` at edge *k* - 1. The partition captures ``fe_symbol`` with
the matching transmit symbol: ``f(k) = b(k - D)`` for all ``k >= D + 12``
and ``v(k) = 1`` exactly when ``k >= D + 27``, with *D* the pair's
``FE_DELAY_p`` since the core reset (*Viterbo-RX datapath*, Far echo). A
symbol captured at edge *n* reaches the PCS at edge *n* + 42 +
``DESKEW_p``, so after a core reset ``pcs_rx_valid`` and the ready bits rise
at edge 310, and the far-echo ready bit of pair *p* at edge *D* + 69, both
with ``DESKEW_p`` = 0.

APB access
----------

The slave is APB3 with wait states. It holds ``apb_pready`` low until the
core has performed the access. A partition access is acknowledged only after
the partition has performed it, so a write to a partition register is in
place before its ``apb_pready``. One access is in the core at a time, and the
slave raises the request of the next one only once the core has dropped the
acknowledge of the last. After an APB reset it also waits until the core has
returned a rearm toggle from its idle state with the request seen low, so
that no access cut by the reset is left in the core. The handshake works at
any ratio and phase of the two clocks up to their rated frequencies, and
with either clock stopped.
The access table and the cycle windows of Core reset alone hold at the
rated clocks, ``apb_pclk`` at 20 ns and ``core_clk`` at 7.5 ns, where
``apb_pready`` is sampled high at these edges:

.. list-table::
   :header-rows: 1

   * - Access
     - Two or more idle cycles before it
     - One idle cycle
     - No idle cycle
   * - top register, or an address without a register below 0x800
     - 6
     - 6 or 7
     - 7 or 8
   * - partition register, or an offset without a register in a window
     - 8 or 9
     - 8 or 9
     - 9 or 10
   * - an access that begins while the APB side holds the core-reset flag
     - 2, or 3 when ``core_rst_n`` fell in the cycle before the setup
       phase, with ``apb_pslverr``
     - 2, or 3 when ``core_rst_n`` fell in the cycle before the setup
       phase, with ``apb_pslverr``
     - 2, or 3 when ``core_rst_n`` fell in the cycle before the setup
       phase, with ``apb_pslverr``

An idle cycle is an ``apb_pclk`` cycle with ``apb_psel`` low between the edge
that ends one access and the setup phase of the next. Where two counts are
given, the phase of the two clocks decides. For a partition access it is 8
when the first ``core_clk`` edge after edge 1 comes within 5 ns of it. Where
edges of the two clocks meet, a synchronizer can take its level one edge
late, and a partition access after one idle cycle or none then takes one
cycle more. After an access that ended with ``apb_pslverr``, the next one
takes the count of two or more idle cycles. The first access after an APB
reset takes up to five cycles more, whichever its outcome. ``apb_pclk`` may
stop between accesses, and the first access after it starts again may take
one cycle more than the table.

After two or more idle cycles the slave raises the request at edge 1, and
the first ``core_clk`` edge after edge 1 takes it. A top register is then
written at the fourth core edge after edge 1, and a top read returns the
registers (``PHASE`` and ``PAIR_STATUS`` included) as held after the third.
A partition write is performed, and a partition read samples its register,
at the seventh core edge, so the read returns the value as held after the
sixth. The request synchronizer may take the request one core edge later,
which moves each of these edges by one. After fewer idle cycles the slave
raises the request only once it has seen the acknowledge of the last access
low, so all of them come later.

``apb_pslverr`` is 1 only for an access that meets a core reset (see Core
reset alone). An address without a register reads 0, ignores writes and
completes without error.

Register map
------------

Top registers are 32 bits wide. Partition registers are 16 bits wide and read
as zero-extended words. Bits that no field lists read 0 and ignore writes.
The map is:

.. list-table::
   :header-rows: 1

   * - Byte address
     - Content
   * - 0x000 to 0x02C
     - top registers
   * - 0x030 to 0x7FC
     - no register
   * - 0x800 + 0x200 *p* to 0x9FC + 0x200 *p*
     - window of pair *p*, offset = address - 0x800 - 0x200 *p*

Top registers
~~~~~~~~~~~~~

All top registers are in the core domain. A write takes effect at one core
edge (see APB access), and each stage of the timing loop uses
``TIMING_CTRL`` as held after the edge before it.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 7 13 48

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x5652_0001
     - identification
   * - 0x004
     - ``TIMING_CTRL``
     - 0
     - RW
     - 1
     - loop enable. At 0 the correlation of each pair is 0, so the integral
       stops and the phase keeps moving by the integral in each cycle
   * -
     -
     - 7:4
     - RW
     - 0xF
     - pair mask, bit *p* for pair *p*. A write also sets the scale *K* from
       the number of bits set (0 for none)
   * -
     -
     - 11:8
     - RW
     - 2
     - proportional shift ``kp``
   * -
     -
     - 15:12
     - RW
     - 0xA
     - integral shift ``ki``
   * - 0x008
     - ``PHASE``
     - 11:0
     - RO
     - 0
     - ``afe_phase`` at the core edge given in APB access
   * - 0x00C
     - ``PAIR_STATUS``
     - 3:0
     - RO
     - 0
     - bit *p*: ready of pair *p* (``pcs_pair_status[2p]``), at the core
       edge given in APB access
   * -
     -
     - 7:4
     - RO
     - 0
     - bit 4 + *p*: far-echo ready of pair *p* (``pcs_pair_status[2p+1]``)
   * - 0x010 + 4p
     - ``DESKEW_p``
     - 3:0
     - RW
     - 0
     - decision delay of pair *p* in cycles
   * - 0x020 + 4p
     - ``FE_DELAY_p``
     - 11:0
     - RW
     - 32
     - far-echo delay *D* of pair *p* in symbols. Bits 11:0 of the write
       data, read as unsigned, are clamped to 32 to 4000, and the register
       reads back the clamped value (a write of 5 reads 32)

The whole ``TIMING_CTRL`` word resets to 0x0000_A2F1, and the scale *K* to
64, the value for four pairs.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are within the pair's window and are the values on ``cfg_addr``.
All partition registers return to their reset values in the partition's
reset. Offsets not
listed (0x01C to 0x03C, 0x060 to 0x07C with 8 FFE taps, 0x0A4 to 0x0BC and
0x1C0 to 0x1FC) have no register. ``MSE``, ``MSE_CTRL`` and ``STATUS[3]``
are new in release 1.1 (see Signal quality); in release 1.0 offsets 0x014
and 0x018 had no register and ``STATUS[3]`` read 0.

.. list-table::
   :header-rows: 1
   :widths: 15 15 7 7 9 47

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``PAIR_CTRL``
     - 0
     - RW
     - 1
     - FFE adaptation enable
   * -
     -
     - 1
     - RW
     - 1
     - echo adaptation enable
   * -
     -
     - 2
     - RW
     - 1
     - NEXT adaptation enable
   * -
     -
     - 3
     - RW
     - 1
     - far-echo adaptation enable
   * -
     -
     - 4
     - RW
     - 1
     - DFE adaptation enable
   * -
     -
     - 5
     - RW
     - 1
     - main-tap hold enable
   * - 0x004
     - ``STEP``
     - 3:0
     - RW
     - 6
     - FFE step shift
   * -
     -
     - 7:4
     - RW
     - 8
     - echo step shift
   * -
     -
     - 11:8
     - RW
     - 0xA
     - NEXT step shift
   * -
     -
     - 15:12
     - RW
     - 6
     - DFE step shift
   * - 0x008
     - ``STEP_FE``
     - 3:0
     - RW
     - 9
     - far-echo step shift
   * - 0x00C
     - ``HOLD_AFTER``
     - 15:0
     - RW
     - 0x1000
     - ready symbols after which the timing error starts and, with
       ``PAIR_CTRL[5]``, the main tap is held
   * - 0x010
     - ``STATUS``
     - 0
     - RO
     - 0
     - ready, of the symbol captured at the same edge as the request
   * -
     -
     - 1
     - RO
     - 0
     - far-echo ready ``v(k)`` of that symbol
   * -
     -
     - 2
     - RO
     - 0
     - main tap held for that symbol
   * -
     -
     - 3
     - RO
     - 0
     - ``MSE`` valid: a signal-quality window has completed since the
       partition's reset
   * - 0x014
     - ``MSE``
     - 15:0
     - RO
     - 0
     - mean squared detector error of the last completed window (see
       Signal quality)
   * - 0x018
     - ``MSE_CTRL``
     - 4:0
     - RW
     - 12
     - window length *W*: a window is 2\ :sup:`W` ready symbols, *W* from 8
       to 16
   * - 0x040 + 4k
     - ``FFE_k``
     - 15:0
     - RW
     - 0x0800 for k = 3, else 0
     - FFE coefficient *k*, k = 0 to ``FFE_TAPS`` - 1
   * - 0x080
     - ``DFE_1``
     - 15:0
     - RW
     - 0
     - DFE lag-1 coefficient
   * - 0x084 + 4(j-3)
     - ``DFE_j``
     - 15:0
     - RW
     - 0
     - DFE lag-*j* coefficient, j = 3 to 10
   * - 0x0C0 + 4k
     - ``FE_k``
     - 15:0
     - RW
     - 0
     - far-echo coefficient *k*, k = 0 to 15
   * - 0x100 + 0x40(j-1) + 4k
     - ``NEXT_j_k``
     - 15:0
     - RW
     - 0
     - NEXT coefficient *k* for ``tx_symbol[j]``, j = 1 to 3, k = 0 to 15

The echo tables are not on the bus. Coefficients move by LMS while their
unit's enable is set, so a read returns the value at one edge (see Config
bus timing), and a later read may differ.

Signal quality
~~~~~~~~~~~~~~

Each partition measures the mean squared error of its detector, so that
firmware can judge a pair's link quality from ``MSE``. The error is
``e(n)``, the 12-bit signed error that the LMS updates use (*Viterbo-RX
datapath*, LMS updates), in which the 1-D² target levels are -256, 0 and
+256.

* **Window.** Only ready symbols count (*Viterbo-RX datapath*, Readiness).
  A window is 2\ :sup:`W` ready symbols in a row, with *W* from
  ``MSE_CTRL``. The square ``e(n)²`` of ready symbol *n* is added to the
  window's sum *S* at edge *n* + 11, one edge after its LMS updates. A
  symbol that is not ready adds nothing and does not advance the window.
  Readiness falls only in the partition's reset, which restarts the window,
  so within a run of the core the windows follow one another without a gap:
  the first begins with the symbol captured at partition cycle 264 and each
  begins with the symbol after the last one of the window before.
* **Result.** One edge after the edge that adds a window's last square,
  ``MSE`` takes ``min(floor(S / 2^W), 0xFFFF)`` and ``STATUS[3]`` is set.
  For a last symbol *n* that is edge *n* + 12. ``MSE``
  saturates at 0xFFFF and never wraps. It holds its value until the next
  window ends, and reads 0 from the partition's reset until the first
  window ends.
* **Scale.** ``MSE`` is in squared error LSBs, and the target level's square
  is 256² = 65,536. The signal-to-error ratio is therefore
  ``10 log10(65536 / MSE)`` = 48.16 - 10 log10(``MSE``) dB. 0xFFFF stands
  for 0 dB or worse, and 0 for better than 48.16 dB.
* **Window length.** ``MSE_CTRL[4:0]`` holds *W*. A write stores the
  written value of bits 4:0 when it lies from 8 to 16, 8 when it is below
  8 and 16 when it is above 16; bits 15:5 are ignored and read 0, so a read
  returns the *W* in use. At 133 MHz a window lasts from 1.9 us (*W* = 8)
  to 493 us (*W* = 16); the reset value 12 gives 30.8 us.
* **A write of MSE_CTRL** performed at edge *m* (request captured at edge
  *m* - 1, see Config bus timing) ends the running window without a
  result, in mid-window or not: its sum and count are dropped, and a window
  whose last square would have been added at edge *m* gives no result
  either. A window whose last square was added at edge *m* - 1 still gives
  its result at edge *m*. The next window
  has the new length and begins with the ready symbol whose square is added
  at edge *m* + 1 or later, which is the first ready symbol *n* >= *m* - 10.
  ``MSE`` and ``STATUS[3]`` keep their values. A write of the value already
  in ``MSE_CTRL`` restarts the window in the same way.
* **A read at a window's end.** ``MSE`` changes at one edge as a whole. A
  read samples it at edge *k* + 1 (request captured at edge *k*), so a read
  captured at the edge before the one at which ``MSE`` takes a window's
  result returns the old value, and one captured at that edge or later
  returns the new one, never a mix of the two. The same holds for
  ``STATUS[3]``.
* **Reset.** The partition's reset, and with it a core reset of the top,
  sets ``MSE`` to 0, clears ``STATUS[3]``, sets *W* to 12 and drops the
  running window; the first window after it begins with the symbol captured
  at partition cycle 264.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own clock domain. Each partition
releases its ``rst_n`` through a two-flop synchronizer of its own, which
inside ``viterbo_rx`` is two edges after the top. Top registers therefore
first leave their reset values at edge 2 and partition registers at edge 4.
No order between the two resets is needed, but each clock must run for its
release to take effect. With ``test_mode`` (``scan_mode`` in the partition)
at 1 the synchronizers are bypassed, and the resets act on the flops
directly in both directions.

No port accepts a transfer while the logic behind it is in reset. The APB
slave ignores ``apb_psel`` in an APB reset, an access that meets a core
reset ends with ``apb_pslverr``, and the partition drops any request that
its input register would capture before its edge 2.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears all core registers of the top and of the four
partitions at once. The AFE and PCS outputs are 0 from the moment
``core_rst_n`` falls until live data reaches them, and ``afe_phase`` starts
again from 0. All configuration registers return to their reset values. The
echo tables and the delay line keep their contents, which are treated as
unknown, and so do the read-data registers of the memory wrappers.

After the reset each partition clears its four echo tables, one word of
each per cycle, with the last write at partition cycle 256. It reports
the symbols captured before partition cycle 264 (top edge 268) as not
ready, and the far-echo symbols stay invalid until edge *D* + 27. The outputs then follow from the latencies above: ready at the PCS
from edge 310, far-echo ready from edge *D* + 69.

``core_rst_n`` also sets a flag in the APB domain asynchronously. The APB
side clears it once its own synchronizer has seen the end of the reset and
the core has signalled through a second synchronizer that it is out of
reset and has seen the request low. The core takes requests again once it
has seen the flag clear. Either clock may be stopped when ``core_rst_n``
rises. The windows below count from the release, which is the later of the
rise and the first edge after it of each clock that was stopped then:

* Every access that overlaps a core reset, from its setup phase until four
  ``apb_pclk`` cycles before the edge that ends it, ends with
  ``apb_pslverr`` = 1.
* An access whose setup phase begins within seven ``apb_pclk`` cycles after
  the release may also end with ``apb_pslverr`` = 1. At other clock ratios
  the window is seven ``apb_pclk`` cycles plus five ``core_clk`` cycles.
* An access that ends within four ``apb_pclk`` cycles after ``core_rst_n``
  falls may complete without error. It was then performed before the reset,
  which cleared its effect, and a read returns the value from before the
  reset.
* An access that ended before the reset, or whose setup phase begins after
  that window, is performed normally.

An access with ``apb_pslverr`` = 1 was either not performed or performed
before the reset and cleared by it, and never performed after the reset. A
request that was raised before or during the reset is not performed late,
because after its reset the core takes a request only after it has seen the
request low. Software repeats an access that failed in the window after a
reset. The core performs no access before edge 7 after a core reset, so a
partition request cannot reach a partition that is still in reset.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB slave and the APB half of the handshake at once:
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` go to 0. The core keeps
running with its configuration, and the AFE and PCS ports are not disturbed.
An access in flight at an APB reset is performed in full or not at all, and
its acknowledge never completes a later access. The slave takes its first
access at the third ``apb_pclk`` edge that samples ``apb_presetn`` high, or
later. An access whose setup phase begins earlier waits for that edge, and
the first access after the reset is performed normally, with up to five
extra wait states at the rated clocks. Its request waits until the core has
answered the slave's rearm toggle (APB access), so with ``core_clk``
stopped the access waits until ``core_clk`` runs.

Partition reset alone
~~~~~~~~~~~~~~~~~~~~~

Inside ``viterbo_rx`` a partition is reset only with the core, since its
``rst_n`` is the top's synchronized core reset. At the partition's own ports
``rst_n`` does the following while ``clk`` keeps running and the inputs keep
changing.

* All registers of the partition are cleared at once, and the outputs are 0
  until live data reaches them (``cfg_rdata`` until the next read).
* All partition registers return to their reset values. A request presented
  for an edge before edge 2 after the release is dropped, and one presented
  for edge 2 or later is performed.
* The echo table sweep starts again at partition cycle 0, and readiness,
  ``HOLD_AFTER`` counting and the main-tap hold start again as after a core
  reset. A write-back in flight when the reset is asserted is dropped, and
  the sweep overwrites its address anyway.
* ``fe_valid`` comes from the top and need not fall. The partition uses
  ``fe_symbol`` as soon as ``fe_valid`` is 1 on a captured symbol.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two APB accesses
     - They never meet. The slave holds ``apb_pready`` low until the core
       has finished one access, and raises the next request only after the
       core has dropped its acknowledge.
   * - An APB access and a config write still in flight
     - They never meet. A partition write is performed three core edges
       after the config bus issues it, and the acknowledge follows four
       edges later, so any later access, to any address, sees the written
       value.
   * - An APB reset across a partition write
     - The core finishes the config-bus transfer it has started and takes
       the next request only after it. An access right after the reset
       therefore reads the final value, old or new, and that value does not
       change later.
   * - A core reset across a config write
     - The write is lost or, if already performed, cleared with all other
       registers. The APB side sees the outcome given in Core reset alone.
   * - A config write and an LMS update of the same coefficient at one edge
     - The written value is stored and that edge's update of that
       coefficient is lost. The other coefficients of the unit are updated
       as usual, and later updates are added to the written value.
   * - A config read and an LMS update of the same coefficient at one edge
     - The read returns the value as held before that edge.
   * - A config write to a coefficient of a frozen unit
     - The value is stored. The unit's clock gate opens for the write, and
       the other coefficients keep their values.
   * - The echo table sweep and a write-back
     - They never meet. The sweep's last write lands at partition cycle
       256, and the first write-back, that of the first ready symbol, at
       cycle 274. Port A is not read before the first ready symbol. After a
       partition reset in traffic the same holds from the new cycle 0.
   * - An echo table read and a write-back to the same address in one cycle
     - The wrapper does not read the memory and returns the word being
       written.
   * - A write-back and an older pending write-back to the same address
     - The later write-back adds its increment to the pending word, so both
       increments are kept (*Viterbo-RX datapath*, Echo canceller).
   * - A delay-line read and the word being written
     - They never meet, for any delay from 32 to 4000. The read address is
       at least two words behind the word being assembled.
   * - A write to ``FE_DELAY_p`` in traffic
     - See below. The far-echo symbols are wrong for up to 22 symbols.
   * - A write to ``DESKEW_p`` in traffic
     - The new delay applies from the next edge. A longer delay repeats as
       many decisions as it grew by, and a shorter one skips as many as it
       shrank by, on ``pcs_rx_decision[p]`` and the pair's status bits
       alike.
   * - A write to ``TIMING_CTRL`` in traffic
     - Each stage of the loop uses the new value from the edge after the
       write. The integral and the phase are kept.

Far-echo delay change in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let a write of ``FE_DELAY_p`` take effect at edge *w*, changing *D* to *D'*.
The delay line picks each pair's symbol from a window of 16 symbols, into
which it shifts eight symbols read from the memory every eight cycles, so
for a while the symbols that it hands out mix the two delays:

* ``v(k)`` follows *D'* from edge *w* + 3.
* ``f(k) = b(k - D')`` holds again from *k* = *w* + 25. For *k* from *w* + 3
  to *w* + 24 ``f(k)`` may be a symbol of either delay or of neither.
* Up to edge 4,099 after the core reset, ``v(k)`` is 1 exactly when
  ``k >= D' + 27``. A larger delay can therefore take ``v`` low again until
  the window has filled, and far-echo ready at the PCS falls with it. From
  edge 4,100 on, the delay line has written all its 4,096 symbols once, and
  ``v`` stays 1 whatever the delay.

While ``v(k)`` is 1 the partition uses ``f(k)`` in the far-echo estimate and
its update. Each estimate reads 16 symbols of ``f``, so a change from edge
4,100 on costs up to 37 symbols of wrong far-echo estimate (*w* + 3 to
*w* + 39) and trains the far-echo coefficients on them. To
keep the coefficients, clear ``PAIR_CTRL[3]`` of that pair before the write
and set it again no sooner than 50 cycles (375 ns) after the write has
completed. The estimate itself is still wrong for those symbols. An
example: pair B at *D* = 150 is moved to *D'* = 420 at edge *w* = 9,000.
From edge 9,025 the partition sees ``f(k) = b(k - 420)`` again, and
``v`` never falls.

How this specification was checked
-----------------------------------

``tests/interface/run_checks.sh`` simulates the frozen RTL in Icarus with
three benches of its own, which look inside the design: the partition's
configuration port, the delay line alone, and the top with its APB port.
They check the APB wait states of both kinds of register, the outcome of an
APB access near a core reset and of a write cut by an APB reset, the
partition port's first usable edge after reset, its write against a
same-edge LMS update and its read of that edge, the echo sweep against the
write-back, and the delay line's reads against its writes and its symbols
after a delay change. For release 1.1 the partition's bench also checks the
signal quality register at exact edges: reads at edges 2 to 4 after a
reset, reads at every edge around each window's end, a restart in
mid-window and a write at the edge that ends a window, and the partition's
reset alone in mid-window. With ``--demo-bad`` they run on a copy of the
RTL in which a configuration write loses to the LMS update, the delay line
reads one symbol late and (in release 1.1) every signal quality window is
one symbol long, and each fault must be found. ``make check`` runs both on
release 1.1's copy.

The rest was read from the RTL and not simulated here: a deskew or timing
control change in traffic, loop enable cleared, the echo table's bypass and
forwarding (the main bench covers them), the core's first access after a
core reset, ``test_mode`` and the scan ports, the unused ``apb_penable``,
``apb_prdata`` holding its value, the 50-cycle advice on far-echo
adaptation, other clock ratios and a stopped clock. The figures assume
exactly 20 ns and 7.5 ns clocks and ideal synchronizers, and the
simulations are zero-delay.
