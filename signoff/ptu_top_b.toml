include = "signoff/ptu_top.limits.toml"
design = "designs/ptu_top_b.json"

# the changed partition's views, for the partition's B stepping in all eight places
[vars]
partviews = "build/ptu_part_b/abstract"

[files]
synth = "build/ptu_top_b/synth/synth.v"
def = "build/ptu_top_b/final.def"
gds = "build/ptu_top_b/final.gds"

# the constraints' fanout limit, which the electrical check then holds every net to
[timing]
max_fanout = 64

[[mode]]
name = "func"
sdc = ["constraints/ptu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_top_shift.sdc"]

[[macro]]
name = "ptu_part"
lef = "$partviews/ptu_part.lef"
gds = "build/ptu_part_b/final.gds"
report = "build/signoff/ptu_part_b/report.json"
lib = { slow = "$partviews/ptu_part_slow.lib", typical = "$partviews/ptu_part_typical.lib", fast = "$partviews/ptu_part_fast.lib" }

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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, and the interface specification has bits 1 and 0 ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous reset pin, taken only by the set and clear pins of its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "asynchronous reset pin, taken only by the set and clear pins of its two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset*u_second*"]
reason = "asynchronous stage of the register reset, which withdraws the commit request at the input of the core's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*request*"]
reason = "commit request, a level held until the acknowledge returns and withdrawn by the register reset's asynchronous stage, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_layer_ctl*commit_ack*"]
reason = "commit acknowledge, a level held until the request falls, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs*in_scale*", "u_regs*out_scale*", "u_regs*epsilon*", "u_regs*tiles*", "u_regs*reuse*"]
reason = "staged values, which the register block holds still from the commit request until the acknowledge returns, captured by a clock gate that the synchronized request enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_layer_ctl*active*", "u_layer_ctl*pending*", "u_wt_dist*loaded*", "u_wt_dist*wt_err*", "u_in_seq*order_err*"]
reason = "STATUS levels, each read on its own, into two-flop synchronizers on cfg_clk"

# The metal-only change holds the flag in the spare flop that it takes on
# core_clk, named first among the flops in the change's summary
# (build/ptu_top_b/eco_summary.txt), and synchronizes it in two spare flops on
# cfg_clk. The name follows the A top's placement and changes with it: on the
# outline of release 1.1 the change takes spare_76_f0 (and spare_7_f0 and
# spare_7_f1 for the synchronizer), and with the layouts of the fanout limit
# it took spare_78_f1, whose old name the crossing check failed as an unlisted
# crossing.
[[crossing]]
scheme = "synchroniser"
from = ["spare_76_f0"]
reason = "STATUS bit 5, the sticky saturation flag, a level read on its own, into a two-flop synchronizer on cfg_clk"

# a metal-only change of the A stepping's routed top
[frozen]
start = "build/ptu_top/final.def"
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
