# the except list of [frozen] is made by the change order's stage (make top-change)
include = ["signoff/gsdf_top.limits.toml", "signoff/gsdf_top_frozen.toml"]
design = "design.json"

# ctrl_clk is divided from core_clk outside, with coincident rising edges
related_clocks = [["core_clk", "ctrl_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/gsdf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsdf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the synthesis netlist of the 1.1 RTL, which the change order keeps; the layout patched by the
# change order (make top-change, the change order document)
[files]
synth = "build/gsdf_top/synth.v"
odb = "build/gsdf_top/change/final.odb"
gds = "build/gsdf_top/change/final.gds"

# The change order patches the signed-off layout of 1.1: it adds the scan enable tree's buffers
# and delay cells, and the ECO rounds, where its check needs them, size cells and add buffers.
# The cells of the start that an ECO round resized and its legalization moved are listed under
# except, in the file that the stage writes; the frozen check counts no filler
[frozen]
start = "build/gsdf_top/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "change order on the 1.1 layout (make top-change): cells that an ECO round resized and its legalization moved"

# the hardened partition, by its abstract and the partition run's layout
[[macro]]
name = "gsdf_part"
lef = "build/gsdf_top/abstract/gsdf_part.lef"
gds = "build/gsdf_part/final.gds"
lib = { slow = "build/gsdf_top/abstract/gsdf_part_slow.lib", typical = "build/gsdf_top/abstract/gsdf_part_typ.lib", fast = "build/gsdf_top/abstract/gsdf_part_fast.lib" }

# scan flops are swapped in and stitched by the flow after synthesis; the RTL's scan ports
# stand in for them, with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after synthesis, stitched by location after global placement"

# the control registers answer OKAY (0b00) or SLVERR (0b10) and nothing else, so bit 0
# of each response is always 0 (Graftonite-SDF interface, "Control registers")
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only; EXOKAY and DECERR are never returned"
