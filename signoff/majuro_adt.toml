# Majuro-ADT sign-off configuration
include = "signoff/majuro_adt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/majuro_adt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/majuro_adt/base/6_final.odb"
gds = "build/flow/results/asap7/majuro_adt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/majuro_adt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/majuro_adt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x64 = 3.5

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched by location after global placement"
