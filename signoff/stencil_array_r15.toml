include = "signoff/stencil_array.limits.toml"
name = "stencil_array-r15"
design = "r15/design.json"
patience = 3

[vars]
run = "stencil_array_r15"
stage = "7_final"

[files]
synth = "build/$run/1_synth.v"
def = "build/$run/$stage.def"
gds = "build/$run/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/stencil_array_r12.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stencil_array.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["m0_axis_tdata[12]", "m0_axis_tdata[13]", "m0_axis_tdata[14]", "m0_axis_tdata[15]", "m0_axis_tuser[1]",
         "m1_axis_tdata[12]", "m1_axis_tdata[13]", "m1_axis_tdata[14]", "m1_axis_tdata[15]", "m1_axis_tuser[1]"]
reason = "the interface specification holds bits 15:12 of TDATA and bit 1 of TUSER at zero on every output beat"

# Release 1.5 is laid out anew in the outline of release 1.1: its ports, pins, pin order, outline and
# M9 supply straps must be those of the release 1.1 final layout, whose outline, pins, SRAM macros and
# M9 straps scripts/frozen_start.py kept in the start file (make frozen-start-check writes it again)
[frozen]
start = "signoff/release_1_1_frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 1.5 is pin-compatible with release 1.1: same outline, pins, pin order and M9 straps, on a new layout of the mended RTL with spare cells inside them"

# The grade's clock, and the drop per rail held to release 1.1's so that the parent's shares stand
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "ir_drop_pct"
max = 1.83

[power]
mode = "func"
# Under [power]: points on the M9 straps below each 16 um bump opening,
# 50 um apart for each rail, power bumps centred at 31.440 15.720 and
# ground bumps half a pitch off in x and y. Written by scripts/power_sources.py from the DEF.
sources.VDD = [
    ["M9", 37.960, 9.720],
    ["M9", 37.960, 13.720],
    ["M9", 37.960, 17.720],
    ["M9", 37.960, 21.720],
    ["M9", 30.760, 9.720],
    ["M9", 30.760, 13.720],
    ["M9", 30.760, 17.720],
    ["M9", 30.760, 21.720],
    ["M9", 23.560, 9.720],
    ["M9", 23.560, 13.720],
    ["M9", 23.560, 17.720],
    ["M9", 23.560, 21.720],
    ["M9", 88.360, 9.720],
    ["M9", 88.360, 13.720],
    ["M9", 88.360, 17.720],
    ["M9", 88.360, 21.720],
    ["M9", 81.160, 9.720],
    ["M9", 81.160, 13.720],
    ["M9", 81.160, 17.720],
    ["M9", 81.160, 21.720],
    ["M9", 73.960, 9.720],
    ["M9", 73.960, 13.720],
    ["M9", 73.960, 17.720],
    ["M9", 73.960, 21.720],
    ["M9", 138.760, 9.720],
    ["M9", 138.760, 13.720],
    ["M9", 138.760, 17.720],
    ["M9", 138.760, 21.720],
    ["M9", 131.560, 9.720],
    ["M9", 131.560, 13.720],
    ["M9", 131.560, 17.720],
    ["M9", 131.560, 21.720],
    ["M9", 124.360, 9.720],
    ["M9", 124.360, 13.720],
    ["M9", 124.360, 17.720],
    ["M9", 124.360, 21.720],
    ["M9", 189.160, 9.720],
    ["M9", 189.160, 13.720],
    ["M9", 189.160, 17.720],
    ["M9", 189.160, 21.720],
    ["M9", 181.960, 9.720],
    ["M9", 181.960, 13.720],
    ["M9", 181.960, 17.720],
    ["M9", 181.960, 21.720],
    ["M9", 174.760, 9.720],
    ["M9", 174.760, 13.720],
    ["M9", 174.760, 17.720],
    ["M9", 174.760, 21.720],
    ["M9", 232.360, 9.720],
    ["M9", 232.360, 13.720],
    ["M9", 232.360, 17.720],
    ["M9", 232.360, 21.720],
    ["M9", 225.160, 9.720],
    ["M9", 225.160, 13.720],
    ["M9", 225.160, 17.720],
    ["M9", 225.160, 21.720],
    ["M9", 282.760, 9.720],
    ["M9", 282.760, 13.720],
    ["M9", 282.760, 17.720],
    ["M9", 282.760, 21.720],
    ["M9", 275.560, 9.720],
    ["M9", 275.560, 13.720],
    ["M9", 275.560, 17.720],
    ["M9", 275.560, 21.720],
    ["M9", 333.160, 9.720],
    ["M9", 333.160, 13.720],
    ["M9", 333.160, 17.720],
    ["M9", 333.160, 21.720],
    ["M9", 325.960, 9.720],
    ["M9", 325.960, 13.720],
    ["M9", 325.960, 17.720],
    ["M9", 325.960, 21.720],
    ["M9", 37.960, 59.720],
    ["M9", 37.960, 63.720],
    ["M9", 37.960, 67.720],
    ["M9", 37.960, 71.720],
    ["M9", 30.760, 59.720],
    ["M9", 30.760, 63.720],
    ["M9", 30.760, 67.720],
    ["M9", 30.760, 71.720],
    ["M9", 23.560, 59.720],
    ["M9", 23.560, 63.720],
    ["M9", 23.560, 67.720],
    ["M9", 23.560, 71.720],
    ["M9", 88.360, 59.720],
    ["M9", 88.360, 63.720],
    ["M9", 88.360, 67.720],
    ["M9", 88.360, 71.720],
    ["M9", 81.160, 59.720],
    ["M9", 81.160, 63.720],
    ["M9", 81.160, 67.720],
    ["M9", 81.160, 71.720],
    ["M9", 73.960, 59.720],
    ["M9", 73.960, 63.720],
    ["M9", 73.960, 67.720],
    ["M9", 73.960, 71.720],
    ["M9", 138.760, 59.720],
    ["M9", 138.760, 63.720],
    ["M9", 138.760, 67.720],
    ["M9", 138.760, 71.720],
    ["M9", 131.560, 59.720],
    ["M9", 131.560, 63.720],
    ["M9", 131.560, 67.720],
    ["M9", 131.560, 71.720],
    ["M9", 124.360, 59.720],
    ["M9", 124.360, 63.720],
    ["M9", 124.360, 67.720],
    ["M9", 124.360, 71.720],
    ["M9", 189.160, 59.720],
    ["M9", 189.160, 63.720],
    ["M9", 189.160, 67.720],
    ["M9", 189.160, 71.720],
    ["M9", 181.960, 59.720],
    ["M9", 181.960, 63.720],
    ["M9", 181.960, 67.720],
    ["M9", 181.960, 71.720],
    ["M9", 174.760, 59.720],
    ["M9", 174.760, 63.720],
    ["M9", 174.760, 67.720],
    ["M9", 174.760, 71.720],
    ["M9", 232.360, 59.720],
    ["M9", 232.360, 63.720],
    ["M9", 232.360, 67.720],
    ["M9", 232.360, 71.720],
    ["M9", 225.160, 59.720],
    ["M9", 225.160, 63.720],
    ["M9", 225.160, 67.720],
    ["M9", 225.160, 71.720],
    ["M9", 282.760, 59.720],
    ["M9", 282.760, 63.720],
    ["M9", 282.760, 67.720],
    ["M9", 282.760, 71.720],
    ["M9", 275.560, 59.720],
    ["M9", 275.560, 63.720],
    ["M9", 275.560, 67.720],
    ["M9", 275.560, 71.720],
    ["M9", 333.160, 59.720],
    ["M9", 333.160, 63.720],
    ["M9", 333.160, 67.720],
    ["M9", 333.160, 71.720],
    ["M9", 325.960, 59.720],
    ["M9", 325.960, 63.720],
    ["M9", 325.960, 67.720],
    ["M9", 325.960, 71.720],
    ["M9", 37.960, 109.720],
    ["M9", 37.960, 113.720],
    ["M9", 37.960, 117.720],
    ["M9", 37.960, 121.720],
    ["M9", 30.760, 109.720],
    ["M9", 30.760, 113.720],
    ["M9", 30.760, 117.720],
    ["M9", 30.760, 121.720],
    ["M9", 23.560, 109.720],
    ["M9", 23.560, 113.720],
    ["M9", 23.560, 117.720],
    ["M9", 23.560, 121.720],
    ["M9", 88.360, 109.720],
    ["M9", 88.360, 113.720],
    ["M9", 88.360, 117.720],
    ["M9", 88.360, 121.720],
    ["M9", 81.160, 109.720],
    ["M9", 81.160, 113.720],
    ["M9", 81.160, 117.720],
    ["M9", 81.160, 121.720],
    ["M9", 73.960, 109.720],
    ["M9", 73.960, 113.720],
    ["M9", 73.960, 117.720],
    ["M9", 73.960, 121.720],
    ["M9", 138.760, 109.720],
    ["M9", 138.760, 113.720],
    ["M9", 138.760, 117.720],
    ["M9", 138.760, 121.720],
    ["M9", 131.560, 109.720],
    ["M9", 131.560, 113.720],
    ["M9", 131.560, 117.720],
    ["M9", 131.560, 121.720],
    ["M9", 124.360, 109.720],
    ["M9", 124.360, 113.720],
    ["M9", 124.360, 117.720],
    ["M9", 124.360, 121.720],
    ["M9", 189.160, 109.720],
    ["M9", 189.160, 113.720],
    ["M9", 189.160, 117.720],
    ["M9", 189.160, 121.720],
    ["M9", 181.960, 109.720],
    ["M9", 181.960, 113.720],
    ["M9", 181.960, 117.720],
    ["M9", 181.960, 121.720],
    ["M9", 174.760, 109.720],
    ["M9", 174.760, 113.720],
    ["M9", 174.760, 117.720],
    ["M9", 174.760, 121.720],
    ["M9", 37.960, 159.720],
    ["M9", 37.960, 163.720],
    ["M9", 37.960, 167.720],
    ["M9", 37.960, 171.720],
    ["M9", 30.760, 159.720],
    ["M9", 30.760, 163.720],
    ["M9", 30.760, 167.720],
    ["M9", 30.760, 171.720],
    ["M9", 23.560, 159.720],
    ["M9", 23.560, 163.720],
    ["M9", 23.560, 167.720],
    ["M9", 23.560, 171.720],
    ["M9", 88.360, 159.720],
    ["M9", 88.360, 163.720],
    ["M9", 88.360, 167.720],
    ["M9", 88.360, 171.720],
    ["M9", 81.160, 159.720],
    ["M9", 81.160, 163.720],
    ["M9", 81.160, 167.720],
    ["M9", 81.160, 171.720],
    ["M9", 73.960, 159.720],
    ["M9", 73.960, 163.720],
    ["M9", 73.960, 167.720],
    ["M9", 73.960, 171.720],
    ["M9", 138.760, 159.720],
    ["M9", 138.760, 163.720],
    ["M9", 138.760, 167.720],
    ["M9", 138.760, 171.720],
    ["M9", 131.560, 159.720],
    ["M9", 131.560, 163.720],
    ["M9", 131.560, 167.720],
    ["M9", 131.560, 171.720],
    ["M9", 124.360, 159.720],
    ["M9", 124.360, 163.720],
    ["M9", 124.360, 167.720],
    ["M9", 124.360, 171.720],
    ["M9", 189.160, 159.720],
    ["M9", 189.160, 163.720],
    ["M9", 189.160, 167.720],
    ["M9", 189.160, 171.720],
    ["M9", 181.960, 159.720],
    ["M9", 181.960, 163.720],
    ["M9", 181.960, 167.720],
    ["M9", 181.960, 171.720],
    ["M9", 174.760, 159.720],
    ["M9", 174.760, 163.720],
    ["M9", 174.760, 167.720],
    ["M9", 174.760, 171.720],
]
sources.VSS = [
    ["M9", 58.100, 34.720],
    ["M9", 58.100, 38.720],
    ["M9", 58.100, 42.720],
    ["M9", 58.100, 46.720],
    ["M9", 50.900, 34.720],
    ["M9", 50.900, 38.720],
    ["M9", 50.900, 42.720],
    ["M9", 50.900, 46.720],
    ["M9", 108.500, 34.720],
    ["M9", 108.500, 38.720],
    ["M9", 108.500, 42.720],
    ["M9", 108.500, 46.720],
    ["M9", 101.300, 34.720],
    ["M9", 101.300, 38.720],
    ["M9", 101.300, 42.720],
    ["M9", 101.300, 46.720],
    ["M9", 158.900, 34.720],
    ["M9", 158.900, 38.720],
    ["M9", 158.900, 42.720],
    ["M9", 158.900, 46.720],
    ["M9", 151.700, 34.720],
    ["M9", 151.700, 38.720],
    ["M9", 151.700, 42.720],
    ["M9", 151.700, 46.720],
    ["M9", 209.300, 34.720],
    ["M9", 209.300, 38.720],
    ["M9", 209.300, 42.720],
    ["M9", 209.300, 46.720],
    ["M9", 202.100, 34.720],
    ["M9", 202.100, 38.720],
    ["M9", 202.100, 42.720],
    ["M9", 202.100, 46.720],
    ["M9", 259.700, 34.720],
    ["M9", 259.700, 38.720],
    ["M9", 259.700, 42.720],
    ["M9", 259.700, 46.720],
    ["M9", 252.500, 34.720],
    ["M9", 252.500, 38.720],
    ["M9", 252.500, 42.720],
    ["M9", 252.500, 46.720],
    ["M9", 310.100, 34.720],
    ["M9", 310.100, 38.720],
    ["M9", 310.100, 42.720],
    ["M9", 310.100, 46.720],
    ["M9", 302.900, 34.720],
    ["M9", 302.900, 38.720],
    ["M9", 302.900, 42.720],
    ["M9", 302.900, 46.720],
    ["M9", 58.100, 84.720],
    ["M9", 58.100, 88.720],
    ["M9", 58.100, 92.720],
    ["M9", 58.100, 96.720],
    ["M9", 50.900, 84.720],
    ["M9", 50.900, 88.720],
    ["M9", 50.900, 92.720],
    ["M9", 50.900, 96.720],
    ["M9", 108.500, 84.720],
    ["M9", 108.500, 88.720],
    ["M9", 108.500, 92.720],
    ["M9", 108.500, 96.720],
    ["M9", 101.300, 84.720],
    ["M9", 101.300, 88.720],
    ["M9", 101.300, 92.720],
    ["M9", 101.300, 96.720],
    ["M9", 158.900, 84.720],
    ["M9", 158.900, 88.720],
    ["M9", 158.900, 92.720],
    ["M9", 158.900, 96.720],
    ["M9", 151.700, 84.720],
    ["M9", 151.700, 88.720],
    ["M9", 151.700, 92.720],
    ["M9", 151.700, 96.720],
    ["M9", 209.300, 84.720],
    ["M9", 209.300, 88.720],
    ["M9", 209.300, 92.720],
    ["M9", 209.300, 96.720],
    ["M9", 202.100, 84.720],
    ["M9", 202.100, 88.720],
    ["M9", 202.100, 92.720],
    ["M9", 202.100, 96.720],
    ["M9", 259.700, 84.720],
    ["M9", 259.700, 88.720],
    ["M9", 259.700, 92.720],
    ["M9", 259.700, 96.720],
    ["M9", 252.500, 84.720],
    ["M9", 252.500, 88.720],
    ["M9", 252.500, 92.720],
    ["M9", 252.500, 96.720],
    ["M9", 310.100, 84.720],
    ["M9", 310.100, 88.720],
    ["M9", 310.100, 92.720],
    ["M9", 310.100, 96.720],
    ["M9", 302.900, 84.720],
    ["M9", 302.900, 88.720],
    ["M9", 302.900, 92.720],
    ["M9", 302.900, 96.720],
    ["M9", 58.100, 134.720],
    ["M9", 58.100, 138.720],
    ["M9", 58.100, 142.720],
    ["M9", 58.100, 146.720],
    ["M9", 50.900, 134.720],
    ["M9", 50.900, 138.720],
    ["M9", 50.900, 142.720],
    ["M9", 50.900, 146.720],
    ["M9", 108.500, 134.720],
    ["M9", 108.500, 138.720],
    ["M9", 108.500, 142.720],
    ["M9", 108.500, 146.720],
    ["M9", 101.300, 134.720],
    ["M9", 101.300, 138.720],
    ["M9", 101.300, 142.720],
    ["M9", 101.300, 146.720],
    ["M9", 158.900, 134.720],
    ["M9", 158.900, 138.720],
    ["M9", 158.900, 142.720],
    ["M9", 158.900, 146.720],
    ["M9", 151.700, 134.720],
    ["M9", 151.700, 138.720],
    ["M9", 151.700, 142.720],
    ["M9", 151.700, 146.720],
    ["M9", 209.300, 134.720],
    ["M9", 209.300, 138.720],
    ["M9", 209.300, 142.720],
    ["M9", 209.300, 146.720],
    ["M9", 202.100, 134.720],
    ["M9", 202.100, 138.720],
    ["M9", 202.100, 142.720],
    ["M9", 202.100, 146.720],
]
