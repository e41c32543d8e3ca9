include = "signoff/gsdf_top.limits.toml"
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

# M2 and M3 spacing at short edges (rules S.1 to S.6) over the whole die, by the project's own
# deck: the kit's deck leaves out such gaps, and the drc check runs it on some windows of a large
# die only
[decks]
own = ["flow/drc/whole_die.drc"]

[files]
synth = "build/gsdf_top/synth.v"
odb = "build/gsdf_top/final.odb"
gds = "build/gsdf_top/final.gds"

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

# a credit counter of 5 bits loses 32 credits of a receiver 63 deep; the bench's credits run fails
[[fault]]
patch = "tests/cases/faults/credit_width.patch"
fails = "bench"
