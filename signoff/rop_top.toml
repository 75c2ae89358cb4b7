include = "signoff/rop_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rop_top/results/asap7/rop_top/base/1_2_yosys.v"
odb = "build/rop_top/results/asap7/rop_top/base/6_final.odb"
gds = "build/rop_top/results/asap7/rop_top/base/6_final.gds"

# Power over the sustained part of the workload, which the drop analysis also uses
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/rop_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

# Views of the routed slice, one corner a session
[[macro]]
name = "rop_slice"
lef = "build/rop_slice/abstract/rop_slice.lef"
gds = "build/rop_slice/results/asap7/rop_slice/base/6_final.gds"
lib = { slow = "build/rop_slice/abstract/rop_slice_ss.lib", typical = "build/rop_slice/abstract/rop_slice_tt.lib", fast = "build/rop_slice/abstract/rop_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"

# Scan ports in functional mode: the chains carry no data there, and the ports keep the budget
# of their clock's interface
[[timing.port]]
name = "scan_in[35]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out[35]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
