include = "signoff/opu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/opu_top/1_synth.v"
odb = "build/opu_top/6_final.odb"
gds = "build/opu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/opu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "opu_slice"
lef = "build/opu_slice/views/opu_slice.lef"
gds = "build/opu_slice/6_final.gds"
lib = { slow = "build/opu_slice/views/opu_slice_SS.lib", typical = "build/opu_slice/views/opu_slice_TT.lib", fast = "build/opu_slice/views/opu_slice_FF.lib" }

[[macro]]
name = "opu_geometry"
lef = "build/opu_geometry/views/opu_geometry.lef"
gds = "build/opu_geometry/6_final.gds"
lib = { slow = "build/opu_geometry/views/opu_geometry_SS.lib", typical = "build/opu_geometry/views/opu_geometry_TT.lib", fast = "build/opu_geometry/views/opu_geometry_FF.lib" }

# clocks and resets take the same driver as the data pins
[[timing.port]]
name = ["clk", "csr_clk", "rst_n", "csr_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# scan ports, at half the functional output budget in func and a fifth of the shift period in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the stream and register port budgets also hold in shift mode
[[timing.port]]
name = ["s_vox_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["m_feat_*", "m_geo_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr*", "csr_wdata*", "csr_ack", "csr_rdata*"]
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through opu_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["request_level_reg", "acknowledge_level_reg"]
reason = "the register port's request level (csr_clk to clk) and acknowledge level (clk to csr_clk), each through opu_sync2"

[[crossing]]
scheme = "qualified"
from = ["access_write_reg", "access_wdata[*]_reg", "access_addr[*]_reg"]
reason = "access held in the csr_clk domain from request start until the acknowledge returns; the core side writes only on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["csr_rdata[*]_reg"]
reason = "read data held in the core domain until the synchronized acknowledge level lets the csr_clk side take it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_geometry.scan_in", "u_slice*.scan_in"]
reason = "scan chain inputs passed to the partitions' chains; they shift only in shift mode, where the scan clock times them"

[[allow]]
what = "unread_input"
names = ["s_vox_tdata[274]", "s_vox_tdata[275]", "s_vox_tdata[276]", "s_vox_tdata[277]", "s_vox_tdata[278]", "s_vox_tdata[279]", "s_vox_tdata[280]", "s_vox_tdata[281]", "s_vox_tdata[282]", "s_vox_tdata[283]", "s_vox_tdata[284]", "s_vox_tdata[285]", "s_vox_tdata[286]", "s_vox_tdata[287]"]
reason = "bits 287:274 of a voxel are reserved and ignored, as the interface specifies"

# the input stage's credit check catches a second load credit that no port shows
[[fault]]
patch = "tests/cases/assertions/load_credit_at_reset.patch"
fails = "bench"
