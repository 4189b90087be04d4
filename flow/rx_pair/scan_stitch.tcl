# Scan chains stitched by location

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}

# The RTL ties scan_out low until the chains exist. Drop the tie cells so
# that each port is free for its chain's last flop.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $inst
        }
    }
}

report_dft_plan
execute_dft_plan

# Scan enable tree
source [file join [file dirname [info script]] .. scripts scan_enable_tree.tcl]
