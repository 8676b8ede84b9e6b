BUILD ?= build
OPENROAD ?= openroad
SIGNOFF_BUILD ?= $(BUILD)/signoff

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := tif_tile tif_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .v .spef _pins.txt) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc)) \
  $(HANDOFF)/tif_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tif_tile_$(corner).lib)
HANDOFF_IR_RUNS := tif_tile tif_tile_shift tif_top tif_top_shift
handoff_ir_files = $(foreach run,$(HANDOFF_IR_RUNS),$(foreach net,VDD VSS,\
  $(HANDOFF)/ir/$(run)/$(net).log $(HANDOFF)/ir/$(run)/$(net).voltage.csv))

.PHONY: handoff handoff-ir

handoff: $(handoff_files)

handoff-ir: $(handoff_ir_files)

# layout, netlist and parasitics of each level, from its last ECO stage
$(HANDOFF)/%.gds: $(BUILD)/%/11_eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: $(BUILD)/%/11_eco.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.spef: $(BUILD)/%/11_eco.spef
	@mkdir -p $(@D)
	cp $< $@

# tile views
$(HANDOFF)/tif_tile.lef: $(BUILD)/tif_tile/views/tif_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tif_tile_%.lib: $(BUILD)/tif_tile/views/tif_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# sign-off constraints
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pin order from the final database
$(HANDOFF)/%_pins.txt: $(BUILD)/%/11_eco.odb scripts/pin_order.tcl
	@mkdir -p $(HANDOFF)/logs
	ODB=$< PIN_ORDER=$@ $(OPENROAD) -no_init -exit scripts/pin_order.tcl > $(HANDOFF)/logs/$*_pins.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*_pins.log; exit 1; }

# IR reports of the last sign-off run of each level, functional and shift
# They are copied on every call and never rebuilt, because a sign-off run takes hours. A level
# without a sign-off run stops the target.
$(HANDOFF)/ir/%: FORCE
	@mkdir -p $(@D)
	cp $(SIGNOFF_BUILD)/$(subst /,/ir/,$*) $@
