# Viterbo-RX

Viterbo-RX is the four-pair receive DSP of a long-reach industrial Ethernet
PHY, in IHP SG13G2 at 133 MHz. Each pair's samples are equalized to a 1-D²
target by a T/2 FFE, cleared of echo (from SRAM tables), NEXT and far echo,
and detected by two interleaved two-state Viterbi detectors with an adaptive
DFE tail. A timing loop at the top steers the ADC phase, and a deskew lines
the four decision streams up for the PCS. The top level `viterbo_rx` holds
four copies of the hardened partition `rx_pair` and 18 two-port SRAMs.

![Routed top level](doc/viterbo_rx_routed.png)

The picture is the routed top after its ECO (run T11): the four
partitions as their abstracts along the north,
and the strip with its buses, the two delay-line memories and the cells
along the south. It is written by `make viterbo_rx-picture
RX_PAIR_ABSTRACT_SOURCE=6_final
PICTURE_DB=build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.odb`;
without `RX_PAIR_ABSTRACT_SOURCE=6_final` the rule's prerequisites write the
placed partition's views over the final ones and synthesize the top again.

**Both levels are signed off.** The partition `rx_pair` gives SIGNOFF PASS
in its full `signoff run` in both modes on the routed database after its two
ECO rounds (run P13, built again from an empty build folder as run P14 with
the same figures, hold aside, which reads 6 fs less), and its drc with the
kit's extra rules on passes as well (runs P13X, P14X). The top `viterbo_rx` gives SIGNOFF PASS in its full run
in both modes, drc with the kit's main and extra rules included (run T11F),
on the layout of run T11, whose ECO keeps fill cells only within 5 um of the
strip's cells. Until then the top's fill (302,020 cells, 97% of its
instances) had kept two groups of the extra rules running for over five
hours in every run, and no run of the top had ended. `signoff/pending` is
empty.

## RTL freeze

The RTL is frozen at the commit that carries this section. From here on the
RTL of both levels changes only through a patch in `eco/`, and timing is
closed by the flow and by ECOs on the routed database. The routed partition
of run P8 holds 726,987 um2 of cells and 385,067 um2 of memory, 50.9% of its
core. At 52% the outlines become:

| Outline | Run P8 (built) | At 52% final utilization |
|---|---|---|
| partition die | 1,395.36 x 1,591.38 um | 1,395.36 x 1,561.14 um (409 rows) |
| partition core | 1,385.76 x 1,576.26 um | 1,385.76 x 1,546.02 um |
| top die | 5,742.72 x 1,939.14 um (2.96:1) | 5,742.72 x 1,908.90 um (3.01:1) |

The width stays, so the channels and the strip are unchanged, and the
height drops by 30.24 um (eight rows). The next layout uses these outlines;
the layouts of runs P13, P14, T10 and T11 still have P8's. The partition's
setup miss of P8 came from its echo-table memories, which the tree builder clocked 0.5
to 0.7 ns after the flops, and from the hold delay cells that this put on
their write data. The partition's ECO moves the memory clocks ahead of the
flops and closes timing without a datapath change (run record *Partition
ECO rounds*).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol clock, partition | 7.5 ns, slow corner, max RC, 5% OCV, 0.25 ns uncertainty | setup WNS +0.025 ns, both modes (sign-off) | P13 |
| Hold, partition | fast corner, min RC, 0.05 ns uncertainty | hold WNS +0.034 ns (sign-off) | P13 |
| Symbol clock, top | as above, on the partition's Liberty views | setup WNS +0.175 ns at the slow corner, both modes (sign-off) | T10, T11F |
| Hold, top | as above | hold WNS +0.083 ns (sign-off) | T10, T11F |
| Flat timing across both levels | as above | setup +0.044 ns slow, hold +0.034 ns fast, `func` and `shift` | P13, T10, T11 |
| Clock insertion | at most 5.1 ns at every corner | 4.29 ns slow, 2.84 ns typical, 2.00 ns fast (largest, flat) | P13, T10, T11 |
| Memory clock | about 0.7 ns before the flops | all 18 memories 0.36 to 0.69 ns (mean 0.45 ns) before the mean of the `core_clk` flops at the slow corner, flat; the partitions' memories were 0.1 to 0.7 ns after their flops before the ECO | P13, T10 |
| Throughput | 1 symbol per pair per clock | 1000 per 1000 cycles, slowest pair | bench `workload` |
| Sample to phase | at most 18 cycles, farthest pair | 17 for every pair | bench `workload` |
| Transmit arrival | same cycle in every partition | spread 0, arrival 3 for every pair | bench `workload` |
| Partition size | about 17,000 cells | 41,379 synthesized (FFE_TAPS = 8), 49,929 placed and routed; estimate not met | P2, P13 |
| Top size | about 11,000 cells | 9,752 placed and routed cells in the strip, size check passes | T10 |
| Outline | about 3:1 | 5,742.72 x 1,939.14 um (2.96:1) | T1 |
| Partition utilization | 52% final | 50.7% | P13 |
| Routing, DRC, LVS, antennas | clean | partition: 0 router markers, DRC main rules (P14) and extra rules (P13X, P14X) with 0 markers, LVS and antennas pass; top: 0 router markers, DRC main and extra rules with 0 markers, LVS and antennas pass | P14, P14X, T11F |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.18%, top 0.33% (sign-off ir) | P13, T11F |
| Power | figure only | 115.1 mW a partition on the workload (P13); 483.4 mW for the whole top, the partitions counted at that figure (T11F) | P13, T11F |
| Bench, coverage, mutants, gate-level | bars of `signoff` | pass at both levels; mutants 28 of 30 at the top with the white-box bench (25 without it); gatesim, equivalence and RTL match pass on both final netlists | commit fe9e9e5, P13, T10 |
| Scan | every chain shifts | partition 977, 977, 977, 974 flops; top 415, 415, 416 (`core_clk`) and 53 (`apb_pclk`) flops | P13, T10, T11 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers (SRAM, clock gate, synchronizers), `pair/` the partition, `top/` the top level |
| `tb/` | the self-checking top-level testbench, its test channel, and the white-box bench of the clock gates and memory ports |
| `model/` | the bit-true reference model, the test channel and the case generator |
| `tests/` | generated cases (`python3 model/gen_cases.py`), the landing and sign-off scripts, and the project's own checks |
| `constraints/` | one SDC per level, all modes |
| `flow/` | ORFS configurations and hooks of both levels, the ECOs of both levels and shared scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending misses |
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

runs, in about 30 minutes: the model's cases against the model, the bench,
coverage and mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset simulation of both
levels and the per-pair latency check, the partition flow through placement
with its placement check, floorplan check and scan shift simulation, and
`signoff run --early` on the placed partition and on the top's synthesized
netlist. Each of the project's own checks also runs once on a bad input,
where it must fail. It ends with a line `N passed, M failed`.

## Build and sign-off

    make                       # partition through placement and its views
    make rx_pair-final         # partition routed, final database and GDS
    make rx_pair-eco           # the partition's two ECO rounds on it
    make viterbo_rx-eco RX_PAIR_ABSTRACT_SOURCE=6_final
                               # top on the final partition views, to GDS,
                               # and the top's ECO
    make signoff               # both levels from scratch, sign-off of each
                               # and the project's own checks (hours)

Each ECO round first runs `signoff run --only parasitics` on the database
before it, so that the repair works on sign-off's own extraction, which
reads 0.15 to 0.25 ns slower than the flow's. The partition's first round
moves its memory clocks, turns hold delay cells before memory pins into
buffers, buffers far clock sinks and repairs slew, setup and hold; the
second repairs timing alone. The top's ECO buffers or sizes up every driver
above 85% of its load limit. Each ECO is a variant of its own (`eco`,
`eco2`), and `signoff/*.toml` point at the last one.

`make signoff` (`tests/signoff.sh`) builds the partition and its ECO rounds,
runs `signoff run` on it, writes its views from the final database, builds
the top and its ECO, runs `signoff run` on the top, and then the scan shift
simulation of both final netlists, the reset simulation, the latency check,
flat timing in sta across both levels at the slow and fast corners in both
modes, the clock insertion at every corner, signoff's drc on the partition
with the kit's extra rules on (`tests/drc/pair_extra.sh`), and the
utilization of each level. Only SIGNOFF PASS at both levels signs the design
off; the misses stand in `signoff/pending`. The partition's run must end before the top's,
whose lvs and levels checks read it.

Each stage keeps a sha256 of its inputs and reruns only when they change.
Detailed routing of the partition runs at a pinned 8 threads, and everything
else at `NUM_CORES` (4). Results go to `build/`, which is never committed.

## Checks of our own

`signoff` is the project's sign-off and is not wrapped or repeated here.
These scripts cover what it does not measure, and each is shown failing on a
bad input.

| Script | What it checks | Last result |
|---|---|---|
| `tests/scan/run.sh` | a marker and a pattern through every scan chain of a final netlist, in Icarus | all 20 chains pass (runs P13, T10, T11) |
| `tests/reset/run.sh` | no output of either level is X or Z after reset, in four-state Icarus | pass |
| `tests/latency/check.py` | each pair's sample-to-phase latency and transmit arrival from the workload run | 17 cycles, arrival 3, every pair |
| `tests/timing/flat.sh timing` | both levels timed flat in sta, slow and fast, `func` and `shift` | passes: setup +0.044 ns at slow `func`, hold +0.034 ns at fast, no unannotated net (runs P13, T10, T11) |
| `tests/timing/flat.sh insertion` | clock insertion to every flop and memory of both levels against 5.1 ns | passes: largest 4.29 ns slow, 2.84 ns typical, 2.00 ns fast (runs P13, T10, T11) |
| `tests/timing/bus_segments.*` | delay into and out of every bus station | all 28 stations positive (run T8) |
| `flow/scripts/utilization.tcl`, `flow/viterbo_rx/strip_utilization.tcl` | utilization of each level | partition 50.7%, strip 24.9% (runs P13, T10) |
