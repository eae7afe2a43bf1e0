# Power of the ECO'd chip's top over the idle run's quiet window, for the
# idle power check; not a sign-off configuration
include = "signoff/wfec_eco2.toml"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
