# Swath beam processor sign-off

include = "signoff/swath_bp.limits.toml"
design = "design.json"

[vars]
build = "build"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[files]
synth = "$build/swath_bp/synth/swath_bp.v"
odb = "$build/swath_bp/final/swath_bp.def"
gds = "$build/swath_bp/final/swath_bp.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"
