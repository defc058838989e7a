# Top settings

DESIGN_JSON = design.json
LEVEL_MACROS =
LEVEL_PARTITIONS = opu_slice opu_geometry
ROUTING_LAYERS = M2 M7
# Clock wires keep to the upper layers, where the strips' cells leave them room
ROUTING_CLOCK_LAYERS = M4 M7
# Threads of every stage and of detailed route: a placer's or router's result depends on its thread count
# (run R38). The routing stages run after the partitions are built, so they take more of the cores.
THREADS = 8
ROUTE_THREADS = 12

# synthesis
SYNTH_PLANNED_CELLS = 18000
SYNTH_DELAY_PS = 800
SYNTH_BLACKBOXES = opu_slice opu_geometry

# floorplan
FLOORPLAN_STRIPS = west 12 south 11.88 north 11.88
FLOORPLAN_CHANNEL = 2
FLOORPLAN_CORE_MARGIN = 0.27
FLOORPLAN_PARTITIONS = {opu_slice R0} {opu_slice R0} {opu_geometry R0} {opu_slice MY} {opu_slice MY}
FLOORPLAN_HALO = 0
FLOORPLAN_SPARE_PCT = 3.0
FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_PIN_LAYERS = M4 M5
FLOORPLAN_PIN_STRAP_CLEARANCE = 0.15
FLOORPLAN_STACK_GAP = 0.192
FLOORPLAN_PINS = \
  {west die 0.00 0.08 {clk rst_n}} \
  {west die 0.10 0.45 {scan_en test_mode scan_in* scan_out*}} \
  {west die 0.50 0.95 {csr_clk csr_rst_n csr_*}} \
  {south u_slice0 0.05 0.95 {s_vox_tdata[0:63]}} \
  {south u_slice1 0.05 0.95 {s_vox_tdata[64:127]}} \
  {south u_geometry 0.20 0.80 {s_vox_tdata[256:287] s_vox_tvalid s_vox_tlast s_vox_tready}} \
  {south u_slice2 0.05 0.95 {s_vox_tdata[128:191]}} \
  {south u_slice3 0.05 0.95 {s_vox_tdata[192:255]}} \
  {north u_slice0 0.85 1.00 {m_feat_tdata[0:63]}} \
  {north u_slice1 0.85 1.00 {m_feat_tdata[64:127]}} \
  {north u_geometry 0.42 0.55 {m_feat_tready m_feat_tvalid m_feat_tuser* m_feat_tlast}} \
  {north u_geometry 0.55 0.85 {m_geo_*}} \
  {north u_slice2 0.00 0.15 {m_feat_tdata[128:191]}} \
  {north u_slice3 0.00 0.15 {m_feat_tdata[192:255]}}

# power grid
GRID_PIN_LAYER = M7
# The strips' straps run on M3, since M5 straps there would block the partitions' M5 pins on the strip edges
# Each M6 pair, VSS then VDD, is centred on a multiple of the pitch from the partitions' middle row, where
# sign-off's drop analysis injects each partition's current: with the pair 0.55 um off that row, VSS dropped
# 1.19% at geometry (own estimate of the grid alone: 0.62% VDD, 1.19% VSS); centred, 0.83% and 0.74%
GRID_STRAPS = {M3 0.09 0.09 5.4 1.35} {M6 0.576 0.096 5.4 5.064} {M7 0.544 0.096 5.4 2.0}
# At most 8 rows of cuts in each via of the strips' M3 to M6 stacks: with the 10 that the 576 nm M6 straps
# take, their M4 pads stood 568 nm tall against the 480 nm that M4.W.2 allows (run R37); with 8, 452 nm
GRID_CONNECTIONS = {M2 M3} {M3 M6 rows 8} {M6 M7 0.078}
GRID_MACRO_HALO = 0
GRID_MACRO_CONNECTIONS = {M5 M6}
# No via stack from the strips' straps within 1 um of a partition's south or north edge, where its pins stand
GRID_EDGE_CLEARANCE = 1.0
GRID_EDGE_VIA_LAYERS = M3 M4 M5
GRID_EDGE_PAD_LAYERS = M4 M5

# global placement
# Each lane's FIFO and output registers stay above their slice, beside the lane's parent and output pins
GLOBAL_FENCES = \
  {lane0 {u_output_merge.gen_lane??0??.*} u_slice0 0.55 1.00 north {m_feat_tdata[0:63]}} \
  {lane1 {u_output_merge.gen_lane??1??.*} u_slice1 0.55 1.00 north {m_feat_tdata[64:127]}} \
  {lane2 {u_output_merge.gen_lane??2??.*} u_slice2 0.00 0.45 north {m_feat_tdata[128:191]}} \
  {lane3 {u_output_merge.gen_lane??3??.*} u_slice3 0.00 0.45 north {m_feat_tdata[192:255]}}
GLOBAL_DENSITY = 0.60
GLOBAL_PADDING = 1
GLOBAL_ROUTABILITY = 0

# spare cells
SPARE_SQUARE = 25
SPARE_CLOCK = clk
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_TIE_PIN = L
SPARE_SQUARE_CELLS = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2xp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L \
  NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SPARE_CLUSTER_CELLS = XOR2xp5_ASAP7_75t_L AOI22xp33_ASAP7_75t_L OAI22xp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L \
  NOR2xp33_ASAP7_75t_L INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SPARE_CLUSTERS = {u_input_stage.*} {u_registers.*}

# repair and detailed placement
PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L
PLACE_SLEW_MARGIN = 20
PLACE_CAP_MARGIN = 20

# scan stitching
STITCH_BAND = 5.4
STITCH_CHAINS = {clk scan_in[6] scan_out[6]} {csr_clk scan_in[7] scan_out[7]}

# clock tree and timing repair
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_CLOCK_PIN = clk
CTS_HOLD_MARGIN = 10
CTS_REPAIR_ITERATIONS = 1500
CTS_MAX_BUFFER_PERCENT = 45
CTS_MACRO_INSERTION = 0
CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# Pads of the trunk's own buffer, whose delay tracks the repeaters' from corner to corner
CTS_PAD = BUFx12f_ASAP7_75t_L
CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
# The ready input's paths into the lanes at the strips' ends need the faster cells
CTS_VT_SWAP = 1
CTS_DETOURS = 0
CTS_PAD_TOLERANCE = 8
# Spare cells keep the orientation that legalisation gave them: mirroring them did not repeat from run to
# run here (finding D16)
CTS_MIRROR_SPARES = 0
CTS_INSERTION_PS = 0
CTS_TRUNK_REPEAT = 70
CTS_TRUNK_Y = 2.7
# Widest leaf cluster of the strips' trees, in um
CTS_CLUSTER_DIAMETER = 40
# A register further than this from its leaf buffer, in um, moves to the nearest leaf buffer of its clock.
# The tree builder left 4 registers 55 to 96 um from theirs, beyond the widest cluster, and the furthest
# set the top's worst clock-pin slew (finding D20)
CTS_SINK_REACH = 45

# routing
ROUTE_ADJUSTMENT = 0.25
ROUTE_CONGESTION_ITERATIONS = 50
# Rounds of repair at global route: hold is repaired again while the incremental route leaves it missed
ROUTE_REPAIR = 3
ROUTE_ALLOW_CONGESTION = 0
ROUTE_END_ITERATION = 10
ROUTE_ECO_SETUP_MARGIN = 5
# Flat timing counts the ports' budgets from the mean clock arrival of every register of the flat netlist,
# which at SS lay 48.8 ps later than the top's own (747.7 against 698.9 ps, run R40), and it missed setup by
# under 0.05 ps from m_feat_tready into lane 0, where place888 (BUFx10) drove 63 loads over the lane; the
# flow's timing gave that path +17.8 ps before the swap stage. Every net with more than 8 loads on a setup
# path under 60 ps is split, by position, behind one buffer per group of at most 8 loads. On run R40's
# routed top this split 8 nets with 32 buffers, and the worst setup before any swap went from +17.8 to
# +41.3 ps (lane 0's path to +59.6 ps), new wires estimated from their placement; hold did not move (-6.9 ps)
ROUTE_ECO_SPLIT_FANOUT = 8
ROUTE_ECO_SPLIT_SLACK_PS = 60
ROUTE_ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
# The repair starts where the flow's routed hold misses, and aims 15 ps above, since the full route after it
# moves the ready input's paths by about 13 ps (run R37)
ROUTE_ECO_HOLD_MARGIN = 0
ROUTE_ECO_HOLD_TARGET = 15
# An endpoint that the repair leaves under 10 ps, one that it gave up on, takes delay cells of its own at its
# pin, up to 25 ps, where its setup slack exceeds 150 ps: the full route after the repair moved the ready
# input's paths by up to 20 ps (finding D11). In the kit's tables an HB2xp67 driving 0.72 fF delays 37 to
# 48 ps at FF and 67 to 100 ps at SS from 80 to 160 ps of input slew, the range of lane 3's registered ready
# (132 ps at FF, run R43), against 24 to 36 ps at FF for an HB1xp67
ROUTE_ECO_MEND_BELOW = 10
ROUTE_ECO_MEND_TARGET = 25
ROUTE_ECO_MEND_SETUP_PS = 150
ROUTE_ECO_MEND_CELL = HB2xp67_ASAP7_75t_R
# Nets that the repair routes again: those it changed, or all
ROUTE_ECO_REROUTE = all
# B1's route keeps A0's clock wires and routes every signal net again (all: keeps every A0 wire)
ECO_ROUTE_KEEP_WIRES = clock
ROUTE_CLOCK_NDR = 1

# fill
FINAL_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# flow checks: inputs that only a set_max_delay bounds
CHECK_ASYNC_INPUTS = rst_n csr_rst_n

# reports
REPORT_IMAGE_WIDTH = 1200

# final
# The ready input's AO21 gates that feed the lanes' output data registers drive 12 loads at 176 ps of slew
# (lane 1) and a BUFx10 with 63 loads (lane 0) at SS. Sign-off found lane 1's paths 2.9 ps short of setup at
# 6 endpoints (run R38), and B1's full signal route left lane 0's 1.1 ps short at 4. The swap stage takes
# both AO21s and every gate and buffer on their paths under 45 ps to SLVT and their RVT hold buffers to LVT
# (127 cells in run R38): in the flow's extracted timing of A0, setup through the two AO21s went from +5.9 to
# +59.6 ps and hold at FF from +31.2 to +25.9 ps. Flat timing, whose port budgets count from the mean
# arrival of every register of the flat netlist (23 ps later at SS than the top's own), then missed by 6.8 ps
# on voxel inputs into lane 1, whose paths are mostly RVT hold buffers with 93 ps of hold slack at FF. The
# stage goes on with the paths from the voxel inputs under 45 ps in the same way (23 cells, 150 in all, run
# R39): in the flow's timing, their worst setup went from +24.9 to above +47.8 ps, and their worst hold at FF
# stayed +15.3 ps. Lane 3's AO21 joins them, since the delay cell on lane 3's registered ready (finding D21)
# joins the ready net that feeds it, and the route after the first try of that cell left lane 3's output
# data registers 16.5 ps short of setup. The pins are the outputs of lanes 1, 0 and 3's AO21s, named by
# synthesis, so they must be found again whenever the top's RTL changes (the AO21 with m_feat_tready on B
# whose loads reach the lane's m_feat_tdata registers)
FINAL_VT_SWAP_THROUGH = _18581_/Y _17696_/Y _18076_/Y
FINAL_VT_SWAP_SLACK_PS = 45
FINAL_VT_SWAP_FROM = s_vox_tvalid s_vox_tdata s_vox_tlast
FINAL_VT_SWAP_FROM_SLACK_PS = 45
