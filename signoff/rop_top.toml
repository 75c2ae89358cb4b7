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

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["frag_data[155]", "frag_data[156]", "frag_data[157]"]
reason = "reserved bits of the fragment beat, kept on the port for a later format and never read"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]",
         "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts start on 128-byte boundaries and are four or eight beats long, so these address and length bits never change"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_sync_ring.stage1", "u_core_reset_sync_ring.stage2"]
reason = "the core reset asserts both of its synchronizers asynchronously and is released through two stages in each clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_ring_reset_sync_core.stage1", "u_ring_reset_sync_core.stage2"]
reason = "the ring reset asserts both of its synchronizers asynchronously and is released through two stages in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_fifo.read_gray", "u_register_ring.u_fifo.write_gray", "u_register_ring.u_fifo.write_binary[3]",
        "u_register_ring.u_status.done_gray", "u_register_ring.u_status.error_level", "u_register_ring.u_status.idle_level"]
reason = "Gray pointers of the ring FIFO and the Gray count of finished tiles cross in two-flop synchronizers, as do the idle and error levels; the top bit of the write pointer equals that of its Gray code, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_fifo.g_entry[*].entry"]
to = ["u_register_ring.u_core.popped"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it holds until the read pointer passes it"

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
