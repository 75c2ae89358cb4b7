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
# Bump points on the M9 straps, in rows 50 um apart with each rail on every second strap of its
# own. Generated from the floorplan database by flow/rop_top/bumps.tcl.
sources.VDD = [
  ["M9", 15.880, 36.240], ["M9", 15.880, 86.240], ["M9", 15.880, 136.240], ["M9", 15.880, 186.240],
  ["M9", 59.080, 36.240], ["M9", 59.080, 86.240], ["M9", 59.080, 136.240], ["M9", 59.080, 186.240],
  ["M9", 102.280, 36.240], ["M9", 102.280, 86.240], ["M9", 102.280, 136.240], ["M9", 102.280, 186.240],
  ["M9", 145.480, 36.240], ["M9", 145.480, 86.240], ["M9", 145.480, 136.240], ["M9", 145.480, 186.240],
  ["M9", 188.680, 36.240], ["M9", 188.680, 86.240], ["M9", 188.680, 136.240], ["M9", 188.680, 186.240],
  ["M9", 231.880, 36.240], ["M9", 231.880, 86.240], ["M9", 231.880, 136.240], ["M9", 231.880, 186.240],
  ["M9", 275.080, 36.240], ["M9", 275.080, 86.240], ["M9", 275.080, 136.240], ["M9", 275.080, 186.240],
  ["M9", 318.280, 36.240], ["M9", 318.280, 86.240], ["M9", 318.280, 136.240], ["M9", 318.280, 186.240],
  ["M9", 361.480, 36.240], ["M9", 361.480, 86.240], ["M9", 361.480, 136.240], ["M9", 361.480, 186.240],
  ["M9", 404.680, 36.240], ["M9", 404.680, 86.240], ["M9", 404.680, 136.240], ["M9", 404.680, 186.240],
  ["M9", 447.880, 36.240], ["M9", 447.880, 86.240], ["M9", 447.880, 136.240], ["M9", 447.880, 186.240],
  ["M9", 491.080, 36.240], ["M9", 491.080, 86.240], ["M9", 491.080, 136.240], ["M9", 491.080, 186.240],
  ["M9", 534.280, 36.240], ["M9", 534.280, 86.240], ["M9", 534.280, 136.240], ["M9", 534.280, 186.240],
]
sources.VSS = [
  ["M9", 5.080, 36.240], ["M9", 5.080, 86.240], ["M9", 5.080, 136.240], ["M9", 5.080, 186.240],
  ["M9", 48.280, 36.240], ["M9", 48.280, 86.240], ["M9", 48.280, 136.240], ["M9", 48.280, 186.240],
  ["M9", 91.480, 36.240], ["M9", 91.480, 86.240], ["M9", 91.480, 136.240], ["M9", 91.480, 186.240],
  ["M9", 134.680, 36.240], ["M9", 134.680, 86.240], ["M9", 134.680, 136.240], ["M9", 134.680, 186.240],
  ["M9", 177.880, 36.240], ["M9", 177.880, 86.240], ["M9", 177.880, 136.240], ["M9", 177.880, 186.240],
  ["M9", 221.080, 36.240], ["M9", 221.080, 86.240], ["M9", 221.080, 136.240], ["M9", 221.080, 186.240],
  ["M9", 264.280, 36.240], ["M9", 264.280, 86.240], ["M9", 264.280, 136.240], ["M9", 264.280, 186.240],
  ["M9", 307.480, 36.240], ["M9", 307.480, 86.240], ["M9", 307.480, 136.240], ["M9", 307.480, 186.240],
  ["M9", 350.680, 36.240], ["M9", 350.680, 86.240], ["M9", 350.680, 136.240], ["M9", 350.680, 186.240],
  ["M9", 393.880, 36.240], ["M9", 393.880, 86.240], ["M9", 393.880, 136.240], ["M9", 393.880, 186.240],
  ["M9", 437.080, 36.240], ["M9", 437.080, 86.240], ["M9", 437.080, 136.240], ["M9", 437.080, 186.240],
  ["M9", 480.280, 36.240], ["M9", 480.280, 86.240], ["M9", 480.280, 136.240], ["M9", 480.280, 186.240],
  ["M9", 523.480, 36.240], ["M9", 523.480, 86.240], ["M9", 523.480, 136.240], ["M9", 523.480, 186.240],
]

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
