# Feature slice settings

DESIGN_JSON = designs/opu_slice.json
LEVEL_MACROS = fakeram_256x64
ROUTING_LAYERS = M2 M5

# synthesis
SYNTH_PLANNED_CELLS = 46000
SYNTH_DELAY_PS = 800
SYNTH_BLACKBOXES =

# floorplan
FLOORPLAN_DIE = 112.9 106
FLOORPLAN_CORE_MARGIN = 0.27
FLOORPLAN_UTILIZATION_PCT = 53
FLOORPLAN_HALO = 2
FLOORPLAN_CHANNEL_MIN = 10
FLOORPLAN_SPARE_PCT = 2.5
FLOORPLAN_EXPECTED_BUFFERS = 1500
FLOORPLAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_PIN_LAYERS = M4 M5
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

# repair and detailed placement
PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L
PLACE_SLEW_MARGIN = 20
PLACE_CAP_MARGIN = 20

# views for the top
VIEWS_SOURCE = 3_place.odb

# flow checks: inputs that only a set_max_delay bounds
CHECK_ASYNC_INPUTS =

# reports
REPORT_IMAGE_WIDTH = 600
