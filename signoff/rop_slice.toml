include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/results/asap7/rop_slice/base/1_synth.v"
odb = "build/rop_slice/results/asap7/rop_slice/base/6_final.odb"
gds = "build/rop_slice/results/asap7/rop_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"
