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

# partition ports face top registers in the strips (the specification's partition budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# macro of the rest of the design, for the top-level bench
[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "constant_output"
names = ["cmd_drop"]
reason = "the segmenter sends one command per distinct code, every one for a kept key, so the drop flag of the command port is always 0; the port stays because the slice's command port has it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the same test ports; a partition has no reset synchronizer or test mux, so nothing inside reads test_mode, and its clock gates take scan_en as test enable"
