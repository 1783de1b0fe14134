# Muroran-FOA hard macro: implementation settings
include = ["signoff/foa.limits.toml", "signoff/foa_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/foa/1_synth.v"
def = "build/foa/final.def"
gds = "build/foa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foa_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the kit's extra rules run on one core for over an hour at this size, and a
# release leaves them out above 10,000 cells
[decks]
extra_rules = false
