# Hendaye-TCD flow settings

export DESIGN_NAME := hendaye_tcd
export BUILD_DIR   := build/flow
# Threads of every stage, pinned, since routing repeats exactly only at a
# fixed count
export NUM_CORES   := 7

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# design files, macro simulation models left out
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/sim/")))')

# threshold flavours, the first gives flops and clock buffers
VT_FLAVOURS := L SL
vt_name = $(if $(filter L,$(1)),LVT,$(if $(filter SL,$(1)),SLVT,RVT))
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

# port driver of the constraints, an RVT buffer
driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# macros, typical views only
export MACRO_NAMES := fakeram_256x128 fakeregfile_128x64
export MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS  := $(foreach vt,$(VT_FLAVOURS) R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

export SS_LIBS := $(call corner_libs,SS,$(VT_FLAVOURS)) $(call driver_lib,SS) $(MACRO_LIBS)
export FF_LIBS := $(call corner_libs,FF,$(VT_FLAVOURS)) $(call driver_lib,FF) $(MACRO_LIBS)
# typical corner, for the views and reports after sign-off
export TT_LIBS := $(call corner_libs,TT,$(VT_FLAVOURS)) $(call driver_lib,TT) $(MACRO_LIBS)

# synthesis, SS corner, primary flavour only
export SYNTH_LIBS    := $(call corner_libs,SS,$(firstword $(VT_FLAVOURS)))
export SYNTH_DFF_LIB := $(lastword $(SYNTH_LIBS))
export CLOCK_PERIOD  := 909
export TIE_HI        := TIEHIx1_ASAP7_75t_L H
export TIE_LO        := TIELOx1_ASAP7_75t_L L
export LCU_MAP       := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# DFFHQx4 has no scan twin, so flops must come out as DFFHQN
export DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQN*
export DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQN*

# constraints
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

# floorplan
export UTILIZATION   := 0.47
export REGION_UTILIZATION := 0.70
export ASPECT        := 1.4
# Core of the frozen outline, 215.352 x 154.440 um with the margins. The
# netlist of the freeze started at 46.8% in it.
export CORE_SIZE     := 213.192 152.28
export PASS_BAND     := 40.0
# The global placer counts about 270 um2 of each rank fence as unusable
# (250 dummy cells in a fence that holds no blockage or fixed cell), so
# a fence sized at 65% stops it with GPL-0301. At 32% the flops fill about
# half of what it leaves.
export RANK_DENSITY  := 0.32
export L1_COLUMN     := 15.0
export RAM_CHANNEL   := 12.0
export LANE_GAP      := 5.0
export VS_CHANNEL    := 4.0
export VS_POSITION   := 0.4
export SCAN_CHAINS   := 32
export SITE          := asap7sc7p5t
export TAP_CELL      := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE  := 25

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER   := M4
# Detailed-route threads, fewer than the other stages' for memory
export ROUTE_THREADS     := 4

# Global-route capacity kept free on every routing layer, and the share of
# failing endpoints that the repair after global route works on
# At 0.3 the netlist after the second review's timing changes overflowed
# 144 edges at the west edge, where the passing-bus inputs enter; at 0.2
# it routed with none. A few overflowing edges are left to the detailed
# router, and the stage log and congestion map show them.
export GRT_ADJUSTMENT := 0.2
export GRT_ALLOW_CONGESTION := 1
export GRT_REPAIR_TNS := 100

# Fill after routing with plain fillers only, because decaps added then can
# break spacing to the wires. The filler must match its neighbours' flavour,
# and the tree builder's dummy loads bring RVT cells.
export FILL_CELLS := $(foreach vt,$(VT_FLAVOURS) R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# placement, with the timing and routability loops of global placement
# left out of the CI placement
export PLACE_DENSITY      := 0.60
export MAX_FANOUT         := 16
# The timing-driven loop was judged against the plain placement on the same
# netlist and scripts (runs closure_plain and closure): at detailed placement
# WNS -2.0 ps and TNS -12.2 ps against -11.8 and -119.0, after global route
# and its repair +0.4 ps and a hold of +2.6 ps at FF against -0.3 and -3.7,
# with 17 setup buffers against 43, and no overflow in either
GPL_TIMING_DRIVEN         := 1
GPL_ROUTABILITY_DRIVEN    := 0
# Setup margin of the repairs at placement, at the tree stage and after
# global route. At 0 every repair stopped at a worst slack of 0.1 ps, and on
# the routed layout the input paths, whose budgets count from the register
# nearest the mean clock arrival, kept none: sign-off read -0.9 ps on
# req_valid and +2.7 ps on tst0_ready in run owed_select, where the ECO read
# +0.4 ps, and the ECO's resizer could not mend a routed path of that depth.
export SETUP_MARGIN       := 10
# Hold margins. At a 20 ps margin everywhere, the run of the frozen netlist
# placed 16,686 hold buffers, 11,459 of them on the scan hops between
# neighbouring flops; without their buffers only 758 of the 11,976 hops
# would read under 5 ps at FF on the routed layout, and 8,456 under 20 ps.
# The worst hold read 6.7 ps lower at sign-off than after global route in
# that run, and 10.4 ps lower in the pilot. Hold is therefore repaired to
# zero on placement estimates at the tree stage, and to 10 ps after global
# route (functional mode) and at the tree stage in shift mode, whose paths
# are the short scan hops.
export HOLD_MARGIN_TREE   := 0
export HOLD_MARGIN        := 10
# Timing ECO on the routed layout: setup margin, and slew limits at SS for
# data and clock pins. Sign-off read the worst setup 10 and 13.5 ps below
# the flow's figure after the ECO in runs release and release2, whose ECO
# worked to a 10 ps margin, so the margin became 20 ps. The cause was the
# order of reading (flow/eco.tcl): with the SPEF read before the
# constraints, the flow read 16.3 ps and sign-off 16.5 ps in run ecofix.
# The margin stays at 20 ps. Routed clock pins read about 1.13 times their
# TT slew at SS, and sign-off allows 60 ps at TT and Liberty's 320 ps.
export ECO_SETUP_MARGIN   := 20
export ECO_CLOCK_SLEW     := 62
export ECO_DATA_SLEW      := 315
# Hold margin of the ECO stage on the routed, extracted layout, where the
# flow's timing reads as sign-off's
export ECO_HOLD_MARGIN    := 2
# Cells of every hold repair, the RVT hold buffers, which the platform's
# *xp* pattern bars
export HOLD_CELLS         := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# clock tree, LVT buffers. The slew limit holds at the slow corner on
# placement estimates; routing added about a third in the pilot.
export CLOCK_SLEW           := 50
export CTS_ROOT_BUFFER      := BUFx24_ASAP7_75t_L
export CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     := 10
export CTS_CLUSTER_DIAMETER := 20
export CTS_SIZES            := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_DELAY_BUFFER     := BUFx4_ASAP7_75t_L
# Leaves of the core tree that would be clocked, routed, more than this
# before the latest leaf at SS get delay buffers. Routed arrivals are taken
# as LEAF_SCALE times the placement estimates plus a constant, and the delay
# cells as their own delay, which run owed_record_wide missed by padding on
# the estimates alone (39.4 ps between leaves there, 51.7 ps routed).
export LEAF_WINDOW          := 32
export LEAF_SCALE           := 0.75
# Port registers clocked more than this before the port registers' mean
# arrival at SS get a delay buffer; sign-off allows 45.5 ps after routing
export PORT_SKEW_MARGIN     := 30
# Each SRAM's own clock buffer, fed two levels above the nearest register's
# leaf and placed 6 um out from the SRAM's pin edge
export SRAM_CLOCK_BUFFER    := BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LEVELS    := 2
export SRAM_CLOCK_OFFSET    := 6.0
# The aclk tree is set this much before the clk tree's mean at SS on
# placement estimates. In release 1.1 the clk tree read 63 ps faster once
# routed and the aclk tree 7 ps, so aclk ended 15 ps after clk; 68 ps puts
# it about 12 ps before clk in the functional mode and, with the scan
# clock's longer way to the aclk mux, about 14 ps after it in shift.
export ACLK_LEAD            := 68
# Advance of the aclk tree's mean on clk's at SS that the ECO stage trims to.
# In run clock_run the functional mode read aclk 8.0 ps before clk and
# shift 28.9 ps after the core registers, 36.9 ps apart; half of that
# balances the two modes.
export ACLK_ECO_ADVANCE     := 18

# power grid
export MESH_PITCH := 4.8
# M7 carries the via stacks from the mesh to the rails, and signals hardly
# use it, so its straps take the widest legal width. Over the SRAMs, the
# M5 and M6 straps are widened for the same reason: the pilot run dropped
# 23 mV at the vertex-store macros with 0.16, 0.12 and 0.288 um.
export M7_WIDTH   := 0.544
export MACRO_M5_WIDTH := 0.216
export MACRO_M6_WIDTH := 0.544
export M8_WIDTH   := 1.2
# Cut columns of each via stack from the rails to M7. Each stack carries
# about 12 uA at peak load (143 mA over some 12,000 stacks a net, estimate)
export STACK_CUT_COLUMNS := 2
export M9_WIDTH   := 1.2
