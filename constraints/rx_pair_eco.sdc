# rx_pair release 1.1 budgets, read after rx_pair.sdc in both sign-off modes

# Scan chain inputs in func
# With scan_en held at 0 the scan inputs reach only the scan flops' SI pins,
# whose value is never captured, so their hold check in func carries no data.
# They take the minimum of shift mode, which times the same pins with data.
if {$mode eq "func"} {
    set_input_delay {*}$outside -min 0.0 $scan_inputs
}

# Output hold at the top
# At the slow corner the top's registers behind these outputs need them held
# up to 0.352 ns (config read data) and 0.326 ns (timing error, decisions and
# status) past the partition's mean clock arrival, beyond the 0.3 ns of the
# data outputs' budget. The partition's output flops hold them longer than
# that at every corner.
set_output_delay {*}$outside -min -0.36 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.335 [get_ports {ted_* dec_* sts_*}]
