# rx_pair partition constraints

# Sign-off passes the mode in SIGNOFF_MODE (func or shift). The flow leaves it
# unset, runs on the functional clock and leaves scan_en and scan_mode free, so
# that the shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "rx_pair.sdc: unknown mode $mode"
}

# Symbol clock
set period 7.5
if {$mode eq "shift"} {
    set period 40.0
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Mode pins
if {$mode eq "func"} {
    # Functional mode: scan shift off, reset synchronizer in use
    set_case_analysis 0 [get_ports scan_mode]
    # The timing views leave scan_en free, so that they carry its arcs for
    # the top's shift mode.
    if {![info exists ::scan_enable_free]} {
        set_case_analysis 0 [get_ports scan_en]
    }
} elseif {$mode eq "shift"} {
    # Shift mode: reset synchronizer bypassed. scan_en stays a timed input,
    # below.
    set_case_analysis 1 [get_ports scan_mode]
}

# Flow slew limit
# The Liberty limit of 2.5 ns let placement repair leave 1 ns slews on the
# config address fanout, which setup repair after the tree could not recover.
# The flow works to a tighter limit, and sign-off holds the Liberty's.
if {$mode eq "flow"} {
    set_max_transition 0.6 [current_design]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours are on-chip blocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
set sign_off_command [auto_execok signoff]
if {$sign_off_command eq ""} {
  error "rx_pair.sdc: the signoff command is not on PATH"
}
set sign_off_program [file dirname [file normalize [file join $sign_off_command ___]]]
source [file join [file dirname [file dirname $sign_off_program]] sdc.tcl]
set outside [at_mean_arrival core_clk]

# Partition budget: 4.5 ns of the period inside, 3.0 ns at the top
set data_inputs [get_ports -filter "direction == input" {smp_* tx_* fe_* cfg_*}]
set data_outputs [get_ports -filter "direction == output" {cfg_* ted_* dec_* sts_*}]
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.2 $data_inputs
set_output_delay {*}$outside -max 3.0 $data_outputs
set_output_delay {*}$outside -min -0.3 $data_outputs

# Reset
# An arrival on rst_n lets the bound below apply to it.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous, so its delay from the pin is bounded instead of
# being timed against the clock. In functional mode it reaches only the reset
# synchronizer, within the partition's share of a period. With scan_mode set
# it reaches every reset pin and clock-gate enable through the bypass, and the
# tester moves it at the shift rate, so there the bound is a quarter of the
# shift period. The flow leaves scan_mode free and takes the looser bound.
# The functional bound leaves the top 4.5 ns of the period from its own
# reset synchronizer to this pin, of which the widest partition position
# needs 4.21 ns in flat timing (run T12, Partition budgets in the
# integration notes); at 4.5 ns here it needed 1.21 ns more than it had.
set reset_bound 3.0
if {$mode ne "func"} {
    set reset_bound 10.0
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# Reset assertion has no hold requirement against the clock.
set_false_path -hold -from [get_ports rst_n]

# Scan chain ends
# The budgets leave the top what its scan ports and their wiring to the
# four positions need. In shift mode the top takes 10 ns at its own ports
# and up to 2.5 ns more to the partition pins (flat timing of run T12), so
# the chain ends and scan_en take 14 ns of the 40 ns shift period here. In
# functional mode the chain ends take 4.0 ns, where the top needs up to
# 3.36 ns; the flow places and repairs the partition against 3.0 ns there,
# and every chain end of run P15 keeps more than 1.4 ns at 4.0 ns.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 14.0 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 14.0 $scan_outputs
    # The top's station beside the pins keeps the partition's hold margin
    # in shift mode too.
    set_output_delay {*}$outside -min -0.3 $scan_outputs
    # The tester moves scan_en between shift and capture, and it reaches
    # every scan flop and clock-gate test input.
    set_input_delay {*}$outside -max 14.0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
} else {
    # The scan multiplexer sits inside each flop, so the chain ends stay timed
    # paths with scan_en low. They take a budget like any data port rather
    # than a false path, which would leave them unconstrained.
    set scan_budget 4.0
    if {$mode eq "flow"} {
        set scan_budget 3.0
    }
    set_input_delay {*}$outside -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -min 0.2 $scan_inputs
    set_output_delay {*}$outside -max $scan_budget $scan_outputs
    set_output_delay {*}$outside -min -0.3 $scan_outputs
}
