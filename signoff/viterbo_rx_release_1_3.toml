# viterbo_rx release 1.3
include = "signoff/viterbo_rx.limits.toml"
design = "$design"
patience = 6

# The top's work folder and variant, and the 1.3 partition's results and
# sign-off run, as the release 1.3 rules write them (the partition's final
# variant is eco5). Another partition run is
# judged with -D pair=... and -D pair_signoff=..., and with a design file
# (-D design=...) that names the RTL tree it was built from, since levels
# compares the RTL that both runs read.
[vars]
work = "build/viterbo_rx"
variant = "release_1_3"
pair = "build/rx_pair_release_1_3/results/ihp-sg13g2/rx_pair"
pair_signoff = "build/signoff/rx_pair_release_1_3"
design = "designs/viterbo_rx_release_1_3.json"

[files]
synth = "$work/results/ihp-sg13g2/viterbo_rx/$variant/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/viterbo_rx/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/viterbo_rx/$variant/6_final.gds"

# The top's own logic changes in release 1.3, so only its ports and pins are
# held to release 1.0's routed top, through the DEF that the flow wrote with
# it. The outline is not kept, because sign-off takes a DEF's core from its
# rows, which cover only the strip (up to 283.5 um) against the floorplan
# core (up to 1,882.44 um).
[frozen]
start = "$work/results/ihp-sg13g2/viterbo_rx/eco/6_final.def"
keep = ["ports", "pins", "pin_order"]

# four partitions at 100 mW and 25 mW for the top's own logic
[[goal]]
figure = "power_mw"
max = 425.0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rx_pair"
lef = "$pair/views/rx_pair.lef"
gds = "$pair/eco5/6_final.gds"
report = "$pair_signoff/report.json"
lib = { slow = "$pair/views/rx_pair_slow.lib", fast = "$pair/views/rx_pair_fast.lib", typical = "$pair/views/rx_pair_typ.lib" }

# The kit's main deck alone, as at a release of over 10,000 cells; the
# extra rules ran for over 50 minutes on the partition.
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/viterbo_rx_release_1_3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viterbo_rx_release_1_3.sdc"]

# port electrical environment: on-chip neighbours, in both modes
[[timing.port]]
name = "afe_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan chain ends: a quarter of the period of their clock in either mode
[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 5.0]
modes = ["func"]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 5.0]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.875]
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.875]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]
modes = ["shift"]

# scan enable from the tester, timed in shift mode only
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 10.0]
modes = ["shift"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are inserted after synthesis; the ports exist in the RTL with the top's outputs tied low"

# structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "every register reads 0 in these bits, and only IDENTIFICATION has bits above 15"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 16 bits wide and word aligned; a transfer starts in its setup phase on apb_psel, where APB3 fixes apb_penable"

# crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_apb_slave.u_core_release_sync.first_stage", "u_apb_slave.u_core_release_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_apb_slave.core_reset_flag"]
modes = ["func"]
reason = "the core reset sets the APB side's core-reset flag asynchronously; the flag is read only through u_flag_sync in the APB domain and through the core's synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously, released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.core_reset_flag", "u_apb_slave.request", "u_register_block.acknowledge"]
reason = "the request, acknowledge and core-reset flag of the APB handshake, each a level held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.core_ready"]
reason = "the core's ready level, which rises once the core has left its reset and seen the request low and falls only with a core reset; its synchronizer is held in reset until u_core_release_sync has seen the release, so a level from before the reset never clears the flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.rearm_request", "u_register_block.rearm_done"]
reason = "the rearm toggle that the APB side sends after an APB reset and the core returns once it is idle with the request seen low, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_data", "u_apb_slave.request_write"]
reason = "loaded in the APB domain at the edge at which the request rises and held until the acknowledge is seen, and taken in the core domain only once the synchronized request is high; after an APB reset the request rises only once the core has returned the rearm toggle, so the core no longer copies the access that the reset cut"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.read_data"]
reason = "written only when the core performs an access and not cleared by a core reset, so it holds from the acknowledge's rise until the APB side has taken it and dropped the request; taken in the APB domain only once the synchronized acknowledge is high"

# crossings, shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so both resets reach their registers directly; the tester holds them high while it shifts"

# power over the sustained traffic of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# release 1.2's white-box bench of the clock gates and memory ports
[[extra_bench]]
top = "viterbo_rx_gating_1_2_tb"
files = ["build/eco/release_1_3/tb/test_channel.sv", "build/eco/release_1_3/tb/viterbo_rx_gating_1_2_tb.sv"]
plusargs = ["+test=gating_1_2"]

# APB reset across an access at several core_clk periods, with an idle bus
# that addresses a writable register
[[extra_bench]]
top = "apb_reset_tb"
files = ["tests/core_reset/apb_reset_tb.sv"]
plusargs = ["+test=apb_reset"]
