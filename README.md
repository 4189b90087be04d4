# Viterbo-RX

Viterbo-RX is the four-pair receive DSP of a long-reach industrial Ethernet
PHY, in IHP SG13G2 at 133 MHz. Each pair's samples are equalized to a 1-D²
target by a T/2 FFE, cleared of echo (from SRAM tables), NEXT and far echo,
and detected by two interleaved two-state Viterbi detectors with an adaptive
DFE tail. A timing loop at the top steers the ADC phase, and a deskew lines
the four decision streams up for the PCS. The top level `viterbo_rx` holds
four copies of the hardened partition `rx_pair` and 18 two-port SRAMs.

![Viterbo-RX layout](doc/viterbo_rx.png)

The picture is drawn from the top's final GDS (run T12) by `make
viterbo_rx-gds-picture`: the four partitions along the north with their
echo-table memories (amber), standard cells (blue) and routing, and the
strip with its two delay-line memories along the south. Fill cells and
TopMetal2 are left out. `runs/rx_pair_layout.png` shows the partition alone,
with its memories, rows and pins.

## Status

**The partition is signed off at the final outlines; the top is not.** Run
P16 built the partition in a fresh clone with an empty build folder, at the
outlines of 52% utilization, with the memories' early clock branch built in
the tree stage and `scan_en` timed in shift mode through a designed tree.
Its ECO sizes the drivers of memory inputs against the macro's own slew
limit, sizes cells for setup, and where sizing cannot reach makes clock
buffers above the failing flops one size smaller. Its full sign-off gives
**SIGNOFF PASS** (28 checks): setup +0.127 ns, hold +0.039 ns, drc, lvs and
mutants among them.

The top was rebuilt on P16's views (run T13) with only the register block's
loop fields left at the west end and wider fill cells in the strip. Its
ECO repairs the routed database's -1.153 ns to +0.070 ns by its own
reckoning, but the ECO's detailed routing did not end: the router's
stubborn-tile iteration worked for more than 30 minutes, in every try, on
markers that it already reads on the routed database before any edit. The
top's sign-off run on the database before the ECO passes lvs, IR drop,
clocks, bench and the rest that the ECO does not change, and misses setup
and slew (`signoff/pending`). Run T12 (on P15's views, with its ECO) missed
setup by 0.285 ns and had no drc verdict. The closure record
(`runs/closure.rst`) gives each class of violation before and after, and
what was tried on the top's routing.

## RTL freeze

The RTL is frozen at the commit that carries this section. From here on the
RTL of both levels changes only through a patch in `eco/`, and timing is
closed by the flow and by ECOs on the routed database. The routed partition
of run P8 held 726,987 um2 of cells and 385,067 um2 of memory, 50.9% of its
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

Figures are from each level's full sign-off (`signoff run`, both modes)
unless the row says otherwise. Partition rows come from run P16 (a fresh
clone with an empty build folder, flow at commit 3ef8a0c). The top has no
full sign-off at these outlines with its ECO: its rows come from run T12
(on P15's views, commit 6b6d86b) where they name it, and from run T13's
sign-off of its routed database before the ECO (commit 07b3e98) where they
name that. The run records are `runs/closure.rst` and `runs/runs.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol clock, partition | 7.5 ns, slow corner, max RC, 5% OCV, 0.25 ns uncertainty | setup WNS +0.127 ns at slow `func`, +2.46 ns at slow `shift`; SIGNOFF PASS | P16 | 3ef8a0c |
| Hold, partition | fast corner, min RC, 0.05 ns uncertainty | hold WNS +0.039 ns, both modes | P16 | 3ef8a0c |
| Symbol clock, top | as above, on the partition's Liberty views | T13 before its ECO (which did not end): setup -1.153 ns at slow `func` (12 of 2,936 endpoints, register block read data), +22.4 ns at slow `shift`; T12 with its ECO: -0.285 ns; **not met** | T13, T12 | 07b3e98, 6b6d86b |
| Hold, top | as above | hold WNS +0.093 ns, both modes (T13 before its ECO) | T13 | 07b3e98 |
| Flat timing across both levels | as above, `scan_en` timed in `shift` | setup -0.285 ns at slow `func` (the top's path above), +22.8 ns at slow `shift`; hold +0.053 ns at slow, -0.044 ns at fast in both modes at `pcs_tx_symbol[1]`; **not met**; no unannotated net | P15, T12 | 6b6d86b |
| Clock insertion | at most 5.1 ns to every flop and SRAM at every corner | 4.42 ns slow, 2.90 ns typical, 2.05 ns fast (largest, flat); passes | P15, T12 | 6b6d86b |
| Memory clock | about 0.7 ns before the flops | partition: 0.70 to 0.78 ns (mean 0.74 ns) before the flops' mean at slow, 0.31 to 0.36 ns at fast, sign-off's extraction (`make rx_pair-memory-clock`) | P16 | 3ef8a0c |
| Station skew | little margin under the cap (known risk) | stations -0.526 to +0.493 ns at slow, -0.235 to +0.153 ns at fast; AFE 0.163, PCS 0.162, APB 0.050 ns at slow (worst, flat) | P15, T12 | 6b6d86b |
| Throughput | 1 symbol per pair per clock | 1000 per 1000 cycles, slowest pair | bench `workload` | 6b6d86b |
| Sample to phase | at most 18 cycles, farthest pair | 17 for every pair | bench `workload` | 6b6d86b |
| Transmit arrival | same cycle in every partition | spread 0, arrival 3 for every pair | bench `workload` | 6b6d86b |
| Partition size | about 17,000 cells | 41,375 synthesized (FFE_TAPS = 8, ABC's 2,734 buffers aside), 49,024 placed and routed; estimate not met, reasons by unit in the plan, Sizing | P15 | 6b6d86b |
| Top size | about 11,000 cells | 6,693 synthesized, 9,851 placed and routed in the strip (T13 before its ECO) | T13 | 07b3e98 |
| Outline | about 3:1 | 5,742.72 x 1,905.12 um (3.01:1); die-area goals: partition 2,178,352 of 2,178,400 um2, top 10,940,571 of 10,962,300 um2 | P16, T13 | 3ef8a0c, 07b3e98 |
| Partition utilization | 52% | 51.3% (sign-off: cells and memories over the core; `make rx_pair-utilization` 51.3%) | P16 | 3ef8a0c |
| Channels | at most 40 um | 29.76 to 30.24 um between partitions, 37.8 um to the strip (top floorplan check) | T12 | 6b6d86b |
| Routing, DRC, LVS, antennas | clean | partition: 0 router markers, drc main rules 0 markers, lvs and antennas pass (P16); extra rules 0 markers, 862 rules (run P15X, 4,958 s); top before its ECO: 0 router markers at the end of routing, drc 862 rules (main and extra) 0 markers, lvs and antennas pass (T13); the top's ECO routing did not end | P16, P15X, T13 | 3ef8a0c, 6b6d86b, 07b3e98 |
| Static IR drop | 3% per rail, shared 2.0% partition and 1.0% top | partition 0.21% (P16); top 0.44% VDD, 0.29% VSS (T13 before its ECO) | P16, T13 | 3ef8a0c, 07b3e98 |
| Power | figure only | 114.5 mW a partition on the workload (P16); 482.2 mW the whole top (T13 before its ECO) | P16, T13 | 3ef8a0c, 07b3e98 |
| Bench, coverage, mutants, gate-level | bars of `signoff` | pass at both levels; mutants 30 of 30 and 20 of 20 in the partition, 28 of 30 with the white-box bench (25 of 30 with the main bench alone; every survivor changes no output of `viterbo_rx`) at the top; gatesim, equivalence and RTL match pass | P16, T13 | 3ef8a0c, 07b3e98 |
| Scan | every chain shifts | partition 977, 977, 977, 974 flops (P16); top 415, 415, 416 (`core_clk`) and 53 (`apb_pclk`) flops, 16,919 in all (T12) | P16, T12 | 3ef8a0c, 6b6d86b |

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

runs, in about 40 minutes: the model's cases against the model, the bench,
coverage and mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, the interface simulations, the
four-state reset simulation of both levels and the per-pair latency check,
the partition flow through placement with its placement check, floorplan
check and scan shift simulation, the top placed on the placed partition's
views with the top floorplan check, and `signoff run --early` on the placed
partition and on the top's synthesized netlist. Each of the project's own
checks also runs once on a bad input, where it must fail. It ends with a
line `N passed, M failed`.

## Build and sign-off

    make                       # partition through placement and its views
    make rx_pair-final         # partition routed, final database and GDS
    make rx_pair-eco           # the partition's three ECO rounds on it
    make viterbo_rx-eco RX_PAIR_ABSTRACT_SOURCE=6_final
                               # top on the final partition views, to GDS,
                               # and the top's ECO (at present the ECO's
                               # routing does not converge and the rule
                               # fails; see Status)
    make handoff               # hand-off views of both levels, each read
                               # back, with a manifest (build/handoff)
    make signoff               # both levels from scratch, sign-off of each
                               # and the project's own checks (hours)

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
every driver above 85% of its load limit. Each ECO round is a variant of
its own (`eco`, `eco2`, `eco3` for the partition, `eco` for the top), and
`signoff/*.toml` point at the last one.

`make signoff` (`tests/signoff.sh`) builds the partition and its ECO rounds,
runs `signoff run` on it, writes its views from the final database, builds
the top and its ECO, runs `signoff run` on the top, and then the project's
own checks below on the final layouts, the pictures and the hand-off. Only
SIGNOFF PASS at both levels signs the design off; the misses stand in
`signoff/pending`. The partition's run must end before the top's, whose lvs
and levels checks read it.

Each stage keeps a sha256 of its inputs and reruns only when they change.
Detailed routing of the partition runs at a pinned 8 threads, and everything
else at `NUM_CORES` (4). Results go to `build/`, which is never committed.

## Checks of our own

`signoff` is the project's sign-off and is not wrapped or repeated here.
These scripts cover what it does not measure, and each is shown failing on a
bad input.

| Script | What it checks | Last result |
|---|---|---|
| `tests/scan/run.sh` | a marker and a pattern through every scan chain of a final netlist, in Icarus | partition: 4 chains of 974 to 977 flops pass (run P16); top: all 20 chains pass, 16,919 flops (runs P15, T12) |
| `tests/reset/run.sh` | no output of either level is X or Z after reset, in four-state Icarus | pass |
| `tests/latency/check.py` | each pair's sample-to-phase latency and transmit arrival from the workload run | 17 cycles, arrival 3, every pair |
| `tests/interface/run_checks.sh` | the interface specification's statements on APB wait states, resets, the partition port and the delay line, in Icarus | 6 runs pass |
| `tests/timing/flat.sh timing` | both levels timed flat in sta, slow and fast, `func` and `shift` | setup -0.285 ns at slow `func` (the top's path above), +22.8 ns at slow `shift`; hold +0.053 ns at slow, -0.044 ns at fast in both modes at `pcs_tx_symbol[1]`; **not met**; no unannotated net |
| `tests/timing/flat.sh insertion` | clock insertion to every flop and memory of both levels against 5.1 ns | 4.42 ns slow, 2.90 ns typical, 2.05 ns fast (largest, flat); passes |
| `tests/timing/flat.sh skew` | clock skew between every bus station and the registers on both sides of it, and at the AFE, PCS and APB port registers, flat at slow and fast | stations -0.526 to +0.493 ns at slow, -0.235 to +0.153 ns at fast; AFE 0.163, PCS 0.162, APB 0.050 ns at slow (worst, flat) |
| `tests/timing/flat.sh budgets` | the top-side segment at every partition pin against the partition's budgets, in all four positions | every group keeps its maximum budget in all four positions (data ports 1.88 ns or more of 3.0 ns, reset 0.29 ns, `scan_en` in `shift` 1.51 ns); the scan input's minimum delay is missed by 0.096 ns at `u_pair_b` in `func` (runs P15, T12, with the budgets of commit 67d88e0; integration notes, Partition budgets) |
| `tests/timing/memory_clock.tcl` | the partition's memory clock lead against the flops' mean, and the delay cells before memory pins | lead 0.70 to 0.78 ns slow, 0.31 to 0.36 ns fast; 143 of 320 delay cells before memory pins (runs P15 and P16; P14 before its ECO: memories up to 0.51 ns late, 407 cells) |
| `tests/flow/top_floorplan_check.tcl` | partition row and order, channels, delay-line memories and port edges of the top | all items pass: channels 29.76 to 30.24 um and 37.8 um to the strip (run T12) |
| `tests/bus/run.sh cycles` | registers on every long bus between its end register and the partition register, in both final netlists, against the bus plan's table | pass: 9 buses in four positions (run T12) |
| `tests/bus/run.sh segments` | delay into and out of every bus station on sign-off's extraction at the slow corner | all 28 stations positive, tightest 0.47 ns (run T12) |
| `tests/bus/run.sh routes` | layers, repeaters and lengths of every long bus on the routed top | 64 legs measured (run T12) |
| `flow/scripts/utilization.tcl`, `flow/viterbo_rx/strip_utilization.tcl` | utilization of each level | partition 51.3% (runs P15, P16), strip 182,462 um2 of cells on 438,923 um2 of rows (41.6%) (run T12) |