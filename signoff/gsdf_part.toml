include = "signoff/gsdf_part.limits.toml"
design = "designs/gsdf_part.json"

[[mode]]
name = "func"
sdc = ["constraints/gsdf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsdf_part_shift.sdc"]

# M2 and M3 spacing at short edges (rules S.1 to S.6) over the whole die, by the project's own
# deck: the kit's deck leaves out such gaps, and the drc check runs it on some windows of a large
# die only
[decks]
own = ["flow/drc/whole_die.drc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# port budgets of the partition, counted from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[files]
synth = "build/gsdf_part/synth.v"
odb = "build/gsdf_part/final.odb"
gds = "build/gsdf_part/final.gds"

# rounding a 16-bit rotation entry to W_ROT = 10 bits adds 1 at bit 5 and keeps bits 15 to 6,
# so bits 4 to 0 of each of the nine entries are never read (specification, "Arithmetic", coefficient rounding)
[[allow]]
what = "unread_input"
names = ["op_pose[0]", "op_pose[1]", "op_pose[2]", "op_pose[3]", "op_pose[4]", "op_pose[16]",
  "op_pose[17]", "op_pose[18]", "op_pose[19]", "op_pose[20]", "op_pose[32]", "op_pose[33]",
  "op_pose[34]", "op_pose[35]", "op_pose[36]", "op_pose[48]", "op_pose[49]", "op_pose[50]",
  "op_pose[51]", "op_pose[52]", "op_pose[64]", "op_pose[65]", "op_pose[66]", "op_pose[67]",
  "op_pose[68]", "op_pose[80]", "op_pose[81]", "op_pose[82]", "op_pose[83]", "op_pose[84]",
  "op_pose[96]", "op_pose[97]", "op_pose[98]", "op_pose[99]", "op_pose[100]", "op_pose[112]",
  "op_pose[113]", "op_pose[114]", "op_pose[115]", "op_pose[116]", "op_pose[128]",
  "op_pose[129]", "op_pose[130]", "op_pose[131]", "op_pose[132]"]
reason = "the five bits of each rotation entry below the rounding point at W_ROT = 10"

# scan flops are swapped in and stitched by the flow after synthesis; the RTL's scan ports
# stand in for them, with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after synthesis, stitched by location after global placement"
