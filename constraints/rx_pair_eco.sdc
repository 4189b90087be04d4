# rx_pair release 1.1 budgets, read after rx_pair.sdc in both sign-off modes

# Scan chain inputs in func
# With scan_en held at 0 the scan inputs reach only the scan flops' SI pins,
# whose value is never captured, so their hold check in func carries no data.
# They take the minimum of shift mode, which times the same pins with data.
if {$mode eq "func"} {
    set_input_delay {*}$outside -min 0.0 $scan_inputs
}

# Data input hold
# With the signal quality unit's flops on the register tree, the partition's
# mean clock arrival at the fast corner moved later by a few picoseconds, and
# the top's earliest sample at u_pair_d came 0.197 ns after it, 0.003 ns
# inside the 0.2 ns of release 1.0 (run R4). The partition's input
# registers hold these inputs with 0.21 ns or more to spare at 0.2 ns, so
# the budget asks the top for 0.15 ns.
set_input_delay {*}$outside -min 0.15 $data_inputs

# Output hold at the top
# At the slow corner the top's registers behind these outputs need them held
# up to 0.352 ns (config read data) and 0.326 ns (timing error, decisions and
# status) past the partition's mean clock arrival, beyond the 0.3 ns of the
# data outputs' budget. The partition's output flops hold them longer than
# that at every corner.
set_output_delay {*}$outside -min -0.36 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.335 [get_ports {ted_* dec_* sts_*}]
