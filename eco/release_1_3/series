# release 1.2, then the top's core-reset handshake and the partition's
# start-up restart of the FFE and DFE
signal_quality/bench.patch
signal_quality/rtl.patch
low_power/rtl.patch
core_reset/rtl.patch
start_up/model.patch
start_up/rtl.patch
