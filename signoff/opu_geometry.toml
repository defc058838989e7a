include = "signoff/opu_geometry.limits.toml"
design = "designs/opu_geometry.json"

[files]
synth = "build/opu_geometry/1_synth.v"
odb = "build/opu_geometry/6_final.odb"
gds = "build/opu_geometry/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/opu_geometry.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_geometry.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# macro of the rest of the design, for the top-level bench
[[macro]]
name = "fakeram_256x64"
