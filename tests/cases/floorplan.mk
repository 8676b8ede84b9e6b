# check_floorplan on a placed level, and on a copy of it with a moved pin (and at the top a
# moved tile), on which it must fail
OPENROAD ?= openroad
BUILD ?= build
FLOORPLAN_LEVEL ?= tif_tile
CHECK_DIR := $(BUILD)/check
placed = $(BUILD)/$(FLOORPLAN_LEVEL)/5_place.odb
moved_faults_tif_tile := tile_pin_sides tile_pin_order routing_layers slvt_share
moved_faults_tif_top := column_pitch top_pin_sides west_pin_order slvt_share

.PHONY: check-floorplan check-floorplan-moved

check-floorplan: $(placed)
	mkdir -p $(CHECK_DIR)
	LEVEL=$(FLOORPLAN_LEVEL) ODB=$(placed) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/$(FLOORPLAN_LEVEL).log; \
	  status=$$?; grep -E '^(PASS|FAIL|SKIP)' $(CHECK_DIR)/$(FLOORPLAN_LEVEL).log; exit $$status

# The checker must exit non-zero and name each fault.
check-floorplan-moved: $(placed)
	mkdir -p $(CHECK_DIR)
	LEVEL=$(FLOORPLAN_LEVEL) ODB=$(placed) OUT=$(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_moved.tcl > $(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved_edit.log
	! LEVEL=$(FLOORPLAN_LEVEL) ODB=$(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved.odb CHAINS=0 \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved.log
	for check in $(moved_faults_$(FLOORPLAN_LEVEL)); do \
	  grep -q "^FAIL $$check" $(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved.log || { echo "check_floorplan missed $$check"; exit 1; }; \
	done
	grep '^FAIL' $(CHECK_DIR)/$(FLOORPLAN_LEVEL)_moved.log
