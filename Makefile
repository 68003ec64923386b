# palmela-ldc

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = place

FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk

DESIGN_TOP := $(shell jq -r .top design.json)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
SYNTH_FILES = $(patsubst rtl/ldc_clock_gate.sv,flow/ldc_clock_gate_cell.v,$(RTL_FILES))
FUNC_SDC = flow/ldc_func.sdc

BUILD ?= build/$(DESIGN_TOP)
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
PLACED ?= $(BUILD)/4_place.odb
EARLY_OUT ?= build/signoff/$(DESIGN_TOP).early

YOSYS = env TMPDIR=/tmp yosys
# Wall time and peak memory of each stage, in logs/STAGE.time
TIME = /usr/bin/time -v -o
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
OPENROAD_ROUTE = openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
OPENROAD_LIBRARIES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS) \
                     $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export FLOW_HOME PLATFORM_DIR DESIGN_TOP NUM_CORES BUILD REPORTS
export SLOW_LIBS FAST_LIBS TYP_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export SYNTH_FILES SYNTH_DONT_USE FLOP_LIB CLOCK_PERIOD_PS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS TIE_CELLS
export CORE_UTILIZATION CORE_MARGIN CORE_SIDE BANK_CHANNEL NORTH_BAND MACRO_HALO_X MACRO_HALO_Y
export ROW_MIN_WIDTH TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
export ROUTE_CORES ROUTE_END_ITER ROUTE_GCELL_MERGE ECO_ROUNDS ECO_SLEW_BUFFER VT_SWAP_GUARD_PS CLOCK_TRIM_GOAL_PS CLOCK_TRIM_ROUNDS CLOCK_PIN_SLEW_PS CTS_ROOT_BUFFER CTS_BUFFERS CTS_SRAM_BUFFER CTS_SRAM_TREE_LEVELS CTS_ROOT_GATE CTS_LEAF_GATE CTS_LEAF_GATES CTS_LEAF_SIZE CTS_LEAF_SPAN_UM CTS_LEAF_DELAY_PS CTS_ALWAYS_ON_BUFFER CTS_ALWAYS_ON_STEP_PS HOLD_MARGIN_PS GRT_SLEW_MARGIN GRT_SETUP_MARGIN_PS PORT_HOLD_MARGIN_PS TIE_SEPARATION_UM HOLD_DELAY_CELL HOLD_DELAY_STEP_PS ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 FILL_CELLS VT_LIST
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_LAYERS PLACE_DENSITY CELL_PAD_SITES GPL_TIMING_DRIVEN GPL_TIMING_OVERFLOW PLACE_REPAIR FUNC_SDC

# Stage keys
# A key holds the settings of a stage and a hash of each input's content. It
# is rewritten only when that changes, so a stage reruns on new content and
# never on a new date alone. The settings come by value, so a change in
# flow/config.mk reruns only the stages that use it.
define write_key
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS = flow/synth.tcl $(SYNTH_FILES) $(SLOW_LIBS) $(MACRO_LIBS)
SYNTH_SETTINGS = '$(YOSYS_VERSION)' $(DESIGN_TOP) '$(SYNTH_DONT_USE)' '$(FLOP_LIB)' $(CLOCK_PERIOD_PS) \
                 $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS) '$(TIE_CELLS)'

$(BUILD)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	NETLIST=$@ REPORT_DIR=$(REPORTS) $(TIME) $(LOGS)/1_synth.time $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }

.PHONY: synth
synth: $(BUILD)/1_synth.v

# Floorplan: outline, macros, taps, pins and scan flops
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/common.tcl flow/scan_swap.tcl flow/macro_check.tcl \
                   $(FUNC_SDC) $(BUILD)/1_synth.v $(OPENROAD_LIBRARIES)
FLOORPLAN_SETTINGS = '$(OPENROAD_VERSION)' $(CORE_UTILIZATION) $(CORE_MARGIN) '$(CORE_SIDE)' \
                     $(BANK_CHANNEL) $(NORTH_BAND) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(ROW_MIN_WIDTH) \
                     $(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER_H) $(PIN_LAYER_V) '$(DONT_USE)'

$(BUILD)/floorplan.key: $(BUILD)/1_synth.v FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.key
	NETLIST=$(BUILD)/1_synth.v ODB=$@ $(TIME) $(LOGS)/2_floorplan.time $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

.PHONY: floorplan
floorplan: $(BUILD)/2_floorplan.odb

# Power grid
PDN_INPUTS = flow/pdn.tcl flow/common.tcl $(BUILD)/2_floorplan.odb $(OPENROAD_LIBRARIES)

$(BUILD)/pdn.key: $(BUILD)/2_floorplan.odb FORCE
	$(call write_key,$(PDN_INPUTS),'$(OPENROAD_VERSION)' $(MACRO_HALO_X) $(MACRO_HALO_Y) '$(DONT_USE)')

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.key
	ODB_IN=$(BUILD)/2_floorplan.odb ODB=$@ $(TIME) $(LOGS)/3_pdn.time $(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 \
	  || { tail -30 $(LOGS)/3_pdn.log; exit 1; }

# Each net's grid in one piece, in a session of its own. The check takes
# one to two minutes a net, so it runs beside global placement, and scan
# stitching waits for it.
GRID_NETS = VDD VSS
GRID_CHECKS = $(foreach net,$(GRID_NETS),$(BUILD)/grid_$(net).ok)
GRID_INPUTS = flow/grid_check.tcl flow/common.tcl $(BUILD)/3_pdn.odb $(OPENROAD_LIBRARIES)

$(BUILD)/grid.key: $(BUILD)/3_pdn.odb FORCE
	$(call write_key,$(GRID_INPUTS),'$(OPENROAD_VERSION)')

$(BUILD)/grid_%.ok: $(BUILD)/grid.key
	ODB_IN=$(BUILD)/3_pdn.odb NET=$* $(TIME) $(LOGS)/3_grid_$*.time $(OPENROAD) flow/grid_check.tcl > $(LOGS)/3_grid_$*.log 2>&1 \
	  || { tail -30 $(LOGS)/3_grid_$*.log; exit 1; }
	touch $@

.PHONY: pdn
pdn: $(BUILD)/3_pdn.odb $(GRID_CHECKS)

# Global placement
GLOBAL_INPUTS = flow/global_place.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/3_pdn.odb $(OPENROAD_LIBRARIES)

$(BUILD)/global.key: $(BUILD)/3_pdn.odb FORCE
	$(call write_key,$(GLOBAL_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) $(PLACE_DENSITY) $(CELL_PAD_SITES) $(GPL_TIMING_DRIVEN) \
	  $(GPL_TIMING_OVERFLOW) '$(DONT_USE)' $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/4_1_global.odb: $(BUILD)/global.key
	ODB_IN=$(BUILD)/3_pdn.odb ODB=$@ $(TIME) $(LOGS)/4_1_global.time $(OPENROAD) flow/global_place.tcl > $(LOGS)/4_1_global.log 2>&1 \
	  || { tail -30 $(LOGS)/4_1_global.log; exit 1; }

.PHONY: global
global: $(BUILD)/4_1_global.odb $(GRID_CHECKS)

# Scan chains stitched by location
SCAN_INPUTS = flow/scan_stitch.tcl flow/common.tcl $(BUILD)/4_1_global.odb $(OPENROAD_LIBRARIES)

$(BUILD)/scan.key: $(BUILD)/4_1_global.odb FORCE
	$(call write_key,$(SCAN_INPUTS),'$(OPENROAD_VERSION)' '$(DONT_USE)' $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/4_2_scan.odb: $(BUILD)/scan.key | $(GRID_CHECKS)
	ODB_IN=$(BUILD)/4_1_global.odb ODB=$@ NETLIST=$(BUILD)/4_2_scan.v $(TIME) $(LOGS)/4_2_scan.time $(OPENROAD) flow/scan_stitch.tcl \
	  > $(LOGS)/4_2_scan.log 2>&1 \
	  || { tail -30 $(LOGS)/4_2_scan.log; exit 1; }

.PHONY: scan
scan: $(BUILD)/4_2_scan.odb

# Repair and legalization
PLACE_INPUTS = flow/place.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/4_2_scan.odb $(OPENROAD_LIBRARIES)

$(BUILD)/place.key: $(BUILD)/4_2_scan.odb FORCE
	$(call write_key,$(PLACE_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) $(PLACE_REPAIR) $(CELL_PAD_SITES) '$(DONT_USE)' \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/4_place.odb: $(BUILD)/place.key
	ODB_IN=$(BUILD)/4_2_scan.odb ODB=$@ $(TIME) $(LOGS)/4_place.time $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 \
	  || { tail -30 $(LOGS)/4_place.log; exit 1; }

.PHONY: place
place: $(BUILD)/4_place.odb

# Clock tree and repair at both corners
FLOW_LIBRARIES = $(OPENROAD_LIBRARIES) $(FAST_LIBS)
CTS_INPUTS = flow/cts.tcl flow/clock_leaves.tcl flow/hold_fix.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/4_place.odb \
             $(REPORTS)/scan_chains.txt $(FLOW_LIBRARIES)

$(BUILD)/cts.key: $(BUILD)/4_place.odb FORCE
	$(call write_key,$(CTS_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) $(CELL_PAD_SITES) '$(DONT_USE)' $(CTS_ROOT_BUFFER) \
	  '$(CTS_BUFFERS)' $(CTS_SRAM_BUFFER) '$(CTS_SRAM_TREE_LEVELS)' $(CTS_ROOT_GATE) $(CTS_LEAF_GATE) '$(CTS_LEAF_GATES)' $(CTS_LEAF_SIZE) \
	  $(CTS_LEAF_SPAN_UM) $(CTS_LEAF_DELAY_PS) $(CTS_ALWAYS_ON_BUFFER) $(CTS_ALWAYS_ON_STEP_PS) $(HOLD_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/5_cts.odb: $(BUILD)/cts.key
	ODB_IN=$(BUILD)/4_place.odb ODB=$@ $(TIME) $(LOGS)/5_cts.time $(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 \
	  || { tail -30 $(LOGS)/5_cts.log; exit 1; }

.PHONY: cts
cts: $(BUILD)/5_cts.odb

# Global routing, repair and filler
GRT_INPUTS = flow/global_route.tcl flow/hold_fix.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_cts.odb $(FLOW_LIBRARIES)

$(BUILD)/grt.key: $(BUILD)/5_cts.odb FORCE
	$(call write_key,$(GRT_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) $(CELL_PAD_SITES) '$(DONT_USE)' $(HOLD_MARGIN_PS) $(HOLD_DELAY_CELL) $(HOLD_DELAY_STEP_PS) \
	  $(GRT_SLEW_MARGIN) $(GRT_SETUP_MARGIN_PS) $(PORT_HOLD_MARGIN_PS) '$(TIE_CELLS)' $(TIE_SEPARATION_UM) $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.key
	ODB_IN=$(BUILD)/5_cts.odb ODB=$@ $(TIME) $(LOGS)/5_1_grt.time $(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1 \
	  || { tail -30 $(LOGS)/5_1_grt.log; exit 1; }

.PHONY: grt
grt: $(BUILD)/5_1_grt.odb

# Detailed routing
ROUTE_INPUTS = flow/detail_route.tcl flow/router_grid.tcl flow/common.tcl $(BUILD)/5_1_grt.odb $(OPENROAD_LIBRARIES)

$(BUILD)/route.key: $(BUILD)/5_1_grt.odb FORCE
	$(call write_key,$(ROUTE_INPUTS),'$(OPENROAD_VERSION)' $(ROUTE_CORES) '$(ROUTE_END_ITER)' $(ROUTE_GCELL_MERGE) '$(FILL_CELLS)' $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/5_2_route.odb: $(BUILD)/route.key
	ODB_IN=$(BUILD)/5_1_grt.odb ODB=$@ $(TIME) $(LOGS)/5_2_route.time $(OPENROAD_ROUTE) flow/detail_route.tcl > $(LOGS)/5_2_route.log 2>&1 \
	  || { tail -30 $(LOGS)/5_2_route.log; exit 1; }

.PHONY: route
route: $(BUILD)/5_2_route.odb

# Repair on the routed database, then the open misses fail the stage
ECO_INPUTS = flow/eco.sh flow/eco_repair.tcl flow/eco_edit.tcl flow/clock_slew.tcl flow/clock_split.tcl flow/eco_route.tcl flow/router_grid.tcl flow/extract.tcl flow/hold_fix.tcl flow/vt_swap.tcl flow/skew_trim.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_2_route.odb $(REPORTS)/route_drc.rpt $(FLOW_LIBRARIES) $(TYP_LIBS)

$(BUILD)/eco.key: $(BUILD)/5_2_route.odb FORCE
	$(call write_key,$(ECO_INPUTS),'$(OPENROAD_VERSION)' $(ROUTE_CORES) $(ROUTE_GCELL_MERGE) $(ECO_ROUNDS) $(ECO_SLEW_BUFFER) $(HOLD_MARGIN_PS) $(VT_SWAP_GUARD_PS) $(CLOCK_TRIM_GOAL_PS) $(CLOCK_TRIM_ROUNDS) $(CLOCK_PIN_SLEW_PS) '$(CTS_LEAF_GATES)' '$(FILL_CELLS)' \
	  '$(DONT_USE)' $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.key
	ODB_IN=$(BUILD)/5_2_route.odb ODB=$@ LOGS=$(LOGS) $(TIME) $(LOGS)/5_3_eco.time flow/eco.sh > $(LOGS)/5_3_eco.log 2>&1 \
	  || { tail -30 $(LOGS)/5_3_eco.log; exit 1; }

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

# Final database, DEF, netlist, parasitics and GDS
FINAL_INPUTS = flow/final.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_3_eco.odb $(FLOW_LIBRARIES)

$(BUILD)/final.key: $(BUILD)/5_3_eco.odb FORCE
	$(call write_key,$(FINAL_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) '$(PHYSICAL_CELLS)')

$(BUILD)/6_final.odb: $(BUILD)/final.key
	ODB_IN=$(BUILD)/5_3_eco.odb ODB=$@ DEF=$(BUILD)/6_final.def NETLIST=$(BUILD)/6_final.v SPEF=$(BUILD)/6_final.spef \
	  PHYSICAL_CELLS='$(PHYSICAL_CELLS)' $(TIME) $(LOGS)/6_final.time $(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 \
	  || { tail -30 $(LOGS)/6_final.log; exit 1; }

CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/gds.key: $(BUILD)/6_final.odb FORCE
	$(call write_key,flow/gds.py $(BUILD)/6_final.def $(CELL_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),'$(PYTHON_EXE)')

$(BUILD)/6_final.gds: $(BUILD)/gds.key
	DEF=$(BUILD)/6_final.def GDS=$@ CELL_GDS='$(CELL_GDS)' $(TIME) $(LOGS)/6_gds.time $(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(LOGS)/6_gds.log; exit 1; }

.PHONY: final
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# Hand-off views, one corner a session. VIEW_SOURCE names another folder
# holding a final database, netlist, parasitics and GDS to take them from.
VIEW_SOURCE ?= $(BUILD)
VIEW_ODB = $(VIEW_SOURCE)/6_final.odb
VIEW_NETLIST = $(VIEW_SOURCE)/6_final.v
VIEW_SPEF = $(VIEW_SOURCE)/6_final.spef
VIEW_GDS = $(VIEW_SOURCE)/6_final.gds
VIEWS = $(BUILD)/views
SHIFT_SDC = flow/ldc_shift.sdc
SIGNOFF_SDC = /opt/signoff/sdc.tcl
STA = sta -no_init -no_splash -exit
STA_VERSION := $(shell sta -version 2>/dev/null)
VIEW_FILES = $(addprefix $(VIEWS)/ldc,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)
VIEW_INPUTS = flow/views.tcl flow/sdc_check.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC) \
              $(VIEW_ODB) $(VIEW_SPEF) $(VIEW_NETLIST) $(FLOW_LIBRARIES)
VIEW_SESSION = ODB_IN=$(VIEW_ODB) SPEF=$(VIEW_SPEF)

$(BUILD)/views.key: $(VIEW_ODB) FORCE
	$(call write_key,$(VIEW_INPUTS),'$(OPENROAD_VERSION)' '$(STA_VERSION)')

# The SDC of each mode as timed at the slow corner, with the reference pins
# of its port budgets written out, so that it stands without the sign-off
# command's script; then read back in plain OpenSTA. The func session also
# writes the LEF abstract. The flow's own functional SDC, which sources that
# script, must fail the same check.
$(VIEWS)/ldc_func.sdc $(VIEWS)/ldc.lef &: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	$(VIEW_SESSION) CORNER_LIBS='$(SLOW_LIBS)' SDC_IN=$(FUNC_SDC) SDC_OUT=$(VIEWS)/ldc_func.sdc LEF_OUT=$(VIEWS)/ldc.lef \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/views_func.log 2>&1 \
	  || { tail -30 $(LOGS)/views_func.log; rm -f $(VIEWS)/ldc_func.sdc $(VIEWS)/ldc.lef; exit 1; }
	SDC=$(VIEWS)/ldc_func.sdc NETLIST=$(VIEW_NETLIST) $(STA) flow/sdc_check.tcl > $(LOGS)/views_func_check.log 2>&1 \
	  || { tail -30 $(LOGS)/views_func_check.log; rm -f $(VIEWS)/ldc_func.sdc; exit 1; }
	@tail -1 $(LOGS)/views_func_check.log
	! SDC=$(FUNC_SDC) NETLIST=$(VIEW_NETLIST) $(STA) flow/sdc_check.tcl > $(LOGS)/views_func_check_case.log 2>&1
	grep "^FAIL hand-off SDC ldc_func.sdc: .*'source'" $(LOGS)/views_func_check_case.log \
	  || { echo "the flow's own SDC, which sources a script, was not caught"; rm -f $(VIEWS)/ldc_func.sdc; exit 1; }

$(VIEWS)/ldc_shift.sdc: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	$(VIEW_SESSION) CORNER_LIBS='$(SLOW_LIBS)' SDC_IN=$(SHIFT_SDC) SDC_OUT=$@ \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 \
	  || { tail -30 $(LOGS)/views_shift.log; rm -f $@; exit 1; }
	SDC=$@ NETLIST=$(VIEW_NETLIST) $(STA) flow/sdc_check.tcl > $(LOGS)/views_shift_check.log 2>&1 \
	  || { tail -30 $(LOGS)/views_shift_check.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/views_shift_check.log

# Liberty models, from the functional SDC as written
$(VIEWS)/ldc_slow.lib $(VIEWS)/ldc_fast.lib: $(VIEWS)/ldc_%.lib: $(VIEWS)/ldc_func.sdc $(BUILD)/views.key
	$(VIEW_SESSION) CORNER=$* CORNER_LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' \
	  SDC_IN=$< MODEL_SDC=$(BUILD)/views_model_$*.sdc MODEL_OUT=$@ \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -30 $(LOGS)/views_$*.log; rm -f $@; exit 1; }

$(VIEWS)/ldc.gds: $(VIEW_GDS) $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $< $@

# The netlist and parasitics come with the database, and the key holds
# their hashes
$(VIEWS)/ldc.v: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $(VIEW_NETLIST) $@

$(VIEWS)/ldc.spef: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $(VIEW_SPEF) $@

.PHONY: views
views: $(VIEW_FILES)

# The views read back as the integrating level would: the LEF and both
# Liberty models in OpenROAD, both models in OpenSTA, around a wrapper that
# instantiates ldc. Then the same with a port taken out of each view, which
# must fail.
READBACK = $(BUILD)/readback
READBACK_LIBS = LEF=$(VIEWS)/ldc.lef SLOW_LIB=$(VIEWS)/ldc_slow.lib FAST_LIB=$(VIEWS)/ldc_fast.lib
READBACK_CASE = $(READBACK)/case

.PHONY: views-readback
views-readback: $(VIEW_FILES)
	@mkdir -p $(READBACK) $(REPORTS)
	NETLIST=$(VIEWS)/ldc.v PORTS=$(READBACK)/ports.txt $(STA) tests/views/ports.tcl 2>&1 \
	  | tee $(REPORTS)/views_ports.txt
	$(READBACK_LIBS) PORTS=$(READBACK)/ports.txt $(OPENROAD) tests/views/readback.tcl 2>&1 \
	  | tee $(REPORTS)/views_readback_openroad.txt
	$(READBACK_LIBS) PORTS=$(READBACK)/ports.txt $(STA) tests/views/readback.tcl 2>&1 \
	  | tee $(REPORTS)/views_readback_sta.txt
	@mkdir -p $(READBACK_CASE)
	tclsh tests/cases/views/drop_port.tcl $(VIEWS) $(READBACK_CASE) pix_sof
	! LEF=$(READBACK_CASE)/ldc.lef SLOW_LIB=$(READBACK_CASE)/ldc_slow.lib FAST_LIB=$(READBACK_CASE)/ldc_fast.lib \
	  PORTS=$(READBACK)/ports.txt $(OPENROAD) tests/views/readback.tcl 2>&1 | tee $(REPORTS)/views_readback_case.txt
	grep -q '^FAIL LEF pins: .*pix_sof' $(REPORTS)/views_readback_case.txt
	grep -q '^FAIL ldc_slow ports: .*pix_sof' $(REPORTS)/views_readback_case.txt
	grep -q '^FAIL ldc_fast ports: .*pix_sof' $(REPORTS)/views_readback_case.txt

# Scan shift through every chain, on the stitched netlist, then the same
# record against broken chain lists that must fail
.PHONY: scan-shift
scan-shift: $(BUILD)/4_2_scan.odb
	NETLIST=$(BUILD)/4_2_scan.v CHAINS=$(REPORTS)/scan_chains.txt BUILD=build/scan/stitched \
	  tests/scan/run.sh 2>&1 | tee $(REPORTS)/scan_shift.txt

# Measurement targets read the stage files as they are and never rebuild a
# stage, since a stage run at another thread count would not match the
# stages built from it
need = @for file in $(1); do test -f $$file || { echo "$$file is missing: build its stage first"; exit 1; }; done

# Own measurements of the targets that the sign-off command does not take:
# standby power ratio, SLVT share, utilization, clock skew and insertion.
# Each is then run on a bad input, which must fail.
MEASURE_ODB ?= $(BUILD)/6_final.odb
MEASURE_NETLIST ?= $(BUILD)/6_final.v
MEASURE_SPEF ?= $(BUILD)/6_final.spef
CTS_ODB ?= $(BUILD)/5_cts.odb
MEASURE = $(BUILD)/measure
POWER_THREADS ?= 4

.PHONY: measure standby-power vt-mix utilization clock-tree clock-tree-cts
measure: standby-power vt-mix utilization clock-tree

standby-power:
	$(call need,$(MEASURE_ODB) $(MEASURE_NETLIST) $(MEASURE_SPEF))
	@mkdir -p $(REPORTS)
	ODB=$(MEASURE_ODB) NETLIST=$(MEASURE_NETLIST) SPEF=$(MEASURE_SPEF) WORK=$(MEASURE)/power THREADS=$(POWER_THREADS) \
	  tests/power/run.sh 2>&1 | tee $(REPORTS)/standby_power.txt
	! CASE=tests/cases/power/workload_as_standby.sh ODB=$(MEASURE_ODB) NETLIST=$(MEASURE_NETLIST) \
	  SPEF=$(MEASURE_SPEF) WORK=$(MEASURE)/power THREADS=$(POWER_THREADS) tests/power/run.sh 2>&1 \
	  | tee $(REPORTS)/standby_power_case.txt
	grep -q '^FAIL standby power ratio: over the target .* at SS ' $(REPORTS)/standby_power_case.txt

# Power report of both workloads at TT and SS, from the final database,
# netlist and parasitics as they stand. No stage is rebuilt for it, and it
# takes the standby check's activity where that is kept.
.PHONY: power-report
power-report:
	@mkdir -p $(REPORTS)
	ODB=$(MEASURE_ODB) NETLIST=$(MEASURE_NETLIST) SPEF=$(MEASURE_SPEF) WORK=$(MEASURE)/power THREADS=$(POWER_THREADS) \
	  LIMITS=signoff/$(DESIGN_TOP).limits.toml REPORT=$(REPORTS)/power_report.txt tests/power/run.sh 2>&1 \
	  | tee $(REPORTS)/power_report.log

vt-mix:
	$(call need,$(MEASURE_ODB))
	@mkdir -p $(REPORTS)
	ODB=$(MEASURE_ODB) $(OPENROAD) tests/physical/vt_mix.tcl 2>&1 | tee $(REPORTS)/vt_mix.txt
	! CASE=tests/cases/physical/slvt_swap.tcl ODB=$(MEASURE_ODB) $(OPENROAD) tests/physical/vt_mix.tcl 2>&1 \
	  | tee $(REPORTS)/vt_mix_case.txt
	grep -q '^FAIL SLVT share' $(REPORTS)/vt_mix_case.txt

utilization:
	$(call need,$(BUILD)/1_synth.v $(MEASURE_ODB))
	@mkdir -p $(REPORTS)
	SYNTH_NETLIST=$(BUILD)/1_synth.v ODB=$(MEASURE_ODB) $(OPENROAD) tests/physical/utilization.tcl 2>&1 \
	  | tee $(REPORTS)/utilization.txt
	! CASE=tests/cases/physical/shrunk_core.tcl SYNTH_NETLIST=$(BUILD)/1_synth.v ODB=$(MEASURE_ODB) \
	  $(OPENROAD) tests/physical/utilization.tcl 2>&1 | tee $(REPORTS)/utilization_case.txt
	grep -q '^FAIL utilization' $(REPORTS)/utilization_case.txt

# Both corners and the bad input run even when a corner fails, and the step
# fails after them
define clock_tree_steps
	@mkdir -p $(REPORTS)
	status=0; \
	ODB=$(1) SPEF=$(2) CORNER=slow $(OPENROAD) tests/physical/clock_tree.tcl 2>&1 \
	  | tee $(REPORTS)/clock_tree_$(3)_slow.txt || status=1; \
	ODB=$(1) SPEF=$(2) CORNER=fast $(OPENROAD) tests/physical/clock_tree.tcl 2>&1 \
	  | tee $(REPORTS)/clock_tree_$(3)_fast.txt || status=1; \
	CASE=tests/cases/physical/missed_clock_sink.tcl ODB=$(1) SPEF=$(2) CORNER=slow \
	  $(OPENROAD) tests/physical/clock_tree.tcl > $(REPORTS)/clock_tree_$(3)_case.txt 2>&1 || true; \
	grep '^FAIL clock skew' $(REPORTS)/clock_tree_$(3)_case.txt \
	  || { echo "the bad input (missed clock sink) was not caught"; status=1; }; \
	exit $$status
endef

clock-tree:
	$(call need,$(MEASURE_ODB) $(MEASURE_SPEF))
	$(call clock_tree_steps,$(MEASURE_ODB),$(MEASURE_SPEF),final)

clock-tree-cts:
	$(call need,$(CTS_ODB))
	$(call clock_tree_steps,$(CTS_ODB),,cts)

# Cell area and pins per 10 um bin, where the router's pin access crowds,
# held to a limit at global route
DENSITY_ODB ?= $(BUILD)/5_1_grt.odb
DENSITY_LIMIT_PCT = 75

.PHONY: density
density:
	$(call need,$(DENSITY_ODB))
	@mkdir -p $(REPORTS)
	status=0; \
	ODB=$(DENSITY_ODB) DENSITY_LIMIT_PCT=$(DENSITY_LIMIT_PCT) $(OPENROAD) flow/density.tcl 2>&1 \
	  | tee $(REPORTS)/density.txt || status=1; \
	CASE=tests/cases/physical/crowded_bin.tcl ODB=$(DENSITY_ODB) DENSITY_LIMIT_PCT=$(DENSITY_LIMIT_PCT) \
	  $(OPENROAD) flow/density.tcl > $(REPORTS)/density_case.txt 2>&1 || true; \
	grep '^FAIL density' $(REPORTS)/density_case.txt \
	  || { echo "the bad input (a crowded bin) was not caught"; status=1; }; \
	exit $$status

# Scan shift on the final netlist
.PHONY: scan-shift-final
scan-shift-final:
	$(call need,$(BUILD)/6_final.v $(REPORTS)/scan_chains_cts.txt)
	NETLIST=$(BUILD)/6_final.v CHAINS=$(REPORTS)/scan_chains_cts.txt BUILD=build/scan/final \
	  tests/scan/run.sh 2>&1 | tee $(REPORTS)/scan_shift_final.txt

# Whole sign-off run on the routed block with its figures recorded in
# runs/signoff.csv, then the project's own checks. Every step runs, and the
# target fails if any did. The run comes after every stage, with nothing
# beside it, so it takes all but one core; its thread count is no stage's
# setting.
SIGNOFF_CORES ?= $(shell echo $$(( $$(nproc) > 1 ? $$(nproc) - 1 : 1 )))

.PHONY: signoff
signoff: final views image-route
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k xstate scan-shift-final measure || status=1; \
	exit $$status

# Floorplan and scan targets, then a broken case that the check must reject
FLOORPLAN_CASE = tests/cases/floorplan/broken_floorplan.tcl
CHECK_ENV = ODB=$(PLACED) SYNTH_STAT=$(REPORTS)/synth_stat.txt

.PHONY: check-floorplan
check-floorplan: $(PLACED)
	$(CHECK_ENV) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt
	$(CHECK_ENV) CASE=$(FLOORPLAN_CASE) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan_case.txt

# Reports on the placed design
REPORT_INPUTS = flow/report.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/4_place.odb $(OPENROAD_LIBRARIES)

$(BUILD)/report.key: $(BUILD)/4_place.odb FORCE
	$(call write_key,$(REPORT_INPUTS),'$(OPENROAD_VERSION)' $(NUM_CORES) '$(DONT_USE)')

$(REPORTS)/place_summary.txt: $(BUILD)/report.key
	ODB_IN=$(BUILD)/4_place.odb $(OPENROAD) flow/report.tcl > $(LOGS)/5_report.log 2>&1 \
	  || { tail -30 $(LOGS)/5_report.log; exit 1; }

.PHONY: reports
reports: $(REPORTS)/place_summary.txt
	cat $<

# Layout picture
$(BUILD)/image.key: $(BUILD)/4_place.odb FORCE
	$(call write_key,flow/image.tcl $(BUILD)/4_place.odb,'$(OPENROAD_VERSION)')

$(BUILD)/ldc_place.png: $(BUILD)/image.key
	ODB_IN=$(BUILD)/4_place.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > $(LOGS)/image.log 2>&1 || { tail -30 $(LOGS)/image.log; exit 1; }

.PHONY: image
image: $(BUILD)/ldc_place.png

$(BUILD)/image_route.key: $(BUILD)/6_final.odb FORCE
	$(call write_key,flow/image.tcl $(BUILD)/6_final.odb,'$(OPENROAD_VERSION)')

$(BUILD)/ldc_route.png: $(BUILD)/image_route.key
	ODB_IN=$(BUILD)/6_final.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	  > $(LOGS)/image_route.log 2>&1 || { tail -30 $(LOGS)/image_route.log; exit 1; }

.PHONY: image-route
image-route: $(BUILD)/ldc_route.png

# Constraints and taps held to the specification's limits before routing
.PHONY: early
early: $(PLACED)
	signoff run signoff/$(DESIGN_TOP).toml --early $< --out $(EARLY_OUT) -j $(NUM_CORES)

# CI: synthesis through plain global placement and legalization, in a folder
# of its own, where each stage stops on its own faults, then the early
# sign-off run and the floorplan check on that placement
CI_BUILD = build/ci/$(DESIGN_TOP)

.PHONY: ci-flow
ci-flow:
	$(MAKE) BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0 PLACE_REPAIR=0 \
	  EARLY_OUT=build/signoff/$(DESIGN_TOP).ci-early early check-floorplan scan-shift

# Function: the sign-off's design, bench, coverage and mutant checks
FUNCTION_CORES ?= $(shell nproc)

.PHONY: function
function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(DESIGN_TOP).function -j $(FUNCTION_CORES)

# Four-state reset check in Icarus, then the same on a copy with a register
# left without reset, which must fail
.PHONY: xstate
xstate:
	BUILD=build/xstate tests/xstate/run.sh
	BUILD=build/xstate tests/xstate/run.sh --fault

# Flavour twins share pin and obstruction shapes, as the ECO stage's swaps
# need; then a pair that differs, which the check must reject
.PHONY: vt-shapes
vt-shapes:
	$(OPENROAD) tests/physical/vt_shapes.tcl
	! CASE=1 $(OPENROAD) tests/physical/vt_shapes.tcl

# Reference model self-test
.PHONY: model-test
model-test:
	python3 model/test_ldc_model.py

# Murphi models of the slot protocol (Debian package rumur)
.PHONY: model
model:
	formal/check.sh build/formal

# Testbench cases from the reference model
.PHONY: cases
cases:
	python3 tests/gen_cases.py --out tests/cases

# The landing check. Its four parts write to folders of their own, so they
# run side by side, each with its output in one piece. The flow's stages are
# mostly single-threaded, so the sign-off run gets all but two of CI_CORES,
# and the flow keeps its thread count unless CI_CORES is smaller.
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES = $(shell echo $$(( $(CI_CORES) < $(NUM_CORES) ? $(CI_CORES) : $(NUM_CORES) )))
CI_FUNCTION_CORES = $(shell echo $$(( $(CI_CORES) > 3 ? $(CI_CORES) - 2 : 1 )))

.PHONY: ci
ci:
	$(MAKE) -j 6 --output-sync=target model-test vt-shapes function xstate ci-flow \
	  FUNCTION_CORES=$(CI_FUNCTION_CORES) NUM_CORES=$(CI_FLOW_CORES)

# Unit benches, outside CI
.PHONY: unit
unit:
	tests/unit/lane/run.sh build/unit/lane
	tests/unit/walker/run.sh build/unit/walker
	BUILD=build/unit/ctrl tests/unit/ctrl/run.sh
	BUILD=build/unit/stream tests/unit/stream/run.sh
	mkdir -p build/unit/decoder
	verilator --binary --timing -j 4 -Wno-fatal --top-module ldc_decoder_fill_tb \
	  -Mdir build/unit/decoder rtl/ldc_decoder.sv rtl/ldc_fill.sv tests/unit/decoder/ldc_decoder_fill_tb.sv
	build/unit/decoder/Vldc_decoder_fill_tb

# Wall time and peak memory of every stage that has run
.PHONY: stage-times
stage-times:
	@printf '%-12s %10s %12s\n' stage minutes 'peak GB'
	@for file in $(sort $(wildcard $(LOGS)/*.time)); do \
	  awk -v stage=$$(basename $$file .time) -F': ' \
	    '/Elapsed \(wall clock\)/ { n = split($$2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i] } \
	     /Maximum resident/ { kb = $$2 } \
	     END { printf "%-12s %10.1f %12.1f\n", stage, s / 60, kb / 1048576 }' $$file; \
	done
