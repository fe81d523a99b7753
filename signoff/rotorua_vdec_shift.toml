include = "signoff/rotorua_vdec.toml"

# SHIFT-MODE POWER
# The bench's shift run with bursts of 1,800 test-clock edges, more than three times the longest scan chain, so that
# the last burst moves random data through every scan flip-flop as the scan shift simulation does. The run ends after
# the bursts, which makes the test clock its clock, and power is counted over the last burst's shift edges.
[power]
mode = "shift"
workload = "test=shift +shift_edges=1800 +shift_only"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
