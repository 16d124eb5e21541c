include = "signoff/ptu_top.limits.toml"
design = "designs/ptu_top.json"

[files]
synth = "build/ptu_top/synth.v"
def = "build/ptu_top/final.def"
gds = "build/ptu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptu_top_shift.sdc"]

[[macro]]
name = "ptu_part"
lef = "build/ptu_part/ptu_part.lef"
gds = "build/ptu_part/final.gds"
lib = { slow = "build/ptu_part/ptu_part_slow.lib", typical = "build/ptu_part/ptu_part_typical.lib", fast = "build/ptu_part/ptu_part_fast.lib" }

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
