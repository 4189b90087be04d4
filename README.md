# Viterbo-RX

Viterbo-RX is the four-pair receive DSP of a long-reach industrial Ethernet
PHY, in IHP SG13G2 at 133 MHz. Each pair's samples are equalized to a 1-D²
target by a T/2 FFE, cleared of echo (from SRAM tables), NEXT and far echo,
and detected by two interleaved two-state Viterbi detectors with an adaptive
DFE tail. A timing loop at the top steers the ADC phase, and a deskew lines
the four decision streams up for the PCS. The top level `viterbo_rx` holds
four copies of the hardened partition `rx_pair` and 18 two-port SRAMs.

![Viterbo-RX layout](doc/viterbo_rx.png)

The picture is drawn from release 1.3's merged top GDS (run Z3) by `make
viterbo_rx-gds-picture`: the four partitions along the north with their
echo-table memories (amber), standard cells (blue) and routing, and the
strip with its two delay-line memories along the south. Fill cells and
TopMetal2 are left out. `runs/rx_pair_release_1_3_layout.png` shows the 1.3
partition alone, with its memories, rows and pins.

## Status

**Release 1.0 is signed off and tagged `v1.0`** (Release 1.0 below):
SIGNOFF PASS at both levels in full runs, with `--release`, and again end to
end from a fresh clone (runs R1, R1R and R3).

**Release 1.1 is signed off and tagged `v1.1`** (Release 1.1 below). Release 1.1
adds each pair's signal quality register (`MSE`, `MSE_CTRL` and
`STATUS[3]`, *Viterbo-RX interface*, Signal quality) as a functional ECO on
release 1.0's routed partition (`eco/signal_quality`, `make
rx_pair-signal-quality`), with the top's layout kept as it is.

* The register is specified, modelled bit-true and tested inside the
  bench's twelve runs and at the partition's ports. Bench and coverage pass
  at both levels, and the main bench alone catches 26 of 30 and 17 of 20
  mutants in the partition and 25 of 30 and 14 of 20 at the top, where a
  release sets one survivor aside and draws another (CI dry run CI5, 29
  passed; run R4).
* `make` rebuilds release 1.0 from the frozen sources exactly: a fresh
  clone gave final netlists and DEFs bit-identical to release run R3's
  (run C1), and so did the top's rebuild in run R4.
* The ECO (run S18) adds 1,801 cells to that partition with no release 1.0
  cell moved, resized or removed, inside a fence that it finds by query,
  keeps every flop on the four scan chains (1,021 flops each) and meets
  timing at both corners in both modes on sign-off's extraction. Its
  squarer is three six-bit products at stage 9 and their sum at stage 10,
  after a 23-bit product had missed by 0.68 ns in run S17
  (`runs/closure.rst`, Release 1.1 ECO).
* Run R4 (`RECORD=1 make signoff` on the working build, commit 8e1d826):
  the partition **SIGNOFF PASS** (30 checks, setup +0.139 ns, hold
  +0.0002 ns at the fast corner on the `sts_ready` output's 1.1 budget);
  the top passed 30 checks and failed `frozen` on its outline alone, where
  a DEF start gives sign-off the core of its rows. The top's frozen table
  now keeps everything but the outline (the top's database is a byte copy
  of release 1.0's), and `frozen` passes 7 of 7 on R4's layouts (run R4F).
  R4 wrote the record, `runs/signoff.csv`. Of its 37 steps 34 passed; the
  other three were the top's sign-off (`frozen`, above), the budgets check
  and its demo, on a sample input at
  `u_pair_d` that the top changed 0.197 ns after the partition's clock,
  0.003 ns inside the 0.2 ns budget. Release 1.1's data inputs take
  0.15 ns, which the partition holds with 0.16 ns to spare, and the
  budgets check and its demo pass on R4's layouts (run FB3).
* The partition's budgets are judged at every corner and hold in all four
  positions with release 1.1's budgets (run FB3 on release 1.1's layouts),
  and the merged 1.1 top has no antenna marker by the kit's deck read
  strictly (run R4, as release 1.0's in run AS1).

Open from release 1.0: the checks that are not run here (density,
crosstalk) and the bus plan's two runs of config read data with repeaters
at a quarter of the interval.

**Release 1.2 is released and tagged `v1.2`, with two targets open**
(Release 1.2 below). It brings the partition's power from 117.0 mW to
99.40 mW on the workload with the function, outline and pins of release
1.1, by clock gates whose enables come from the data. In release run R6 (a
fresh clone at 51ebf65, an empty build folder, `make signoff`) both levels
gave **SIGNOFF PASS** and 40 of the 42 own steps passed. The two that
failed are the tree's mean clock arrival and the memory lead, targets taken
from release 1.1, which stand in `signoff/pending` with their figures. With
those rows open the run was made without `--release`, so release 1.2 is
not signed off in the sense of the requirements.

**Release 1.3 gives SIGNOFF PASS at both levels on a working build, with
the two tree targets open** (Release 1.3 below). It mends four faults of
release 1.2 (a read across a core reset returning 0, an APB hang after a
core reset with `core_clk` stopped or slow, an APB reset's late
acknowledge completing the next read at a slow `core_clk`, and a false lock
of the adaptation from reset) and the partition's hand-off SDC. `make
signoff` and CI run release 1.3. In run Z4 (`RECORD=1 make signoff` at
25f81a5) both levels gave SIGNOFF PASS, with the top laid out again from
its mended RTL, and 43 of 45 own steps passed, the two tree steps failing.
Run Z5 (`make signoff` at 2ef11c9) gave SIGNOFF PASS at both levels against
that record, with the same own steps. Z4 and Z5 ran on a working build
whose partition stages were kept by their stamps, not from a fresh clone,
so release 1.3 is not yet released or tagged.

## RTL freeze

The RTL is frozen at release 1.0. The frozen sources (`rtl/`, `tb/`,
`model/`, `tests/`) and the flow's scripts and constraints stay as they are,
so that `make` rebuilds release 1.0's layouts from them, and timing is
closed by the flow and by ECOs on the routed database. A later change of
RTL or tests is a patch in `eco/NAME/`, which make applies to a copy of the
frozen sources (`make eco-tree`, in `build/eco/NAME`), with the cases
generated again by the patched model. Only the ECO's own stages and its
sign-off configurations read that copy. `flow/eco/diff.sh` writes a patch
from a working copy. Release 1.1's change is `eco/signal_quality`.

The outlines were set at the freeze. The routed partition of run P8 held 726,987 um2 of cells and 385,067 um2 of memory, 50.9% of its
core. At 52% the outlines become:

| Outline | Run P8 | At 52% final utilization (runs P15, T12) |
|---|---|---|
| partition die | 1,395.36 x 1,591.38 um | 1,395.36 x 1,561.14 um (409 rows) |
| partition core | 1,385.76 x 1,576.26 um | 1,385.76 x 1,546.02 um |
| top die | 5,742.72 x 1,939.14 um (2.96:1) | 5,742.72 x 1,905.12 um (3.01:1) |

The width stays, so the channels and the strip are unchanged. The
partition drops by eight rows, and the gap under the partitions by one row
to 37.8 um, so that the channel stays within 40 um once the rows are cut to
it. The top die is therefore 3.78 um shorter than the 1,908.90 um first
derived here.

## Targets and results

The first table gives release 1.0's figures and the second release 1.1's.
Release 1.0's figures are from run R1 (a fresh clone at commit 6376c18 with
an empty build folder, `make signoff`): each level's full sign-off
(`signoff run`, both modes) unless the row names one of the project's own
checks, which ran on the same layouts. The run records are
`runs/closure.rst` and `runs/runs.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol clock, partition | 7.5 ns, slow corner, max RC, 5% OCV, 0.25 ns uncertainty | setup WNS +0.127 ns at slow `func`, +2.461 ns at slow `shift`; SIGNOFF PASS | R1 | 6376c18 |
| Hold, partition | fast corner, min RC, 0.05 ns uncertainty | hold WNS +0.039 ns, both modes | R1 | 6376c18 |
| Symbol clock, top | as above, on the partition's Liberty views | setup WNS +0.243 ns at slow `func`, +22.428 ns at slow `shift`; SIGNOFF PASS | R1 | 6376c18 |
| Hold, top | as above | hold WNS +0.148 ns, both modes | R1 | 6376c18 |
| Flat timing across both levels | as above, `scan_en` timed in `shift` | slow `func` setup +0.157 ns, hold +0.226 ns; slow `shift` setup +22.394 ns; fast `func` setup +2.915 ns, hold +0.050 ns; fast `shift` setup +26.825 ns, hold +0.050 ns; no unannotated net; passes (`make flat-timing`) | R1 | 6376c18 |
| Clock insertion | at most 5.1 ns to every flop and SRAM at every corner | 4.33 ns slow, 2.88 ns typical, 2.04 ns fast (largest, flat); passes | R1 | 6376c18 |
| Memory clock | about 0.7 ns before the flops | partition: 0.70 to 0.78 ns (mean 0.74 ns) before the flops' mean at slow, 0.31 to 0.36 ns at fast, sign-off's extraction (`make rx_pair-memory-clock`) | R1 | 6376c18 |
| Station skew | little margin under the cap (known risk) | stations -0.465 to +0.452 ns at slow, -0.158 to +0.152 ns at fast; AFE 0.165, PCS 0.181, APB 0.065 ns at slow (worst, flat) | R1 | 6376c18 |
| Throughput | 1 symbol per pair per clock | 1000 per 1000 cycles, slowest pair | R1, bench `workload` | 6376c18 |
| Sample to phase | at most 18 cycles, farthest pair | 17 for every pair | R1, bench `workload` | 6376c18 |
| Transmit arrival | same cycle in every partition | spread 0, arrival 3 for every pair | R1, bench `workload` | 6376c18 |
| Partition size | about 17,000 cells | 44,109 synthesized cells, 41,350 of them logic (sign-off's count, FFE_TAPS = 8), 49,024 placed and routed; estimate not met, reasons by unit in the plan, Sizing | R1 | 6376c18 |
| Top size | about 11,000 cells | 7,113 synthesized, 6,693 of them logic; 9,994 placed and routed in the strip | R1 | 6376c18 |
| Outline | about 3:1 | 5,742.72 x 1,905.12 um (3.01:1); die-area goals: partition 2,178,352 of 2,178,400 um2, top 10,940,571 of 10,962,300 um2 | R1 | 6376c18 |
| Partition utilization | 52% | 51.3% (sign-off: cells and memories over the core; `make rx_pair-utilization` 51.3%) | R1 | 6376c18 |
| Channels | at most 40 um | 29.76 to 30.24 um between partitions, 37.8 um to the strip (top floorplan check) | R1 | 6376c18 |
| Routing, DRC, LVS, antennas | clean | 0 router markers at both levels; drc 0 markers (partition 590 main rules, top 862 rules with the partitions and memories as black boxes); the kit's extra rules on the partition's inside 0 markers (862 rules, 2,302 s); lvs and antennas pass | R1, R1X | 6376c18 |
| Static IR drop | 3% per rail, shared 2.0% partition and 1.0% top | partition 0.21%, top 0.50% | R1 | 6376c18 |
| Power | figure only | 114.5 mW a partition on the workload; 482.5 mW the whole top | R1 | 6376c18 |
| Bench, coverage, mutants, gate-level | bars of `signoff` | pass at both levels; mutants with the gating bench 30 of 30 and 20 of 20 in the partition, 28 of 30 and 17 of 20 at the top; at a release, where only the main bench counts, 26 of 30 and 16 of 20 in the partition and 26 of 30 and 14 of 20 at the top (bars 26 and 14; one survivor set aside by sign-off's rule and redrawn); every survivor has a reason in the verification plan; gatesim, equivalence and RTL match pass | R1, R1R | 6376c18 |
| Scan | every chain shifts | partition 977, 977, 977, 974 flops; top 415, 415, 416 (`core_clk`) and 53 (`apb_pclk`) flops, 16,919 in all | R1 | 6376c18 |

Release 1.1's figures are from run R4 (`RECORD=1 make signoff` at commit
8e1d826, on S18's partition and release 1.0's top with its GDS merged in),
with the top's frozen table of run R4F and the budgets of run FB3 (commit
30cb3bc). Rows that the ECO leaves as in release 1.0 are not repeated.

| Target | Specification | Measured, release 1.1 | Run | Commit |
|---|---|---|---|---|
| Symbol clock, partition | as above | setup WNS +0.139 ns at slow `func`, +2.448 ns at slow `shift`; SIGNOFF PASS | R4 | 8e1d826 |
| Hold, partition | as above | +0.040 ns between registers; +0.0002 ns on the `sts_ready` output against its 1.1 budget (fast) | R4 | 8e1d826 |
| Symbol clock and hold, top | as above | setup +0.243 ns, hold +0.148 ns; every check passed but `frozen` (outline, mended: 7 of 7 in R4F) | R4, R4F | 8e1d826, a65a057 |
| Flat timing across both levels | as above | slow `func` setup +0.170 ns, hold +0.226 ns; fast `func` hold +0.051 ns; slow `shift` setup +22.400 ns | R4 | 8e1d826 |
| Partition budgets | one set in all four positions at every corner | all rows pass at slow, typical and fast, with the 1.1 budgets (data inputs 0.15 ns, config read data -0.36 ns, other outputs -0.335 ns) | FB3 | 30cb3bc |
| Clock insertion | at most 5.1 ns | 4.334 ns slow, 2.880 ns typical, 2.041 ns fast | R4 | 8e1d826 |
| Memory clock | about 0.7 ns before the flops | 0.708 to 0.783 ns at slow, 0.308 to 0.361 ns at fast | R4 | 8e1d826 |
| Partition size | about 17,000 cells | 45,164 synthesized cells, 42,334 logic cells by sign-off's count; 50,839 placed; the ECO added 1,801 cells and moved, resized or removed none | R4, S18 | 8e1d826 |
| Partition utilization | 52% | 52.6% | R4 | 8e1d826 |
| Routing, DRC, LVS, antennas | clean | 0 router markers; drc 0 markers (partition 590 main rules, top 862 rules with black boxes); the kit's extra rules on the partition 0 markers (862 rules, 2,122 s); lvs and antennas pass; strict antenna check of the merged top 0 markers | R4 | 8e1d826 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.21%, top 0.50% | R4 | 8e1d826 |
| Power | figure only | 117.0 mW a partition on the workload; 492.6 mW the whole top | R4 | 8e1d826 |
| Bench, coverage, mutants | bars of `signoff` | pass at both levels; lines 99.1% and 99.5%; main bench alone 26 of 30 and 17 of 20 (partition), 25 of 30 and 14 of 20 (top, where a release sets mutant 21 aside and draws another) | R4 | 8e1d826 |
| Scan | every chain shifts | partition 4 x 1,021 flops; top 20 chains, 17,635 flops | R4 | 8e1d826 |

## Release 1.0

Release 1.0 is run R3: `RELEASE=1 make signoff` in a fresh clone at commit
89442a5 with an empty build folder, run end to end. It built both levels
and their ECOs, gave **SIGNOFF PASS** at both levels with `signoff run
--release` (30 checks at the partition, 31 at the top, the comparison with
the record among them), and passed every step of its own, 32 of 32,
including the kit's extra rules on the partition (0 markers, 862 rules,
2,256 s). Every figure of R3 that this README gives equals run R1's, which
the tables name. The check lines of both sign-offs are in
`runs/release_signoff.txt`.

The tag `v1.0` is on the commit that adds this section. It differs from
89442a5 only in documents, run records and the top picture (`README.md`,
`doc/`, and `runs/` without `runs/signoff.csv`). The build reads none of
them, and sign-off only checks that the plan, named as the design's
specification, exists.

## Release 1.1

Release 1.1 is run R5: `RELEASE=1 make signoff` in a fresh clone at commit
30cb3bc with an empty build folder, run end to end (2 h 24 min). It
rebuilt release 1.0's partition and top, made the signal quality ECO (its
final netlist and DEF equal run S18's byte for byte), and gave **SIGNOFF
PASS** at both levels with `signoff run --release` (30 checks at the
partition, 31 at the top, the comparison with the record among them), and
passed every step of its own, 37 of 37, the kit's extra rules on the
partition (0 markers, 2,624 s) and the strict antenna check of the merged
top (0 markers) among them. At the release the main bench alone caught 26
of 30 and 17 of 20 mutants in the partition and 26 of 30 and 14 of 20 at
the top, where sign-off set mutant 21 aside and its replacement was caught.
The check lines of both sign-offs are in `runs/release_1_1_signoff.txt`.

What changed from release 1.0: each partition has the signal quality unit
(`MSE` at 0x014, `MSE_CTRL` at 0x018, `STATUS[3]`), added as an ECO with no
release 1.0 cell moved; the partition's 1.1 budgets ask the top for 0.15 ns
on the data inputs and hold config read data 0.36 ns and the other outputs
0.335 ns; the top's own layout is release 1.0's. A chip integrator takes
again the partition's GDS, netlist, Liberty and SPEF and the top's merged
GDS; the partition's LEF and the top's netlist and SPEF are unchanged
(*Viterbo-RX integration notes*, Release 1.1).

The tag `v1.1` is on the commit that adds this section. It differs from
30cb3bc only in documents, run records and pictures (`README.md`, `doc/`,
and `runs/` without `runs/signoff.csv`).

## Release 1.2

Release 1.2 re-implements the partition with its own flow from the 1.2 RTL
(`eco/low_power`, applied after release 1.1's patches), at release 1.0's
floorplan and memory places and with 1.1's outline, pins and pin order. The
top's own layout stays release 1.0's. The levers were chosen from a power
analysis of release 1.1 (`runs/power_1_2.rst`): every LMS unit updated in
every cycle, so every coefficient gate was always open, while 95 to 98% of
the NEXT cancellers' updates and 69 to 75% of the far echo's had a rounded
increment of 0.

| Lever | Estimated | Measured (run V1 against B2, pair B) |
|---|---|---|
| coefficient gates open only on a non-zero rounded increment | 11.5 mW | 10.9 mW |
| step and tap signs held at 0 behind a closed gate | 3 to 5 mW | 4.0 mW |
| gates for the control registers, flag pipelines, signal quality results and read registers | 3 mW | 2.9 mW |
| register tree of smaller buffers | 7.6 to 12.6 mW | not taken: no root delay then meets the mean clock arrival at both corners (runs K0 to K3) |
| echo writes of an unchanged word skipped, unused reads skipped | 0.4 mW, 0 | not built (2.6% of writes, every read used) |

| Power, mW | Release 1.1 (B2, pair B) | Release 1.2 (W4, pair B) |
|---|---|---|
| clock network | 34.03 | 26.77 |
| registers | 30.12 | 23.70 |
| combinational | 20.82 | 16.70 |
| memories | 32.23 | 32.24 |
| partition | 117.19 | 99.40 |
| whole top | 492.6 (R4) | 422.15 (U3) |

By unit in run W4 (pair B, `tests/power/breakdown.py`): the echo
canceller 45.0 mW with its memories, the clock tree 26.6, the FFE 8.7, the
DFE 3.7, the far echo 3.4, the three NEXT cancellers 2.2 to 2.3 each,
control 1.9, Viterbi 1.2 and signal quality 1.1 mW. Pairs A, C and D draw
98.98, 97.88 and 99.31 mW (runs W4A to W4D), so pair B stays the named
instance.

What a chip integrator takes again: the partition's GDS, abstract and the
three timing views (`build/rx_pair_low_power/results/ihp-sg13g2/rx_pair/eco4`
and `views`), its netlist and extraction, and the 1.2 budget lines
(`constraints/rx_pair_low_power.sdc`): the partition holds the read data
0.39 ns and the timing error, decisions and status 0.36 ns past its mean
clock arrival, where release 1.1 held 0.36 and 0.335 ns. Outline, pins and
pin order are release 1.1's, and the top's layout is release 1.0's.

What stands (commit of this README, runs named in `runs/runs.rst`):

* The 1.2 partition RTL is sequentially equivalent to 1.1's with every
  clock gate taken as its enable (run F1, `tests/formal/equivalence.sh`,
  7,250 points), and the proof fails on a copy whose zero test drops real
  updates. The locked main testbench passes on it, and the 1.2 gating
  bench (`tb/viterbo_rx_gating_1_2_tb.sv`, from *Viterbo-RX plan*, Clock
  gates) passes and fails on a copy with one enable held closed (runs G1
  to G4).
* Runs W4 and W4S (`make rx_pair-low-power`: the 1.2 RTL through the
  partition's flow with release 1.0's tree hooks, output hold repaired past
  the 1.2 budgets, setup repaired without new buffers, three ECO rounds,
  then the clock slew round of W4S): **SIGNOFF PASS** of the partition (30 checks, `frozen`
  against 1.1's outline, ports, pins and pin order among them), setup
  +0.049 ns, hold +0.030 ns, 99.40 mW against the 100 mW goal. Every port
  group keeps 0.143 ns or more of hold at every corner in both modes
  (`make rx_pair-low-power-ports`, `runs/port_margins_1_2.txt`). Record
  written to `runs/signoff.csv` by W4S's sign-off.
* Run U3 (`make viterbo_rx-low-power`: W4S's views, release 1.0's routed
  top with W4S's GDS merged in): **SIGNOFF PASS** of the top (31 checks,
  `levels` and the 1.2 gating bench's mutants among them), setup +0.243 ns,
  hold +0.148 ns, 422.15 mW against the 425 mW goal. Record written.
  Flat timing of both levels passes in all four sessions (run FT4: setup
  +0.081 ns, hold +0.038 ns), as do insertion (4.317 ns at most against
  5.1 ns) and station skew, and every partition budget row keeps 0.020 ns
  or more with the 1.2 budget lines in all four positions at every corner
  (run FB4, `make low-power-flat-budgets`, `runs/flat_timing/budgets_1_2.rst`):
  least 0.043 ns on the samples at `u_pair_d` (fast) and 0.082 ns on the
  decisions and status at `u_pair_a` (slow). With the partition's own port
  margins (0.143 ns or more), every boundary minimum-delay margin is at
  least +0.020 ns.
* Scan flush on the 1.2 layouts (run OC1): the partition's 4 chains of
  1,021 flops and the top's 20 chains pass; reset X and latency pass on
  the 1.2 RTL and U3's workload run.
* Release run R6 (`make signoff` in a fresh clone at 51ebf65 with an empty
  build folder, about 3 h 55 min beside other jobs): the partition
  **SIGNOFF PASS** (31 checks, `lock` compared, `record` 20 of 20) and the
  top **SIGNOFF PASS** (32 checks), with W4S's and U3's figures to the last
  digit (99.404 mW, 422.15 mW, setup +0.049 and +0.243 ns, hold +0.030 and
  +0.148 ns). Own steps 40 of 42: flat timing, budgets (6 of 6 sessions
  with the 0.020 ns margin), insertion (4.317 ns), skew, port margins,
  bus checks, scan, reset X, latency, utilization, floorplan, pictures,
  the hand-off (22 files; the partition's SDC now written from its three
  signed-off constraint files, with read data held 0.39 ns and data inputs
  at 0.15 ns), the strict antenna deck on the merged top (8 markers at 2
  gates, ratio 202.0 within the 220 allowance) and the partition's extra
  DRC rules (0 markers) pass; the two tree steps fail as listed below.
  Check lines in `runs/release_1_2_signoff.txt`.

Open, with cause:

| Item | Figure | Cause and next step |
|---|---|---|
| mean flop clock arrival within 25 ps of 1.1's (1.881 ns slow, 0.821 ns fast) | W4S: +0.033 ns slow, +0.008 ns fast (sign-off's extraction, `make rx_pair-low-power-clock-final`) | the 1.2 tree without a root stage is later than 1.1's, and every root stage tried made it later still (W1: +0.111 ns); CTS's balancing buffers and the ECO rounds move it by a few ps only. The top-side budget rows, which this target protects, are measured directly (below) |
| memory clock lead as 1.1's (0.708 to 0.783 ns slow, 0.308 to 0.361 ns fast) | W4S: 0.802 to 0.901 ns and 0.366 to 0.403 ns | the memory branch's lead was raised from 0.70 to 0.78 ns after W2 read 0.627 to 0.709 ns, and the extraction of W4's branch read 0.09 ns more than the tree stage's estimate, against 0.02 ns less in W2; sign-off's setup and hold pass with it |
| interface simulations on the 1.2 tree | 5 of 6 runs pass; the partition run fails 2 of its 20 write-against-update trials, although the written value lands in all twenty | the locked partition bench expects an LMS update of the NEXT canceller to be due at every edge, and the 1.2 RTL skips an update whose rounded step is 0. The specification's revised bench allows that skip, and with it the simulations pass on release 1.3's tree (run I3) |
| mutants at a release, where only the main bench counts | run R6: the top's main bench alone catches 76.7% of all (23 of 30) and 65.0% of control (13 of 20), against bars of 26 and 14; the partition's 86.7% and 85.0% meet them | release 1.1's top caught 25 of 30 and 14 of 20 so. The four survivors in all lie in the update logic of a NEXT canceller (two) and of the far echo, and in the config bus's pair select. R6 ran without `--release` and counts the gating bench as well, with which the check passes |

To build release 1.2: `make rx_pair-low-power`, then `make
viterbo_rx-low-power` for its views and the merged top. `make signoff` at
the tag `v1.2` runs the whole release; on this branch it runs release 1.3.

## Release 1.3

Release 1.3 mends four faults of release 1.2 that tests at its ports
found, and hands off the partition's SDC with the budgets it was signed
off with. Its tree is release 1.2's series with two more changes
(`eco/release_1_3/series`), and each fault has a test of its own that
fails on release 1.2's tree (runs D3 and D4, and in `make check`) and
passes on 1.3's. Cases 7 to 9 of `tests/core_reset` and the APB-reset bench
also fail on the first 1.3 handshake, which they were written against
(runs D6 and D7).

| Fault of release 1.2 | Mend | Test |
|---|---|---|
| a read that completes across a core reset returns 0 without `apb_pslverr` | the config read data stay out of the core reset, so such a read returns the word read before the reset (`eco/core_reset`) | `tests/core_reset`, cases 1 and 2 |
| an APB access hangs when `core_rst_n` is released with `core_clk` stopped, or with `core_clk` slower than about a third of `apb_pclk` | the APB side clears its core-reset flag only once a `core_ready` level from the core, raised as it leaves its reset, has passed a synchronizer, which only the core reset clears (`eco/core_reset`) | `tests/core_reset`, cases 3 to 8 |
| with `core_clk` at 40 ns or slower, or stopped, an access cut by an APB reset can be taken late by the core, and its acknowledge completes the next read with the wrong data | after an APB reset the slave raises no request until the core has returned a rearm toggle from its idle state with the request seen low, and it loads the holding registers only as the request rises (`eco/core_reset`; *Viterbo-RX plan*, Clocks, resets and modes) | `tests/core_reset`, case 9, and the top's extra bench `tests/core_reset/apb_reset_tb.sv` |
| from reset on a mild channel most pairs adapt to a false state that nulls the signal, and `MSE` reads it as a good link | a block of 1,024 ready symbols whose decisions all repeat with a(n) = a(n-2) while the input carries signal restarts the FFE and DFE and holds them for 32 blocks (`eco/start_up`; *Viterbo-RX datapath*, Restart after a false lock) | `tests/start_up` |
| the partition's hand-off SDC carried release 1.0's budgets | `make handoff` writes each level's SDC from every file its sign-off read, and checks each against the sign-off record | `make handoff-demo` |

The five cases of the locked main bench come out of the 1.3 model byte for
byte as from 1.1's, since no block there ever repeats. The core-reset
window after the release grows to seven `apb_pclk` cycles at the rated
clocks, and is seven `apb_pclk` plus five `core_clk` cycles at other
ratios (*Viterbo-RX interface*, Core reset alone). The first access after
an APB reset takes up to five extra wait states at the rated clocks.

The 1.3 partition is built by release 1.2's rules from the 1.3 RTL (run
X1, `make rx_pair-release-1-3`): tree, routing, three ECO rounds and the
clock slew round. After them one echo-table write-data flop of lane 0
missed setup by 0.028 ns on sign-off's extraction (run X1E). Its data come
through the 32-bit adder's carry chain of `nand3_1` stages, which the
library has in no larger size, from a forward-match flop whose clock comes
0.27 ns after the capture flop's. A delay round (`eco5`,
`flow/eco/release_1_3_skew.tcl`) gives that flop a buffer of its own
between its clock leaf and its clock pin, which left setup at +0.018 ns and
hold at +0.032 ns (run X2). The top is built by release 1.0's top flow from
the 1.3 top RTL on release 1.0's final partition views, with
`constraints/viterbo_rx_release_1_3.sdc` for the core-ready and rearm
synchronizers (run Y2). After its ECO round two delay-line read paths
missed setup by 0.289 ns on sign-off's extraction (run Y2S), where read-mux
gates placed between the two delay-line memories drive nets of about
500 um. A long-net buffer round (`flow/eco/release_1_3_top_wire.tcl`) puts
a buf_8 beside each such driver on the failing paths, which left setup at
+0.030 ns (run Y3), and the 1.3 partition's GDS is merged in.

| Sign-off, run Z4 | Partition | Top |
|---|---|---|
| verdict | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| setup, hold (ns) | +0.018, +0.032 | +0.030, +0.150 |
| power (mW) | 99.946 (goal 100) | 424.47 (goal 425) |
| synthesized cells | 46,326 | 7,179 |

Run Z4 was `RECORD=1 make signoff` at 25f81a5 on the working build of the
partition's runs X1 and X2 and the top's runs Y2 and Y3, and it wrote the
top's 1.3 rows of `runs/signoff.csv` anew (the partition's came out equal).
It remade release 1.0's top as well (run Z4's note under Build and
sign-off). 43 of the 45 own steps passed in 75 minutes. The two that
failed are the tree's steps (`signoff/pending`): the 1.3 tree arrives early
where release 1.2's arrived late, with a mean of -0.051 ns at slow and
-0.026 ns at fast against release 1.1's, and memory leads of 0.655 to
0.881 ns and 0.285 to 0.415 ns. Both margins against the power goals are
small (0.05 and 0.53 mW), and the top's setup margin is 0.030 ns. Run Z5
(`make signoff` at 2ef11c9 on the same build) gave SIGNOFF PASS at both
levels with `record` 20 of 20 each (31 and 32 checks) and the same 43 of 45
own steps in 72 minutes. Its check lines are in
`runs/release_1_3_signoff.txt`.

| Own step, run Z4 | Result |
|---|---|
| flat timing, four sessions | slow `func` setup +0.030 ns, hold +0.137 ns; fast hold +0.039 ns (`runs/flat_timing/release_1_3`) |
| partition budgets, release 1.2's lines | 6 of 6 sessions, every row with 0.020 ns or more to spare (`runs/flat_timing/budgets_1_3.rst`) |
| clock insertion | 4.345 ns at slow against 5.1 ns |
| partition port hold margins | 0.081 ns or more (`scan_out[0]` at fast), `runs/port_margins_1_3.txt` |
| scan | partition 4 chains of 1,030 flops; top 20 chains, 17,788 flops |
| reset X, latency, bus checks, skew, utilization, floorplan | pass |
| hand-off | 22 files, both levels' verdicts PASS, 16 read-backs |
| strict antenna deck on the merged top | 16 markers at 4 gates, highest ratio 215.8 against the 220 that may stand (Z3's layout had none) |
| partition with the kit's extra DRC rules | pass (0 markers), 55 minutes |

Z4 and Z5 ran on a working build and not from a fresh clone, and no run
has yet made release 1.3 from an empty build folder.

Known limits of release 1.3:

* At a release, where only the main bench counts, the partition's mutants
  are 24 of 30 and 14 of 20 (bars 26 and 14) and the top's 22 of 30 and 13
  of 20 (runs Z2 and Y2S). The partition's four
  new survivors lie in the restart logic, which no case of the locked main
  bench reaches. The restart bench (`tests/start_up/restart_tb.sv`, an
  extra bench of the partition's configuration) catches all four, so with
  the extra benches the partition reaches 30 of 30 and 20 of 20 (run D5)
  and the top 26 of 30 and 18 of 20 (run Y2S, with the APB-reset bench
  among its extra benches). Sign-off does not count extra benches
  at a release, so `make signoff` runs without `--release`.
* The restart bench does not exercise the hold's own bar on a new restart
  or the DFE-enable condition, nor the values of the sample threshold (run
  D5). `tests/start_up` covers the threshold only on its channel.
* The restart is armed only while both the FFE and DFE adapt, so a pair
  whose FFE or DFE firmware has frozen is never restarted.
* On the closed-loop channel with interference four to eight times the
  bench's, pairs still do not converge (a timing acquisition problem), but
  `MSE` then reads 2,500 to 10,000 and no longer reports a good link.
* At the edge where the core-reset flag clears, its synchronizer's two
  stale samples are masked, so a new core reset that falls within the next
  two `apb_pclk` edges is reported up to two edges late. Where edges of the two clocks meet, a
  partition access can take one cycle more than the access table.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers (SRAM, clock gate, synchronizers), `pair/` the partition, `top/` the top level |
| `tb/` | the self-checking top-level testbench, its test channel, and the white-box bench of the clock gates and memory ports |
| `model/` | the bit-true reference model, the test channel and the case generator |
| `tests/` | generated cases (`python3 model/gen_cases.py`), the landing and sign-off scripts, and the project's own checks |
| `constraints/` | one SDC per level, all modes |
| `flow/` | ORFS configurations and hooks of both levels, the ECOs of both levels and shared scripts |
| `signoff/` | sign-off configurations and the locked limits; a pending list (`pending`) of the misses still open (Release 1.2, Open) |
| `designs/` | design descriptions for `signoff` |
| `doc/` | plan, interface, datapath, bus plan, reference model, verification, review, integration |
| `runs/` | run table, run records and the recorded sign-off figures |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`), Python 3.11 with
NumPy, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

    make check

runs the landing checks on release 1.3, in about 21 to 25 minutes (runs CI14 and CI15):

* the model's cases against the model, the trees of releases 1.1 to 1.3,
  and the proof that the 1.2 RTL is equivalent to 1.1's
* bench, coverage and mutants of both 1.3 levels by `signoff run --only
  lock,design,bench,coverage,mutants` on `signoff/rx_pair_release_1_3.toml`
  and `signoff/viterbo_rx_release_1_3.toml`, bench and coverage of release
  1.2's two configurations, and the per-pair latency check on the top's
  workload run
* the four-state reset simulation of both levels on the 1.3 tree
* the 1.3 partition's own flow through placement (`make
  rx_pair-release-1-3-place`), its placement check with the release's
  three constraint files, its floorplan check, its scan shift simulation
  and `signoff run --early` on the placed database
* the 1.3 top synthesized and placed from its RTL and
  `constraints/viterbo_rx_release_1_3.sdc` on the placed 1.3 partition's
  views, the top floorplan check, and `signoff run --early` on the placed
  top with those views
* the two tests of release 1.3 at the top's ports: `tests/core_reset/run.sh`
  (reads and writes across a core reset and an APB reset, stopped and slow
  clocks) and
  `tests/start_up/run.sh` (adaptation from reset on a mild channel). Both
  run again on release 1.2's tree, where they must fail on its faults

Each of the project's own checks also runs once on a bad input, where it
must fail. The output ends with a line `N passed, M failed`.

The interface simulations run on release 1.3's tree. The configurations of
releases 1.0 and 1.1 are not run in CI, nor are release 1.2's mutants and
flow.

## Build and sign-off

    make                       # partition through placement and its views
    make rx_pair-final         # partition routed, final database and GDS
    make rx_pair-eco           # the partition's three ECO rounds on it
    make viterbo_rx-eco RX_PAIR_ABSTRACT_SOURCE=6_final
                               # top on the final partition views, to GDS,
                               # and the top's ECO: release 1.0's layouts
    make rx_pair-signal-quality
                               # release 1.1's functional ECO on release
                               # 1.0's final partition
    make viterbo_rx-signal-quality RX_PAIR_ABSTRACT_SOURCE=6_final
                               # the ECO'd partition's views, and release
                               # 1.0's routed top with its GDS merged in
    make handoff               # hand-off views of both levels, each read
                               # back, with a manifest (build/handoff)
    make rx_pair-low-power     # release 1.2's partition from its RTL:
                               # tree, routing, three ECO rounds and the
                               # clock slew round (build/rx_pair_low_power)
    make viterbo_rx-low-power  # its views, and release 1.0's routed top
                               # with the 1.2 partition's GDS merged in
    make rx_pair-release-1-3   # release 1.3's partition by 1.2's rules, and
                               # its delay round (build/rx_pair_release_1_3)
    make viterbo_rx-release-1-3
                               # release 1.3's top from its RTL on 1.0's
                               # final views, routed, with its ECO round and
                               # its long-net buffer round
                               # (build/viterbo_rx_release_1_3), then the 1.3
                               # partition's views written and its GDS merged
    make signoff               # release 1.3 from scratch, sign-off of each
                               # level and the project's own checks (hours)

Release 1.0's layouts are what `make` builds from the frozen sources, and
release 1.1 is made on them. Releases 1.2 and 1.3 build their partitions
afresh from their own RTL, and release 1.3 also its top. To sign off an
earlier release itself, check out its tag (`v1.0`, `v1.1` or `v1.2`) and
run `make signoff` there. Their sign-off configurations stay in the tree,
and `make signoff` now signs off release 1.3's
(`signoff/rx_pair_release_1_3.toml`, `signoff/viterbo_rx_release_1_3.toml`).
The rules that only earlier releases need stay in the tree too, outside
`make signoff` and CI: the views and merged top of release 1.1
(`flow/eco/release.mk`, last run by `make signoff` at commit 30cb3bc, tag
`v1.1`) and the merged top of release 1.2 (`viterbo_rx-low-power` in
`flow/eco/low_power_top.mk`, last run at 51ebf65, tag `v1.2`). Release
1.2's partition rules and ECO scripts are still in use, since release 1.3's
partition runs them.

The partition's memories get their early clock branch in the tree stage
(`flow/rx_pair/memory_clock.tcl`), and the fanout splits and far clock
sinks are buffered there too (`flow/scripts/clock_repair.tcl`). Each
partition ECO round first runs `signoff run --only parasitics` on the
database before it and repairs timing alone on that extraction, which reads
0.15 to 0.25 ns slower than the flow's: it sizes up the drivers of memory
inputs above 0.50 ns of slew, sizes cells for setup (no pin swaps, no new
buffers), and where sizing leaves a setup miss it makes clock buffers with
only flops below them one size smaller on the failing endpoint's clock
path, each step kept only if the flops below keep their hold and setup
margins. It edits no other clock cell. The top's ECO buffers or sizes up
every driver above 85% of its load limit, repairs hold with a margin of
0.15 ns, and routes its edits with the clock nets' non-default rule taken
off and put back before it writes the database. Releases 1.2 and 1.3 add a clock
slew round (`eco4`, `flow/eco/low_power_clock_slew.tcl`), which takes every
clock driver of a flop clock pin above 0.145 ns at the typical corner one
drive strength up. Release 1.3 adds a delay round (`eco5`,
`flow/eco/release_1_3_skew.tcl`): a flop whose setup slack is below
0.05 ns, with hold and launch margins to spare, gets a buffer of its own
between its clock leaf and its clock pin. The 1.3 top adds a long-net
buffer round (`wire`, `flow/eco/release_1_3_top_wire.tcl`): each data
driver above 0.5 ns of slew on a path below 0.05 ns of setup slack gets a
buf_8 beside it that takes over its loads. Each ECO round is a variant of
its own (`eco`, `eco2`, `eco3`, then `eco4` and `eco5` for the partition,
`eco`, then `wire` for the 1.3 top), and `signoff/*.toml` point at the
last one.

`make signoff` (`tests/signoff.sh`) builds release 1.3's partition beside
release 1.0's partition and its ECO rounds, then release 1.1's functional
ECO on the latter (the 1.3 partition's frozen check reads its outline, pins
and pin order). From release 1.0's final partition views it builds release
1.0's top (the 1.3 top's frozen check reads its ports, pins and pin order)
and release 1.3's top. It signs off the 1.3 partition, checks its tree
against release 1.1's on sign-off's extraction, writes its views, merges
its GDS into the routed 1.3 top, signs off the top and runs the project's
own checks below on release 1.3's layouts, the pictures and the hand-off.
The own sign-offs of releases 1.0 to 1.2 are not run. Only
SIGNOFF PASS at both levels signs the design off. A miss stands in
`signoff/pending` while it is open. The partition's run must end before the
top's, whose lvs and levels checks read it. `RELEASE=1` runs both sign-offs
with `--release`, which compares each level's main figures with
`runs/signoff.csv`. `RECORD=1` writes that file instead (sign-off's
`--record`), in a run of its own, since sign-off refuses the two together.

Each stage keeps a sha256 of its inputs and reruns only when they change. An
input outside the stage's work folder counts with its path as given, and
the top reads the partition's views by an absolute path, so a checkout at
another path remakes the top's stages once (run Z4 did so for release
1.0's top).
Detailed routing of the partition runs at a pinned 8 threads, and everything
else at `NUM_CORES` (4). Results go to `build/`, which is never committed.

## Checks of our own

`signoff` is the project's sign-off and is not wrapped or repeated here.
These scripts cover what it does not measure, and each is shown failing on a
bad input.

| Script | What it checks | Last result (run R1 unless named) |
|---|---|---|
| `tests/scan/run.sh` | a marker and a pattern through every scan chain of a final netlist, in Icarus | partition: 4 chains of 974 to 977 flops pass; top: all 20 chains pass, 16,919 flops |
| `tests/reset/run.sh` | no output of either level is X or Z after reset, in four-state Icarus | pass at both levels |
| `tests/latency/check.py` | each pair's sample-to-phase latency and transmit arrival from the workload run | 17 cycles, arrival 3, every pair |
| `tests/interface/run_checks.sh` | the interface specification's statements on APB wait states, resets, the partition port and the delay line, in Icarus | 6 runs pass on release 1.3's tree with the specification's revised partition bench (run I3, `make check`) |
| `tests/timing/flat.sh timing` | both levels timed flat in sta, slow and fast, `func` and `shift` | 4 of 4 pass: slow `func` setup +0.157 ns, hold +0.226 ns; fast hold +0.050 ns; no unannotated net |
| `tests/timing/flat.sh insertion` | clock insertion to every flop and memory of both levels against 5.1 ns | 4.33 ns slow, 2.88 ns typical, 2.04 ns fast (largest, flat); passes |
| `tests/timing/flat.sh skew` | clock skew between every bus station and the registers on both sides of it, and at the AFE, PCS and APB port registers, flat at slow and fast | stations -0.465 to +0.452 ns at slow, -0.158 to +0.152 ns at fast; AFE 0.165, PCS 0.181, APB 0.065 ns at slow (worst, flat) |
| `tests/timing/flat.sh budgets` | the top-side segment at every partition pin against the partition's budgets, in all four positions, at the slow, typical and fast corners; fails on any row beyond its budget | release 1.0's layouts with the 1.1 budgets: every row within budget at every corner (run FB2); the 1.0 budgets fail it with 11 rows (run FB1, integration notes, Partition budgets) |
| `tests/timing/memory_clock.tcl` | the partition's memory clock lead against the flops' mean, and the delay cells before memory pins | lead 0.70 to 0.78 ns slow, 0.31 to 0.36 ns fast; 143 of 320 delay cells before memory pins |
| `tests/flow/top_floorplan_check.tcl` | partition row and order, channels, delay-line memories and port edges of the top | all items pass: channels 29.76 to 30.24 um and 37.8 um to the strip |
| `tests/bus/run.sh cycles` | registers on every long bus between its end register and the partition register, in both final netlists, against the bus plan's table | pass: 9 buses in four positions |
| `tests/bus/run.sh segments` | delay into and out of every bus station on sign-off's extraction at the slow corner | all 28 stations pass |
| `tests/bus/run.sh routes` | layers, repeaters and lengths of every long bus on the routed top | 64 legs measured |
| `tests/drc/pair_extra.sh` | signoff's drc on the partition with the kit's extra rules on | 0 markers, 862 rules, 2,302 s (run R1X) |
| `tests/drc/antenna_strict.sh` | antenna ratios of the merged top GDS by the kit's antenna deck read strictly, with a diode counted only from the layer that joins it upward; a Metal ratio up to 220 against 200 may stand | release 1.0's merged top: 0 markers in 13 min (run AS1) |
| `flow/scripts/utilization.tcl`, `flow/viterbo_rx/strip_utilization.tcl` | utilization of each level | partition 51.3%; strip 185,775 um2 of cells and 192,533 um2 of delay-line memory over the 5,673.6 x 260.8 um that its rows span (25.6%) |
