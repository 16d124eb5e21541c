include = "signoff/ptu_part.limits.toml"
design = "designs/ptu_part_b.json"

[files]
synth = "build/ptu_part_b/synth/synth.v"
def = "build/ptu_part_b/final.def"
gds = "build/ptu_part_b/final.gds"

# the constraints' fanout limit, which the electrical check then holds every net to
[timing]
max_fanout = 64

[[mode]]
name = "func"
sdc = ["constraints/ptu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_part_shift.sdc"]

# partition port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# a metal-only change of the A stepping's routed partition
[frozen]
start = "build/ptu_part/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the partition alone, with ctl_first raised in mid-count, against the B stepping's partial sums
[[extra_bench]]
top = "ptu_part_tb"
files = ["build/stepping_b/tests/part/ptu_part_tb.sv"]
plusargs = ["+case=tests/cases/layer_sfirst +results=tests/cases_b/layer_sfirst"]
