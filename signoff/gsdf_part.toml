include = "signoff/gsdf_part.limits.toml"
design = "designs/gsdf_part.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[files]
synth = "build/gsdf_part/synth.v"
odb = "build/gsdf_part/final.odb"
gds = "build/gsdf_part/final.gds"
