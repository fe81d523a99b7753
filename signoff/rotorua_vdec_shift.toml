include = "signoff/rotorua_vdec.toml"

# SHIFT-MODE POWER
# The bench's shift run with bursts of 3,600 test-clock edges, and power counted over the last 1,800 edges of the last
# burst. The 1,800 edges before the window are more than three times the longest scan chain, so the captured data has
# left every chain when the window opens and the window shifts only random data, as the scan shift simulation does.
# The bench fails if a chain's scan output does not repeat its scan input by then. The run ends after the bursts, which
# makes the test clock its clock.
[power]
mode = "shift"
workload = "test=shift +shift_edges=3600 +shift_window=1800 +shift_only"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
