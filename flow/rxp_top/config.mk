export DESIGN_NAME     = rxp_top
export DESIGN_NICKNAME = rxp_top
export PLATFORM        = asap7

TOP_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))
LANE_DIR    := $(abspath $(TOP_DIR)/../../build/flow/rxp_lane)
LANE_CONFIG := $(abspath $(TOP_DIR)/../rxp_lane/config.mk)
LANE_WIDTH  := $(shell sed -n 's/^export LANE_WIDTH *= *//p' $(LANE_CONFIG))
LANE_HEIGHT := $(shell sed -n 's/^export LANE_HEIGHT *= *//p' $(LANE_CONFIG))

# SYNTHESIS
# The lane is a hardened block here: its Liberty view makes it a black box.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export VERILOG_FILES     ?= $(filter-out $(PROJECT_DIR)/rtl/rxp_lane%.sv $(PROJECT_DIR)/rtl/rxp_sram_256x64.sv $(PROJECT_DIR)/rtl/rxp_sram_256x128.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/rxp_top.func.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0
# Every reset synchronizer stays a module of its own, because flat synthesis
# merges the copies, which share D, clock and clear, into one flop pair that
# drives the port gating and all four lanes. The front end names each module
# after its instance path.
RESET_SYNCS := u_core_reset u_core_reset_ingress u_core_reset_host u_apb_reset u_core_reset_apb u_apb_reset_core \
               u_core_reset_apb_ends g_lane_reset[0].u_sync g_lane_reset[1].u_sync g_lane_reset[2].u_sync g_lane_reset[3].u_sync
export SYNTH_KEEP_MODULES = $(foreach sync,$(RESET_SYNCS),rxp_reset_sync$$rxp_top.$(sync)) rxp_reset_view$$rxp_top.u_core_up_apb

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(LANE_DIR)/rxp_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(LANE_DIR)/rxp_lane_slow.lib

# FLOORPLAN
# An L around the host interface block, which fills the north-east notch.
# The long leg is the lane column and the spine, the short leg holds L1 and
# the band under the notch's south edge where the AXI pins leave.
export LANE_CHANNEL     = 10
export SPINE_WIDTH      = 70
export AXI_BAND         = 20
export WHEEL_BAND       = 110
export LEG_WIDTH        := $(shell echo "$(LANE_WIDTH) + $(SPINE_WIDTH)" | bc)
export NOTCH_Y          := $(shell echo "$(LANE_HEIGHT) + $(AXI_BAND)" | bc)
export CORE_MARGIN      = 0.54
export DIE_WIDTH        := $(shell echo "$(LEG_WIDTH) + $(LANE_WIDTH) + 2 * $(CORE_MARGIN)" | bc)
export DIE_HEIGHT       := $(shell echo "3 * $(LANE_HEIGHT) + 2 * $(LANE_CHANNEL) + $(WHEEL_BAND)" | bc)
export DIE_AREA         = 0 0 $(DIE_WIDTH) 0 $(DIE_WIDTH) $(NOTCH_Y) $(LEG_WIDTH) $(NOTCH_Y) $(LEG_WIDTH) $(DIE_HEIGHT) 0 $(DIE_HEIGHT)
# The core stops two rows short of every edge that runs east to west, so
# that the outer rails keep their vias inside the die.
CORE_LOW                := $(CORE_MARGIN)
# The notch edge is rounded down to the row grid. Off it, the rows ran on to
# 144.72 um under the AXI pins, whose M5 cut the straps short, and that last
# row's VSS rail read 3.6% (estimate on run 031's database).
CORE_NOTCH              := $(shell echo "$(CORE_LOW) + 0.27 * (($(NOTCH_Y) - $(CORE_MARGIN) - $(CORE_LOW)) / 0.27)" | bc)
CORE_HIGH               := $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)
export CORE_AREA        = 0 $(CORE_LOW) $(DIE_WIDTH) $(CORE_LOW) $(DIE_WIDTH) $(CORE_NOTCH) $(LEG_WIDTH) $(CORE_NOTCH) $(LEG_WIDTH) $(CORE_HIGH) 0 $(CORE_HIGH)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# MACROS
export MACRO_HALO       = 1.0
# Tap cells keep 5.2 um from a lane's north and south edges. The channels
# between stacked lanes still hold rows, for the spine's repeaters.
export MACRO_ROW_HALO_Y = 5.2
# The repeater rows of L2's feedthrough over L3 (see the bus plan) stay off
# while the global router gives M7 over a lane no capacity.
export L2_FEEDTHROUGH   = 0
export WHEEL_CHANNEL    = 30

# PINS
# Ingress enters under the parser at the spine's south end, together with the
# core clock, reset and test ports. AXI leaves on the notch's south edge, the
# completion port on the notch's west edge by the corner, and APB, with its
# clock and reset, on the west edge between L2 and the wheel memories.
# Chain 18 holds the flops around the wheel, so its two ports stand with APB
# at the north end. The APB segment comes first so that it takes them before
# the scan group of the south edge does. A group name is a string match
# pattern, and ? stands for each bracket of the bus index.
# The handshake pins of both host ports come first in their segments, nearest
# the corner, because the ready inputs must reach the merge and completion
# units within the host share of the period.
export PIN_LAYERS_H     = M4 M6
export PIN_LAYERS_V     = M5 M7
export PIN_TRACK_STEP   = 2
COLUMN_TOP             := $(shell echo "3 * $(LANE_HEIGHT) + 2 * $(LANE_CHANNEL)" | bc)
export PIN_SEGMENTS     = {west 0 $(COLUMN_TOP) $(shell echo "$(DIE_HEIGHT) - 86" | bc) {apb_ scan_in?18? scan_out?18?}} \
                          {south 0 $(LANE_WIDTH) $(LEG_WIDTH) {ing_ core_clk core_rst_n scan_ test_mode}} \
                          {south $(NOTCH_Y) $(LEG_WIDTH) $(DIE_WIDTH) {axi_wready axi_wvalid axi_awready axi_awvalid axi_b axi_}} \
                          {west $(LEG_WIDTH) $(NOTCH_Y) $(shell echo "$(NOTCH_Y) + 60" | bc) {cpl_ready cpl_valid cpl_}}

# POWER GRID
# A 21.6-um mesh read 2.5% VDD and 2.9% VSS at the wheel memories with the
# sign-off sources (run 020), and 7.2 um brought them under 1%. With each
# lane's 59 mW drawn at its pins, those pins read about 2.5% on run 031's
# grid. M7 at about 5.2 um over the lanes and M8 at the lane pin pitch bring
# them to 1.3%. M9 keeps its pitch, on which the bump points are laid.
export PDN_STRAP_PITCH    = 5.4
export PDN_M7_PITCH       = 10.8
export PDN_LANE_M7_PITCH  = 5.4
export PDN_WHEEL_M7_PITCH = 5.4
export PDN_M8_PITCH       = 5.4
export PDN_M8_OFFSET      = 4.985
export PDN_MESH_PITCH     = 7.2

# PLACEMENT
export PLACE_DENSITY    = 0.60
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_DIR)/rxp_lane_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(LANE_DIR)/rxp_lane_fast.lib
export DONT_USE_SLVT    = *DFF*_SL *SDF*_SL *ICG*_SL *BUFx12*_SL *BUFx16*_SL *BUFx24*_SL

# CLOCK TREE
export CTS_BUFFERS          = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_LEAF_SLEW_PS   = 55
export SETUP_MARGIN_PS      = 10
export HOLD_MARGIN_PS       = 10
# Chains keep their placement order (see 8_cts), and each setup repair stops
# after this many iterations.
export SCAN_RESTITCH        = 0
# The leaves of each port group close up within 10 ps of its latest, and
# each group may sit off the core mean. The ingress registers sit 20 ps
# early, which their hold at the fast corner needs and their setup, from the
# port alone, can spare.
export PORT_LEAF_SKEW_PS    = 10
export PORT_GROUP_OFFSETS_PS = ingress -20
# Clock gates drive their tree's root within 200 ps of slew at the tree
# stage's estimate (sign-off: 320 ps routed at the slow corner).
export GATE_SLEW_PS          = 200
export REPAIR_MAX_ITERATIONS = 150

# ROUTING
export ROUTING_ADJUSTMENT   = 0.25
