# Uzhhorod-OPU implementation

LEVEL ?= $(or $(word 2,$(subst /, ,$(firstword $(filter build/%,$(MAKECMDGOALS))))),opu_slice)
THREADS ?= 4
PYTHON ?= /usr/bin/python3
export PYTHON

# Settings come from the level's own file, never from the environment of a make for another level
SETTINGS := SYNTH_% FLOORPLAN_% GRID_% GLOBAL_% SPARE_% PLACE_% STITCH_% CTS_% ROUTE_% FINAL_% VIEWS_% ROUTING_% \
  REPORT_% ECO_% CHECK_ASYNC_INPUTS
$(foreach v,$(filter $(SETTINGS),$(.VARIABLES)),$(if $(filter environment,$(origin $(v))),$(eval undefine $(v))))
# Detailed route's threads, set after the clearing above, which its ROUTE_ name matches
ROUTE_THREADS ?= 7

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
B := build/$(LEVEL)

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE synth floorplan global place cts route final views place-all final-all signoff check-flow check-floorplan \
  check-floorplan-selftest ci-flow early outline test test-model

# Kit views, LVT first
FLAVOURS := LVT RVT SLVT
cell_libs = $(foreach vt,$(2), \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_SLOW := $(call cell_libs,SS,$(FLAVOURS))
export LIB_FAST := $(call cell_libs,FF,$(FLAVOURS))
export LIB_TYPICAL := $(call cell_libs,TT,$(FLAVOURS))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L

# Cells left out everywhere: the platform's, DFFHQx4 (no scan twin), scan flops and clock gates until asked for
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# Synchronizer stages that stay plain flops
export SCAN_PLAIN_STAGES := opu_sync2 stage1 opu_reset_sync {stage1 stage2}
export SCAN_ENABLE_PORT := scan_en
export SCAN_CONTROL_PORTS := scan_en test_mode

# Synthesis mapping: logic in LVT, with SLVT where ABC needs the speed; RVT stays free for later power recovery
SYNTH_MAP_FLAVOURS := LVT SLVT
export SYNTH_ARGS := -booth -extra-map +/choices/kogge-stone.v
export SYNTH_FLOP_LIB := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_MAP_LIBS := $(call cell_libs,SS,$(SYNTH_MAP_FLAVOURS))
export SYNTH_SLVT_PCT := 32
export SYNTH_ABC_DRIVER := BUFx2_ASAP7_75t_L
export SYNTH_ABC_LOAD := 3.898
export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO := TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_L A Y

# The project's memories, black boxes wherever their wrappers are read
MEMORIES := fakeram_256x64 fakeram7_256x32 fakeram7_256x34
export SYNTH_MEMORY_LIBS := $(foreach m,$(MEMORIES),$(NLDM)/$(m).lib)

ALL_LEVELS := opu_slice opu_geometry opu_top

include flow/$(LEVEL).mk

# Sources from the level's design description, unless RTL_FILES_<level> names others
RTL_FILES_$(LEVEL) ?= $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export RTL_FILES := $(wildcard $(RTL_FILES_$(LEVEL)))

# Macros: kit memories, and at the top the partitions' views
PARTITION_VIEWS := $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/views/$(p).lef build/$(p)/views/$(p)_SS.lib build/$(p)/views/$(p)_FF.lib)
PARTITION_INSERTIONS := $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/views/$(p).insertion)
export MACRO_LIBS := $(foreach m,$(LEVEL_MACROS),$(NLDM)/$(m).lib)
export MACRO_LEFS := $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/views/$(p).lef)
export MACRO_LIBS_SLOW := $(MACRO_LIBS) $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/views/$(p)_SS.lib)
export MACRO_LIBS_FAST := $(MACRO_LIBS) $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/views/$(p)_FF.lib)

export LEVEL THREADS LEVEL_MACROS
export $(filter $(SETTINGS),$(.VARIABLES))
export BUILD_DIR := $(B)
export REPORT_DIR := $(B)/reports
export FLOW_DIR := flow
export QT_QPA_PLATFORM := offscreen
export SDC_DIR := constraints
export PLAIN_FLOPS := $(B)/1_synth.plain

SDC_FILES := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# The settings of a stage, as text for its stamp
settings = $(foreach v,$(sort $(filter $(1),$(.VARIABLES))),$(v)=$($(v)))

# Stamp a stage with the hash of its settings and input files; the stamp changes only with them
stamp = @mkdir -p $(B)/stamps && STAMP_SETTINGS='$(call settings,$(1))' scripts/stamp.sh $@ $(2)

# Run a stage in OpenROAD, failing on any constraint that names nothing
define openroad_stage
@mkdir -p $(B)/logs $(B)/reports
@echo "== $(LEVEL): $(notdir $@)"
INPUT=$(1) OUTPUT=$@ $(OPENROAD) -log $(B)/logs/$(or $(3),$(2)).log flow/$(2).tcl
@scripts/check_log.sh $(B)/logs/$(or $(3),$(2)).log
endef

# Stages
$(B)/stamps/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "$(LEVEL): no RTL files, since $(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,SYNTH_% DONT_USE SCAN_PLAIN_STAGES RTL_FILES,flow/synth.tcl $(RTL_FILES))

$(B)/1_synth.v: $(B)/stamps/synth
	@mkdir -p $(B)/logs $(B)/reports
	@echo "== $(LEVEL): $(notdir $@)"
	OUTPUT=$@ TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(B)/logs/synth.log -c flow/synth.tcl

$(B)/stamps/floorplan: $(B)/1_synth.v $(PARTITION_VIEWS) FORCE
	$(call stamp,FLOORPLAN_% GRID_STRAPS,flow/floorplan.tcl flow/common.tcl $< $(MACRO_LEFS))

$(B)/2_1_floorplan.odb: $(B)/stamps/floorplan
	$(call openroad_stage,$(B)/1_synth.v,floorplan)

$(B)/stamps/scan: $(B)/2_1_floorplan.odb FORCE
	$(call stamp,SCAN_%,flow/scan.tcl flow/common.tcl $< $(PLAIN_FLOPS))

$(B)/2_2_scan.odb: $(B)/stamps/scan
	$(call openroad_stage,$(B)/2_1_floorplan.odb,scan)

$(B)/stamps/grid: $(B)/2_2_scan.odb FORCE
	$(call stamp,GRID_%,flow/grid.tcl flow/common.tcl $< $(if $(GRID_EDGE_CLEARANCE),flow/grid_edges.tcl))

# A level with partitions then clears its power vias from the partitions' pin edges
$(B)/2_3_grid.odb: $(B)/stamps/grid
	$(call openroad_stage,$(B)/2_2_scan.odb,grid)
	$(if $(GRID_EDGE_CLEARANCE),$(call openroad_stage,$@,grid_edges))

$(B)/stamps/global: $(B)/2_3_grid.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,GLOBAL_% ROUTING_LAYERS ROUTING_CLOCK_LAYERS DONT_USE SCAN_CONTROL_PORTS,flow/global_place.tcl flow/regions.tcl flow/common.tcl $< $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(B)/3_1_global.odb: $(B)/stamps/global
	$(call openroad_stage,$(B)/2_3_grid.odb,global_place)

$(B)/stamps/spares: $(B)/3_1_global.odb FORCE
	$(call stamp,SPARE_% FLOORPLAN_SPARE_PCT SCAN_ENABLE_PORT,flow/spares.tcl flow/regions.tcl flow/common.tcl $<)

$(B)/3_2_spares.odb: $(B)/stamps/spares
	$(call openroad_stage,$(B)/3_1_global.odb,spares)

$(B)/stamps/place: $(B)/3_2_spares.odb FORCE
	$(call stamp,PLACE_% ROUTING_LAYERS ROUTING_CLOCK_LAYERS DONT_USE SCAN_CONTROL_PORTS,flow/place.tcl flow/regions.tcl flow/common.tcl $< $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(B)/3_place.odb: $(B)/stamps/place
	$(call openroad_stage,$(B)/3_2_spares.odb,place)

$(B)/stamps/stitch: $(B)/3_place.odb FORCE
	$(call stamp,STITCH_% PLACE_PORT_BUFFER,flow/stitch.tcl flow/regions.tcl flow/common.tcl $<)

$(B)/3_3_stitch.odb: $(B)/stamps/stitch
	$(call openroad_stage,$(B)/3_place.odb,stitch)

$(B)/stamps/cts: $(B)/3_3_stitch.odb FORCE
	$(call stamp,CTS_% STITCH_% SPARE_CLOCK PLACE_PORT_BUFFER FLOORPLAN_HALO ROUTING_LAYERS ROUTING_CLOCK_LAYERS DONT_USE SCAN_CONTROL_PORTS LEVEL_MACROS,flow/cts.tcl $(if $(CTS_TRUNK_BUFFER),flow/trunk.tcl) flow/clock.tcl flow/scan_order.tcl flow/regions.tcl flow/common.tcl $< $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(PARTITION_INSERTIONS))

$(B)/4_cts.odb: $(B)/stamps/cts
	$(call openroad_stage,$(B)/3_3_stitch.odb,cts)

$(B)/stamps/global_route: $(B)/4_cts.odb FORCE
	$(call stamp,ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ROUTE_ALLOW_CONGESTION ROUTE_REPAIR ROUTE_CLOCK_NDR CTS_HOLD_MARGIN CTS_REPAIR_ITERATIONS CTS_MAX_BUFFER_PERCENT CTS_PAD CTS_HOLD_CELLS CTS_VT_SWAP PLACE_% ROUTING_LAYERS ROUTING_CLOCK_LAYERS DONT_USE SCAN_CONTROL_PORTS,flow/global_route.tcl flow/clock.tcl flow/regions.tcl flow/common.tcl $< $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(B)/5_1_grt.odb: $(B)/stamps/global_route
	$(call openroad_stage,$(B)/4_cts.odb,global_route)

$(B)/stamps/detail_route: $(B)/5_1_grt.odb FORCE
	$(call stamp,ROUTE_END_ITERATION ROUTING_LAYERS ROUTING_CLOCK_LAYERS,flow/detail_route.tcl flow/common.tcl $<)

# Detailed route takes most of a run's time, so it gets more threads
$(B)/5_2_route.odb: private THREADS = $(ROUTE_THREADS)
$(B)/5_2_route.odb: $(B)/stamps/detail_route
	$(call openroad_stage,$(B)/5_1_grt.odb,detail_route)

# Timing repair on the routed wires, where the extracted slack misses the level's margins
$(B)/stamps/route_eco: $(B)/5_2_route.odb FORCE
	$(call stamp,ROUTE_ECO_% ROUTE_END_ITERATION CTS_HOLD_CELLS ROUTING_LAYERS ROUTING_CLOCK_LAYERS DONT_USE,flow/route_eco.tcl flow/split_loads.tcl flow/extract.tcl flow/regions.tcl flow/common.tcl $< $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(B)/5_2_eco.odb: private THREADS = $(ROUTE_THREADS)
$(B)/5_2_eco.odb: private ROUTE_END_ITERATION := $(or $(ROUTE_ECO_END_ITERATION),$(ROUTE_END_ITERATION))
$(B)/5_2_eco.odb: $(B)/stamps/route_eco
	$(call openroad_stage,$(B)/5_2_route.odb,route_eco)

$(B)/stamps/fill: $(B)/5_2_eco.odb FORCE
	$(call stamp,FINAL_FILL_CELLS,flow/fill.tcl flow/common.tcl $<)

$(B)/5_3_fill.odb: $(B)/stamps/fill
	$(call openroad_stage,$(B)/5_2_eco.odb,fill)

# Threshold-voltage swaps on the filled database, where a level names the pins and inputs whose setup paths
# get faster flavours (FINAL_VT_SWAP_THROUGH, FINAL_VT_SWAP_FROM): a first session finds the list on the
# level's own routed wires, as the repair stage extracted them, and a second applies it
# B1 starts from A0's final database, whose cells have A0's swaps already, and has no repair stage: its swap
# stage applies A0's list, which finds every cell swapped and leaves the database as B1's route left it
export FINAL_VT_SWAPS = $(B)/5_4_swap.list
SWAP_LIST_SOURCE = $(if $(B1_SUBMAKE),$(B1_A0_ROOT)/$(LEVEL)/5_4_swap.list,$(B)/5_2_eco.spef)
$(B)/stamps/swap: $(B)/5_3_fill.odb FORCE
	$(call stamp,FINAL_VT_SWAP_% FINAL_FILL_CELLS,flow/vt_swap_list.tcl flow/swap.tcl flow/common.tcl $< $(SWAP_LIST_SOURCE) $(SDC_FILES) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))

$(B)/5_4_swap.odb: $(B)/stamps/swap
	@mkdir -p $(B)/logs
	$(if $(B1_SUBMAKE),cp $(SWAP_LIST_SOURCE) $(FINAL_VT_SWAPS),INPUT=$(B)/5_3_fill.odb SPEF=$(B)/5_2_eco.spef \
	  OUTPUT=$(FINAL_VT_SWAPS) $(OPENROAD) -log $(B)/logs/swap_list.log flow/vt_swap_list.tcl && \
	  scripts/check_log.sh $(B)/logs/swap_list.log)
	$(call openroad_stage,$(B)/5_3_fill.odb,swap)

FINAL_INPUT = $(if $(FINAL_VT_SWAP_THROUGH),$(B)/5_4_swap.odb,$(B)/5_3_fill.odb)

$(B)/stamps/final: $(FINAL_INPUT) FORCE
	$(call stamp,STITCH_CHAINS FINAL_FILL_CELLS,flow/final.tcl flow/common.tcl $<)

$(B)/6_final.odb: $(B)/stamps/final
	$(call openroad_stage,$(FINAL_INPUT),final)

# Stream the routed DEF with the kit's cells and the partitions' layouts; memories have none
GDS_FILES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(foreach p,$(LEVEL_PARTITIONS),build/$(p)/6_final.gds)

$(B)/6_final.gds: $(B)/6_final.odb scripts/stream_gds.py $(filter build/%,$(GDS_FILES))
	@echo "== $(LEVEL): $(notdir $@)"
	klayout -zz -r scripts/stream_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(LEVEL) \
	  -rd def_file=$(B)/6_final.def -rd out=$@ -rd allow_empty="fakeram" \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds="$(abspath $(GDS_FILES))" \
	  > $(B)/logs/stream_gds.log 2>&1 || { tail -20 $(B)/logs/stream_gds.log; exit 1; }
	@tail -1 $(B)/logs/stream_gds.log

# Reports of a stage: slack, area, spares, clocks, routing, and a picture
define stage_report
$(B)/stamps/report_$(1): $(B)/$(1).odb FORCE
	$$(call stamp,ROUTING_LAYERS ROUTING_CLOCK_LAYERS REPORT_% SPARE_SQUARE,flow/report.tcl flow/common.tcl scripts/layout_png.py $$< $$(SDC_FILES) $$(MACRO_LIBS_SLOW) $$(MACRO_LIBS_FAST))

$(B)/reports/$(1).metrics: $(B)/stamps/report_$(1)
	$$(call openroad_stage,$(B)/$(1).odb,report,report_$(1))
endef
$(foreach stage,3_place 4_cts 6_final,$(eval $(call stage_report,$(stage))))

ifneq ($(VIEWS_SOURCE),)
# Views of a routed partition for the top: abstract LEF, and Liberty written one corner to a session
$(B)/stamps/views: $(B)/$(VIEWS_SOURCE) FORCE
	$(call stamp,VIEWS_% ROUTING_LAYERS ROUTING_CLOCK_LAYERS,flow/views.tcl flow/common.tcl $< $(SDC_FILES))

$(B)/views/$(LEVEL).lef: $(B)/stamps/views
	@mkdir -p $(B)/views $(B)/logs
	@echo "== $(LEVEL): views"
	for view in SS TT FF lef; do \
	  INPUT=$(B)/$(VIEWS_SOURCE) VIEW_CORNER=$$view $(OPENROAD) -log $(B)/logs/views_$$view.log flow/views.tcl || exit 1; \
	  scripts/check_log.sh $(B)/logs/views_$$view.log || exit 1; \
	done
endif

# Partition views for the top, made by each partition's own run
ifneq ($(LEVEL_PARTITIONS),)
$(PARTITION_VIEWS): partition-views
.PHONY: partition-views
partition-views:
	@for partition in $(LEVEL_PARTITIONS); do $(MAKE) --no-print-directory LEVEL=$$partition views || exit 1; done
endif

# Named targets
synth: $(B)/1_synth.v
floorplan: $(B)/2_3_grid.odb
global: $(B)/3_1_global.odb
place: $(B)/reports/3_place.metrics
cts: $(B)/reports/4_cts.metrics
route: $(B)/5_2_route.odb
final: $(B)/6_final.gds $(B)/reports/6_final.metrics
views: $(B)/views/$(LEVEL).lef

place-all:
	$(MAKE) LEVEL=opu_slice place
	$(MAKE) LEVEL=opu_geometry place
	$(MAKE) LEVEL=opu_top place

# Partitions first and side by side: the top reads their views and layouts
.PHONY: build-opu_slice build-opu_geometry build-opu_top $(addprefix signoff-,$(ALL_LEVELS))
build-opu_slice build-opu_geometry:
	$(MAKE) --no-print-directory LEVEL=$(@:build-%=%) final views

build-opu_top: build-opu_slice build-opu_geometry
	$(MAKE) --no-print-directory LEVEL=opu_top final

final-all:
	$(MAKE) --no-print-directory -j 3 build-opu_top

# B1 from A0's routed slice and top: the slice's change first, since the top takes its views
.PHONY: build-opu_slice_b1 build-opu_top_b1
build-opu_slice_b1: build-opu_slice
	$(MAKE) --no-print-directory LEVEL=opu_slice b1-views

build-opu_top_b1: build-opu_top build-opu_slice_b1
	$(MAKE) --no-print-directory LEVEL=opu_top b1-final

# Sign-off of a level as soon as it is built; a top's levels check reads its partitions' runs. A failed
# sign-off is noted and the rest goes on; the target fails at the end.
SIGNOFF_RUNS := $(ALL_LEVELS) opu_slice_b1 opu_top_b1
SIGNOFF_FAILED := build/signoff/failed
# Options of every sign-off run, such as --release and --record for a release, and its cores; make signoff
# runs up to three sign-off runs at once beside B1's build
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff-opu_slice: build-opu_slice
signoff-opu_geometry: build-opu_geometry
signoff-opu_top: build-opu_top signoff-opu_slice signoff-opu_geometry
signoff-opu_slice_b1: build-opu_slice_b1
signoff-opu_top_b1: build-opu_top_b1 signoff-opu_slice_b1 signoff-opu_geometry
.PHONY: $(addprefix signoff-,$(SIGNOFF_RUNS))
$(addprefix signoff-,$(SIGNOFF_RUNS)):
	@mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(@:signoff-%=%) || \
	  echo $(@:signoff-%=%) >> $(SIGNOFF_FAILED)

# A0's own checks with their self-tests, as soon as A0's top is built, beside B1's build and sign-off
.PHONY: signoff-own-checks
signoff-own-checks: build-opu_top
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks-selftest || echo own-checks-selftest >> $(SIGNOFF_FAILED)

# B1's flat timing, as soon as B1's top is built
.PHONY: signoff-own-checks-b1
signoff-own-checks-b1: build-opu_top_b1
	$(MAKE) --no-print-directory check-flat-timing-b1 || echo check-flat-timing-b1 >> $(SIGNOFF_FAILED)

# Every level of both revisions to GDS and sign-off, the own checks with their self-tests, the B1 layer
# check, and the hand-off views
signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j 5 signoff-opu_top signoff-opu_top_b1 signoff-own-checks signoff-own-checks-b1
	status=0; \
	for target in check-b1-layers check-b1-layers-selftest handoff; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed at $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; status=1; fi; \
	exit $$status

# Flow checks on a stage's database: constraints, macros and supplies
CHECK_STAGE ?= 3_place
export CHECK_STAGE
check-flow: $(B)/$(CHECK_STAGE).odb
	INPUT=$< $(OPENROAD) -log $(B)/logs/check_flow.log flow/check.tcl
	@scripts/check_log.sh $(B)/logs/check_flow.log

# Floorplan and scan targets on a stage's database
check-floorplan: $(B)/$(CHECK_STAGE).odb
	INPUT=$< $(OPENROAD) -log $(B)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must fail on a database with one planted fault of each kind
check-floorplan-selftest: $(B)/$(CHECK_STAGE).odb
	INPUT=$< OUTPUT=$(B)/floorplan_faults.odb $(OPENROAD) -log $(B)/logs/floorplan_faults.log scripts/floorplan_faults.tcl
	@if INPUT=$(B)/floorplan_faults.odb $(OPENROAD) -log $(B)/logs/check_floorplan_faults.log scripts/check_floorplan.tcl; then \
	  echo "Self-test: the floorplan check passed a database with planted faults"; exit 1; \
	fi
	@for fault in "is R0, not\|is MX, not\|is MY, not" "off its" "within the keep-out" "is not a scan flop" "does not stand at the"; do \
	  grep -q "FAIL.*\($$fault\)" $(B)/logs/check_floorplan_faults.log || { echo "Self-test: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "Self-test: the floorplan check found every planted fault"

# Layout targets that sign-off does not measure: outline, partition sizes, channels, utilization and spares
LAYOUT_STAGE ?= 6_final
check-layout: $(B)/$(LAYOUT_STAGE).odb
	INPUT=$< $(OPENROAD) -log $(B)/logs/check_layout.log scripts/check_layout.tcl

# The layout check must fail on a database with one planted fault of each kind
check-layout-selftest: $(B)/$(LAYOUT_STAGE).odb
	INPUT=$< OUTPUT=$(B)/layout_faults.odb $(OPENROAD) -log $(B)/logs/layout_faults.log scripts/layout_faults.tcl
	@if INPUT=$(B)/layout_faults.odb $(OPENROAD) -log $(B)/logs/check_layout_faults.log scripts/check_layout.tcl; then \
	  echo "Self-test: the layout check passed a database with planted faults"; exit 1; \
	fi
	@for fault in "spare square .*: [0-5] gates" "spare share" "spare flop .*: clock pin on no net" \
	  "spare flop .*: not on a scan chain" $(if $(FLOORPLAN_STRIPS),"outline" "partition u_" "channel .*: wider than" \
	  "channel .*: holds rows","partition $(LEVEL) die" "utilization"); do \
	  grep -q "^FAIL $$fault" $(B)/logs/check_layout_faults.log || { echo "Self-test: no failure for '$$fault'"; exit 1; }; \
	done
	@echo "Self-test: the layout check found every planted fault"

# Continuous integration: the slice through global placement with the flow checks, and its legalized placement
# against the floorplan and scan targets
ci-flow:
	$(MAKE) LEVEL=opu_slice CHECK_STAGE=3_1_global check-flow
	$(MAKE) LEVEL=opu_slice CHECK_STAGE=3_place check-floorplan check-floorplan-selftest

# Outline that the synthesized netlist needs at the level's utilization
outline: $(B)/1_synth.v
	INPUT=$< $(OPENROAD) -log $(B)/logs/outline.log scripts/outline.tcl

# Sign-off's early checks of the constraints and taps, on the placed database or on any other stage's output
EARLY_STAGE ?= 3_place.odb
early: $(B)/$(EARLY_STAGE)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< --out $(B)/signoff_early

# Tests of every change: the model, sign-off's function checks at every level, the slice's flow through
# global placement with the floorplan check, and sign-off's early checks at every level
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

test:
	$(MAKE) --no-print-directory -j 4 test-model $(addprefix test-function-,$(ALL_LEVELS))
	$(MAKE) --no-print-directory -j 3 ci-flow test-early-opu_geometry test-early-opu_top
	$(MAKE) --no-print-directory test-early-opu_slice
	@echo "test: model, 3 function runs, slice flow and floorplan check, 3 early runs"
	@echo "8 passed, 0 failed"

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

test-function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/$*.function

test-early-opu_slice:
	$(MAKE) --no-print-directory LEVEL=opu_slice EARLY_STAGE=3_1_global.odb early

test-early-%:
	$(MAKE) --no-print-directory LEVEL=$* EARLY_STAGE=1_synth.v early

# Project checks that sign-off does not make, each with a self-test on a bad input
CHECKS_DIR ?= build/checks
.PHONY: own-checks own-checks-selftest check-fourstate check-slvt-share check-flat-timing check-flat-timing-b1 check-scan-shift \
  check-fourstate-selftest check-slvt-share-selftest check-flat-timing-selftest check-scan-shift-selftest \
  check-layout check-layout-selftest

check-fourstate:
	$(PYTHON) scripts/fourstate rtl synth $(if $(wildcard build/opu_top/6_final.v),final) --work $(CHECKS_DIR)/fourstate

check-slvt-share:
	$(PYTHON) scripts/slvt_share

check-flat-timing:
	OUT=$(CHECKS_DIR)/flat_timing THREADS=$(THREADS) scripts/flat_timing

# B1 with its own slice and top, and A0's geometry, which B1 leaves as it is
check-flat-timing-b1:
	OUT=$(CHECKS_DIR)/flat_timing_b1 SLICE_DIR=$(B1_ROOT)/opu_slice_b1 TOP_DIR=$(B1_ROOT)/opu_top_b1 \
	  GEOMETRY_DIR=$(B1_A0_ROOT)/opu_geometry THREADS=$(THREADS) scripts/flat_timing

check-scan-shift:
	$(PYTHON) scripts/scan_shift --work $(CHECKS_DIR)/scan_shift

own-checks:
	status=0; \
	for check in check-fourstate check-slvt-share check-flat-timing check-scan-shift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for level in $(ALL_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level check-layout || status=1; \
	done; exit $$status

# Each check must fail on its bad input, for the reason planted there
check-fourstate-selftest:
	rm -rf $(CHECKS_DIR)/reset_removed && mkdir -p $(CHECKS_DIR) && cp -r rtl $(CHECKS_DIR)/reset_removed
	patch -s -d $(CHECKS_DIR)/reset_removed -p1 < tests/cases/fourstate/remove_reset.patch
	@if $(PYTHON) scripts/fourstate rtl --rtl $(CHECKS_DIR)/reset_removed --work $(CHECKS_DIR)/fourstate_selftest \
	  > $(CHECKS_DIR)/fourstate_selftest.log; then \
	  echo "Self-test: the four-state run passed RTL with a reset removed"; exit 1; \
	fi
	@grep -q "FAIL .* m_geo_tvalid is x" $(CHECKS_DIR)/fourstate_selftest.log || \
	  { echo "Self-test: the four-state run did not report the unknown m_geo_tvalid"; exit 1; }
	@echo "Self-test: the four-state run found the unknown output"

check-slvt-share-selftest:
	@if $(PYTHON) scripts/slvt_share tests/cases/slvt_share/over_limit.v; then \
	  echo "Self-test: the SLVT share passed a netlist over the limit"; exit 1; \
	fi
	@echo "Self-test: the SLVT share failed the netlist over the limit"

# Drop one net in fifty from geometry's parasitics, in a copy of every level's netlist and parasitics
FLAT_SELFTEST := $(CHECKS_DIR)/flat_timing_selftest
check-flat-timing-selftest:
	mkdir -p $(CHECKS_DIR)
	-OUT=$(CHECKS_DIR)/flat_timing THREADS=$(THREADS) scripts/flat_timing > $(CHECKS_DIR)/flat_timing.log
	@for level in opu_slice opu_geometry opu_top; do \
	  from=$(CHECKS_DIR)/flat_timing/$$level; \
	  if [ -f build/$$level/6_final.spef ]; then from=build/$$level/6_final; fi; \
	  mkdir -p $(FLAT_SELFTEST)/$$level && cp $$from.v $(FLAT_SELFTEST)/$$level/6_final.v && \
	    cp $$from.spef $(FLAT_SELFTEST)/$$level/6_final.spef || exit 1; \
	done
	$(PYTHON) -c 'import sys; p = sys.argv[1]; parts = open(p).read().split("\n*D_NET"); \
	  open(p, "w").write("\n*D_NET".join(parts[:1] + [q for i, q in enumerate(parts[1:]) if i % 50 != 7]))' \
	  $(FLAT_SELFTEST)/opu_geometry/6_final.spef
	@if BUILD=$(FLAT_SELFTEST) OUT=$(FLAT_SELFTEST)/out THREADS=$(THREADS) scripts/flat_timing \
	  > $(FLAT_SELFTEST).log; then \
	  echo "Self-test: flat timing passed parasitics with nets missing"; exit 1; \
	fi
	@grep -q "FAIL .* loaded nets have no parasitics" $(FLAT_SELFTEST).log || \
	  { echo "Self-test: flat timing did not report the missing parasitics"; exit 1; }
	@echo "Self-test: flat timing found the nets without parasitics"

check-scan-shift-selftest:
	$(PYTHON) scripts/scan_shift tests/cases/scan_shift/chain_good.v --top chain_top --chains 3 --clocks clk \
	  --high "scan_en test_mode" --work $(CHECKS_DIR)/scan_good
	@for case in broken held; do \
	  if $(PYTHON) scripts/scan_shift tests/cases/scan_shift/chain_$$case.v --top chain_top --chains 3 --clocks clk \
	    --high "scan_en test_mode" --work $(CHECKS_DIR)/scan_$$case > $(CHECKS_DIR)/scan_$$case.log; then \
	    echo "Self-test: the scan shift passed chain_$$case.v"; exit 1; \
	  fi; \
	done
	@grep -q "FAIL chain from scan_in\[0\] ends after 1 flops" $(CHECKS_DIR)/scan_broken.log || \
	  { echo "Self-test: the scan shift did not find the broken chain"; exit 1; }
	@grep -q "FAIL chain scan_in\[0\]: .* bits wrong" $(CHECKS_DIR)/scan_held.log || \
	  { echo "Self-test: the scan shift did not find the flop held in capture"; exit 1; }
	@echo "Self-test: the scan shift found the broken chain and the held flop"

own-checks-selftest: check-fourstate-selftest check-slvt-share-selftest check-flat-timing-selftest \
  check-scan-shift-selftest
	for level in $(ALL_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level check-layout-selftest || exit 1; \
	done

FORCE:

# Revision B1: the patched sources and their function tests, and the metal-only changes on A0's routed levels
include eco/b1.mk
include flow/eco.mk

# Hand-off views of both revisions
include flow/handoff.mk
