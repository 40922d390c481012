# Project checks of the final design, included by the Makefile

CHECKS_OUT    ?= build/checks
FINAL_DB      ?= $(BUILD_DIR)/11_eco.odb
# Set empty to extract parasitics from the routed database instead
FINAL_SPEF    ?= $(BUILD_DIR)/11_eco.spef
# Leave at the default to write the netlist from FINAL_DB
SCAN_NETLIST  ?= $(CHECKS_OUT)/final.v
SIGNOFF_OUT   ?= build/signoff/$(DESIGN_NAME)
# Placed database for the bad-input runs
SELFTEST_DB   ?= $(BUILD_DIR)/6_place.odb

CHECK_MODES   := func shift
CHECK_CORNERS := SS TT FF
CHECK_TIMEOUT := timeout 1800
CHECK_SESSION := $(CHECK_TIMEOUT) openroad -no_init -threads 4 -exit

# every flavour, so that a cell the repairs took from any is timed
export CHECK_LIBS_SS = $(call corner_libs,SS,L SL R) $(MACRO_LIBS)
export CHECK_LIBS_TT = $(call corner_libs,TT,L SL R) $(MACRO_LIBS)
export CHECK_LIBS_FF = $(call corner_libs,FF,L SL R) $(MACRO_LIBS)

CHECKS := check-scan check-xcheck check-floorplan-final check-clock-insertion check-clock-slew check-shift-clocks check-power-ir

.PHONY: signoff-checks checks-selftest $(CHECKS)

# Run every check, and list those that failed
signoff-checks:
	@mkdir -p $(CHECKS_OUT); failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF CHECKS PASS"

# Write the netlist of the final database, unless another is named
write_netlist = mkdir -p $(CHECKS_OUT) && if [ "$(SCAN_NETLIST)" = "$(CHECKS_OUT)/final.v" ]; then \
	  CHECK_DB=$(FINAL_DB) NETLIST=$(SCAN_NETLIST) $(CHECK_SESSION) scripts/checks/write_netlist.tcl \
	    > $(CHECKS_OUT)/write_netlist.log 2>&1 || { grep '^write_netlist' $(CHECKS_OUT)/write_netlist.log; exit 1; }; \
	fi

# Shift a pattern through every scan chain of the final netlist
check-scan:
	@$(write_netlist)
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_LIBS="$(CHECK_LIBS_SS)" SCAN_OUT=$(CHECKS_OUT)/scan sh tests/scan/run.sh

# No control output unknown after reset, from unknown registers
check-xcheck:
	XCHECK_OUT=$(CHECKS_OUT)/xcheck sh tests/xcheck/run.sh

# Starting utilization, outline aspect and SLVT share, with the floorplan
# check run on the final database
check-floorplan-final:
	$(MAKE) --no-print-directory -o $(FINAL_DB) check-floorplan CHECK_DB=$(FINAL_DB) PLACEMENT=detailed

# aclk against clk mean insertion at the slow corner
check-clock-insertion:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) $(CHECK_SESSION) scripts/checks/clock_insertion.tcl \
	  > $(CHECKS_OUT)/clock_insertion.log 2>&1; status=$$?; \
	grep '^clock_insertion\|^CLOCK INSERTION' $(CHECKS_OUT)/clock_insertion.log; \
	[ $$status -eq 0 ] && grep -q '^CLOCK INSERTION PASS' $(CHECKS_OUT)/clock_insertion.log

# Clock-path slew at every corner and mode, where the constraints limit it
check-clock-slew:
	@mkdir -p $(CHECKS_OUT); failed=""; \
	for mode in $(CHECK_MODES); do \
	  CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_MODE=$$mode CHECK_CORNERS="$(CHECK_CORNERS)" \
	    $(CHECK_SESSION) scripts/checks/clock_slew.tcl > $(CHECKS_OUT)/clock_slew.$$mode.log 2>&1; status=$$?; \
	  grep '^clock_slew\|^CLOCK SLEW' $(CHECKS_OUT)/clock_slew.$$mode.log; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK SLEW PASS' $(CHECKS_OUT)/clock_slew.$$mode.log || failed="$$failed $$mode"; \
	done; \
	[ -z "$$failed" ] || { echo "clock_slew: failed in$$failed"; exit 1; }

# scan_clk at every scan flop and lockup latch in shift, and their shift
# inputs timed, at the slow corner
check-shift-clocks:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=SS $(CHECK_SESSION) scripts/checks/shift_clocks.tcl \
	  > $(CHECKS_OUT)/shift_clocks.log 2>&1; status=$$?; \
	grep '^shift_clocks\|^SHIFT CLOCKS' $(CHECKS_OUT)/shift_clocks.log; \
	[ $$status -eq 0 ] && grep -q '^SHIFT CLOCKS PASS' $(CHECKS_OUT)/shift_clocks.log

# Peak-load power split, each macro's share, and IR drop per rail at 1.25
# times peak, from the sign-off run and the netlist of its database
check-power-ir:
	@$(write_netlist)
	python3 scripts/checks/power_ir.py --signoff $(SIGNOFF_OUT) --netlist $(SCAN_NETLIST)

# Run each check on a deliberately bad input, which it must fail with the
# expected message
SELFTEST := $(CHECKS_OUT)/selftest
expect_fail = if $(1) > $(SELFTEST)/$(2).log 2>&1; then \
	  echo "selftest: $(2) passed on a bad input, see $(SELFTEST)/$(2).log"; echo $(2) >> $(SELFTEST)/failed; \
	elif ! grep -q '$(3)' $(SELFTEST)/$(2).log; then \
	  echo "selftest: $(2) failed, but not with '$(3)', see $(SELFTEST)/$(2).log"; echo $(2) >> $(SELFTEST)/failed; \
	else \
	  echo "selftest: $(2) failed as it must: $$(grep -h '$(3)' $(SELFTEST)/$(2).log | head -1)"; \
	fi

checks-selftest:
	@rm -rf $(SELFTEST); mkdir -p $(SELFTEST)

	@# scan: a missing netlist, and a netlist with one scan input tied low
	@$(call expect_fail,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SELFTEST)/missing.v \
	  CHECKS_OUT=$(SELFTEST)/scan_missing,scan_missing,missing netlist)
	@CHECK_DB=$(SELFTEST_DB) NETLIST=$(SELFTEST)/placed.v $(CHECK_SESSION) scripts/checks/write_netlist.tcl \
	  > $(SELFTEST)/write_netlist.log 2>&1
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SELFTEST)/placed.v > $(SELFTEST)/broken_chain.v
	@$(call expect_fail,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SELFTEST)/broken_chain.v \
	  CHECKS_OUT=$(SELFTEST)/scan_broken,scan_broken_chain,never appears at scan_out)

	@# four-state: both resets left high from the start
	@$(call expect_fail,env XCHECK_OUT=$(SELFTEST)/xcheck XCHECK_PLUSARGS=+reset_cycles=0 sh tests/xcheck/run.sh,xcheck_no_reset,bit 0 is x)

	@# floorplan: a missing database
	@$(call expect_fail,$(MAKE) --no-print-directory check-floorplan-final FINAL_DB=$(SELFTEST)/missing.odb,floorplan_missing,is missing\|No rule to make target)

	@# floorplan: a frozen core with its width and height swapped
	@$(call expect_fail,$(MAKE) --no-print-directory check-floorplan-final \
	  CORE_SIZE="$(word 2,$(CORE_SIZE)) $(word 1,$(CORE_SIZE))",floorplan_frozen,frozen_outline *FAIL)

	@# insertion: the placed database, which has no clock tree
	@$(call expect_fail,$(MAKE) --no-print-directory check-clock-insertion FINAL_DB=$(SELFTEST_DB) FINAL_SPEF= \
	  CHECKS_OUT=$(SELFTEST),clock_insertion_no_tree,mean insertion is)

	@# clock slew: a 1 ps clock-path limit added to the constraints
	@echo 'set_max_transition -clock_path 1 [all_clocks]' > $(SELFTEST)/slew_limit.sdc
	@$(call expect_fail,env CHECK_DB=$(SELFTEST_DB) CHECK_MODE=func CHECK_CORNERS=SS \
	  CHECK_EXTRA_SDC=$(SELFTEST)/slew_limit.sdc $(CHECK_SESSION) scripts/checks/clock_slew.tcl,clock_slew_limit,over the limit)

	@# shift clocks: scan_en held at 1, which stops scan_clk at both clock gates
	@echo 'set_case_analysis 1 [get_ports scan_en]' > $(SELFTEST)/scan_en_held.sdc
	@$(call expect_fail,env CHECK_DB=$(SELFTEST_DB) CHECK_SPEF= CHECK_CORNER=SS \
	  CHECK_EXTRA_SDC=$(SELFTEST)/scan_en_held.sdc $(CHECK_SESSION) scripts/checks/shift_clocks.tcl,shift_clocks_gated,have no timed path)

	@# power and IR: a made-up run with a rail over the limit, one without its
	@# IR items, one whose table lacks a macro and one whose parts do not add up
	@mkdir -p $(SELFTEST)/run/power $(SELFTEST)/run/activity
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n%s\n%s\n%s\n%s\n' \
	  'u_pass_pipe.pass_out_reg[0]	SDFHx1_ASAP7_75t_L	0.004	0.001	0	0.005' \
	  'u_x	INVx1_ASAP7_75t_L	0.001	0.001	0	0.002' \
	  'u_ram	fakeram_256x128	0.003	0	0	0.003' \
	  'u_file	fakeregfile_128x64	0.006	0	0	0.006' > $(SELFTEST)/run/power/instances.tsv
	@printf '%s\n' 'set "::so::activity(u_ram.ce_in)" {1e+07 0.5}' 'set "::so::activity(u_ram.we_in)" {1e+07 0.25}' \
	  'set "::so::activity(u_file.ren_in)" {0 1}' 'set "::so::activity(u_file.wen_in)" {1e+07 0.5}' \
	  > $(SELFTEST)/run/activity/activity.tcl
	@printf '%s\n' '{"verdict": "FAIL", "figures": {"power_mw": 22.0, "macro_power_mw": 15.0}, "checks": {"power": {"status": "pass", "items": []}, "ir": {"status": "fail", "items": [{"name": "drop/VDD", "status": "fail", "text": "2.5 % (at most 2.4), 17.5 mV at u_x (10, 20)"}, {"name": "drop/VSS", "status": "pass", "text": "1.8 % (at most 2.4), 12.6 mV at u_y (30, 40)"}]}}}' \
	  > $(SELFTEST)/run/report.json
	@printf '%s\n' ' SDFHx1_ASAP7_75t_L \u_pass_pipe.pass_out_reg[0]  (.CLK(clk_core), .QN(pass_q));' \
	  ' fakeram_256x128 u_ram (.clk(clk_core));' ' fakeregfile_128x64 u_file (.wclk(clk_core));' > $(SELFTEST)/run/bus.v
	@$(call expect_fail,python3 scripts/checks/power_ir.py --signoff $(SELFTEST)/run --netlist $(SELFTEST)/run/bus.v,power_ir_over,rails over)
	@rm -rf $(SELFTEST)/run_no_macro && cp -r $(SELFTEST)/run $(SELFTEST)/run_no_macro && \
	  sed -i '/^u_file/d' $(SELFTEST)/run_no_macro/power/instances.tsv
	@$(call expect_fail,python3 scripts/checks/power_ir.py --signoff $(SELFTEST)/run_no_macro --netlist $(SELFTEST)/run/bus.v,power_ir_no_macro,has no row for macro u_file)
	@rm -rf $(SELFTEST)/run_sum && cp -r $(SELFTEST)/run $(SELFTEST)/run_sum && \
	  sed -i 's/"power_mw": 22.0/"power_mw": 23.0/' $(SELFTEST)/run_sum/report.json
	@$(call expect_fail,python3 scripts/checks/power_ir.py --signoff $(SELFTEST)/run_sum --netlist $(SELFTEST)/run/bus.v,power_ir_sum,do not add up)
	@sed 's/"drop\//"rail\//g' $(SELFTEST)/run/report.json > $(SELFTEST)/run/report.edited && \
	  mv $(SELFTEST)/run/report.edited $(SELFTEST)/run/report.json
	@$(call expect_fail,python3 scripts/checks/power_ir.py --signoff $(SELFTEST)/run --netlist $(SELFTEST)/run/bus.v,power_ir_no_rails,no drop/NET item)
	@if [ -s $(SELFTEST)/failed ]; then echo "CHECKS SELFTEST FAIL: $$(cat $(SELFTEST)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "CHECKS SELFTEST PASS"
