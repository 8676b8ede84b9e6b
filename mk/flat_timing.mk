BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

FLAT_TIMING_OUT ?= $(BUILD)/own_checks/flat_timing
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= SS TT FF
FLAT_TIMING_JOBS ?= 3
FLAT_TIMING_TIMEOUT ?= 1800
flat_timing_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FLAT_TIMING_SESSIONS = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(mode)_$(corner)))

# defaults are given here and not with ?=, because the other own checks take
# TILE_NETLIST as an option
flat_top_netlist = $(or $(TOP_NETLIST),$(BUILD)/tif_top/9_final.v)
flat_top_spef = $(or $(TOP_SPEF),$(BUILD)/tif_top/9_final.spef)
flat_tile_netlist = $(or $(TILE_NETLIST),$(BUILD)/tif_tile/11_eco.v)
flat_tile_spef = $(or $(TILE_SPEF),$(BUILD)/tif_tile/11_eco.spef)
flat_inputs = $(flat_top_netlist) $(flat_top_spef) $(flat_tile_netlist) $(flat_tile_spef)

.PHONY: check-flat-timing check-flat-timing-fault flat-timing-fault-setup flat-timing-fault-skew flat-timing-fault-port

# one session: mode, corner, output name without suffix, case constraints
# a session that ends without exactly one verdict on each item, or with a status that its
# verdicts do not explain, gets a FAIL line of its own
FLAT_TIMING_ITEMS := flat_timing port_paths port_skew
flat_timing_session = mkdir -p $(dir $(3)); start=$$(date +%s); \
  MODE=$(1) CORNER=$(2) CASE_SDC="$(4)" FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(flat_top_netlist) \
    TOP_SPEF=$(flat_top_spef) TILE_NETLIST=$(flat_tile_netlist) TILE_SPEF=$(flat_tile_spef) \
    timeout $(FLAT_TIMING_TIMEOUT) $(STA) -no_init -threads 4 -exit scripts/flat_timing.tcl > $(3).log 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL) ' $(3).log > $(3).result; \
  missing=""; \
  for item in $(FLAT_TIMING_ITEMS); do \
    [ $$(grep -cE "^(PASS|FAIL) $$item $(1) $(2): " $(3).result) -eq 1 ] || missing="$$missing $$item"; \
  done; \
  failures=$$(grep -c '^FAIL ' $(3).result); \
  if [ -n "$$missing" ]; then \
    echo "FAIL session $(1) $(2): exit status $$status, no single verdict on$$missing in $(3).log" >> $(3).result; \
  elif [ $$status -ne 0 ] && [ $$failures -eq 0 ]; then \
    echo "FAIL session $(1) $(2): exit status $$status without a FAIL verdict in $(3).log" >> $(3).result; \
  fi; \
  echo "session $(1) $(2): exit status $$status, $$(( $$(date +%s) - start )) s" >> $(3).result

# FLAT_TIMING_SDC_func and FLAT_TIMING_SDC_shift name constraints read after the mode's own
flat-timing-session-%:
	@$(call flat_timing_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TIMING_OUT)/$*,$(FLAT_TIMING_SDC_$(word 1,$(subst _, ,$*))))

# every mode at every corner, each in a session of its own
check-flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT)
	@rm -f $(FLAT_TIMING_OUT)/*.result $(FLAT_TIMING_OUT)/summary.txt
	@stat -c '%n %s %Y' $(flat_inputs) > $(FLAT_TIMING_OUT)/inputs.txt 2>&1 || true
	@$(flat_timing_make) -j $(FLAT_TIMING_JOBS) $(addprefix flat-timing-session-,$(FLAT_TIMING_SESSIONS))
	@for session in $(FLAT_TIMING_SESSIONS); do \
	  cat $(FLAT_TIMING_OUT)/$$session.result 2>/dev/null || echo "FAIL session $$session: no result"; \
	done > $(FLAT_TIMING_OUT)/summary.txt
	@stat -c '%n %s %Y' $(flat_inputs) 2>&1 | cmp -s - $(FLAT_TIMING_OUT)/inputs.txt || \
	  echo "FAIL inputs: a netlist or SPEF changed during the run" >> $(FLAT_TIMING_OUT)/summary.txt
	@cat $(FLAT_TIMING_OUT)/summary.txt
	@! grep -q '^FAIL' $(FLAT_TIMING_OUT)/summary.txt

# each case must fail on its own item: a setup uncertainty beyond every clk path's slack,
# tile 3's clock delayed on the net into its clock pin, and an output budget on inv_ready
# that leaves less of the period than any register's clock to output
FLAT_TIMING_CASES := tests/cases/flat_timing
FLAT_TIMING_FAULT_CORNER ?= TT
FLAT_TIMING_FAULT_OUT := $(FLAT_TIMING_OUT)/fault

flat-timing-fault-setup:
	@$(call flat_timing_session,func,$(FLAT_TIMING_FAULT_CORNER),$(FLAT_TIMING_FAULT_OUT)/setup,$(FLAT_TIMING_CASES)/setup_uncertainty.sdc)

flat-timing-fault-skew:
	@$(call flat_timing_session,func,$(FLAT_TIMING_FAULT_CORNER),$(FLAT_TIMING_FAULT_OUT)/skew,$(FLAT_TIMING_CASES)/tile_clock_late.sdc)

flat-timing-fault-port:
	@$(call flat_timing_session,func,$(FLAT_TIMING_FAULT_CORNER),$(FLAT_TIMING_FAULT_OUT)/port,$(FLAT_TIMING_CASES)/output_budget.sdc)

check-flat-timing-fault:
	@mkdir -p $(FLAT_TIMING_FAULT_OUT)
	@rm -f $(FLAT_TIMING_FAULT_OUT)/*.result
	@$(flat_timing_make) -j 3 flat-timing-fault-setup flat-timing-fault-skew flat-timing-fault-port
	@cat $(FLAT_TIMING_FAULT_OUT)/setup.result $(FLAT_TIMING_FAULT_OUT)/skew.result $(FLAT_TIMING_FAULT_OUT)/port.result
	@grep -q '^session .*: exit status [1-9]' $(FLAT_TIMING_FAULT_OUT)/setup.result
	@grep -q '^FAIL flat_timing func $(FLAT_TIMING_FAULT_CORNER): setup WNS -' $(FLAT_TIMING_FAULT_OUT)/setup.result
	@grep -q '^session .*: exit status [1-9]' $(FLAT_TIMING_FAULT_OUT)/skew.result
	@grep -q '^FAIL port_skew func $(FLAT_TIMING_FAULT_CORNER): .* worst u_tile_3/' $(FLAT_TIMING_FAULT_OUT)/skew.result
	@grep -q '^session .*: exit status [1-9]' $(FLAT_TIMING_FAULT_OUT)/port.result
	@grep -q '^FAIL port_paths func $(FLAT_TIMING_FAULT_CORNER): setup WNS -[0-9.]* ps at inv_ready (' $(FLAT_TIMING_FAULT_OUT)/port.result
	@echo "PASS check-flat-timing-fault: all three cases fail on their own item"

# Liberty views against flat timing
# For each mode and check, one flat session, one session of the top on the tile's views as
# its sign-off reads it, and one of a wrapper around the top's own view, which takes the flat
# session's constraints and reference arrivals. scripts/view_agreement.py fails a view that
# reads more than VIEW_AGREEMENT_LIMIT_PS above flat timing on any tile pin group or port
# group, or more than VIEW_AGREEMENT_PESSIMISM_PS below it on a clk group in the functional
# mode, and any session that does not run or ends without its results.
OPENROAD ?= openroad
PYTHON ?= python3
.PHONY: check-view-agreement check-view-agreement-fault check-view-agreement-optimistic
VIEW_AGREEMENT_OUT ?= $(BUILD)/own_checks/view_agreement
# Setup and hold at every corner in both modes: setup through the late view of the corner,
# hold through the early one (the hand-off's second views, mk/handoff.mk).
VIEW_AGREEMENT_RUNS := $(foreach mode,func shift,$(foreach check,setup hold,$(foreach corner,SS TT FF,$(mode)_$(check)_$(corner))))
VIEW_AGREEMENT_TIMEOUT ?= 1500
VIEW_AGREEMENT_LIMIT_PS ?= 5.0
VIEW_AGREEMENT_PESSIMISM_PS ?= 20.0
VIEW_AGREEMENT_SDC_func ?= constraints/tif_top_flat_func.sdc
VIEW_AGREEMENT_SDC_shift ?=
view_top_netlist = $(or $(TOP_NETLIST),$(BUILD)/tif_top/11_eco.v)
view_top_spef = $(or $(TOP_SPEF),$(BUILD)/tif_top/11_eco.spef)
view_tile_netlist = $(or $(TILE_NETLIST),$(BUILD)/tif_tile/11_eco.v)
view_tile_spef = $(or $(TILE_SPEF),$(BUILD)/tif_tile/11_eco.spef)
# the hand-off's tile views, whose first view at each corner is the sign-off's, not the flow's
# TILE_VIEWS, which default to the placed tile's abstract
VIEW_AGREEMENT_TOP_ODB ?= $(BUILD)/tif_top/11_eco.odb
VIEW_AGREEMENT_TILE_VIEWS ?= $(BUILD)/handoff
VIEW_AGREEMENT_TOP_VIEWS ?= $(BUILD)/handoff
view_top_odb = $(VIEW_AGREEMENT_TOP_ODB)
view_tile_views = $(VIEW_AGREEMENT_TILE_VIEWS)
view_top_views = $(VIEW_AGREEMENT_TOP_VIEWS)
view_inputs = $(view_top_netlist) $(view_top_spef) $(view_top_odb) $(view_tile_netlist) $(view_tile_spef) \
  $(sort $(foreach run,$(VIEW_AGREEMENT_RUNS),$(call view_lib,$(run),$(view_tile_views),tif_tile) \
    $(call view_lib,$(run),$(view_top_views),tif_top)))
# the files a flat session of the mode reads, besides the kit's
view_flat_inputs = $(view_top_netlist) $(view_top_spef) $(view_tile_netlist) $(view_tile_spef) \
  constraints/tif_top_$(1).sdc $(VIEW_AGREEMENT_SDC_$(1)) scripts/view_agreement.tcl flow/platform.tcl

# Reading the shift constraints takes most of a flat session's time, and all of it in one
# thread, so a shift session takes 2 threads and every other 1: with 6 jobs, at most 12 run.
VIEW_AGREEMENT_JOBS ?= 6
view_flat_threads = $(if $(filter shift,$(1)),2,1)

view_run_mode = $(word 1,$(subst _, ,$(1)))
view_run_check = $(word 2,$(subst _, ,$(1)))
view_run_corner = $(word 3,$(subst _, ,$(1)))
# the view that a run reads: the late one for setup and the early one for hold, which at SS and
# TT are LEVEL_CORNER.lib and LEVEL_CORNER_early.lib, and at FF LEVEL_FF_late.lib and LEVEL_FF.lib
# arguments: run, folder, level
view_lib_suffix = $(if $(filter setup,$(call view_run_check,$(1))),$(if $(filter FF,$(call view_run_corner,$(1))),_late),$(if $(filter FF,$(call view_run_corner,$(1))),,_early))
view_lib = $(2)/$(3)_$(call view_run_corner,$(1))$(call view_lib_suffix,$(1)).lib

view_agreement_judge = $(PYTHON) scripts/view_agreement.py --limit $(VIEW_AGREEMENT_LIMIT_PS) \
  --pessimism $(VIEW_AGREEMENT_PESSIMISM_PS)

# one session: kind, run, environment, command, and the files whose size and time go to
# RUN.KIND.inputs
# Its exit status and run time go to RUN.KIND.status, for the summary to judge.
view_agreement_session = @mkdir -p $(VIEW_AGREEMENT_OUT); rm -f $(VIEW_AGREEMENT_OUT)/$(2).$(1).*; start=$$(date +%s); \
  $(if $(5),stat -L -c '%n %s %Y' $(5) > $(VIEW_AGREEMENT_OUT)/$(2).$(1).inputs 2>&1;) \
  SESSION=$(1) MODE=$(call view_run_mode,$(2)) CHECK=$(call view_run_check,$(2)) CORNER=$(call view_run_corner,$(2)) \
    OUT=$(VIEW_AGREEMENT_OUT)/$(2).$(1).tsv FLOW_HOME=$(FLOW_HOME) $(3) \
    timeout $(VIEW_AGREEMENT_TIMEOUT) $(4) > $(VIEW_AGREEMENT_OUT)/$(2).$(1).log 2>&1; \
  status=$$?; \
  echo "$$status $$(( $$(date +%s) - start ))" > $(VIEW_AGREEMENT_OUT)/$(2).$(1).status; \
  echo "view-agreement $(2) $(1): exit status $$status, $$(( $$(date +%s) - start )) s"

view-agreement-flat-%:
	$(call view_agreement_session,flat,$*,TOP_NETLIST=$(view_top_netlist) TOP_SPEF=$(view_top_spef) \
	  TILE_NETLIST=$(view_tile_netlist) TILE_SPEF=$(view_tile_spef) CASE_SDC="$(VIEW_AGREEMENT_SDC_$(call view_run_mode,$*))",\
	  $(STA) -no_init -threads $(call view_flat_threads,$(call view_run_mode,$*)) -exit scripts/view_agreement.tcl,\
	  $(call view_flat_inputs,$(call view_run_mode,$*)))

view-agreement-top-%:
	$(call view_agreement_session,top,$*,ODB=$(view_top_odb) SPEF=$(view_top_spef) \
	  TILE_LIB=$(call view_lib,$*,$(view_tile_views),tif_tile),\
	  $(OPENROAD) -no_init -threads 1 -exit scripts/view_agreement.tcl)

view-agreement-wrapper-%: view-agreement-flat-%
	$(call view_agreement_session,wrapper,$*,VIEW_LIB=$(call view_lib,$*,$(view_top_views),tif_top) \
	  FLAT=$(VIEW_AGREEMENT_OUT)/$*.flat.tsv,\
	  $(STA) -no_init -threads 1 -exit scripts/view_agreement.tcl)

check-view-agreement:
	@mkdir -p $(VIEW_AGREEMENT_OUT)
	@rm -f $(VIEW_AGREEMENT_OUT)/*.status $(VIEW_AGREEMENT_OUT)/summary.txt
	@stat -L -c '%n %s %Y' $(view_inputs) > $(VIEW_AGREEMENT_OUT)/inputs.txt 2>&1 || true
	@start=$$(date +%s); \
	  $(flat_timing_make) -j $(VIEW_AGREEMENT_JOBS) $(addprefix view-agreement-wrapper-,$(VIEW_AGREEMENT_RUNS)) \
	    $(addprefix view-agreement-top-,$(VIEW_AGREEMENT_RUNS)); \
	  echo "sessions $$(( $$(date +%s) - start )) s" > $(VIEW_AGREEMENT_OUT)/run_time.txt
	@changed=$$(stat -L -c '%n %s %Y' $(view_inputs) 2>&1 | cmp -s - $(VIEW_AGREEMENT_OUT)/inputs.txt || echo --inputs-changed); \
	  $(view_agreement_judge) --dir $(VIEW_AGREEMENT_OUT) $(addprefix --run ,$(VIEW_AGREEMENT_RUNS)) $$changed \
	    --summary $(VIEW_AGREEMENT_OUT)/summary.txt --details $(VIEW_AGREEMENT_OUT)/details.txt

# A tile view without the tile's cell must stop the top's session and fail the summary.
VIEW_AGREEMENT_FAULT_OUT := $(VIEW_AGREEMENT_OUT)/fault

check-view-agreement-fault:
	@rm -rf $(VIEW_AGREEMENT_FAULT_OUT)
	@$(flat_timing_make) view-agreement-top-func_setup_SS VIEW_AGREEMENT_OUT=$(VIEW_AGREEMENT_FAULT_OUT) \
	  VIEW_AGREEMENT_TILE_VIEWS=tests/cases/view_agreement
	@! $(view_agreement_judge) --dir $(VIEW_AGREEMENT_FAULT_OUT) --run func_setup_SS \
	  --summary $(VIEW_AGREEMENT_FAULT_OUT)/summary.txt --details $(VIEW_AGREEMENT_FAULT_OUT)/details.txt
	@grep -q '^FAIL view tif_tile func setup SS: .*top session exit status [1-9]' $(VIEW_AGREEMENT_FAULT_OUT)/summary.txt
	@grep -q 'has no cell tif_tile' $(VIEW_AGREEMENT_FAULT_OUT)/func_setup_SS.top.log
	@echo "PASS check-view-agreement-fault: the top's session stops on a tile view without the tile's cell"

# A tile view with every setup value 10 ps below the real view's must fail on a tile's pins.
# The flat session of check-view-agreement is taken while the files that it read are unchanged,
# and run again otherwise.
VIEW_AGREEMENT_OPTIMISTIC_OUT := $(VIEW_AGREEMENT_OUT)/optimistic
view_optimistic_flat = $(VIEW_AGREEMENT_OUT)/func_setup_SS.flat

check-view-agreement-optimistic:
	@rm -rf $(VIEW_AGREEMENT_OPTIMISTIC_OUT)
	@mkdir -p $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/views
	@if [ "$$(cut -d' ' -f1 $(view_optimistic_flat).status 2>/dev/null)" = 0 ] && \
	    stat -L -c '%n %s %Y' $(call view_flat_inputs,func) 2>&1 | cmp -s - $(view_optimistic_flat).inputs; then \
	  cp $(view_optimistic_flat).status $(view_optimistic_flat).tsv $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/ && \
	    echo "view-agreement func_setup_SS flat: taken from $(VIEW_AGREEMENT_OUT)"; \
	else \
	  $(flat_timing_make) view-agreement-flat-func_setup_SS VIEW_AGREEMENT_OUT=$(VIEW_AGREEMENT_OPTIMISTIC_OUT); \
	fi
	@$(PYTHON) tests/cases/view_agreement/shift_setup.py --lib $(view_tile_views)/tif_tile_SS.lib --less 10 \
	  --out $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/views/tif_tile_SS.lib
	@$(flat_timing_make) view-agreement-top-func_setup_SS VIEW_AGREEMENT_OUT=$(VIEW_AGREEMENT_OPTIMISTIC_OUT) \
	  VIEW_AGREEMENT_TILE_VIEWS=$(VIEW_AGREEMENT_OPTIMISTIC_OUT)/views
	@! $(view_agreement_judge) --dir $(VIEW_AGREEMENT_OPTIMISTIC_OUT) --run func_setup_SS --level tif_tile \
	  --summary $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/summary.txt --details $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/details.txt
	@grep -q '^FAIL view tif_tile func setup SS: largest difference +[0-9.]* ps (u_tile_[0-9]* [^;]*, [1-9][0-9]* of [0-9]* tile pin groups over ' \
	  $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/summary.txt
	@! grep -q ' session ' $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/summary.txt
	@echo "PASS check-view-agreement-optimistic: the view with 10 ps less setup fails on" \
	  "$$(sed -n 's/^FAIL view tif_tile func setup SS: largest difference \([^ ]* ps ([^ ]* [^ ,]*\).*/\1)/p' \
	    $(VIEW_AGREEMENT_OPTIMISTIC_OUT)/summary.txt)"
