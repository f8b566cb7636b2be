include = "signoff/oviedo_dss.limits.toml"
design = "design.json"

[files]
synth = "build/oviedo_dss/synth/1_2_yosys.v"
odb = "build/oviedo_dss/final/final.odb"
gds = "build/oviedo_dss/final/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name = "enable_without_reset"
patch = "tests/faults/enable_without_reset.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"
