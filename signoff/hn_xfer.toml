include = "signoff/hn_xfer.limits.toml"
design = "designs/hn_xfer.json"

[files]
synth = "build/hn_xfer/synth.v"
odb = "build/hn_xfer/final.odb"
gds = "build/hn_xfer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hn_xfer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_xfer/shift.sdc"]

# port budgets
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# in the rest of the design, for the bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after global placement"

# ports that the partition does not use
[[allow]]
what = "unread_input"
names = ["rd_flit[512]", "rd_flit[513]", "rd_flit[514]", "rd_flit[515]", "rd_flit[516]", "rd_flit[517]", "rd_flit[518]", "rd_flit[519]", "rd_flit[520]", "rd_flit[521]", "rd_flit[522]", "rd_flit[523]", "rd_flit[524]", "rd_flit[525]", "rd_flit[526]", "rd_flit[527]"]
reason = "the tag field of a line read from the L3 is ignored and replaced by the entry's tags (interface specification, L3 port)"

[[allow]]
what = "unread_input"
names = ["res_pass"]
reason = "the top answers CHECK hits with the slice's pass bit, and the tracker only frees their entries; a miss is compared again in the tracker from the fetched tags"

[[allow]]
what = "constant_output"
names = ["trk_op[1]"]
reason = "the tracker sends the slices only the fill and merge codes, 0 and 1, of the two-bit operation field, whose other codes are unused"
