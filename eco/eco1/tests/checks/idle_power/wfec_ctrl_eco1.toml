# Power of control after ECO 1 over the idle run's quiet window, for the
# idle power check of the ECO'd chip; not a sign-off configuration
include = "signoff/wfec_ctrl_eco1.toml"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
