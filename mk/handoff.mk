BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
SIGNOFF_BUILD ?= $(BUILD)/signoff

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := tif_tile tif_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_TILE_VIEWS ?= $(BUILD)/tif_tile/views
HANDOFF_JOBS ?= 4
HANDOFF_TIMEOUT ?= 900
HANDOFF_TOLERANCE_PS ?= 1.0
handoff_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-files handoff-outputs handoff-stale-sdc handoff-ir check-handoff-sdc check-handoff-sdc-fault \
  handoff-fault-sdc handoff-fault-reference handoff-fault-readback

# The hand-off takes the final databases in BUILD as they stand and fails for one that is
# missing. As prerequisites they would send make through the whole flow of their level.
handoff_need = @for file in $(1); do test -f $$file || { echo "FAIL handoff: no file $$file"; exit 1; }; done

# one tool session, logged, with its run time in run_times.txt
# arguments: log name, environment, command, and a file for the exit status, which then
# leaves the verdict to a later step
define handoff_run
@mkdir -p $(HANDOFF_WORK)/logs
@start=$$(date +%s); \
  FLOW_HOME=$(FLOW_HOME) $(2) timeout $(HANDOFF_TIMEOUT) $(3) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; \
  status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(HANDOFF_WORK)/run_times.txt; \
  if [ $$status -ne 0 ]; then \
    tail -20 $(HANDOFF_WORK)/logs/$(1).log; \
    echo "FAIL $(1): exit status $$status$$([ $$status -eq 124 ] && echo ', timed out')"; \
  fi; \
  $(if $(4),echo $$status > $(4),exit $$status)
endef

# copies of the final databases' files, each keyed on its source's contents
# The tile's LEF and Liberty are those of the flow's views, on which the top was built and
# signed off. The flow writes one SPEF, which serves as the slow corner's.
handoff_copies = tif_tile.gds=$(BUILD)/tif_tile/11_eco.gds tif_tile.v=$(BUILD)/tif_tile/11_eco.v \
  tif_tile_SS.spef=$(BUILD)/tif_tile/11_eco.spef tif_tile.lef=$(HANDOFF_TILE_VIEWS)/tif_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),tif_tile_$(corner).lib=$(HANDOFF_TILE_VIEWS)/tif_tile_$(corner).lib) \
  tif_top.gds=$(BUILD)/tif_top/11_eco.gds tif_top.v=$(BUILD)/tif_top/11_eco.v \
  tif_top_SS.spef=$(BUILD)/tif_top/11_eco.spef

define handoff_copy_rule
$(HANDOFF_WORK)/$(1).hash: FORCE
	$$(call handoff_need,$(2))
	$$(call flow_stamp,$$@,$(2))

$(HANDOFF)/$(1): $(HANDOFF_WORK)/$(1).hash
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(foreach pair,$(handoff_copies),$(eval $(call handoff_copy_rule,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

# parasitics at the other corners
# ASAP7 has one set of extraction rules, which the sign-off uses at every corner, so TT and FF
# carry the same parasitics as SS. A kit with rules for each corner sets HANDOFF_RC_RULES_TT and
# HANDOFF_RC_RULES_FF.
HANDOFF_EXTRACTED_CORNERS := $(filter-out SS,$(HANDOFF_CORNERS))
handoff_rc_rules = $(or $(HANDOFF_RC_RULES_$(1)),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

define handoff_spef_rule
$(HANDOFF_WORK)/$(1)_$(2).spef.hash: FORCE
	$$(call handoff_need,$(BUILD)/$(1)/11_eco.odb $(call handoff_rc_rules,$(2)))
	$$(call flow_stamp,$$@,$(BUILD)/$(1)/11_eco.odb $(call handoff_rc_rules,$(2)) scripts/handoff_spef.tcl)

$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)_$(2).spef.hash
	@mkdir -p $$(@D)
	$$(call handoff_run,$(1)_$(2)_spef,ODB=$(BUILD)/$(1)/11_eco.odb RC_RULES=$(call handoff_rc_rules,$(2)) SPEF=$$@,\
	  $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_spef.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_EXTRACTED_CORNERS),\
  $(eval $(call handoff_spef_rule,$(level),$(corner)))))

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)
handoff_tile_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/tif_tile_$(corner).lib)

# the top's views, one corner a session, from the SDC that the tile's views are written from
# The slow corner's session also writes the LEF, with the M9 straps under the bumps as the
# supply pins.
$(HANDOFF_WORK)/tif_top_views.hash: $(call handoff_spefs,tif_top) FORCE
	$(call handoff_need,$(BUILD)/tif_top/11_eco.odb $(handoff_tile_libs))
	$(call flow_stamp,$@,$(BUILD)/tif_top/11_eco.odb $(call handoff_spefs,tif_top) $(handoff_tile_libs) \
	  constraints/tif_top_flow.sdc scripts/handoff_views.tcl scripts/handoff_session.tcl flow/model_checks.tcl flow/platform.tcl)

handoff_view_environment = LEVEL=tif_top CORNER=$(1) OUT=$(HANDOFF) ODB=$(BUILD)/tif_top/11_eco.odb \
  SPEF=$(HANDOFF)/tif_top_$(1).spef MACRO_LIBS=$(HANDOFF_TILE_VIEWS)/tif_tile_$(1).lib

$(HANDOFF)/tif_top_SS.lib $(HANDOFF)/tif_top.lef &: $(HANDOFF_WORK)/tif_top_views.hash
	$(call handoff_run,tif_top_views_SS,$(call handoff_view_environment,SS) LEF=$(HANDOFF)/tif_top.lef \
	  SUPPLY_PIN_LAYER=M9,$(OPENROAD) -no_init -threads 1 -exit scripts/handoff_views.tcl)

$(HANDOFF)/tif_top_TT.lib $(HANDOFF)/tif_top_FF.lib: $(HANDOFF)/tif_top_%.lib: $(HANDOFF_WORK)/tif_top_views.hash
	$(call handoff_run,tif_top_views_$*,$(call handoff_view_environment,$*),\
	  $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_views.tcl)

# The second view of each corner: the early one (earliest clock-to-output paths, for hold) at SS
# and TT, where the first is late, and the late one (latest paths, for setup) at FF, where the
# first is early. The tile's comes from the flow's own view script, with VIEW_ARCS set; the top's
# reads the tile's view of the same kind.
handoff_other_arcs = $(if $(filter FF,$(1)),late,early)
handoff_other_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner)_$(call handoff_other_arcs,$(corner)).lib)
handoff_view_corner = $(firstword $(subst _, ,$(1)))
handoff_view_arcs = $(lastword $(subst _, ,$(1)))

$(HANDOFF_WORK)/tif_tile_other_views.hash: FORCE
	$(call handoff_need,$(BUILD)/tif_tile/11_eco.odb $(BUILD)/tif_tile/11_eco.spef)
	$(call flow_stamp,$@,$(BUILD)/tif_tile/11_eco.odb $(BUILD)/tif_tile/11_eco.spef constraints/tif_tile_flow.sdc \
	  flow/abstract.tcl flow/model_checks.tcl flow/platform.tcl)

$(call handoff_other_libs,tif_tile): $(HANDOFF)/tif_tile_%.lib: $(HANDOFF_WORK)/tif_tile_other_views.hash
	@mkdir -p $(@D)
	$(call handoff_run,tif_tile_views_$*,CORNER=$(call handoff_view_corner,$*) VIEW_ARCS=$(call handoff_view_arcs,$*) \
	  ODB=$(BUILD)/tif_tile/11_eco.odb SPEF=$(BUILD)/tif_tile/11_eco.spef SDC=constraints/tif_tile_flow.sdc \
	  ABSTRACT_DIR=$(HANDOFF),$(OPENROAD) -no_init -threads 1 -exit flow/abstract.tcl)

$(HANDOFF_WORK)/tif_top_other_views.hash: $(call handoff_spefs,tif_top) $(call handoff_other_libs,tif_tile) FORCE
	$(call handoff_need,$(BUILD)/tif_top/11_eco.odb)
	$(call flow_stamp,$@,$(BUILD)/tif_top/11_eco.odb $(call handoff_spefs,tif_top) $(call handoff_other_libs,tif_tile) \
	  constraints/tif_top_flow.sdc scripts/handoff_views.tcl scripts/handoff_session.tcl flow/model_checks.tcl flow/platform.tcl)

$(call handoff_other_libs,tif_top): $(HANDOFF)/tif_top_%.lib: $(HANDOFF_WORK)/tif_top_other_views.hash
	$(call handoff_run,tif_top_views_$*,LEVEL=tif_top CORNER=$(call handoff_view_corner,$*) \
	  VIEW_ARCS=$(call handoff_view_arcs,$*) OUT=$(HANDOFF) ODB=$(BUILD)/tif_top/11_eco.odb \
	  SPEF=$(HANDOFF)/tif_top_$(call handoff_view_corner,$*).spef MACRO_LIBS=$(HANDOFF)/tif_tile_$*.lib,\
	  $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_views.tcl)

# constraints of each level, mode and corner, written out by the timer after it has read the
# sign-off constraints on the final database at that corner alone, so that they source nothing
# and name the reference pins that the sign-off picks at that corner
handoff_macro_lib = $(if $(filter tif_top,$(1)),$(HANDOFF_TILE_VIEWS)/tif_tile_$(2).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(2),$(HANDOFF)/$(1)_$(mode)_$(corner).sdc))

define handoff_sdc_rule
$(HANDOFF_WORK)/$(1)_$(2)_sdc.hash: $(HANDOFF)/$(1)_$(2).spef FORCE
	$$(call handoff_need,$(BUILD)/$(1)/11_eco.odb $(call handoff_macro_lib,$(1),$(2)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)_$(mode).sdc))
	$$(call flow_stamp,$$@,$(BUILD)/$(1)/11_eco.odb $(HANDOFF)/$(1)_$(2).spef $(call handoff_macro_lib,$(1),$(2)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)_$(mode).sdc) /opt/signoff/sdc.tcl \
	  scripts/handoff_sdc.tcl scripts/handoff_session.tcl flow/platform.tcl)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode)_$(2).sdc): $(HANDOFF)/$(1)_%_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_sdc.hash
	$$(call handoff_run,$(1)_$$*_$(2)_sdc,LEVEL=$(1) MODE=$$* CORNER=$(2) \
	  SDC=$(HANDOFF_CONSTRAINTS)/$(1)_$$*.sdc ODB=$(BUILD)/$(1)/11_eco.odb SPEF=$(HANDOFF)/$(1)_$(2).spef \
	  MACRO_LIB=$(call handoff_macro_lib,$(1),$(2)) OUT=$$@,$(OPENROAD) -no_init -threads 1 -exit scripts/handoff_sdc.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(level),$(corner)))))

# A file of one level and mode for all corners, from an earlier hand-off, would be taken for
# a current one, so it is removed.
handoff-stale-sdc:
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

# pin order from the final database
$(HANDOFF_WORK)/%_pins.hash: FORCE
	$(call handoff_need,$(BUILD)/$*/11_eco.odb)
	$(call flow_stamp,$@,$(BUILD)/$*/11_eco.odb scripts/pin_order.tcl)

$(HANDOFF)/%_pins.txt: $(HANDOFF_WORK)/%_pins.hash
	@mkdir -p $(@D)
	$(call handoff_run,$*_pins,ODB=$(BUILD)/$*/11_eco.odb PIN_ORDER=$@,\
	  $(OPENROAD) -no_init -threads 1 -exit scripts/pin_order.tcl)

.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_pins.hash)

handoff_files = $(sort $(addprefix $(HANDOFF)/,$(foreach pair,$(handoff_copies),$(firstword $(subst =, ,$(pair))))) \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_spefs,$(level)) $(HANDOFF)/$(level)_pins.txt \
    $(call handoff_sdcs,$(level),$(HANDOFF_CORNERS))) \
  $(HANDOFF)/tif_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tif_top_$(corner).lib) \
  $(call handoff_other_libs,tif_tile) $(call handoff_other_libs,tif_top))

handoff-files:
	@$(handoff_make) -j $(HANDOFF_JOBS) handoff-outputs

handoff-outputs: $(handoff_files) handoff-stale-sdc

# IR reports of the last sign-off run of each level, functional and shift, with the worst
# drop of each rail, its place and a map
# A sign-off run of another database than the hand-off's stops the target.
HANDOFF_IR_RUNS := tif_tile tif_tile_shift tif_top tif_top_shift
HANDOFF_IR_FILES := VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv
handoff_ir_copies = $(foreach run,$(HANDOFF_IR_RUNS),$(foreach file,$(HANDOFF_IR_FILES),\
  ir/$(run)/$(file)=$(SIGNOFF_BUILD)/$(run)/ir/$(file)))
$(foreach pair,$(handoff_ir_copies),$(eval $(call handoff_copy_rule,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

handoff_ir_inputs = $(addprefix $(HANDOFF)/,$(foreach pair,$(handoff_ir_copies),$(firstword $(subst =, ,$(pair))))) \
  $(HANDOFF)/tif_tile.lef $(HANDOFF)/tif_top.lef
handoff_ir_maps = $(foreach run,$(HANDOFF_IR_RUNS),$(HANDOFF)/ir/$(run)/VDD.png $(HANDOFF)/ir/$(run)/VSS.png)

$(HANDOFF_WORK)/ir.hash: $(handoff_ir_inputs) FORCE
	$(call handoff_need,$(foreach run,$(HANDOFF_IR_RUNS),$(SIGNOFF_BUILD)/$(run)/report.json))
	$(call flow_stamp,$@,$(handoff_ir_inputs) $(foreach run,$(HANDOFF_IR_RUNS),$(SIGNOFF_BUILD)/$(run)/report.json) \
	  $(foreach level,$(HANDOFF_LEVELS),signoff/$(level).limits.toml) $(BUILD)/tif_tile/11_eco.odb \
	  $(BUILD)/tif_top/11_eco.odb scripts/handoff_ir.py)

$(HANDOFF)/ir/summary.rst $(handoff_ir_maps) &: $(HANDOFF_WORK)/ir.hash
	$(PYTHON) scripts/handoff_ir.py --handoff $(HANDOFF) --out $(HANDOFF)/ir/summary.rst \
	  $(foreach run,$(HANDOFF_IR_RUNS),--run $(run)=$(SIGNOFF_BUILD)/$(run)/report.json) \
	  $(foreach level,$(HANDOFF_LEVELS),--database build/$(level)/11_eco.odb=$(BUILD)/$(level)/11_eco.odb)

handoff-ir:
	@$(handoff_make) -j $(HANDOFF_JOBS) $(HANDOFF)/ir/summary.rst

# Each hand-off SDC is read back in a fresh OpenSTA session with the hand-off files alone and
# the kit's cell Liberty. Its port-path slacks must equal, within HANDOFF_TOLERANCE_PS, those of
# the same timing run on the final database with the original constraints, and those in the
# sign-off's own timing facts.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
handoff_check_runs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level).$(mode).$(corner))))

# A run is "level mode corner". The reference session reads the final database and the
# original constraints, the hand-off session the hand-off files and the given SDC. Each leaves
# OUT.tsv and its exit status in OUT.status.
handoff_level = $(word 1,$(1))
handoff_mode = $(word 2,$(1))
handoff_corner = $(word 3,$(1))
handoff_tile_lib = $(if $(filter tif_top,$(call handoff_level,$(1))),$(2)/tif_tile_$(call handoff_corner,$(1)).lib)
handoff_session_environment = LEVEL=$(call handoff_level,$(1)) MODE=$(call handoff_mode,$(1)) \
  CORNER=$(call handoff_corner,$(1)) SPEF=$(HANDOFF)/$(call handoff_level,$(1))_$(call handoff_corner,$(1)).spef

# arguments: run, output without suffix
handoff_reference_session = $(call handoff_run,$(notdir $(2)),SESSION=reference $(handoff_session_environment) \
  ODB=$(BUILD)/$(call handoff_level,$(1))/11_eco.odb \
  SDC=$(HANDOFF_CONSTRAINTS)/$(call handoff_level,$(1))_$(call handoff_mode,$(1)).sdc \
  MACRO_LIB=$(call handoff_tile_lib,$(1),$(HANDOFF_TILE_VIEWS)) OUT=$(2).tsv,\
  $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_port_slack.tcl,$(2).status)

# arguments: run, output without suffix, hand-off SDC
handoff_readback_session = $(call handoff_run,$(notdir $(2)),SESSION=handoff $(handoff_session_environment) \
  NETLIST=$(HANDOFF)/$(call handoff_level,$(1)).v SDC=$(3) \
  MACRO_LIB=$(call handoff_tile_lib,$(1),$(HANDOFF)) OUT=$(2).tsv,\
  $(STA) -no_init -threads 1 -exit scripts/handoff_port_slack.tcl,$(2).status)

# arguments: run, reference session, hand-off session, each as output without suffix
handoff_compare = for session in $(2) $(3); do \
    status=$$(cat $$session.status 2>/dev/null); \
    [ "$$status" = 0 ] || echo "FAIL handoff_sdc session $$(basename $$session): exit status $${status:-none}"; \
  done; \
  $(PYTHON) scripts/handoff_compare.py --level $(call handoff_level,$(1)) --mode $(call handoff_mode,$(1)) \
    --corner $(call handoff_corner,$(1)) --reference $(2).tsv --handoff $(3).tsv \
    --signoff $(SIGNOFF_BUILD)/$(call handoff_level,$(1))/timing/$(call handoff_mode,$(1))/$(call handoff_corner,$(1))/sta.tsv \
    --signoff-report $(SIGNOFF_BUILD)/$(call handoff_level,$(1))/report.json \
    --same build/$(call handoff_level,$(1))/11_eco.odb=$(BUILD)/$(call handoff_level,$(1))/11_eco.odb \
    --same constraints/$(call handoff_level,$(1))_$(call handoff_mode,$(1)).sdc=$(HANDOFF_CONSTRAINTS)/$(call handoff_level,$(1))_$(call handoff_mode,$(1)).sdc \
    $(if $(call handoff_tile_lib,$(1),x),--same build/tif_tile/views/tif_tile_$(call handoff_corner,$(1)).lib=$(call handoff_tile_lib,$(1),$(HANDOFF_TILE_VIEWS))) \
    --tolerance $(HANDOFF_TOLERANCE_PS) --row $(3).row --details $(3).differences

handoff-reference.%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/$*.reference.tsv
	$(call handoff_reference_session,$(subst ., ,$*),$(HANDOFF_CHECK)/$*.reference)

handoff-readback.%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/$*.handoff.tsv
	$(call handoff_readback_session,$(subst ., ,$*),$(HANDOFF_CHECK)/$*.handoff,$(HANDOFF)/$(subst .,_,$*).sdc)

handoff-compare.%: handoff-reference.% handoff-readback.%
	@{ $(call handoff_compare,$(subst ., ,$*),$(HANDOFF_CHECK)/$*.reference,$(HANDOFF_CHECK)/$*.handoff); } \
	  > $(HANDOFF_CHECK)/$*.result 2>&1; true

check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/*.result $(HANDOFF_CHECK)/*.row $(HANDOFF_CHECK)/*.status
	$(call handoff_need,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF)/$(level)_$(corner).spef) \
	  $(call handoff_sdcs,$(level),$(HANDOFF_CHECK_CORNERS))) \
	  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF)/tif_tile_$(corner).lib))
	@$(handoff_make) -j $(HANDOFF_JOBS) $(addprefix handoff-compare.,$(handoff_check_runs))
	@{ printf '%s\t' level mode corner "setup sign-off" "setup reference" "setup hand-off" "hold sign-off" \
	    "hold reference" "hold hand-off" "largest to reference" "largest to sign-off"; echo verdict; \
	  for run in $(handoff_check_runs); do \
	    cat $(HANDOFF_CHECK)/$$run.handoff.row 2>/dev/null || echo "$$run	no result"; \
	  done; } > $(HANDOFF_CHECK)/slacks.tsv
	@for run in $(handoff_check_runs); do \
	  cat $(HANDOFF_CHECK)/$$run.result 2>/dev/null || echo "FAIL handoff_sdc $$run: no result"; \
	done > $(HANDOFF_CHECK)/summary.txt
	@column -t -s '	' $(HANDOFF_CHECK)/slacks.tsv
	@cat $(HANDOFF_CHECK)/summary.txt
	@! grep -q 'FAIL' $(HANDOFF_CHECK)/summary.txt

# A hand-off SDC with 20 ps more on the setup input delay of req_valid must fail, and
# name that port.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_PORT := req_valid

handoff-fault-sdc: $(HANDOFF)/tif_tile_func_SS.sdc
	@mkdir -p $(HANDOFF_FAULT)
	$(PYTHON) tests/cases/handoff_sdc/shift_input_delay.py --sdc $< --port $(HANDOFF_FAULT_PORT) --add 20 \
	  --out $(HANDOFF_FAULT)/tif_tile_func_SS.sdc

handoff-fault-reference:
	@mkdir -p $(HANDOFF_FAULT)
	$(call handoff_reference_session,tif_tile func SS,$(HANDOFF_FAULT)/reference)

handoff-fault-readback: handoff-fault-sdc
	$(call handoff_readback_session,tif_tile func SS,$(HANDOFF_FAULT)/moved,$(HANDOFF_FAULT)/tif_tile_func_SS.sdc)

check-handoff-sdc-fault:
	@mkdir -p $(HANDOFF_FAULT)
	@rm -f $(HANDOFF_FAULT)/*.tsv $(HANDOFF_FAULT)/*.status $(HANDOFF_FAULT)/*.differences
	@$(handoff_make) -j 2 handoff-fault-reference handoff-fault-readback
	@! { $(call handoff_compare,tif_tile func SS,$(HANDOFF_FAULT)/reference,$(HANDOFF_FAULT)/moved); } \
	  > $(HANDOFF_FAULT)/compare.log 2>&1
	@cat $(HANDOFF_FAULT)/compare.log
	@grep '^$(HANDOFF_FAULT_PORT) setup: hand-off' $(HANDOFF_FAULT)/moved.differences
	@grep -q '^FAIL handoff_sdc tif_tile func SS' $(HANDOFF_FAULT)/compare.log
	@echo "PASS check-handoff-sdc-fault: the moved input delay fails on $(HANDOFF_FAULT_PORT)"

# the whole hand-off, each part timed, and its checks
# The view agreement reads the top's views in HANDOFF, so it follows the parts that write them.
HANDOFF_PARTS := handoff-files handoff-ir check-handoff-sdc check-view-agreement check-view-agreement-optimistic

handoff:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/run_times.txt
	@rm -f $(HANDOFF_WORK)/summary.txt.new
	@start=$$(date +%s); failed=0; \
	  for part in $(HANDOFF_PARTS); do \
	    part_start=$$(date +%s); \
	    if $(handoff_make) $$part; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$part $$result $$(( $$(date +%s) - part_start )) s" >> $(HANDOFF_WORK)/summary.txt.new; \
	  done; \
	  echo "total $$(( $$(date +%s) - start )) s, $$failed parts failed" >> $(HANDOFF_WORK)/summary.txt.new; \
	  mv $(HANDOFF_WORK)/summary.txt.new $(HANDOFF_WORK)/summary.txt; \
	  cat $(HANDOFF_WORK)/summary.txt; \
	  [ $$failed -eq 0 ]
