# tile views
# TILE_ODB (with TILE_SPEF once routed) is the tile database that the abstract is written
# from. TILE_VIEWS may name a folder of views written elsewhere, such as the routed tile's
# views, which then replace the abstract.
TILE_ODB ?= $(BUILD)/tif_tile/5_place.odb
TILE_SPEF ?=
TILE_ABSTRACT := $(BUILD)/tif_top/abstract
TILE_VIEWS ?= $(TILE_ABSTRACT)
TILE_CORNERS := TT FF SS
export TILE_VIEWS

tile_views = $(TILE_VIEWS)/tif_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/tif_tile_$(corner).lib)
abstract_environment = ODB=$(TILE_ODB) $(if $(TILE_SPEF),SPEF=$(TILE_SPEF)) ABSTRACT_DIR=$(TILE_ABSTRACT)

.PHONY: tif_top-abstract tif_top-grt

# abstract, one corner a session
# The slow corner goes last, because that session also writes the LEF.
$(BUILD)/tif_top/abstract.hash: $(TILE_ODB) FORCE
	$(call flow_stamp,$@,$(TILE_ODB) $(TILE_SPEF) flow/abstract.tcl flow/model_checks.tcl flow/platform.tcl constraints/tif_tile_flow.sdc)

$(TILE_ABSTRACT)/tif_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/tif_tile_$(corner).lib) &: \
    $(BUILD)/tif_top/abstract.hash
	$(call flow_run,tif_top,abstract_TT,CORNER=TT $(abstract_environment) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$(call flow_run,tif_top,abstract_FF,CORNER=FF $(abstract_environment) $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$(call flow_run,tif_top,abstract_SS,CORNER=SS $(abstract_environment) $(OPENROAD) -no_init -exit flow/abstract.tcl)

# The floorplan stage reads the tile's LEF and slow view, so both join its stamp.
$(BUILD)/tif_top/2_floorplan.hash: $(BUILD)/tif_top/1_synth.v $(tile_views) FORCE
	$(call flow_stamp,$@,$< $(tile_views) flow/floorplan.tcl flow/tif_top/floorplan.tcl flow/tif_top/pins.tcl \
	  $(call flow_open,tif_top))

# bump feed points
$(BUILD)/tif_top/3_bumps.hash: $(BUILD)/tif_top/3_pdn.odb FORCE
	$(call flow_stamp,$@,$< flow/tif_top/bumps.tcl $(call flow_open,tif_top))

$(BUILD)/tif_top/power_sources.toml: $(BUILD)/tif_top/3_bumps.hash
	$(call flow_run,tif_top,3_bumps,$(OPENROAD) -no_init -exit flow/tif_top/bumps.tcl)

# global route of the placed top, with the spine report
$(BUILD)/tif_top/5_grt.hash: $(BUILD)/tif_top/5_place.odb FORCE
	$(call flow_stamp,$@,$< flow/tif_top/global_route.tcl flow/tif_top/report_spine.tcl \
	  constraints/tif_top_func.sdc $(call flow_open,tif_top))

$(BUILD)/tif_top/5_grt.odb: $(BUILD)/tif_top/5_grt.hash
	$(call flow_run,tif_top,5_grt,$(OPENROAD) -no_init -exit flow/tif_top/global_route.tcl)

# The clock tree stage is followed by buffers ahead of the tiles' scan inputs, before
# global route repairs the rest.
$(BUILD)/tif_top/6_cts.hash: $(BUILD)/tif_top/5_place.odb FORCE
	$(call flow_stamp,$@,$< flow/cts.tcl flow/tif_top/tile_clock.tcl flow/tif_top/scan_hold.tcl \
	  constraints/tif_top_flow.sdc $(tile_views) $(call flow_open,tif_top))

$(BUILD)/tif_top/6_cts.odb: $(BUILD)/tif_top/6_cts.hash
	$(call flow_run,tif_top,6_cts,$(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call flow_run,tif_top,6_scan_hold,$(OPENROAD) -no_init -exit flow/tif_top/scan_hold.tcl)

# Global route and the routed ECO strike the clock balances of tile_clock.tcl again. The
# tile's views join the stamps of the stages that repair through them.
$(BUILD)/tif_top/7_grt.hash: $(BUILD)/tif_top/6_cts.odb FORCE
	$(call flow_stamp,$@,$< flow/grt.tcl flow/tif_top/tile_clock.tcl constraints/tif_top_flow.sdc \
	  $(tile_views) $(call flow_open,tif_top))

# Between the two ECO sessions the whole hierarchy is timed at SS, with the routed tile's
# netlist and parasitics, for the reference register of flat timing's port budgets.
TILE_FINAL_NETLIST ?= $(BUILD)/tif_tile/11_eco.v
TILE_FINAL_SPEF ?= $(BUILD)/tif_tile/11_eco.spef
STA ?= sta
eco_reference = $(if $(filter tif_top,$(1)),$(call flow_run,tif_top,11_flat_reference,TOP_NETLIST=$(BUILD)/tif_top/11_eco.v \
  TOP_SPEF=$(BUILD)/tif_top/11_eco.spef TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_FINAL_SPEF) \
  OUT=$(BUILD)/tif_top/reports/11_flat_reference.tsv $(STA) -no_init -threads 1 -exit flow/tif_top/flat_reference.tcl))

$(BUILD)/tif_top/11_eco.hash: $(BUILD)/tif_top/10_eco.odb FORCE
	$(call flow_stamp,$@,$< $(BUILD)/tif_top/9_final.spef flow/eco_slew.tcl flow/eco_ports.tcl \
	  flow/tif_top/tile_clock.tcl flow/tif_top/port_paths.tcl flow/tif_top/flat_reference.tcl \
	  constraints/tif_top_flow.sdc constraints/tif_top_func.sdc constraints/tif_top_flat_func.sdc \
	  $(TILE_VIEWS)/tif_tile_SS.lib $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) $(call flow_open,tif_top))

# Klayout reads the LEFs from its own working folder, so the tile's LEF path is absolute.
$(BUILD)/tif_top/5_place.png: $(BUILD)/tif_top/5_report.hash
	$(call flow_run,tif_top,5_report_func,MODE=func $(OPENROAD) -no_init -exit flow/report.tcl)
	$(call flow_run,tif_top,5_report_shift,MODE=shift $(OPENROAD) -no_init -exit flow/report.tcl)
	$(call flow_run,tif_top,5_image,$(KLAYOUT) -b -r scripts/layout_image.py -rd def_file=$(BUILD)/tif_top/5_place.def \
	  -rd png_file=$@ -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(TILE_VIEWS)/tif_tile.lef)")

# the tile in the top's GDS
TILE_GDS ?= $(BUILD)/tif_tile/9_final.gds
tif_top_LEFS = $(TILE_VIEWS)/tif_tile.lef
tif_top_GDS = $(TILE_GDS)
$(BUILD)/tif_top/9_final.gds $(BUILD)/tif_top/11_eco.gds: $(TILE_GDS)

tif_top-abstract: $(tile_views) ;
tif_top-grt: $(BUILD)/tif_top/5_grt.odb $(BUILD)/tif_top/power_sources.toml $(BUILD)/tif_top/5_place.png ;

.SECONDARY: $(addprefix $(BUILD)/tif_top/,abstract.hash 3_bumps.hash 5_grt.hash)
