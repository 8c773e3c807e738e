# Majuro-ADT sign-off configuration
include = "signoff/majuro_adt.limits.toml"
design = "design.json"
patience = 4

# The routed ECO stage writes its database and GDS as the flow variant eco,
# unchanged when nothing fails, so the layout is read from there.
[vars]
results = "build/flow/results/asap7/majuro_adt/eco"

[files]
synth = "build/flow/results/asap7/majuro_adt/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/majuro_adt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/majuro_adt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[power]
# the power run keeps ring_clk at its signed-off 20 ns for the whole run,
# where the bench runs load the configuration at 2.2 ns to save time
workload = "test=workload +ring_period_ns=20"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram_256x64 = 3.5

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched by location after global placement"

# clock crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.ack", "u_core_reset.hold_stage[1]"]
reason = "the ring request, the core's acknowledge and the core's reset state each cross through a two-flop adt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_word"]
to = ["u_config.command", "u_config.address", "u_config.cfg_wdata"]
reason = "the held command word stays stable while the request is high; the core takes it through u_gate_command, which the request synchroniser enables"

[[crossing]]
scheme = "qualified"
from = ["u_config.result_data", "u_config.result_status"]
to = ["u_ring.frame"]
reason = "the core's result and status stay stable while the acknowledge is high, and through a core reset, which keeps them, until the ring side has seen it, given the reset's minimum of 3 ring_clk cycles; the ring side loads them into its frame only after two samples of the acknowledge synchroniser with no core reset seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously into adt_reset_sync and released on clk; scan_mode bypasses it in test"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously into adt_reset_sync and released on ring_clk; scan_mode bypasses it in test"

# unused object bits
[[allow]]
what = "unread_input"
names = ["west_data[29]", "west_data[30]", "west_data[31]", "west_data[61]", "west_data[62]", "west_data[63]",
         "west_data[93]", "west_data[94]", "west_data[95]", "west_data[125]", "west_data[126]", "west_data[127]"]
reason = "bits 31:29 of each 32-bit object slot are unused by the interface and sent as 0, so the capture registers take only bits 28:0"
