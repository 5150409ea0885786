include = "signoff/ledger_mlpb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ledger_mlpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledger_mlpb_shift.sdc"]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[power]
mode = "func"
workload = "test=workload"

# the four-state reset check catches a control register without reset
[[fault]]
patch = "tests/faults/xcheck_link_up_reset.patch"
command = "scripts/xcheck_reset.sh"
says = "XCHECK FAIL"
