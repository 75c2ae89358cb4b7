include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/results/asap7/rop_slice/base/1_2_yosys.v"
odb = "build/rop_slice/results/asap7/rop_slice/base/6_final.odb"
gds = "build/rop_slice/results/asap7/rop_slice/base/6_final.gds"

# Power over the sustained part of the workload, which the drop analysis also uses
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

# Port budget of the slice, counted from the mean clock arrival at its registers. The entries are
# those that scripts/measure/budgets.tcl wrote as rop_slice_ports.toml with the generated budgets in
# constraints/rop_slice.sdc.

# Quad link
[[timing.port]]
name = ["q_valid", "q_data*"]
modes = ["func"]
input_ns = [-0.007, 0.478]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Credit
[[timing.port]]
name = "q_credit"
modes = ["func"]
output_ns = [-0.036, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Resolve link
# Inconsistent window: it leaves the slice -41.9 ps of hold slack (u_slice1, FF, r_data[4])
[[timing.port]]
name = ["r_valid", "r_data*"]
modes = ["func"]
output_ns = [-0.061, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Resolve ready
[[timing.port]]
name = "r_ready"
modes = ["func"]
input_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Reset
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.002, 0.401]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Busy
[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [-0.033, 0.454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Scan, func mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.002, 0.657]
output_ns = [-0.002, 0.657]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Other ports, first budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

# Shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["q_data[155]", "q_data[156]", "q_data[157]"]
reason = "reserved bits of the quad beat, carried on the link for a later format and never read"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
