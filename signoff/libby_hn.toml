include = "signoff/libby_hn.limits.toml"
design = "designs/libby_hn.json"

# aclk is clk divided by two outside the block, with rising edges aligned, so the two are one domain.
related_clocks = [["clk", "aclk"]]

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

# power feed
# The chip's bumps sit over the top's M9 straps, one on every strap of its rail every 43.2 um, with the
# VSS bumps half a pitch north of the VDD bumps, seven rows of VDD and six of VSS on the 288.9 um die.
# Each bump is taken as one feed point at its centre.
[power]
sources.VDD = [
  ["M9", 13.08, 21.6], ["M9", 13.08, 64.8], ["M9", 13.08, 108.0], ["M9", 13.08, 151.2], ["M9", 13.08, 194.4], ["M9", 13.08, 237.6], ["M9", 13.08, 280.8],
  ["M9", 56.28, 21.6], ["M9", 56.28, 64.8], ["M9", 56.28, 108.0], ["M9", 56.28, 151.2], ["M9", 56.28, 194.4], ["M9", 56.28, 237.6], ["M9", 56.28, 280.8],
  ["M9", 99.48, 21.6], ["M9", 99.48, 64.8], ["M9", 99.48, 108.0], ["M9", 99.48, 151.2], ["M9", 99.48, 194.4], ["M9", 99.48, 237.6], ["M9", 99.48, 280.8],
  ["M9", 142.68, 21.6], ["M9", 142.68, 64.8], ["M9", 142.68, 108.0], ["M9", 142.68, 151.2], ["M9", 142.68, 194.4], ["M9", 142.68, 237.6], ["M9", 142.68, 280.8],
  ["M9", 185.88, 21.6], ["M9", 185.88, 64.8], ["M9", 185.88, 108.0], ["M9", 185.88, 151.2], ["M9", 185.88, 194.4], ["M9", 185.88, 237.6], ["M9", 185.88, 280.8],
  ["M9", 229.08, 21.6], ["M9", 229.08, 64.8], ["M9", 229.08, 108.0], ["M9", 229.08, 151.2], ["M9", 229.08, 194.4], ["M9", 229.08, 237.6], ["M9", 229.08, 280.8],
  ["M9", 272.28, 21.6], ["M9", 272.28, 64.8], ["M9", 272.28, 108.0], ["M9", 272.28, 151.2], ["M9", 272.28, 194.4], ["M9", 272.28, 237.6], ["M9", 272.28, 280.8],
  ["M9", 315.48, 21.6], ["M9", 315.48, 64.8], ["M9", 315.48, 108.0], ["M9", 315.48, 151.2], ["M9", 315.48, 194.4], ["M9", 315.48, 237.6], ["M9", 315.48, 280.8],
  ["M9", 358.68, 21.6], ["M9", 358.68, 64.8], ["M9", 358.68, 108.0], ["M9", 358.68, 151.2], ["M9", 358.68, 194.4], ["M9", 358.68, 237.6], ["M9", 358.68, 280.8],
  ["M9", 401.88, 21.6], ["M9", 401.88, 64.8], ["M9", 401.88, 108.0], ["M9", 401.88, 151.2], ["M9", 401.88, 194.4], ["M9", 401.88, 237.6], ["M9", 401.88, 280.8],
]
sources.VSS = [
  ["M9", 11.08, 43.2], ["M9", 11.08, 86.4], ["M9", 11.08, 129.6], ["M9", 11.08, 172.8], ["M9", 11.08, 216.0], ["M9", 11.08, 259.2],
  ["M9", 54.28, 43.2], ["M9", 54.28, 86.4], ["M9", 54.28, 129.6], ["M9", 54.28, 172.8], ["M9", 54.28, 216.0], ["M9", 54.28, 259.2],
  ["M9", 97.48, 43.2], ["M9", 97.48, 86.4], ["M9", 97.48, 129.6], ["M9", 97.48, 172.8], ["M9", 97.48, 216.0], ["M9", 97.48, 259.2],
  ["M9", 140.68, 43.2], ["M9", 140.68, 86.4], ["M9", 140.68, 129.6], ["M9", 140.68, 172.8], ["M9", 140.68, 216.0], ["M9", 140.68, 259.2],
  ["M9", 183.88, 43.2], ["M9", 183.88, 86.4], ["M9", 183.88, 129.6], ["M9", 183.88, 172.8], ["M9", 183.88, 216.0], ["M9", 183.88, 259.2],
  ["M9", 227.08, 43.2], ["M9", 227.08, 86.4], ["M9", 227.08, 129.6], ["M9", 227.08, 172.8], ["M9", 227.08, 216.0], ["M9", 227.08, 259.2],
  ["M9", 270.28, 43.2], ["M9", 270.28, 86.4], ["M9", 270.28, 129.6], ["M9", 270.28, 172.8], ["M9", 270.28, 216.0], ["M9", 270.28, 259.2],
  ["M9", 313.48, 43.2], ["M9", 313.48, 86.4], ["M9", 313.48, 129.6], ["M9", 313.48, 172.8], ["M9", 313.48, 216.0], ["M9", 313.48, 259.2],
  ["M9", 356.68, 43.2], ["M9", 356.68, 86.4], ["M9", 356.68, 129.6], ["M9", 356.68, 172.8], ["M9", 356.68, 216.0], ["M9", 356.68, 259.2],
  ["M9", 399.88, 43.2], ["M9", 399.88, 86.4], ["M9", 399.88, 129.6], ["M9", 399.88, 172.8], ["M9", 399.88, 216.0], ["M9", 399.88, 259.2],
]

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

# resets
# Each reset enters a two-stage synchroniser of its own domain, which is left out of the scan chains, and
# the logic behind it is reset synchronously.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip's reset of the clk domain, asynchronous to clk, taken by u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "the reset of the aclk domain, asynchronous to aclk, taken by u_areset_sync"

# ports that the control registers do not use
[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the control registers answer OKAY or SLVERR only, and both codes have a low bit of 0"

[[allow]]
what = "unread_input"
names = ["ctl_arprot", "ctl_awprot"]
reason = "the control registers treat every access alike, whatever its AXI4-Lite protection type"

# hn_xfer's constant trk_op[1] (the tracker sends only the codes 0 and 1) is stated to the slices by case
# analysis in the top's SDC, so no path crosses there; sign-off of top16 found the [[crossing]] that
# listed it matching nothing, and it was taken out.
