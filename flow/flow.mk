FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# design JSON of a level; override with LEVEL_DESIGN=path
flow_design = $(or $($(1)_DESIGN),designs/$(1).json)
flow_key = $(shell $(PYTHON) scripts/design_files.py $(call flow_design,$(1)) --key $(2))

flow_environment = LEVEL=$(1) TOP=$(call flow_key,$(1),top) BUILD_DIR=$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) YOSYS_MAX_THREADS=4

flow_settings = flow/platform.tcl flow/defaults.tcl flow/$(1)/settings.tcl
flow_open = $(call flow_settings,$(1)) flow/open.tcl

# A stage is keyed on a hash of its inputs' contents, so it reruns when they
# change and never because of a date alone.
define flow_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# run a tool, logged, with its run time appended to logs/run_times.txt
define flow_run
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "$(1): $(2)"
@start=$$(date +%s); \
  $(call flow_environment,$(1)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; \
  status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s exit $$status" >> $(BUILD)/$(1)/logs/run_times.txt; \
  if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/logs/$(2).log; fi; \
  exit $$status
endef

# synthesis
$(BUILD)/%/1_synth.hash: FORCE
	$(call flow_stamp,$@,$(call flow_design,$*) $(call flow_key,$*,files) flow/synth.tcl $(call flow_settings,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.hash
	$(call flow_run,$*,1_synth,RTL_FILES="$(call flow_key,$*,files)" RTL_INCLUDES="$(call flow_key,$*,inc)" \
	  $(YOSYS) -c flow/synth.tcl)

# floorplan, pins and taps
$(BUILD)/%/2_floorplan.hash: $(BUILD)/%/1_synth.v FORCE
	$(call flow_stamp,$@,$< flow/floorplan.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl $(call flow_open,$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.hash
	$(call flow_run,$*,2_floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

# power grid
$(BUILD)/%/3_pdn.hash: $(BUILD)/%/2_floorplan.odb FORCE
	$(call flow_stamp,$@,$< flow/pdn.tcl flow/$*/pdn.tcl $(call flow_open,$*))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.hash
	$(call flow_run,$*,3_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

# scan flops
$(BUILD)/%/4_scan.hash: $(BUILD)/%/3_pdn.odb FORCE
	$(call flow_stamp,$@,$< flow/scan.tcl $(call flow_open,$*))

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.hash
	$(call flow_run,$*,4_scan,$(OPENROAD) -no_init -exit flow/scan.tcl)

# placement, scan chains and setup repair
$(BUILD)/%/5_place.hash: $(BUILD)/%/4_scan.odb FORCE
	$(call flow_stamp,$@,$< flow/place.tcl flow/stitch.tcl constraints/$*_flow.sdc $(call flow_open,$*))

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.hash
	$(call flow_run,$*,5_place,$(OPENROAD) -no_init -exit flow/place.tcl)

# timing in each sign-off mode, and a picture
$(BUILD)/%/5_report.hash: $(BUILD)/%/5_place.odb FORCE
	$(call flow_stamp,$@,$< flow/report.tcl scripts/layout_image.py constraints/$*_func.sdc constraints/$*_shift.sdc $(call flow_open,$*))

$(BUILD)/%/5_place.png: $(BUILD)/%/5_report.hash
	$(call flow_run,$*,5_report_func,MODE=func $(OPENROAD) -no_init -exit flow/report.tcl)
	$(call flow_run,$*,5_report_shift,MODE=shift $(OPENROAD) -no_init -exit flow/report.tcl)
	$(call flow_run,$*,5_image,$(KLAYOUT) -b -r scripts/layout_image.py -rd def_file=$(BUILD)/$*/5_place.def \
	  -rd png_file=$@ -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")

# clock tree, with setup and hold repair
$(BUILD)/%/6_cts.hash: $(BUILD)/%/5_place.odb FORCE
	$(call flow_stamp,$@,$< flow/cts.tcl constraints/$*_flow.sdc $(call flow_open,$*))

$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.hash
	$(call flow_run,$*,6_cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

# global route, with repair on its parasitics
$(BUILD)/%/7_grt.hash: $(BUILD)/%/6_cts.odb FORCE
	$(call flow_stamp,$@,$< flow/grt.tcl constraints/$*_flow.sdc $(call flow_open,$*))

$(BUILD)/%/7_grt.odb: $(BUILD)/%/7_grt.hash
	$(call flow_run,$*,7_grt,$(OPENROAD) -no_init -exit flow/grt.tcl)

# detailed route
$(BUILD)/%/8_drt.hash: $(BUILD)/%/7_grt.odb FORCE
	$(call flow_stamp,$@,$< flow/drt.tcl constraints/$*_flow.sdc $(call flow_open,$*))

$(BUILD)/%/8_drt.odb $(BUILD)/%/8_drt.spef &: $(BUILD)/%/8_drt.hash
	$(call flow_run,$*,8_drt,$(OPENROAD) -no_init -exit flow/drt.tcl)

# fill, netlist, DEF and parasitics
$(BUILD)/%/9_final.hash: $(BUILD)/%/8_drt.odb FORCE
	$(call flow_stamp,$@,$< flow/final.tcl constraints/$*_flow.sdc $(call flow_open,$*))

$(BUILD)/%/9_final.odb $(BUILD)/%/9_final.def $(BUILD)/%/9_final.v $(BUILD)/%/9_final.spef &: $(BUILD)/%/9_final.hash
	$(call flow_run,$*,9_final,$(OPENROAD) -no_init -exit flow/final.tcl)

# GDS and picture of the routed level
# A level with hardened blocks adds their LEF and GDS in LEVEL_LEFS and LEVEL_GDS
# (tif_top_LEFS, tif_top_GDS). KLayout finds the LEFs relative to the DEF's folder, so the
# technology file is written there.
FLOW_FLAVOURS ?= L
ASAP7 = $(FLOW_HOME)/platforms/asap7
flow_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(FLOW_FLAVOURS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $($(1)_LEFS)
flow_gds = $(foreach flavour,$(FLOW_FLAVOURS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $($(1)_GDS)

$(BUILD)/%/9_final.gds: $(BUILD)/%/9_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --lef-files $(call flow_lefs,$*) --reference-dir $(BUILD)/$*
	$(call flow_run,$*,9_gds,$(KLAYOUT) -zz -rd design_name=$(call flow_key,$*,top) -rd in_def=$< \
	  -rd in_files="$(call flow_gds,$*)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/%/9_final.png: $(BUILD)/%/9_final.def scripts/layout_image.py
	$(call flow_run,$*,9_image,$(KLAYOUT) -b -r scripts/layout_image.py -rd def_file=$< -rd png_file=$@ \
	  -rd lefs="$(foreach lef,$(call flow_lefs,$*),$(abspath $(lef)))")

# timing of a stage in each sign-off mode, at SS and FF
define flow_stage_report
$$(BUILD)/%/$(1)_report.hash: $$(BUILD)/%/$(1).odb FORCE
	$$(call flow_stamp,$$@,$$< $$(if $$(filter 8_drt 9_final,$(1)),$$(BUILD)/$$*/$(1).spef) flow/report.tcl \
	  constraints/$$*_func.sdc constraints/$$*_shift.sdc $$(call flow_open,$$*))

$$(BUILD)/%/reports/$(1)_timing.txt: $$(BUILD)/%/$(1)_report.hash
	$$(call flow_run,$$*,$(1)_report_func,STAGE=$(1) MODE=func $$(OPENROAD) -no_init -exit flow/report.tcl)
	$$(call flow_run,$$*,$(1)_report_shift,STAGE=$(1) MODE=shift $$(OPENROAD) -no_init -exit flow/report.tcl)
	@cat $$(BUILD)/$$*/reports/$(1)_summary.txt > $$@
	@grep -h -E '^(func|shift) (slow|fast) ' $$(BUILD)/$$*/reports/$(1)_func.txt \
	  $$(BUILD)/$$*/reports/$(1)_shift.txt >> $$@
	@grep -E '^$(1) ' $$(BUILD)/$$*/logs/run_times.txt | tail -1 >> $$@
endef
FLOW_LATE_STAGES = 6_cts 7_grt 8_drt 9_final
$(foreach stage,$(FLOW_LATE_STAGES),$(eval $(call flow_stage_report,$(stage))))

# ECO on a routed level
# Cells on the setup paths that still miss at SS after routing go to SLVT, whose cells
# share the LVT footprints, so the routed wires and the SPEF stay as they are.
$(BUILD)/%/10_eco.hash: $(BUILD)/%/9_final.odb FORCE
	$(call flow_stamp,$@,$< $(BUILD)/$*/9_final.spef flow/eco_vt.tcl constraints/$*_func.sdc \
	  $(call flow_open,$*))

$(BUILD)/%/10_eco.odb $(BUILD)/%/10_eco.def $(BUILD)/%/10_eco.v &: $(BUILD)/%/10_eco.hash
	$(call flow_run,$*,10_eco,$(OPENROAD) -no_init -exit flow/eco_vt.tcl)

$(BUILD)/%/10_eco.png: FLOW_FLAVOURS = L SL
$(BUILD)/%/10_eco.png: $(BUILD)/%/10_eco.def scripts/layout_image.py
	$(call flow_run,$*,10_image,$(KLAYOUT) -b -r scripts/layout_image.py -rd def_file=$< -rd png_file=$@ \
	  -rd lefs="$(foreach lef,$(call flow_lefs,$*),$(abspath $(lef)))")

# The few loads that still see too slow an edge get a buffer of their own, and only the
# changed nets are routed again. A level may time its whole hierarchy in between
# (eco_reference), for the port-path repair that follows.
eco_reference ?=
$(BUILD)/%/11_eco.hash: $(BUILD)/%/10_eco.odb FORCE
	$(call flow_stamp,$@,$< $(BUILD)/$*/9_final.spef flow/eco_slew.tcl flow/eco_ports.tcl constraints/$*_func.sdc \
	  $(call flow_open,$*))

$(BUILD)/%/11_eco.odb $(BUILD)/%/11_eco.def $(BUILD)/%/11_eco.v $(BUILD)/%/11_eco.spef &: \
    $(BUILD)/%/11_eco.hash
	$(call flow_run,$*,11_eco,$(OPENROAD) -no_init -exit flow/eco_slew.tcl)
	$(call eco_reference,$*)
	$(call flow_run,$*,11_eco_ports,$(OPENROAD) -no_init -exit flow/eco_ports.tcl)

$(BUILD)/%/11_eco.gds: FLOW_FLAVOURS = L SL
$(BUILD)/%/11_eco.gds: $(BUILD)/%/11_eco.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --lef-files $(call flow_lefs,$*) --reference-dir $(BUILD)/$*
	$(call flow_run,$*,11_gds,$(KLAYOUT) -zz -rd design_name=$(call flow_key,$*,top) -rd in_def=$< \
	  -rd in_files="$(call flow_gds,$*)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/%/11_eco.png: FLOW_FLAVOURS = L SL
$(BUILD)/%/11_eco.png: $(BUILD)/%/11_eco.def scripts/layout_image.py
	$(call flow_run,$*,11_image,$(KLAYOUT) -b -r scripts/layout_image.py -rd def_file=$< -rd png_file=$@ \
	  -rd lefs="$(foreach lef,$(call flow_lefs,$*),$(abspath $(lef)))")

%-eco: $(BUILD)/%/11_eco.gds $(BUILD)/%/11_eco.png ;

# block views, one corner a session, the slow one last because it also writes the LEF
# The tile's views come from its last ECO database and its SPEF.
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,TT FF SS,$(BUILD)/$(1)/views/$(1)_$(corner).lib)
view_environment = ODB=$(BUILD)/$(1)/11_eco.odb SPEF=$(BUILD)/$(1)/11_eco.spef ABSTRACT_DIR=$(BUILD)/$(1)/views \
  SDC=constraints/$(1)_flow.sdc

$(BUILD)/tif_tile/views.hash: $(BUILD)/tif_tile/11_eco.odb FORCE
	$(call flow_stamp,$@,$< $(BUILD)/tif_tile/11_eco.spef flow/abstract.tcl flow/model_checks.tcl flow/platform.tcl constraints/tif_tile_flow.sdc)

$(call view_files,tif_tile) &: $(BUILD)/tif_tile/views.hash
	$(call flow_run,tif_tile,views_TT,CORNER=TT $(call view_environment,tif_tile) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$(call flow_run,tif_tile,views_FF,CORNER=FF $(call view_environment,tif_tile) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$(call flow_run,tif_tile,views_SS,CORNER=SS $(call view_environment,tif_tile) $(OPENROAD) -no_init -exit flow/abstract.tcl)

# stage targets, e.g. make tif_tile-place
%-synth: $(BUILD)/%/1_synth.v ;
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-pdn: $(BUILD)/%/3_pdn.odb ;
%-scan: $(BUILD)/%/4_scan.odb ;
%-place: $(BUILD)/%/5_place.odb $(BUILD)/%/5_place.png ;
%-cts: $(BUILD)/%/6_cts.odb $(BUILD)/%/reports/6_cts_timing.txt ;
%-grt: $(BUILD)/%/7_grt.odb $(BUILD)/%/reports/7_grt_timing.txt ;
%-route: $(BUILD)/%/8_drt.odb $(BUILD)/%/reports/8_drt_timing.txt ;
%-final: $(BUILD)/%/9_final.gds $(BUILD)/%/9_final.png $(BUILD)/%/reports/9_final_timing.txt ;
tif_tile-views: $(call view_files,tif_tile) ;

# Stage outputs and hash files are kept, though make sees them as intermediate.
FLOW_LEVELS ?= tif_tile tif_top
FLOW_FILES = 1_synth.hash 1_synth.v 2_floorplan.hash 2_floorplan.odb 3_pdn.hash 3_pdn.odb \
  4_scan.hash 4_scan.odb 5_place.hash 5_place.odb 5_report.hash 5_place.png \
  6_cts.hash 6_cts.odb 7_grt.hash 7_grt.odb 8_drt.hash 8_drt.odb 8_drt.spef \
  9_final.hash 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final.gds 9_final.png \
  $(foreach stage,$(FLOW_LATE_STAGES),$(stage)_report.hash reports/$(stage)_timing.txt)
FLOW_ECO_FILES = 10_eco.hash 10_eco.odb 10_eco.def 10_eco.v 10_eco.png 11_eco.hash 11_eco.odb 11_eco.def \
  11_eco.v 11_eco.spef 11_eco.gds 11_eco.png
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(BUILD)/$(level)/,$(FLOW_FILES) $(FLOW_ECO_FILES))) \
  $(BUILD)/tif_tile/views.hash
