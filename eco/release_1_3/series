# release 1.2, then the changes of release 1.3
signal_quality/bench.patch
signal_quality/rtl.patch
low_power/rtl.patch
core_reset/rtl.patch
