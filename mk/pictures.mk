BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
SHELL := /bin/bash

PICTURES_OUT ?= $(BUILD)/pictures
PICTURES_TILE_LEF ?= $(BUILD)/tif_tile/views/tif_tile.lef
PICTURES_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PICTURES_INPUTS = $(foreach level,tif_tile tif_top,$(BUILD)/$(level)/5_place.odb $(BUILD)/$(level)/11_eco.def) \
  $(PICTURES_TILE_LEF) $(PICTURES_LEFS)

# the west strip (24 um) and the first 72 um of the spine, whose centre line is at y = 75 um
PICTURES_WEST_WINDOW ?= -2 35 96 115

pictures_caption_tif_tile_placed = Placed tif_tile, standard cells coloured by kind and taps in grey.
pictures_caption_tif_tile_routed = Routed tif_tile after its ECO, cells coloured by kind over the signal wires in grey.
pictures_caption_tif_top_placed = Placed tif_top, the eight tiles as named outlines and the top's own cells \
  in the west strip and the spine coloured by kind.
pictures_caption_tif_top_routed = Routed tif_top after its ECO, the tiles as named outlines and the top's own \
  cells coloured by kind over the signal wires in grey.
pictures_caption_tif_top_west = West end of the routed tif_top, the west strip and the start of the spine \
  between u_tile_0 and u_tile_1.

.PHONY: pictures

# The pictures are drawn from the databases in BUILD as they stand, like the hand-off.
# As prerequisites the databases would send make through the whole flow of their level.
pictures_need = @for file in $(1); do test -f $$file || { echo "FAIL pictures: no file $$file"; exit 1; }; done

# one picture, logged: name, DEF, further options of layout_picture.py
define pictures_draw
@echo "pictures: $(1).png"
@rm -f $(PICTURES_OUT)/$(1).png
@$(KLAYOUT) -b -r scripts/layout_picture.py -rd def_file=$(2) -rd png_file=$(PICTURES_OUT)/$(1).png \
  -rd lefs="$(PICTURES_LEFS) $(PICTURES_TILE_LEF)" -rd caption="$(pictures_caption_$(1))" $(3) \
  > $(PICTURES_OUT)/logs/$(1).log 2>&1 || { tail -5 $(PICTURES_OUT)/logs/$(1).log; exit 1; }
endef

# KLayout reads no ODB, so the placed databases are written out as DEF first.
pictures:
	$(call pictures_need,$(PICTURES_INPUTS))
	@mkdir -p $(PICTURES_OUT)/logs $(PICTURES_OUT)/tif_tile $(PICTURES_OUT)/tif_top
	@for level in tif_tile tif_top; do \
	  $(OPENROAD) -no_init -exit <(printf 'read_db %s\nwrite_def %s\n' $(BUILD)/$$level/5_place.odb \
	    $(PICTURES_OUT)/$$level/5_place.def) > $(PICTURES_OUT)/logs/$${level}_def.log 2>&1 \
	    || { tail -5 $(PICTURES_OUT)/logs/$${level}_def.log; exit 1; }; \
	done
	$(call pictures_draw,tif_tile_placed,$(PICTURES_OUT)/tif_tile/5_place.def,-rd width=1400)
	$(call pictures_draw,tif_tile_routed,$(BUILD)/tif_tile/11_eco.def,-rd width=1400 -rd wires=on)
	$(call pictures_draw,tif_top_placed,$(PICTURES_OUT)/tif_top/5_place.def)
	$(call pictures_draw,tif_top_routed,$(BUILD)/tif_top/11_eco.def,-rd wires=on)
	$(call pictures_draw,tif_top_west,$(BUILD)/tif_top/11_eco.def,-rd wires=on -rd window="$(PICTURES_WEST_WINDOW)")
	@ls -l $(PICTURES_OUT)/*.png
