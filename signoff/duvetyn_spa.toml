# duvetyn-spa sign-off configuration

include = ["signoff/duvetyn_spa.limits.toml", "signoff/coverage.toml", "signoff/crossings.toml"]
design = "design.json"
# The timing audits of a mode at SS took about an hour each on route 7, and
# one ran past the default allowance with the machine fully loaded.
patience = 6

[files]
synth = "build/synth/duvetyn_spa.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# modes, main mode first
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# table memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and scan_mode low"

# hand-off views
[[rebuilt]]
committed = "views/duvetyn_spa.lef"
built = "build/views/duvetyn_spa.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/duvetyn_spa_pins.csv"
built = "build/views/duvetyn_spa_pins.csv"
