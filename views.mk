# Hand-off views of the signed-off layout, included by the Makefile

B         ?= $(BUILD_DIR)
VIEWS_DIR ?= build/views
# The commit stays out of every stamp, so that a commit that changes no
# input rewrites no view. The commit in a constraint file's header and in
# the manifest is then the one that wrote that file. The run name is a
# setting of the steps that write it, and a new name rewrites those files.
RUN       ?= $(notdir $(B))
COMMIT    := $(shell git rev-parse --short HEAD)
VIEWS_DB   := $(B)/11_eco.odb
VIEWS_SPEF := $(B)/11_eco.spef

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_SDC_func  := $(SDC_FUNC)
VIEWS_SDC_shift := $(SDC_SHIFT)
VIEWS_CLOCK_PORTS := clk aclk scan_clk
VIEWS_STA     := sta -no_init -threads $(NUM_CORES) -exit
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEWS_CHECK   := $(VIEWS_DIR)/check
VIEWS_STAMPS  := $(VIEWS_DIR)/stamps
V := $(VIEWS_DIR)/$(DESIGN_NAME)

# One model pair (late for setup, early for hold) and one constraint file for
# each mode and corner; the functional model carries no mode in its name
model_name = $(DESIGN_NAME)_$(if $(filter func,$(1)),,$(1)_)$(2)
views_model_pair = $(VIEWS_DIR)/$(call model_name,$(1),$(2)).lib $(VIEWS_DIR)/$(call model_name,$(1),$(2))_early.lib
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model_pair,$(mode),$(corner))))
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(V)_$(mode)_$(corner).sdc))
VIEWS_FILES := $(V).gds $(V).lef $(V).v $(V)_pg.v $(V).spef $(VIEWS_MODELS) $(VIEWS_SDCS)

.PHONY: views check-views check-views-lef check-views-model views-selftest

views: $(VIEWS_DIR)/manifest.csv

# Each step has a stamp, the md5 of its input files and of the settings
# that it is given (VIEWS_SETTINGS_step), as the flow's stages have. A step
# runs only when its stamp differs from the one that its last run recorded
# in STEP.done, or when an output is missing. When only the dates are
# newer, the outputs are touched.
$(VIEWS_STAMPS)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(VIEWS_SETTINGS_$*)'; } | md5sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The layout files are large, so each enters the steps' stamps through a
# stamp of its own, read once in a run
$(VIEWS_STAMPS)/11_eco.odb.stamp: $(VIEWS_DB)
$(VIEWS_STAMPS)/11_eco.spef.stamp: $(VIEWS_SPEF) | $(VIEWS_DB)
$(VIEWS_STAMPS)/11_eco.gds.stamp: $(B)/11_eco.gds
VIEWS_LAYOUT_STAMPS := $(VIEWS_STAMPS)/11_eco.odb.stamp $(VIEWS_STAMPS)/11_eco.spef.stamp

# Run a view step unless its outputs were made from its current stamp, and
# record its time
define timed
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECK)
	@if $(foreach file,$(3),[ -f $(file) ] &&) cmp -s $(VIEWS_STAMPS)/$(2).stamp $(VIEWS_STAMPS)/$(2).done; then \
	  echo "views: $(2) unchanged"; touch $(3); \
	else \
	  rm -f $(VIEWS_STAMPS)/$(2).done; start=$$(date +%s); \
	  $(1) || { echo "views: $(2) failed, see $(or $(4),$(VIEWS_LOGS)/$(2).log)"; exit 1; }; \
	  cp $(VIEWS_STAMPS)/$(2).stamp $(VIEWS_STAMPS)/$(2).done; \
	  echo "views: $(2) done in $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/times; \
	fi
endef

# Layout and parasitics, copied under the block's name
$(VIEWS_STAMPS)/gds.stamp: $(VIEWS_STAMPS)/11_eco.gds.stamp
$(V).gds: $(B)/11_eco.gds $(VIEWS_DB) $(VIEWS_STAMPS)/gds.stamp
	$(call timed,cp $(B)/11_eco.gds $@,gds,$@)

$(VIEWS_STAMPS)/spef.stamp: $(VIEWS_STAMPS)/11_eco.spef.stamp
$(V).spef: $(VIEWS_SPEF) $(VIEWS_DB) $(VIEWS_STAMPS)/spef.stamp
	$(call timed,cp $(VIEWS_SPEF) $@,spef,$@)

# Abstract and both netlists from one session
VIEWS_SETTINGS_abstract = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_CLOCK_PORTS="$(VIEWS_CLOCK_PORTS)" \
  DESIGN_NAME=$(DESIGN_NAME)
$(VIEWS_STAMPS)/abstract.stamp: $(VIEWS_STAMPS)/11_eco.odb.stamp flow/views.tcl
$(V).lef $(V).v $(V)_pg.v &: $(VIEWS_DB) flow/views.tcl $(VIEWS_STAMPS)/abstract.stamp
	$(call timed,$(VIEWS_SETTINGS_abstract) \
	  $(OPENROAD) -log $(VIEWS_LOGS)/abstract.log flow/views.tcl > /dev/null,abstract,$(V).lef $(V).v $(V)_pg.v)

# Timing models and resolved constraints of one mode and corner
define timing_views
VIEWS_SETTINGS_model_$(1)_$(2) = VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$$($(2)_LIBS)" \
  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC_$(1)) DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR)
$(VIEWS_STAMPS)/model_$(1)_$(2).stamp: $(VIEWS_LAYOUT_STAMPS) flow/views_timing.tcl $(VIEWS_SDC_$(1))
$(call views_model_pair,$(1),$(2)) &: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_timing.tcl $(VIEWS_SDC_$(1)) \
  $(VIEWS_STAMPS)/model_$(1)_$(2).stamp
	$$(call timed,$$(VIEWS_SETTINGS_model_$(1)_$(2)) \
	  $$(OPENROAD) -log $(VIEWS_LOGS)/model_$(1)_$(2).log flow/views_timing.tcl > /dev/null,model_$(1)_$(2),$(call views_model_pair,$(1),$(2)))

VIEWS_SETTINGS_sdc_$(1)_$(2) = VIEWS_OUT=$(V)_$(1)_$(2).sdc VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$$($(2)_LIBS)" \
  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_RUN=$(RUN) PLATFORM_DIR=$(PLATFORM_DIR)
$(VIEWS_STAMPS)/sdc_$(1)_$(2).stamp: $(VIEWS_LAYOUT_STAMPS) flow/views_sdc.tcl $(VIEWS_SDC_$(1))
$(V)_$(1)_$(2).sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_SDC_$(1)) $(VIEWS_STAMPS)/sdc_$(1)_$(2).stamp
	$$(call timed,$$(VIEWS_SETTINGS_sdc_$(1)_$(2)) VIEWS_COMMIT=$(COMMIT) \
	  $$(OPENROAD) -log $(VIEWS_LOGS)/sdc_$(1)_$(2).log flow/views_sdc.tcl > /dev/null,sdc_$(1)_$(2),$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_views,$(mode),$(corner)))))

# Manifest of every view, which the integrator copies to runs/
VIEWS_SETTINGS_manifest = --run "$(RUN)" --root $(VIEWS_DIR) --out $(VIEWS_DIR)/manifest.csv $(VIEWS_FILES)
$(VIEWS_STAMPS)/manifest.stamp: $(VIEWS_FILES) scripts/manifest.py
$(VIEWS_DIR)/manifest.csv: $(VIEWS_FILES) scripts/manifest.py $(VIEWS_STAMPS)/manifest.stamp
	$(call timed,python3 scripts/manifest.py --commit "$(COMMIT)" $(VIEWS_SETTINGS_manifest) \
	  > $(VIEWS_LOGS)/manifest.log,manifest,$@)

# Checks: the abstract against the die, the netlists and the pin plan, and
# each timing model in a wrapper against the flat block
check-views: check-views-lef check-views-model

VIEWS_DIE := $(VIEWS_CHECK)/die.txt
VIEWS_SETTINGS_die = VIEWS_STEP=die VIEWS_DB=$(VIEWS_DB) VIEWS_DIE=$(VIEWS_DIE)
$(VIEWS_STAMPS)/die.stamp: $(VIEWS_STAMPS)/11_eco.odb.stamp scripts/check_views.tcl
$(VIEWS_DIE): $(VIEWS_DB) scripts/check_views.tcl $(VIEWS_STAMPS)/die.stamp
	$(call timed,$(VIEWS_SETTINGS_die) $(OPENROAD) -log $(VIEWS_CHECK)/die.log scripts/check_views.tcl > /dev/null,die,$@,$(VIEWS_CHECK)/die.log)

# The abstract check, on the given files
views_lef_check = VIEWS_STEP=lef VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(1) VIEWS_DIE=$(VIEWS_DIE) \
  VIEWS_NETLIST=$(V).v VIEWS_PG_NETLIST=$(V)_pg.v VIEWS_SDCS="$(2)" \
  $(OPENROAD) -log $(3) scripts/check_views.tcl > /dev/null; status=$$?; \
  grep -h '^check_views\|^CHECK VIEWS' $(3); [ $$status -eq 0 ] && grep -q '^CHECK VIEWS PASS' $(3)

check-views-lef: $(V).lef $(V).v $(V)_pg.v $(VIEWS_SDCS) $(VIEWS_DIE)
	@$(call views_lef_check,$(V).lef,$(VIEWS_SDCS),$(VIEWS_CHECK)/lef.log)

# The model check of one mode and corner: the flat block, then the wrapper
views_flat = $(VIEWS_CHECK)/flat_$(1)_$(2).tcl
views_model_check = MODEL_STEP=model MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_LIBS="$($(2)_LIBS)" \
  MODEL_FLAT=$(call views_flat,$(1),$(2)) MODEL_LIB=$(3) MODEL_EARLY_LIB=$(4) MODEL_OUT=$(5) \
  $(VIEWS_STA) scripts/check_model.tcl > $(6) 2>&1; status=$$?; \
  grep -h '^check_model\|^CHECK MODEL\|^interface\|^[a-z_0-9]* *\(in\|out\) ' $(6); \
  [ $$status -eq 0 ] && grep -q '^CHECK MODEL PASS' $(6)

define model_check
VIEWS_SETTINGS_flat_$(1)_$(2) = MODEL_STEP=flat MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_LIBS="$$($(2)_LIBS)" \
  MODEL_FLAT=$(call views_flat,$(1),$(2)) MODEL_OUT=$(VIEWS_CHECK) CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_SPEF) \
  MODEL_SDC=$(VIEWS_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR)
$(VIEWS_STAMPS)/flat_$(1)_$(2).stamp: $(VIEWS_LAYOUT_STAMPS) scripts/check_model.tcl $(VIEWS_SDC_$(1))
$(call views_flat,$(1),$(2)): $(VIEWS_DB) $(VIEWS_SPEF) scripts/check_model.tcl $(VIEWS_SDC_$(1)) \
  $(VIEWS_STAMPS)/flat_$(1)_$(2).stamp
	$$(call timed,$$(VIEWS_SETTINGS_flat_$(1)_$(2)) \
	  $$(OPENROAD) -log $(VIEWS_CHECK)/flat_$(1)_$(2).log scripts/check_model.tcl > /dev/null || \
	  { grep -h '^check_model' $(VIEWS_CHECK)/flat_$(1)_$(2).log; false; },flat_$(1)_$(2),$$@,$(VIEWS_CHECK)/flat_$(1)_$(2).log)

endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

# Run every model check, and list those that failed
views_model_late = $(VIEWS_DIR)/$(call model_name,$(1),$(2)).lib
views_model_early = $(VIEWS_DIR)/$(call model_name,$(1),$(2))_early.lib
views_model_of = $(call views_model_check,$(1),$(2),$(call views_model_late,$(1),$(2)),$(call views_model_early,$(1),$(2)),$(VIEWS_CHECK),$(VIEWS_CHECK)/model_$(1)_$(2).log)

check-views-model: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_flat,$(mode),$(corner)))) \
  $(VIEWS_MODELS)
	@failed=""; $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  echo "== model $(mode) $(corner)"; ( $(call views_model_of,$(mode),$(corner)) ) || failed="$$failed $(mode)_$(corner)";)) \
	if [ -n "$$failed" ]; then echo "CHECK VIEWS MODEL FAIL:$$failed"; exit 1; fi; \
	echo "CHECK VIEWS MODEL PASS"

# Run each check on a bad input, which it must fail with the expected message
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
views_expect_fail = if ( $(1) ) > $(VIEWS_SELFTEST)/$(2).out 2>&1; then \
	  echo "views-selftest: $(2) passed on a bad input, see $(VIEWS_SELFTEST)/$(2).out"; echo $(2) >> $(VIEWS_SELFTEST)/failed; \
	elif ! grep -q '$(3)' $(VIEWS_SELFTEST)/$(2).out; then \
	  echo "views-selftest: $(2) failed, but not with '$(3)', see $(VIEWS_SELFTEST)/$(2).out"; echo $(2) >> $(VIEWS_SELFTEST)/failed; \
	else \
	  echo "views-selftest: $(2) failed as it must: $$(grep -h '$(3)' $(VIEWS_SELFTEST)/$(2).out | head -1)"; \
	fi

views-selftest: $(V).lef $(V).v $(V)_pg.v $(VIEWS_SDCS) $(VIEWS_DIE) $(call views_flat,func,SS) \
  $(VIEWS_DIR)/$(call model_name,func,SS).lib $(VIEWS_DIR)/$(call model_name,func,SS)_early.lib \
  $(VIEWS_DIR)/$(call model_name,func,FF).lib $(VIEWS_DIR)/$(call model_name,func,FF)_early.lib
	@rm -rf $(VIEWS_SELFTEST); mkdir -p $(VIEWS_SELFTEST)

	@# abstract: one pin dropped, one pin moved to another layer, a wider outline, no supply pin
	@awk '/^  PIN pass_in\[0\]$$/ {skip = 1} !skip {print} /^  END pass_in\[0\]$$/ {skip = 0}' $(V).lef \
	  > $(VIEWS_SELFTEST)/pin_dropped.lef
	@$(call views_expect_fail,$(call views_lef_check,$(VIEWS_SELFTEST)/pin_dropped.lef,$(VIEWS_SDCS),$(VIEWS_SELFTEST)/pin_dropped.log),lef_pin_dropped,signal pins, the netlist has)
	@awk '/^  PIN pass_in\[0\]$$/ {pin = 1} pin && /LAYER M[46] ;/ {sub(/M[46]/, "M5"); pin = 0} {print}' $(V).lef \
	  > $(VIEWS_SELFTEST)/pin_layer.lef
	@$(call views_expect_fail,$(call views_lef_check,$(VIEWS_SELFTEST)/pin_layer.lef,$(VIEWS_SDCS),$(VIEWS_SELFTEST)/pin_layer.log),lef_pin_layer,pins off the plan)
	@sed 's/^\(  SIZE \)\([0-9.]*\) BY/\11000 BY/' $(V).lef > $(VIEWS_SELFTEST)/outline.lef
	@$(call views_expect_fail,$(call views_lef_check,$(VIEWS_SELFTEST)/outline.lef,$(VIEWS_SDCS),$(VIEWS_SELFTEST)/outline.log),lef_outline,the die is)
	@sed 's/USE POWER ;/USE SIGNAL ;/' $(V).lef > $(VIEWS_SELFTEST)/no_power.lef
	@$(call views_expect_fail,$(call views_lef_check,$(VIEWS_SELFTEST)/no_power.lef,$(VIEWS_SDCS),$(VIEWS_SELFTEST)/no_power.log),lef_no_power,VDD is no POWER pin)

	@# constraints: one file that still sources the sign-off's helpers
	@{ head -1 $(V)_func_SS.sdc; echo 'source /opt/signoff/sdc.tcl'; tail -n +2 $(V)_func_SS.sdc; } > $(VIEWS_SELFTEST)/sourcing.sdc
	@$(call views_expect_fail,$(call views_lef_check,$(V).lef,$(VIEWS_SELFTEST)/sourcing.sdc,$(VIEWS_SELFTEST)/sourcing.log),sdc_sourcing,still calls source)

	@# model: the fast model timed at the slow corner, the setup arcs of one input moved by 50 ps, a clock
	@# pin without its latest insertion, a missing model
	@$(call views_expect_fail,$(call views_model_check,func,SS,$(VIEWS_DIR)/$(call model_name,func,FF).lib,$(VIEWS_DIR)/$(call model_name,func,FF)_early.lib,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/model_ff_at_ss.log),model_ff_at_ss,differs from the flat block)
	@python3 tests/views/perturb_model.py $(VIEWS_DIR)/$(call model_name,func,SS).lib l1_req_ready 50 \
	  $(VIEWS_SELFTEST)/perturbed.lib > /dev/null
	@$(call views_expect_fail,$(call views_model_check,func,SS,$(VIEWS_SELFTEST)/perturbed.lib,$(VIEWS_DIR)/$(call model_name,func,SS)_early.lib,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/model_perturbed.log),model_perturbed,differs from the flat block)
	@sed 's/max_clock_tree_path/min_clock_tree_path/' $(VIEWS_DIR)/$(call model_name,func,SS).lib > $(VIEWS_SELFTEST)/no_insertion.lib
	@$(call views_expect_fail,$(call views_model_check,func,SS,$(VIEWS_SELFTEST)/no_insertion.lib,$(VIEWS_DIR)/$(call model_name,func,SS)_early.lib,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/model_no_insertion.log),model_no_insertion,has no max_clock_tree_path)
	@$(call views_expect_fail,$(call views_model_check,func,SS,$(VIEWS_SELFTEST)/missing.lib,$(VIEWS_DIR)/$(call model_name,func,SS)_early.lib,$(VIEWS_SELFTEST),$(VIEWS_SELFTEST)/model_missing.log),model_missing,missing file)
	@if [ -s $(VIEWS_SELFTEST)/failed ]; then echo "VIEWS SELFTEST FAIL: $$(cat $(VIEWS_SELFTEST)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "VIEWS SELFTEST PASS"
