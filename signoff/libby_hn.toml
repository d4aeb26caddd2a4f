include = "signoff/libby_hn.limits.toml"
design = "designs/libby_hn.json"

[vars]
build = "build"

[files]
synth = "$build/libby_hn/synth.v"
odb = "$build/libby_hn/final.odb"
gds = "$build/libby_hn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/libby_hn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/libby_hn/shift.sdc"]

# partitions
[[macro]]
name = "hn_tag_slice"
lef = "$build/hn_tag_slice/views/hn_tag_slice.lef"
gds = "$build/hn_tag_slice/final.gds"
lib = { slow = "$build/hn_tag_slice/views/hn_tag_slice_slow.lib", typical = "$build/hn_tag_slice/views/hn_tag_slice_typical.lib", fast = "$build/hn_tag_slice/views/hn_tag_slice_fast.lib" }

[[macro]]
name = "hn_xfer"
lef = "$build/hn_xfer/views/hn_xfer.lef"
gds = "$build/hn_xfer/final.gds"
lib = { slow = "$build/hn_xfer/views/hn_xfer_slow.lib", typical = "$build/hn_xfer/views/hn_xfer_typical.lib", fast = "$build/hn_xfer/views/hn_xfer_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's two chains after global placement"
