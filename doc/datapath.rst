Viterbo-RX datapath
===================

Each pair receives one precoded binary symbol per clock, sampled twice per
symbol by the AFE. The partition equalizes the samples to a 1-D² target,
subtracts echo, NEXT, far echo and the DFE tail, and detects the symbols with
two interleaved two-state Viterbi detectors, one for even and one for odd
symbols. The error of each symbol adapts every filter by LMS, and a timing
error goes to the top, where the timing loop sets the sampling phase. This
document gives the arithmetic exactly, so that the reference model and the
RTL agree bit for bit at the ports.

Notation
--------

* Symbol *n* is the sample pair that the partition's input register captures
  at edge *n* (edges are counted as in *Viterbo-RX interface*,
  Conventions). The partition's own cycle *q* is edge *q* + 2 at the
  partition's ports and edge *q* + 4 at the top.
* ``s(b)`` maps a symbol bit to +1 (b = 1) or -1 (b = 0).
* ``x >>> k`` is an arithmetic shift right (rounding toward minus infinity),
  ``x <<< k`` a shift left. ``satW(x)`` clamps *x* to the range of a W-bit
  signed number. Sums are exact unless a width is given.
* "As held after edge *E*" means the value of a register once every update
  made at edges up to and including *E* has taken effect.
* ``b(k)`` is the own transmit symbol (``tx_symbol[0]``) and ``b_j(k)`` the
  symbol on ``tx_symbol[j]``, both as captured at edge *k*. ``f(k)`` and
  ``v(k)`` are ``fe_symbol`` and ``fe_valid`` captured at edge *k*.
* ``a(n)`` is the tentative decision of symbol *n*.

Every history register (samples, symbols, decisions) is reset to 0, so
before the partition leaves reset every older sample reads 0 and every older
symbol or decision reads 0 (that is, -1). Every stage runs from partition
cycle 0, and a pipeline register holds at reset what a symbol with all-zero
inputs would give. The add-compare-select at edges 4 to 6 therefore works on
symbols -3 to -1 with ``r = 0`` (branch metrics 0, 0, 128 and 128).

Readiness
---------

A symbol is ready when it is captured at partition cycle 264 or later (edge
266 at the partition's ports, edge 268 at the top). The echo tables are
cleared during partition cycles 0 to 255, and the eight cycles after that
empty the write-back pipeline. For symbols that are not ready the echo
estimate is 0 and no coefficient or table is updated. The timing error
stays 0 for symbols captured before partition cycle 264 + ``HOLD_AFTER``
(edge 266 + ``HOLD_AFTER`` at the partition's ports, 268 + ``HOLD_AFTER`` at
the top), the symbol from which the main tap can be held, so the timing
loop starts only once the FFE has trained and its timing is fixed. The
FFE, NEXT, far-echo and DFE estimates are computed as usual, with their
reset coefficients.

The main tap is held for symbol *n* when ``PAIR_CTRL[5]`` is 1 and *n* was
captured at partition cycle 264 + ``HOLD_AFTER`` or later, with both
registers as held after edge *n*.
``STATUS[2]`` shows the same condition.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - Content
   * - n
     - input
     - early sample ``x(2n)`` and late sample ``x(2n+1)``; symbols
       ``b_j(n)``; ``f(n)``, ``v(n)``
   * - n+1 to n+4
     - FFE
     - products, adder tree, ``z(n)`` at n+4
   * - n+2
     - echo table read
     - each table reads its word for symbol *n*
   * - n+4
     - estimates
     - ``echo(n)``, ``next(n)``, ``fe(n)``
   * - n+5
     - subtraction
     - ``u(n)``
   * - n+6
     - branch metrics
     - ``r(n)`` and branch metrics for both values of ``a(n-1)``
   * - n+7
     - add-compare-select
     - metrics, survivors, ``a(n)``, ``r(n)``
   * - n+8
     - error
     - ``e(n)``
   * - n+9
     - output
     - ``ted_error``, ``ted_decision`` of symbol *n*
   * - n+10
     - update
     - every LMS update of symbol *n*
   * - n+39
     - output
     - ``dec_symbol``, ``sts_ready``, ``sts_fe_ready`` of symbol *n*

The stage numbers fix which coefficients each output uses, as listed in the
sections below. An LMS update written at edge *m* + 10 is seen by every use
after that edge.

FFE
---

The FFE has ``FFE_TAPS`` T/2-spaced taps (an even number from 8 to 16, 8 in
this design, see *Viterbo-RX plan*, Sizing) over
the sample stream ``x``, in which ``x(2n)`` is the early and ``x(2n+1)`` the
late sample of symbol *n*. Each coefficient ``C_k`` is a 16-bit register and
the multiplier uses ``c_k = C_k >>> 4``, a 12-bit value in which 128 stands
for 1.0.

``z(n) = sat12((sum over k of c_k * x(2n+1-k)) >>> 7)``, for k = 0 to
``FFE_TAPS`` - 1, with the coefficients as held after edge *n*.

The main tap is ``MAIN`` = 3. Only ``FFE_TAPS`` = 8 has been checked with
the main-tap hold: with 10 to 16 taps the free taps beyond tap 6 moved the
tap centroid by 0.2 to 0.6 taps over 40,000 symbols in the model, so a longer
FFE needs a wider hold first. With 8 taps
the hold then pairs taps 0 to 6 and leaves only tap 7 free. With the main tap
at 2, taps 5 to 7 adapt freely around the second lobe of the 1-D² target, and
they re-time the FFE until phase and taps drift off together (see
*Viterbo-RX reference model*). At reset ``C_MAIN`` is 0x0800 and every other coefficient is 0.

Echo canceller
--------------

Four tables of 256 words of 32 bits each hold, for one group of eight own
transmit symbols, the echo sum of every pattern of those symbols. Table *g*
(0 to 3) is addressed by

``A_g(n) = sum over j = 0 to 7 of b(n - 8g - j) * 2^j``

and contributes ``T_g[A_g(n)] >>> 18``, where the word is as held after edge
*n* + 2. ``echo(n)`` is the sum of the four contributions for a ready symbol
and 0 otherwise.

For a ready symbol with ``PAIR_CTRL[1]`` set, every table is updated at edge
*n* + 10:

``T_g[A_g(n)] = T_g[A_g(n)] + (((-e(n)) <<< 18) >>> S_echo)`` (modulo 2^32)

where the word on the right includes every write-back of every earlier
symbol. Write-backs of symbols *n* - 7 to *n* - 1 are still pending when the
word of symbol *n* is read, so the new word is formed from the newest pending
word of the same address, if there is one, or else from the word read.

The table sweep writes 0 to every address of every table on port B in the
256 cycles after the partition leaves reset. During the sweep port A is not
read.

NEXT cancellers
---------------

Three binary-input filters of 16 taps each, one for each of ``tx_symbol[1]``
to ``tx_symbol[3]``, with 16-bit coefficients ``W_j,k``:

``next(n) = sum over j = 1..3, k = 0..15 of (W_j,k >>> 4) * s(b_j(n-k))``

with the coefficients as held after edge *n* + 2.

Far echo
--------

A 16-tap binary-input filter over the delayed own symbols from the top, with
16-bit coefficients ``F_k``:

``fe(n) = sum over k = 0..15 of (F_k >>> 4) * s(f(n-k))`` when ``v(n)`` is 1,
and 0 when ``v(n)`` is 0, with the coefficients as held after edge *n* + 2.

The top delivers ``f(k) = b(k - D)`` for every ``k >= D + 12`` and
``v(k) = 1`` exactly when ``k >= D + 27``, where *D* is the pair's
``FE_DELAY`` (32 to 4000). This makes ``v`` rise once the oldest symbol of
the window, and eight more, were sent after the core reset. ``f(k)`` for
``k < D + 12`` is unspecified and must not reach any output.

DFE tail and detector input
---------------------------

The DFE has 16-bit coefficients ``D_1`` and ``D_3`` to ``D_10``. Lag 2 is
part of the 1-D² target and has no tap.

``u(n) = sat12(z(n) - echo(n) - next(n) - fe(n) - sum over j = 3..10 of (D_j >>> 4) * s(a(n-j)))``

with ``D_3`` to ``D_10`` as held after edge *n* + 4.

``r(n) = sat12(u(n) - (D_1 >>> 4) * s(a(n-1)))``

with ``D_1`` as held after edge *n* + 5. The detector computes both values of
``r(n)`` and their branch metrics at edge *n* + 6 and selects at edge *n* + 7
with ``a(n-1)``, which the other detector decides at edge *n* + 6.

Viterbi detectors
-----------------

Symbols of even *n* go to one detector and of odd *n* to the other. Each
detects a 1-D channel over its own symbols with two states, the state being
the last symbol of that detector (state 1 for +1, state 0 for -1). The
expected detector input for a move from state *p* to symbol *c* is
``128 * (s(c) - s(p))``, and the branch metric, the squared distance less
``r²`` and scaled by 1/512, is

.. list-table::
   :header-rows: 1

   * - From *p*
     - To *c*
     - Metric
   * - 0
     - 0
     - 0
   * - 1
     - 1
     - 0
   * - 0
     - 1
     - ``128 - r(n)``
   * - 1
     - 0
     - ``128 + r(n)``

At edge *n* + 7 the detector of symbol *n*, holding metrics ``M_0``,
``M_1`` and 16-bit survivor paths ``P_0``, ``P_1``, computes for each *c*:

* ``K_c = min(M_0 + bm(0,c), M_1 + bm(1,c))``; the predecessor is state 0
  when the two are equal.
* ``P_c = {P_pred[14:0], c}`` (bit 0 is the newest symbol).
* ``a(n) = 1`` when ``K_1 < K_0``, else 0.
* ``M_c = K_c - min(K_0, K_1)``.

Metrics stay within 0 to 4096 after the subtraction. Both detectors start
with zero metrics and paths.

The final decision ``d(n)`` is bit 15 of ``P_a`` just after the add-compare-
select of symbol *n* + 30, where ``a = a(n+30)``. ``dec_symbol`` carries
``d(n)`` from edge *n* + 39, with ``sts_ready`` = ready(*n*) and
``sts_fe_ready`` = ``v(n)``.

Error and timing error
----------------------

``e(n) = sat12(128 * (s(a(n)) - s(a(n-2))) - r(n))``

``te(n) = sat11(e(n) - (D_1 >>> 4) * s(a(n-1)) - (D_3 >>> 4) * s(a(n-3)))``
for a symbol captured at partition cycle 264 + ``HOLD_AFTER`` or later
(``HOLD_AFTER`` as held after edge *n*, as for the hold) and 0 otherwise,
with ``D_1`` and ``D_3`` as held after edge *n* + 8.

``ted_error`` = ``te(n)`` and ``ted_decision`` = ``a(n)`` from edge *n* + 9.
The lag-1 and lag-3 terms are added back into the timing error because those
two taps adapt to zero exactly the correlations that the timing detector
reads.

LMS updates
-----------

Every update of symbol *n* is written at edge *n* + 10, only for a ready
symbol and only when the unit's ``PAIR_CTRL`` bit is set. The FFE and DFE
are not updated during a restart hold either (see Restart after a false
lock). The enables and step shifts for symbol *n* are those held after edge
*n* + 7. Step shifts come from ``STEP`` and ``STEP_FE``. With ``g(n) = e(n) <<< 4`` and the rounded
shift ``g(n) >> S = (g(n) + 2^(S-1)) >>> S`` (just ``g(n)`` when S is 0):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Increment
   * - FFE
     - ``dC_k = s'(x(2n+1-k)) * (g(n) >> S_ffe)``, with ``s'(x) = +1`` for
       ``x >= 0`` and -1 otherwise
   * - NEXT
     - ``dW_j,k = -s(b_j(n-k)) * (g(n) >> S_next)``
   * - far echo
     - ``dF_k = -s(f(n-k)) * (g(n) >> S_fe)``, only when ``v(n)`` is 1
   * - DFE
     - ``dD_j = -s(a(n-j)) * (g(n) >> S_dfe)``
   * - echo
     - as given above

The shift rounds to nearest because a plain arithmetic shift rounds every
increment down. With a constant transmit stream every NEXT and far-echo tap
then sees the same sign, and that bias adds up until decisions fail (after
about 8,900 symbols on the test channel). The echo increment needs no
rounding, because its shift is exact.

Each coefficient becomes ``sat16(old + increment)``. When the main tap is
held for symbol *n*, ``C_MAIN`` is not changed, and for every *d* from 1 to
``MAIN`` the taps ``C_MAIN-d`` and ``C_MAIN+d`` both take the increment
``(dC_MAIN-d + dC_MAIN+d) >>> 1``. Taps from ``2 * MAIN + 1`` on are updated
as usual. Moving each pair of taps only together removes the update along the
taps' timing derivative, so the FFE keeps the timing it had when the hold
began and cannot follow a phase error. With only the main tap held, the free
taps re-time the FFE as fast as the loop moves the phase.

A config write to a coefficient at the same edge as its update or restart
stores the written value, and the update or restart of that coefficient is
lost.

Restart after a false lock
--------------------------

Decision-directed adaptation has a false state. Once the decisions repeat
with ``a(n) = a(n-2)``, the target is 0 and the error is ``-r(n)``, so LMS
drives the FFE to null its input, and the error of that state is smaller
than a working pair's. From reset, an echo that the tables have not yet
learned can push the FFE there, because the FFE adapts much faster than
the tables. The partition therefore watches for this state and restarts
the FFE and DFE when it finds it.

The ready symbols are counted in blocks of 1,024 from the first ready symbol. The block
that ends with symbol *n* restarts the FFE and DFE when all of these hold:

* ``a(m) = a(m-2)`` for every symbol *m* of the block
* at least 256 symbols *m* of the block have ``|x(2m)| >= 128``
* ``PAIR_CTRL[0]`` and ``PAIR_CTRL[4]`` are both 1 for symbol *n*, as for
  its updates
* no restart hold is on

At edge *n* + 10 every FFE and DFE coefficient then takes its reset value in
place of the update of symbol *n*. The FFE and DFE are not updated for the
next 32 blocks (32,768 symbols), the restart hold, and no block is judged
during it. The echo, NEXT and far-echo cancellers adapt as usual, so they
settle while the FFE keeps its reset taps. A core reset clears the count and
the hold. A pair whose FFE or DFE is frozen is never restarted, so it keeps
the coefficients that firmware wrote.

For example, with echo, NEXT and far echo about 10 dB below the signal, a
pair usually restarts at the end of its second block (symbol 2,315) and its
FFE adapts again from symbol 35,084. A pair that falls into the false state
once more is restarted at the end of the first block that shows it.

A far end whose symbols repeat every second symbol also gives
``a(n) = a(n-2)``, but its 1-D² signal is then zero, so only interference
reaches the sample threshold, and the pair is not restarted unless the
interference alone reaches ``|x| >= 128`` in 256 early samples of a block.

Timing detector and loop filter
-------------------------------

The top receives ``te_p(n)`` and ``a_p(n)`` of each pair *p* from the error
station at edge *n* + 10 and keeps the last four decisions and the last
error of each pair. With ``t(m) = s(a(m)) - s(a(m-2))``:

* Edge *n* + 11: ``tau_p(n) = te_p(n-1) * t_p(n) - te_p(n) * t_p(n-1)``, or
  0 when the loop enable or the pair's mask bit is 0. With this sign a
  positive ``tau`` means the samples are early, so the loop moves them later.
* Edge *n* + 12: ``sigma(n) = ((sum over p of tau_p(n)) * K) >>> 8``, with
  *K* = 0, 256, 128, 85 or 64 for 0 to 4 pairs set in the mask.
* Edge *n* + 13: with ``w = sigma(n) <<< 10`` in 32 bits,
  ``V = sat24((w >>> kp) + I)`` and ``I = sat24(I + (w >>> ki))``, where
  both right-hand sides use the old ``I``.
* Edge *n* + 14: ``PHI = (PHI + V) mod 2^24``, and ``afe_phase`` is
  ``PHI[23:12]``.

``I``, ``V`` and ``PHI`` reset to 0. Scaling by the number of enabled pairs
keeps the loop gain the same with one pair or four.

Transmit and decision paths at the top
--------------------------------------

``afe_tx_symbol`` and the partitions' ``tx_symbol`` follow
``pcs_tx_symbol`` as given in *Viterbo-RX interface*, Latency at the ports.
The delay line stores every symbol that the partitions receive and returns
``f`` and ``v`` to each partition at the same edge as the matching ``b``.

``pcs_rx_decision[p]`` and bits 2p+1 and 2p of ``pcs_pair_status`` carry, at
edge *m* + 3 + ``DESKEW_p``, the ``dec_symbol``, ``sts_fe_ready`` and
``sts_ready`` that pair *p* drove at edge *m*. ``pcs_rx_valid`` is the AND of
the four ready bits that ``pcs_pair_status`` carries at the same edge.
