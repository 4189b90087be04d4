Release 1.2 power analysis
==========================

Release 1.1's partition draws 117.0 mW on the workload (sign-off's
``power_mw`` in run R4, typical corner, the workload window of 38,813 to
106,320 ns, 9,001 edges), and release 1.2 must bring it to 100 mW with the
same function, outline and pins. Before any lever was chosen we split that
figure by group, unit and clock branch, and counted from the workload how
often each gate, coefficient and memory does useful work.

Two runs gave the data. Runs B1 to B4 split sign-off's power of the final
1.1 partition at each of the four instances (``tests/power/breakdown.py``
on a ``signoff run --only power`` of each instance, one of them R4's own).
Run A1 ran the main testbench's ``workload`` with a monitor bound into the
design (``tests/power/activity_stats.sh`` on release 1.1's sources) and
counted inside the same window.

Power by group and instance
---------------------------

The four groups add up to ``power_mw`` exactly (0.000 mW off in every run).
Pair B draws the most, so the 1.2 sign-off names ``dut.u_pair_b``.

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Pair A (B1)
     - Pair B (B2)
     - Pair C (B3)
     - Pair D (B4)
   * - clock network
     - 34.03
     - 34.03
     - 34.03
     - 34.03
   * - registers
     - 29.98
     - 30.12
     - 29.83
     - 30.06
   * - combinational
     - 20.81
     - 20.82
     - 20.50
     - 20.80
   * - memories
     - 32.20
     - 32.23
     - 32.17
     - 32.19
   * - total (``power_mw``)
     - 117.03
     - 117.19
     - 116.53
     - 117.08

By unit (pair A, B1): the echo canceller 44.9 mW (its four memories 32.2),
the clock tree's own cells 34.0, the FFE 8.8, far echo 4.9, the three NEXT
cancellers 4.7 to 4.8 each, the DFE 3.8, control 2.4, signal quality 1.5,
the Viterbi pair 1.3 and repair buffers 0.5 mW. Of the clock network's
34.0 mW, 32.9 mW are in its 1,131 ``sg13g2_buf_16`` cells.

The clock tree has a free register tree (1,046 cells, 22.4 mW, 2,630 flops),
the seven gated branches and a feed above them (483 cells, 11.4 mW, 1,456
flops) and the memory branch (13 cells, 0.24 mW). With the flops' clock
pins (19.5 mW), clocking is 53.6 mW of the 117 mW. Every gated branch was
open in every cycle of the window.

.. list-table::
   :header-rows: 1

   * - Gated branch (B1)
     - Tree cells
     - Flops
     - Gate, tree and clock pins, mW
   * - ``u_next_1``
     - 57
     - 256
     - 2.76
   * - ``u_next_2``
     - 153
     - 256
     - 4.08
   * - ``u_next_3``
     - 58
     - 256
     - 2.74
   * - ``u_far_echo``
     - 62
     - 256
     - 2.77
   * - ``u_ffe``
     - 37
     - 128
     - 1.65
   * - ``u_dfe``
     - 55
     - 144
     - 1.72
   * - ``u_echo`` write gate
     - 43
     - 160
     - 2.43
   * - free tree
     - 1,046
     - 2,630
     - 34.86

Activity on the workload
------------------------

Every LMS unit updates in every cycle of the window, so in release 1.1 every
coefficient gate is open in every cycle. Most of those updates change
nothing, because the rounded increment ``g(n) >> S`` is 0 (run A1, pairs A
to D):

.. list-table::
   :header-rows: 1

   * - Unit
     - Updates with a rounded increment of 0
     - Cycles in which a coefficient changes
   * - NEXT 1 to 3
     - 95.0 to 97.8%
     - 2.2 to 5.0%
   * - far echo
     - 68.5 to 74.7%
     - 25.3 to 31.5%
   * - FFE
     - 10.1 to 11.5%
     - 88.5 to 89.9%
   * - DFE
     - 10.1 to 11.5%
     - 88.5 to 89.9%
   * - echo write-back (scaled error 0)
     - 2.5 to 2.8%
     -

No coefficient sat at a saturation limit. The echo tables read 0.998 and
write 1.000 times a cycle. Every read is used by the estimate, and 2.5 to
2.8% of the writes store the word already held. Of the 4,163 flops a pair,
507 on the free clock change in under 1% of cycles: the control
registers and the registered config inputs, the flag pipelines (far-echo
valid alone is 38 flops), the read registers, the memory wrappers' bypass
words, and the signal quality unit's window length, total and result.

Levers and their estimates
--------------------------

Each lever keeps every value that release 1.1 computes. The estimates come
from the tables above: a branch's clocking times the share of cycles in
which its gate closes, and for moved flops about 13 uW each (4.7 uW at the
clock pin and 8.5 uW of free tree a flop).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Lever
     - Estimate
     - Measured
   * - Coefficient gates open only when the rounded increment is not 0
     - 11.5 mW (NEXT 9.2, far echo 1.9, FFE and DFE 0.3)
     - 10.9 mW (NEXT 9.1, far echo 1.9, FFE and DFE 0)
   * - Step and tap signs held at 0 behind a closed coefficient gate, so
       that the tap adders stop
     - 3 to 5 mW of the NEXT and far-echo units' 9.1 mW of logic
     - 4.0 mW
   * - Gates for quiet registers: control registers, read value and cycle
       counter; flag pipelines; signal quality's window length, total,
       result and read value; read registers behind the coefficient gates
     - 3 mW (about 270 flops off the free tree, less four new gates)
     - 2.9 mW
   * - Register tree of smaller buffers in place of ``buf_16``
     - 7.6 to 12.6 mW at the tree stage (runs K1 to K3)
     - not built, see below
   * - Echo write skipped when the word would not change
     - 0.4 mW (2.6% of writes), not built
     - 
   * - Echo read skipped when unused
     - none: every read is used, not built
     -

The memory enables stay as they are. The bypass words of the memory
wrapper (128 flops) were left on the free tree, since the wrapper is shared
with the top's delay line, whose RTL and layout stay release 1.0's.

The RTL change is ``eco/low_power/rtl.patch``. Run F1 proved the 1.2
partition RTL sequentially equivalent to 1.1's with every clock gate taken
as the enable it stands for (``tests/formal/equivalence.sh``, 7,250 points
proven in 74 s), and the same proof fails on a NEXT canceller whose zero
test drops real updates. The main testbench passes on the 1.2 RTL at every
run (15 of 15 items), and on the workload the NEXT gates now pass 2.2 to
5.1% of the edges and the far-echo gate 25 to 32% (run A2).

Measured on the 1.2 partition
-----------------------------

Run V1 is the 1.2 RTL through the partition's own flow at release 1.0's
floorplan and 1.1's pins, with the three ECO rounds (about 70 minutes). Its
sign-off, with pair B named, gives 98.76 mW (98.74 mW on the routed
database before the ECO rounds). Against pair B in release 1.1 (run B2):

.. list-table::
   :header-rows: 1

   * - Group, mW
     - 1.1 (B2)
     - 1.2 (V1)
     - Change
   * - clock network
     - 34.03
     - 26.03
     - -8.01
   * - registers
     - 30.12
     - 23.68
     - -6.44
   * - combinational
     - 20.82
     - 16.81
     - -4.01
   * - memories
     - 32.23
     - 32.23
     - 0.00
   * - total
     - 117.19
     - 98.74
     - -18.45

The measured savings in the table above come from the same comparison: the
clocking of each gated branch (gate, tree and flops' clock pins), the
logic of the NEXT and far-echo units, and the clocking of the free tree,
which lost 294 flops. The NEXT branches fell from 9.59 to 0.50 mW, the far
echo's from 2.75 to 0.90 mW. The layout is new, so the figures also carry
the flow's own changes (repair buffers 0.46 to 0.32 mW, for example).

The smaller buffers of runs K1 to K3 were not taken. Each lighter register
tree clocked the flops later at the slow corner relative to the fast one,
so that no root delay could bring the mean flop arrival within 25 ps of
release 1.1's at both corners (K3, buf_8 leaves: 46 ps early at slow and
36 ps at fast, and a delay stage moves the slow corner several times as
much as the fast one). The tree of ``sg13g2_buf_16`` stays, with a single
stage at the root that sets the mean arrival.
