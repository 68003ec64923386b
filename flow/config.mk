# Flow settings for ldc on ASAP7, by stage

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Results repeat only at a fixed thread count
NUM_CORES ?= 8
# Detailed routing is the one stage that scales with threads; it runs alone.
# Its memory should stay under 40 GB without swap. On the router's stock
# gcells it grew through the first pass to 47.8 GB at 14 threads, and about
# as far at 4, 10 and 12: it follows the router's batch of workers, not the
# thread count (flow/router_grid.tcl).
ROUTE_CORES ?= 14
# Global-routing gcells merged a side into one detailed-routing gcell
# (flow/router_grid.tcl): at 2 the router's workers are 8 um a side and
# its first pass held 20.3 GB at 20% against 34.1 GB on the stock 4 um
# workers, with the same global route (runs/route_memory_gcells.rst)
ROUTE_GCELL_MERGE = 2
# The router runs its own schedule to convergence (it stops at no
# violations, or after pass 64). A bound, counted from pass 0, can be set
# for experiments only. The ECO stage fails on whatever violations remain.
ROUTE_END_ITER ?=
# Bounded repair rounds on the routed database
ECO_ROUNDS = 2
# Buffer that the ECO stage puts on a net whose extracted slew or
# capacitance is over the limit, at the centroid of its loads
ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
# A swap between threshold-voltage flavours in the ECO stage leaves at least
# this much slack of the other kind at the cell's output
VT_SWAP_GUARD_PS = 20
# Clock skew trim ahead of the ECO rounds (flow/skew_trim.tcl): the main
# tree's registers brought within this spread at SS by the flavours of the
# leaf gates and of the clock buffers above them, 5.3 ps inside the design
# goal of 83.3 ps (10% of the period) for what the ECO rounds' repairs and
# the final extraction move. The routed build of eeee31e took six rounds.
CLOCK_TRIM_GOAL_PS = 78
CLOCK_TRIM_ROUNDS = 8
# Slew at the register clock pins at the typical corner that the ECO stage
# repairs down to (flow/clock_slew.tcl), 10 ps inside the specification's
# limit of 60 ps for the later rounds' changes and the final extraction
CLOCK_PIN_SLEW_PS = 50

# Libraries
VT_LIST = L R SL
VT_NAME_L = LVT
VT_NAME_R = RVT
VT_NAME_SL = SLVT
LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
             OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
             SEQ_%_SS_nldm_220123.lib
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),\
              $(LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(vt)),$(group))))
FAST_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,$(subst _SS_,_FF_,$(LIB_GROUPS)),\
              $(LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(vt)),$(group))))
TYP_LIBS = $(foreach vt,$(VT_LIST),$(foreach group,$(subst _SS_,_TT_,$(LIB_GROUPS)),\
              $(LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(vt)),$(group))))
MACRO_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cells that no stage may use
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* \
           DLL*_ASAP7* SDFL*_ASAP7* ICGx*DC_ASAP7*

# Synthesis
CLOCK_PERIOD_PS = 833
SYNTH_DONT_USE = $(DONT_USE) SDF*_ASAP7* ICG*_ASAP7*
FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_FLOPS = 4
TIE_CELLS = TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L

# Floorplan
CORE_UTILIZATION = 52
CORE_MARGIN = 2.16
# The outline is fixed at RTL freeze (commit 474edcd), where 52% starting
# utilization gave this side: die 291.6 um square, 85,030.56 um2
CORE_SIDE ?= 287.28
BANK_CHANNEL = 20
NORTH_BAND = 45
MACRO_HALO_X = 2.16
MACRO_HALO_Y = 1.08
ROW_MIN_WIDTH = 14
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 40
PIN_LAYER_H = M4
PIN_LAYER_V = M5

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
POWER_LAYERS = M8 M9

# Placement
# Each timing pass of global placement runs a full virtual repair, which
# took over 40 minutes early in the spreading and 3 late in it, so there is
# one pass, at 29% overflow.
PLACE_DENSITY = 0.60
# Free sites on each side of every cell in placement and legalization. At
# none, the densest 10 um bins held 95% cell area and 25 pins an um2, and the
# router's first pass left 60,764 violations, most at M2 pin access.
CELL_PAD_SITES = 1
GPL_TIMING_DRIVEN ?= 1
GPL_TIMING_OVERFLOW = 29
PLACE_REPAIR ?= 1

# Clock tree
# SLVT buffers cut the main tree's insertion at SS from 573 to 509 ps and
# its spread from 100 to 85 ps on estimated wires
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_SRAM_BUFFER = BUFx12_ASAP7_75t_L
# Tree levels between the node that clocks a macro and the input of the
# leaf buffer nearest its clock pin, by macro (flow/cts.tcl)
CTS_SRAM_TREE_LEVELS = fakeram7_256x256 2 fakeram_256x64 0
CTS_ROOT_GATE = ICGx1_ASAP7_75t_L
# Leaf clusters: at most 16 registers within 20 um under one gate, whose
# drive is then stepped until its delay to the registers lies within 5 ps
# of the target
CTS_LEAF_GATE = ICGx2_ASAP7_75t_L
CTS_LEAF_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CTS_LEAF_SIZE = 16
CTS_LEAF_SPAN_UM = 20
CTS_LEAF_DELAY_PS = 34
# The always-on registers are delayed to the main tree by buffers of about
# 25 ps each at SS
CTS_ALWAYS_ON_BUFFER = BUFx4_ASAP7_75t_SL
CTS_ALWAYS_ON_STEP_PS = 25
HOLD_MARGIN_PS = 5
# Margins of the repair after global routing (slew in percent of the limit),
# for what detailed routing and extraction move; flow/global_route.tcl gives
# the routed figures that set them. Hold keeps HOLD_MARGIN_PS: at 10 ps,
# 2,807 endpoints fell under it against 444 at 5, and the few functional
# paths that routing takes below zero go to the ECO stage's swaps. The ECO
# rounds also bring endpoints that routing left between 0 and
# HOLD_MARGIN_PS back to it, first by Vt swaps: on the release's last ECO
# round 248 swaps and 4 hold buffers took 231 and 4 of 235 such endpoints.
# Slew: on the routed build of 67e2bdc, 18 pins that this repair had left
# under 256 ps (a 20% margin) read up to 361 ps extracted at SS, 41% more
# (scan-enable leaf nets of 32 pins and two long buffered nets). 30% keeps
# pins under 224 ps, whose 41% growth stays within the 320 ps limit.
GRT_SLEW_MARGIN = 30
GRT_SETUP_MARGIN_PS = 5
PORT_HOLD_MARGIN_PS = 40
# Distance of each tie cell from the pin it holds, at global routing
TIE_SEPARATION_UM = 1

# Global routing
# Stock adjustment above M2. M2 carries the cell pins' access and the rails
# beside them, so it is kept lighter.
ROUTE_ADJUSTMENT = 0.25
ROUTE_ADJUSTMENT_M2 = 0.45
# Each row segment takes the filler of its neighbours' implant, so every
# flavour is listed
FILL_CELLS = $(foreach vt,$(VT_LIST),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
               DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final views
PHYSICAL_CELLS = TAPCELL* DECAP* FILLER*
PYTHON_EXE ?= python3

# Hold repair at pins: a delay cell per 20 ps of the miss at FF. The HB
# delay cells are barred from every other use by the *xp* pattern above.
HOLD_DELAY_CELL = HB1xp67_ASAP7_75t_R
HOLD_DELAY_STEP_PS = 20
