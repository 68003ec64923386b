# Sign-off configuration of the flat block ldc
include = "signoff/ldc.limits.toml"
design = "design.json"

[files]
synth = "build/ldc/1_synth.v"
odb = "build/ldc/6_final.odb"
gds = "build/ldc/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ldc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldc_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the inferred clock gates take scan_en on their test enable in synthesis"

# Power from the sustained workload, over its active video
[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"
