# cases of the release 1.2 gating bench
python3 tests/power/gating_cases.py
