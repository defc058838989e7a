# B1 metal-only respin

# Levels that B1 changes, with the script of each change
B1_LEVELS := opu_slice opu_top
ECO_SCRIPT_opu_slice := flow/eco_slice_b1.tcl
ECO_SCRIPT_opu_top := flow/eco_top_b1.tcl

# A0's routed levels, the B1 builds beside them and the patched tree of B1
B1_A0_ROOT ?= build
B1_ROOT ?= build
B1_TREE ?= build/b1/tree
B1_TREE_TARGET ?= b1-tree
B1_START := $(B1_A0_ROOT)/$(LEVEL)
B1_DIR := $(B1_ROOT)/$(LEVEL)_b1

# Partitions of B1: their B1 build where B1 changes them, else A0's
b1_partition = $(if $(filter $(1),$(B1_LEVELS)),$(B1_ROOT)/$(1)_b1,build/$(1))
B1_PARTITIONS := $(filter $(B1_LEVELS),$(LEVEL_PARTITIONS))
B1_PARTITION_VIEWS := $(foreach p,$(B1_PARTITIONS),$(B1_ROOT)/$(p)_b1/views/$(p).lef \
  $(B1_ROOT)/$(p)_b1/views/$(p)_SS.lib $(B1_ROOT)/$(p)_b1/views/$(p)_FF.lib)
B1_MACRO_LEFS := $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(foreach p,$(LEVEL_PARTITIONS),$(call b1_partition,$(p))/views/$(p).lef)
B1_MACRO_LIBS_SLOW := $(MACRO_LIBS) $(foreach p,$(LEVEL_PARTITIONS),$(call b1_partition,$(p))/views/$(p)_SS.lib)
B1_MACRO_LIBS_FAST := $(MACRO_LIBS) $(foreach p,$(LEVEL_PARTITIONS),$(call b1_partition,$(p))/views/$(p)_FF.lib)
B1_GDS_FILES := $(filter-out build/%,$(GDS_FILES)) $(foreach p,$(LEVEL_PARTITIONS),$(call b1_partition,$(p))/6_final.gds)

# The Makefile's own stages, run on the B1 folder with B1's partitions; the routed B1 database stands in for
# the fill stage's output, which make must not rebuild there
B1_MAKE = $(MAKE) --no-print-directory LEVEL=$(LEVEL) B=$(B1_DIR) B1_SUBMAKE=1 -o $(B1_DIR)/5_3_fill.odb \
  GDS_FILES='$(B1_GDS_FILES)' MACRO_LEFS='$(B1_MACRO_LEFS)' \
  MACRO_LIBS_SLOW='$(B1_MACRO_LIBS_SLOW)' MACRO_LIBS_FAST='$(B1_MACRO_LIBS_FAST)'

.PHONY: b1-synth b1-eco b1-final b1-views b1-partitions b1-all check-b1-layers check-b1-layers-selftest

ifndef B1_SUBMAKE

# Synthesis of the patched RTL, for the equivalence of the B1 netlist
b1-synth: $(B1_TREE_TARGET)
	$(B1_MAKE) RTL_FILES_$(LEVEL)='$(addprefix $(B1_TREE)/,$(RTL_FILES_$(LEVEL)))' $(B1_DIR)/1_synth.v

# A stage of the change, in the B1 folder, with B1's partitions at the top
define b1_stage
@mkdir -p $(B1_DIR)/logs $(B1_DIR)/reports
@echo "== $(LEVEL) B1: $(notdir $(or $(3),$@))"
INPUT=$(1) OUTPUT=$(or $(3),$@) ECO_SCRIPT=$(ECO_SCRIPT_$(LEVEL)) BUILD_DIR=$(B1_DIR) REPORT_DIR=$(B1_DIR)/reports MACRO_LEFS='$(B1_MACRO_LEFS)' \
  MACRO_LIBS_SLOW='$(B1_MACRO_LIBS_SLOW)' MACRO_LIBS_FAST='$(B1_MACRO_LIBS_FAST)' \
  $(OPENROAD) -log $(B1_DIR)/logs/$(2).log flow/$(2).tcl
@scripts/check_log.sh $(B1_DIR)/logs/$(2).log
endef

# The change on A0's routed database, with the touched nets unrouted, and its DEF
$(B1_DIR)/stamps/eco: $(B1_START)/6_final.odb $(B1_PARTITION_VIEWS) FORCE
	@mkdir -p $(B1_DIR)/stamps
	$(call stamp,,flow/eco.tcl $(ECO_SCRIPT_$(LEVEL)) flow/common.tcl $< $(B1_START)/6_final.spef $(SDC_FILES) \
	  $(B1_MACRO_LIBS_SLOW) $(B1_MACRO_LIBS_FAST))

$(B1_DIR)/5_1_eco.odb: $(B1_DIR)/stamps/eco
	$(call b1_stage,$(B1_START)/6_final.odb,eco)

# The changed nets routed among A0's guides, as B1's routed and filled database. Detailed route gets the
# threads of the flow's own routing stage unless the level names its own (B1_ROUTE_THREADS).
$(B1_DIR)/stamps/eco_route: $(B1_DIR)/5_1_eco.odb FORCE
	$(call stamp,ECO_ROUTE_% ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ROUTE_END_ITERATION ROUTING_LAYERS ROUTING_CLOCK_LAYERS FINAL_FILL_CELLS, \
	  flow/eco_route.tcl flow/common.tcl $< $(SDC_FILES) $(B1_MACRO_LEFS) $(B1_MACRO_LIBS_SLOW) $(B1_MACRO_LIBS_FAST))

B1_ROUTE_THREADS ?= $(ROUTE_THREADS)
$(B1_DIR)/5_3_fill.odb: private THREADS = $(B1_ROUTE_THREADS)
$(B1_DIR)/5_3_fill.odb: $(B1_DIR)/stamps/eco_route
	$(call b1_stage,$(B1_DIR)/5_1_eco.odb,eco_route)

# B1 partitions' views for the top, made by each partition's own B1 run
ifneq ($(B1_PARTITIONS),)
$(B1_PARTITION_VIEWS): b1-partitions
b1-partitions:
	@for partition in $(B1_PARTITIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$$partition b1-views || exit 1; \
	done
endif

# Named targets: database, netlist, parasitics, GDS and reports of B1, and a partition's views
b1-eco: $(B1_DIR)/5_3_fill.odb

b1-final: b1-eco b1-synth
	$(B1_MAKE) $(B1_DIR)/6_final.gds $(B1_DIR)/reports/6_final.metrics

b1-views: b1-final
	$(B1_MAKE) views

$(addprefix $(B1_DIR)/6_final.,odb v spef def gds): b1-final

b1-all:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=opu_slice b1-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=opu_top b1-final

endif

# Layer check: B1 may differ from A0 on routing and via layers only
LAYERS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LAYERS_SELFTEST := $(CHECKS_DIR)/b1_layers

check-b1-layers:
	@status=0; \
	for level in $(B1_LEVELS); do \
	  $(LAYERS_PYTHON) scripts/gds_layers_compare.py $(B1_A0_ROOT)/$$level/6_final.gds $(B1_ROOT)/$${level}_b1/6_final.gds \
	    || status=1; \
	done; exit $$status

# The check must pass a routing change and fail one base-layer shape moved, naming its layer
check-b1-layers-selftest: $(B1_A0_ROOT)/opu_slice/6_final.gds
	@mkdir -p $(LAYERS_SELFTEST)
	$(LAYERS_PYTHON) scripts/gds_layers_compare.py --plant routing $< $(LAYERS_SELFTEST)/routing_moved.gds
	$(LAYERS_PYTHON) scripts/gds_layers_compare.py --plant base $< $(LAYERS_SELFTEST)/base_moved.gds
	@$(LAYERS_PYTHON) scripts/gds_layers_compare.py $< $(LAYERS_SELFTEST)/routing_moved.gds \
	  > $(LAYERS_SELFTEST)/routing_moved.log || { cat $(LAYERS_SELFTEST)/routing_moved.log; \
	  echo "Self-test: the layer check failed a change on a routing layer"; exit 1; }
	@grep -q "^differs M3 " $(LAYERS_SELFTEST)/routing_moved.log || \
	  { echo "Self-test: the layer check did not report the moved M3 shape"; exit 1; }
	@if $(LAYERS_PYTHON) scripts/gds_layers_compare.py $< $(LAYERS_SELFTEST)/base_moved.gds \
	  > $(LAYERS_SELFTEST)/base_moved.log; then \
	  echo "Self-test: the layer check passed a base-layer shape moved"; exit 1; \
	fi
	@grep -q "^FAIL Active " $(LAYERS_SELFTEST)/base_moved.log || \
	  { cat $(LAYERS_SELFTEST)/base_moved.log; echo "Self-test: the layer check did not name the Active layer"; exit 1; }
	@echo "Self-test: the layer check passed the routing change and failed the moved Active shape"
