# rx_pair release 1.3: release 1.2's partition with the start-up restart of
# the FFE and DFE
include = "signoff/rx_pair.limits.toml"
design = "designs/rx_pair_release_1_3.json"
patience = 4

# The final layout is the capture-clock delay round (eco5) after release
# 1.2's timing and clock slew rounds; the rounds' parasitics runs name their
# variant with -D.
[vars]
variant = "eco5"

[files]
synth = "build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/base/1_2_yosys.v"
odb = "build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/$variant/6_final.odb"
gds = "build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair/$variant/6_final.gds"

# release 1.1's final partition, whose outline, ports and pins the top's
# layout holds
[frozen]
start = "build/rx_pair/results/ihp-sg13g2/rx_pair/signal_quality/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition is placed, clocked and routed afresh, so only its outline, ports, pins and pin order carry over from release 1.1"

# workload power of release 1.1 was 117.0 mW
[[goal]]
figure = "power_mw"
max = 100.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's main deck alone, as at a release of over 10,000 cells; the
# extra rules ran for over 50 minutes on the partition.
[decks]
extra_rules = false

# modes, with release 1.1's budgets and release 1.2's output hold
[[mode]]
name = "func"
sdc = ["constraints/rx_pair.sdc", "constraints/rx_pair_eco.sdc", "constraints/rx_pair_low_power.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_pair.sdc", "constraints/rx_pair_eco.sdc", "constraints/rx_pair_low_power.sdc"]

# partition budget, one for all four positions and both modes
[[timing.port]]
name = "*"
input_ns = [0.2, 3.0]
output_ns = [-0.3, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# data inputs' minimum of release 1.1, which the top keeps at the fast
# corner where 0.2 ns left u_pair_d's samples 0.003 ns short
[[timing.port]]
name = ["smp_*", "tx_*", "fe_*", "cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.15, 3.0]

# With scan_en held at 0 in func, the scan inputs reach only the scan
# flops' SI pins and carry no data, so they take the shift minimum.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

# output hold that the top's registers need at the slow corner, with
# 0.020 ns to spare after the 1.2 tree's shift (release 1.1: -0.36 and
# -0.335 ns)
[[timing.port]]
name = "cfg_rdata*"
output_ns = [-0.39, 3.0]

[[timing.port]]
name = ["ted_*", "dec_*", "sts_*"]
output_ns = [-0.36, 3.0]

# scan chain ends at the scan shift rate
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan enable from the tester, timed in shift mode only
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports exist in the RTL with outputs tied low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "the top's synchronized core reset, asserted asynchronously and released through the partition's own two-flop synchronizer"

# crossings, shift mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so rst_n reaches every register directly; the tester holds it high while it shifts"

# power over the sustained traffic of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# release 1.2's white-box bench of the clock gates, memory ports and
# partition ports, for mutants and coverage; it needs the top's RTL around
# the partition
[[extra_bench]]
top = "viterbo_rx_gating_1_2_tb"
files = ["build/eco/release_1_3/rtl/top/apb_slave.sv", "build/eco/release_1_3/rtl/top/bus_station.sv", "build/eco/release_1_3/rtl/top/config_bus.sv", "build/eco/release_1_3/rtl/top/delay_line.sv", "build/eco/release_1_3/rtl/top/deskew.sv", "build/eco/release_1_3/rtl/top/register_block.sv", "build/eco/release_1_3/rtl/top/timing_detector.sv", "build/eco/release_1_3/rtl/top/tx_distribution.sv", "build/eco/release_1_3/rtl/top/viterbo_rx.sv", "build/eco/release_1_3/tb/test_channel.sv", "build/eco/release_1_3/tb/viterbo_rx_gating_1_2_tb.sv"]
plusargs = ["+test=gating_1_2"]

# restart of the FFE and DFE after a false lock, at the top's ports
[[extra_bench]]
top = "restart_tb"
files = ["build/eco/release_1_3/rtl/top/apb_slave.sv", "build/eco/release_1_3/rtl/top/bus_station.sv", "build/eco/release_1_3/rtl/top/config_bus.sv", "build/eco/release_1_3/rtl/top/delay_line.sv", "build/eco/release_1_3/rtl/top/deskew.sv", "build/eco/release_1_3/rtl/top/register_block.sv", "build/eco/release_1_3/rtl/top/timing_detector.sv", "build/eco/release_1_3/rtl/top/tx_distribution.sv", "build/eco/release_1_3/rtl/top/viterbo_rx.sv", "build/eco/release_1_3/tb/test_channel.sv", "tests/start_up/restart_tb.sv"]
plusargs = ["+test=restart"]
