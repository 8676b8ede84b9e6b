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
