include = "signoff/inr_slice.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# sustained full-load BF16, from the first accepted beat to the last
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
