# Feature slice settings

DESIGN_JSON = designs/opu_slice.json
LEVEL_MACROS = fakeram_256x64
ROUTING_LAYERS = M2 M5
# Threads of B1's route stage, at which its result was signed off (run R38); A0 keeps the defaults
B1_ROUTE_THREADS = 6

# synthesis
SYNTH_PLANNED_CELLS = 46000
SYNTH_DELAY_PS = 800
SYNTH_BLACKBOXES =

# floorplan
FLOORPLAN_DIE = 117.4 106
FLOORPLAN_CORE_MARGIN = 0.27
FLOORPLAN_UTILIZATION_PCT = 53
FLOORPLAN_HALO = 2
FLOORPLAN_CHANNEL_MIN = 10
FLOORPLAN_SPARE_PCT = 2.5
FLOORPLAN_EXPECTED_BUFFERS = 1500
FLOORPLAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_PIN_LAYERS = M4 M5
FLOORPLAN_PIN_STRAP_CLEARANCE = 0.15
FLOORPLAN_STACK_GAP = 0.192
FLOORPLAN_MACROS = \
  {west MY fakeram_256x64 *gather0.*} \
  {east R0 fakeram_256x64 *gather1.*}
FLOORPLAN_PINS = \
  {south die 0.25 0.48 {fill_valid fill_buffer fill_index* fill_data*}} \
  {south die 0.48 0.52 {clk rst scan_en test_mode scan_in scan_out}} \
  {south die 0.52 0.75 {cmd_*}} \
  {north die 0.65 0.98 {par_*}}

# power grid
GRID_PIN_LAYER = M5
GRID_STRAPS = {M5 0.12 0.072 5.4 1.35}
GRID_CONNECTIONS = {M2 M5}
GRID_MACRO_HALO = 2
GRID_MACRO_CONNECTIONS = {M4 M5}

# global placement
GLOBAL_DENSITY = 0.62
GLOBAL_PADDING = 1
GLOBAL_ROUTABILITY = 0

# spare cells
SPARE_SQUARE = 25
SPARE_CLOCK = clk
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_TIE_PIN = L
SPARE_SQUARE_CELLS = NAND2xp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
  AOI21xp33_ASAP7_75t_L INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SPARE_CLUSTER_CELLS = XOR2xp5_ASAP7_75t_L AOI22xp33_ASAP7_75t_L OAI22xp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L \
  NOR2xp33_ASAP7_75t_L INVx1_ASAP7_75t_L
SPARE_CLUSTERS = \
  {u_cascade.g_mean\[0\]*} \
  {u_cascade.g_mean\[1\]*} \
  {u_cascade.g_mean\[2\]*} \
  {u_cascade.g_mean\[3\]*} \
  {u_cascade.g_mean\[4\]*} \
  {u_cascade.g_mean\[5\]*} \
  {u_cascade.g_mean\[6\]*} \
  {u_cascade.g_mean\[7\]*}

# repair and detailed placement
PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L
PLACE_SLEW_MARGIN = 20
PLACE_CAP_MARGIN = 20

# scan stitching
STITCH_BAND = 5.4
STITCH_CHAINS = {clk scan_in scan_out}

# clock tree and timing repair
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_CLOCK_PIN = clk
CTS_HOLD_MARGIN = 10
CTS_REPAIR_ITERATIONS = 1500
CTS_MAX_BUFFER_PERCENT = 20
CTS_MACRO_INSERTION = 1
CTS_PORT = clk
CTS_PAD = BUFx2_ASAP7_75t_L
CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
CTS_VT_SWAP = 0
CTS_DETOURS = 1
CTS_PAD_TOLERANCE = 5
# Mirroring moves spare cells too; it gave the same result in every build of this level (finding D16)
CTS_MIRROR_SPARES = 1
CTS_INSERTION_PS = 300

# routing
ROUTE_ADJUSTMENT = 0.25
ROUTE_CONGESTION_ITERATIONS = 50
ROUTE_REPAIR = 1
ROUTE_ALLOW_CONGESTION = 0
ROUTE_END_ITERATION = 10
ROUTE_ECO_SETUP_MARGIN = 5
ROUTE_ECO_HOLD_MARGIN = 0
# Nets that the repair routes again: those it changed, or all
ROUTE_ECO_REROUTE = changed
# B1's route keeps A0's clock wires and routes every signal net again (all: keeps every A0 wire)
ECO_ROUTE_KEEP_WIRES = clock
ROUTE_CLOCK_NDR = 1

# fill
FINAL_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# views for the top
VIEWS_SOURCE = 6_final.odb

# flow checks: inputs that only a set_max_delay bounds
CHECK_ASYNC_INPUTS =

# reports
REPORT_IMAGE_WIDTH = 600
