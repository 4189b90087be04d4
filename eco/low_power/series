# release 1.1, then release 1.2 power recovery
signal_quality/bench.patch
signal_quality/rtl.patch
low_power/rtl.patch
