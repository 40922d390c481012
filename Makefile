# Hendaye-TCD build

include flow/config.mk
include ci.mk
include checks.mk

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
YOSYS    := yosys

B := $(BUILD_DIR)

include reports.mk
include views.mk

.PHONY: all synth floorplan place cts global-route route final eco ci-flow check-floorplan clean-flow sources signoff FORCE
.DELETE_ON_ERROR:

all: eco

synth: $(B)/1_synth.v
floorplan: $(B)/3_pdn.odb
place: $(B)/6_place.odb
cts: $(B)/7_cts.odb
global-route: $(B)/8_global_route.odb
route: $(B)/9_route.odb
final: $(B)/10_final.odb $(B)/10_final.gds
eco: $(B)/11_eco.odb $(B)/11_eco.gds

$(B)/.dirs:
	mkdir -p $(B)/logs $(B)/reports
	touch $@

# Each stage has a stamp, the md5 of its input files, of the settings that it
# reads (STAMP_VARS_stage) and of the stamp of the stage before it. The stamp
# is rewritten only when that sum changes, and a stage runs only when its
# stamp differs from the one that its last run recorded in STAGE.done, so
# file dates alone never rerun a stage. When only the dates are newer, the
# output is touched.
$(B)/%.stamp: FORCE | $(B)/.dirs
	@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; \
	  echo '$(foreach v,$(STAMP_VARS_$*),$(v)=$($(v)))'; } | md5sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Run a stage's commands unless its output was made from the current stamp
define run_stage
	@if [ -f $@ ] && cmp -s $(B)/$(1).stamp $(B)/$(1).done; then \
	  echo "flow: $(1) unchanged"; touch $@; \
	else \
	  rm -f $(B)/$(1).done; start=$$(date +%s); \
	  $(2) && cp $(B)/$(1).stamp $(B)/$(1).done && \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee $(B)/logs/$(1).wall; \
	fi
endef

STAGE_SETUP := flow/setup.tcl

# settings that each stage reads
STAMP_VARS_COMMON         := DESIGN_NAME PLATFORM_DIR SS_LIBS FF_LIBS TECH_LEF SC_LEFS MACRO_LEFS \
  DONT_USE_PLACE MAX_FANOUT
STAMP_VARS_1_synth        := DESIGN_NAME CLOCK_PERIOD DONT_USE_SYNTH LCU_MAP MACRO_LIBS MACRO_NAMES \
  SYNTH_DFF_LIB SYNTH_LIBS TIE_HI TIE_LO
STAMP_VARS_2_floorplan    := $(STAMP_VARS_COMMON) ASPECT CORE_SIZE L1_COLUMN LANE_GAP PASS_BAND RAM_CHANNEL \
  RANK_DENSITY SITE TAP_CELL TAP_DISTANCE TIE_HI TIE_LO UTILIZATION VS_CHANNEL VS_POSITION
STAMP_VARS_3_pdn          := $(STAMP_VARS_COMMON) MESH_PITCH M7_WIDTH M8_WIDTH M9_WIDTH MACRO_M5_WIDTH MACRO_M6_WIDTH STACK_CUT_COLUMNS
STAMP_VARS_4_ci_place     := $(STAMP_VARS_COMMON) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  PLACE_DENSITY SCAN_CHAINS
STAMP_VARS_4_global_place := $(STAMP_VARS_4_ci_place) GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
STAMP_VARS_5_repair       := $(STAMP_VARS_COMMON) SETUP_MARGIN
STAMP_VARS_6_place        := $(STAMP_VARS_COMMON)
STAMP_VARS_7_cts          := $(STAMP_VARS_COMMON) CLOCK_SLEW CTS_ROOT_BUFFER CTS_BUFFERS CTS_SIZES \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER SRAM_CLOCK_BUFFER SRAM_CLOCK_LEVELS SRAM_CLOCK_OFFSET PORT_SKEW_MARGIN ACLK_LEAD SETUP_MARGIN \
  HOLD_MARGIN_TREE HOLD_MARGIN LEAF_WINDOW LEAF_SCALE HOLD_CELLS
STAMP_VARS_8_global_route := $(STAMP_VARS_COMMON) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
  GRT_ADJUSTMENT GRT_ALLOW_CONGESTION GRT_REPAIR_TNS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
STAMP_VARS_9_route        := $(STAMP_VARS_COMMON) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_THREADS
STAMP_VARS_10_final       := $(STAMP_VARS_COMMON) FILL_CELLS GDS_FILES
STAMP_VARS_11_eco         := $(STAMP_VARS_COMMON) FILL_CELLS GDS_FILES ECO_SETUP_MARGIN ECO_CLOCK_SLEW ECO_DATA_SLEW \
  ECO_HOLD_MARGIN HOLD_CELLS ACLK_ECO_ADVANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_THREADS

# Synthesis
$(B)/1_synth.stamp: $(RTL_FILES) design.json flow/synth.tcl
$(B)/1_synth.v: $(B)/1_synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl -l $(B)/logs/1_synth.log > /dev/null)

# Scan swap, outline, macros, pins and taps
$(B)/2_floorplan.stamp: $(B)/1_synth.stamp flow/floorplan.tcl flow/scan_swap.tcl flow/pass_ranks.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp $(B)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) -log $(B)/logs/2_floorplan.log flow/floorplan.tcl)

# Power grid
$(B)/3_pdn.stamp: $(B)/2_floorplan.stamp flow/pdn.tcl $(STAGE_SETUP)
$(B)/3_pdn.odb: $(B)/3_pdn.stamp $(B)/2_floorplan.odb
	$(call run_stage,3_pdn,$(OPENROAD) -log $(B)/logs/3_pdn.log flow/pdn.tcl)

# Global placement and scan stitching
$(B)/4_global_place.stamp: $(B)/3_pdn.stamp flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/4_global_place.odb: $(B)/4_global_place.stamp $(B)/3_pdn.odb
	$(call run_stage,4_global_place,GPL_STAGE=4_global_place GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) \
	  GPL_ROUTABILITY_DRIVEN=$(GPL_ROUTABILITY_DRIVEN) $(OPENROAD) -log $(B)/logs/4_global_place.log flow/global_place.tcl)

# Global placement for CI, without the timing and routability loops
$(B)/4_ci_place.stamp: $(B)/3_pdn.stamp flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/4_ci_place.odb: $(B)/4_ci_place.stamp $(B)/3_pdn.odb
	$(call run_stage,4_ci_place,GPL_STAGE=4_ci_place GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	  $(OPENROAD) -log $(B)/logs/4_ci_place.log flow/global_place.tcl)

# Electrical and timing repair
$(B)/5_repair.stamp: $(B)/4_global_place.stamp flow/repair.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/5_repair.odb: $(B)/5_repair.stamp $(B)/4_global_place.odb
	$(call run_stage,5_repair,$(OPENROAD) -log $(B)/logs/5_repair.log flow/repair.tcl)

# Detailed placement
$(B)/6_place.stamp: $(B)/5_repair.stamp flow/detail_place.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/6_place.odb: $(B)/6_place.stamp $(B)/5_repair.odb
	$(call run_stage,6_place,$(OPENROAD) -log $(B)/logs/6_place.log flow/detail_place.tcl)

# Clock trees, then timing repair against the built trees
$(B)/7_cts.stamp: $(B)/6_place.stamp flow/cts.tcl flow/cts_shift.tcl flow/scan_order.tcl $(STAGE_SETUP) $(SDC_FUNC) $(SDC_SHIFT)
$(B)/7_cts.odb: $(B)/7_cts.stamp $(B)/6_place.odb
	$(call run_stage,7_cts,$(OPENROAD) -log $(B)/logs/7_cts.log flow/cts.tcl && \
	  $(OPENROAD) -log $(B)/logs/7_cts_shift.log flow/cts_shift.tcl)

# Global route, its repairs and the congestion map
$(B)/8_global_route.stamp: $(B)/7_cts.stamp flow/global_route.tcl flow/global_route_shift.tcl \
  scripts/congestion_map.tcl scripts/draw_picture.py $(STAGE_SETUP) $(SDC_FUNC) $(SDC_SHIFT)
$(B)/8_global_route.odb: $(B)/8_global_route.stamp $(B)/7_cts.odb
	$(call run_stage,8_global_route,$(OPENROAD) -log $(B)/logs/8_global_route.log flow/global_route.tcl && \
	  $(OPENROAD) -log $(B)/logs/8_global_route_shift.log flow/global_route_shift.tcl && \
	  python3 scripts/draw_picture.py congestion $(B)/8_global_route.usage $(B)/congestion_map.png)

# Detailed route
$(B)/9_route.stamp: $(B)/8_global_route.stamp flow/route.tcl $(STAGE_SETUP) $(SDC_FUNC)
$(B)/9_route.odb: $(B)/9_route.stamp $(B)/8_global_route.odb
	$(call run_stage,9_route,$(OPENROAD) -log $(B)/logs/9_route.log flow/route.tcl)

# Fill, final checks, GDS and the layout picture. The GDS takes the kit's
# cell layouts; the SRAM stand-ins have none, so only they may stay empty.
export GDS_ALLOW_EMPTY := fake.*
GDS_FILES := $(foreach vt,$(VT_FLAVOURS) R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT   := klayout -zz
PYTHON_EXE ?= python3
$(B)/10_final.stamp: $(B)/9_route.stamp flow/final.tcl scripts/layout_picture.py \
  $(PLATFORM_DIR)/KLayout/asap7.lyt $(STAGE_SETUP) $(SDC_FUNC)
$(B)/10_final.odb: $(B)/10_final.stamp $(B)/9_route.odb
	$(call run_stage,10_final,$(OPENROAD) -log $(B)/logs/10_final.log flow/final.tcl && $(STREAM_GDS) && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(B)/10_final.gds $(B)/layout.png)
$(B)/10_final.gds: $(B)/10_final.odb
	@test -f $@ || { echo "flow: $@ is missing, remove $(B)/10_final.done and run make final again"; false; }

# Timing ECO on the routed layout: swap cells to SLVT on the failing paths,
# repair what is left in both modes with routed buffers and resized cells,
# then GDS and picture
$(B)/11_eco.stamp: $(B)/10_final.stamp flow/eco.tcl flow/eco_shift.tcl flow/eco_repair.tcl scripts/layout_picture.py \
  $(STAGE_SETUP) $(SDC_FUNC) $(SDC_SHIFT)
$(B)/11_eco.odb: $(B)/11_eco.stamp $(B)/10_final.odb
	$(call run_stage,11_eco,$(OPENROAD) -log $(B)/logs/11_eco.log flow/eco.tcl && \
	  $(OPENROAD) -log $(B)/logs/11_eco_shift.log flow/eco_shift.tcl && $(call stream_gds,11_eco) && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(B)/11_eco.gds $(B)/layout.png)
$(B)/11_eco.gds: $(B)/11_eco.odb
	@test -f $@ || { echo "flow: $@ is missing, remove $(B)/11_eco.done and run make eco again"; false; }

# Stream out from the DEF's own folder, because the technology file's LEF
# paths count from there and a DEF read from elsewhere loses its vias
stream_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(B)/$(1).lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(B) && \
  (cd $(B) && $(KLAYOUT) -rd design_name=$(DESIGN_NAME) -rd in_def=$(1).def \
  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(1).gds -rd tech_file=$(1).lyt \
  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/$(1)_gds.log 2>&1) && \
  grep -E "ERROR|WARNING|All LEF" $(B)/logs/$(1)_gds.log && echo "flow: wrote $(B)/$(1).gds"
STREAM_GDS = $(call stream_gds,10_final)

# Floorplan and scan targets on the placed design, or on the CI placement
# with CHECK_DB=$(B)/4_ci_place.odb PLACEMENT=global
CHECK_DB  ?= $(B)/6_place.odb
PLACEMENT ?= detailed
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) PLACEMENT=$(PLACEMENT) \
	  $(OPENROAD) -log $(B)/logs/check_floorplan.$(PLACEMENT).log scripts/check_floorplan.tcl

# Flow of every landing: synthesis to global placement, the flow's gates,
# and the floorplan check on that placement
ci-flow: $(B)/4_ci_place.odb
	$(MAKE) check-floorplan CHECK_DB=$(B)/4_ci_place.odb PLACEMENT=global

clean-flow:
	rm -rf $(B)

# Copy the bump feed points of the power grid step into the sign-off
# configuration, after a floorplan change
sources: $(B)/3_pdn.odb
	{ echo "# Generated by flow/pdn.tcl: the power grid step writes build/flow/power_sources.toml,"; \
	  echo "# and 'make sources' copies it here, where the sign-off configuration includes it"; \
	  sed 1d $(B)/power_sources.toml; } > signoff/hendaye_tcd.sources.toml

# Every stage from the committed files, the sign-off run, the project's own
# checks and the hand-off views. The committed feed points must be this
# floorplan's. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change
# that moves the figures.
signoff: $(B)/11_eco.odb $(B)/11_eco.gds
	@sed 1,2d signoff/hendaye_tcd.sources.toml > $(B)/sources.committed
	@sed 1d $(B)/power_sources.toml | cmp -s - $(B)/sources.committed || \
	  { echo "signoff: signoff/hendaye_tcd.sources.toml is not this floorplan's, run make sources"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory views check-views
