include = "signoff/gsdf_part.limits.toml"
design = "designs/gsdf_part.json"

[[mode]]
name = "func"
sdc = ["constraints/gsdf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsdf_part_shift.sdc"]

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
