include = "signoff/rop_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rop_top/results/asap7/rop_top/base/1_synth.v"
odb = "build/rop_top/results/asap7/rop_top/base/6_final.odb"
gds = "build/rop_top/results/asap7/rop_top/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"
