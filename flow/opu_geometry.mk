# Geometry settings

DESIGN_JSON = designs/opu_geometry.json
LEVEL_MACROS = fakeram7_256x32 fakeram7_256x34
ROUTING_LAYERS = M2 M5

# synthesis
SYNTH_PLANNED_CELLS = 37000
SYNTH_DELAY_PS = 800
SYNTH_BLACKBOXES =

# floorplan
FLOORPLAN_DIE = 163.6 106
FLOORPLAN_CORE_MARGIN = 0.27
FLOORPLAN_UTILIZATION_PCT = 52
FLOORPLAN_HALO = 2
FLOORPLAN_CHANNEL_MIN = 10
# Spares are counted at placement, and the cells grow by about 14% to the final database, so 3% here ends
# near 2.6% of the final cells; 2.5% gave three sets a square and 1.97% at the end
FLOORPLAN_SPARE_PCT = 3.0
FLOORPLAN_EXPECTED_BUFFERS = 2600
FLOORPLAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_PIN_LAYERS = M4 M5
FLOORPLAN_PIN_STRAP_CLEARANCE = 0.15
FLOORPLAN_STACK_GAP = 0.192
FLOORPLAN_MACROS = \
  {west MY fakeram7_256x32 *key_a.*} \
  {east R0 fakeram7_256x32 *key_b.*} \
  {23.36 R0 fakeram7_256x34 *level?0?.*bank0* north} \
  {abut MY fakeram7_256x34 *level?0?.*bank1* north} \
  {56.22 R0 fakeram7_256x34 *level?1?.*bank0* north} \
  {abut MY fakeram7_256x34 *level?1?.*bank1* north} \
  {89.08 R0 fakeram7_256x34 *level?2?.*bank0* north} \
  {abut MY fakeram7_256x34 *level?2?.*bank1* north} \
  {121.94 R0 fakeram7_256x34 *level?3?.*bank0* north} \
  {abut MY fakeram7_256x34 *level?3?.*bank1* north}
FLOORPLAN_PINS = \
  {south die 0.20 0.46 {key_*}} \
  {south die 0.46 0.54 {clk rst scan_en test_mode scan_in* scan_out* load_credit feat_tile_done cmd_credit}} \
  {south die 0.54 0.75 {cmd_*}} \
  {north die 0.35 0.65 {geo_*}}

# power grid
GRID_PIN_LAYER = M5
GRID_STRAPS = {M5 0.12 0.072 5.4 1.35}
GRID_CONNECTIONS = {M2 M5}
GRID_MACRO_HALO = 2
GRID_MACRO_CONNECTIONS = {M4 M5}

# global placement
GLOBAL_DENSITY = 0.56
GLOBAL_PADDING = 1
GLOBAL_ROUTABILITY = 1

# spare cells
SPARE_SQUARE = 25
SPARE_CLOCK = clk
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_TIE_PIN = L
SPARE_SQUARE_CELLS = NAND2xp33_ASAP7_75t_L NAND2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
  AOI21xp33_ASAP7_75t_L INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SPARE_CLUSTER_CELLS =
SPARE_CLUSTERS =

# repair and detailed placement
PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L
PLACE_SLEW_MARGIN = 20
PLACE_CAP_MARGIN = 20

# scan stitching
STITCH_BAND = 5.4
STITCH_CHAINS = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}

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
ROUTE_ADJUSTMENT = 0.10
ROUTE_CONGESTION_ITERATIONS = 50
ROUTE_REPAIR = 1
ROUTE_ALLOW_CONGESTION = 0
ROUTE_END_ITERATION = 10
ROUTE_ECO_SETUP_MARGIN = 5
# The repair starts below 0 ps and aims 5 ps above, since routing the changed nets again moves the repaired
# paths: aimed at 0 ps, a path into key buffer B's write data came back at -0.1 ps at FF
ROUTE_ECO_HOLD_MARGIN = 0
ROUTE_ECO_HOLD_TARGET = 5
# Nets that the repair routes again: all signal nets, since legalizing three slew buffers moved routed cells
# under other nets' wires, and the route among those wires stopped on a scan pin without access (DRT-1231)
ROUTE_ECO_REROUTE = all
# That route left three markers at a level table's read data pin after 10 iterations, and three rounds on the
# marked nets alone kept them, so it runs to 30 iterations; the router stops where no marker is left
ROUTE_ECO_END_ITERATION = 30
ROUTE_CLOCK_NDR = 0

# fill
FINAL_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# views for the top
VIEWS_SOURCE = 6_final.odb

# flow checks: inputs that only a set_max_delay bounds
CHECK_ASYNC_INPUTS =

# reports
REPORT_IMAGE_WIDTH = 700
