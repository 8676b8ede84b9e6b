FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp

OWN_CHECKS := $(BUILD)/own_checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(OWN_CHECKS)/asap7_L.v
simulators = --iverilog $(IVERILOG) --vvp $(VVP)
need_level = @test -n "$(LEVEL)" || { echo "FAIL $@: give LEVEL=tif_tile or LEVEL=tif_top"; exit 1; }

.PHONY: check-four-state check-four-state-fault check-scan-shift check-scan-shift-fault

# kit models under the _L names of the netlists
# Flop and latch outputs get a 10 ps delay. With none, a flop whose clock passes a clock
# gate or buffer can take its neighbour's new value in the same time step, and shift two
# places at once.
# The SLVT cells that the tile's ECO uses get the same models under their own names.
$(CELL_MODELS): $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(dir $@)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $^ > $@
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' $^ >> $@

# four-state reset simulation of the RTL, or of NETLIST
four_state_args = --level $(LEVEL) $(if $(NETLIST),--netlist $(NETLIST)) \
  $(if $(TILE_NETLIST),--tile-netlist $(TILE_NETLIST)) $(if $(FOUR_STATE_RTL),--replace $(FOUR_STATE_RTL)) \
  $(foreach plusarg,$(FOUR_STATE_PLUSARGS),--plusarg $(plusarg))
four_state_view = $(if $(NETLIST),$(basename $(notdir $(NETLIST))),rtl)

check-four-state: $(CELL_MODELS)
	$(need_level)
	$(PYTHON) scripts/four_state_reset.py $(four_state_args) --cells $(CELL_MODELS) $(simulators) \
	  --out $(OWN_CHECKS)/four_state/$(LEVEL)/$(four_state_view)

# A configuration shadow whose ready has no reset must fail, and name ready.
FOUR_STATE_FAULT := tests/cases/four_state/tif_config_shadow.sv
FOUR_STATE_FAULT_OUT := $(OWN_CHECKS)/four_state/tif_tile/fault

check-four-state-fault: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_FAULT_OUT)
	! $(PYTHON) scripts/four_state_reset.py --level tif_tile --replace $(FOUR_STATE_FAULT) \
	  --cells $(CELL_MODELS) $(simulators) --out $(FOUR_STATE_FAULT_OUT) > $(FOUR_STATE_FAULT_OUT)/check.log
	grep '^FAIL four_state tif_tile ready' $(FOUR_STATE_FAULT_OUT)/check.log

# scan shift simulation of the placed netlist, or of NETLIST
SCAN_NETLIST = $(or $(NETLIST),$(if $(LEVEL),$(OWN_CHECKS)/scan_shift/$(LEVEL)_5_place.v))

$(OWN_CHECKS)/scan_shift/%_5_place.v: $(BUILD)/%/5_place.odb scripts/scan_shift.tcl
	@mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(OPENROAD) -no_init -exit scripts/scan_shift.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

SCAN_REPORT = $(BUILD)/$(LEVEL)/reports/scan_chains.txt
scan_shift_args = --level $(LEVEL) --netlist $(SCAN_NETLIST) $(if $(TILE_NETLIST),--netlist $(TILE_NETLIST)) \
  $(if $(SCAN_REPORT),--report $(SCAN_REPORT))

# A netlist given as NETLIST is taken as it is. As a prerequisite, a final netlist would
# send make through the whole flow of its level whenever a stage's inputs changed.
check-scan-shift: $(CELL_MODELS) $(if $(NETLIST),,$(SCAN_NETLIST))
	$(need_level)
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(PYTHON) scripts/scan_shift.py $(scan_shift_args) --cells $(CELL_MODELS) $(simulators) \
	  --out $(OWN_CHECKS)/scan_shift/$(LEVEL)/$(basename $(notdir $(SCAN_NETLIST)))

# A tile netlist with one flop's SI moved back by one place must fail on that chain
# in the simulation, not only in the trace.
SCAN_FAULT_CHAIN := 5
SCAN_FAULT_OUT := $(OWN_CHECKS)/scan_shift/tif_tile/broken

check-scan-shift-fault: $(CELL_MODELS) $(OWN_CHECKS)/scan_shift/tif_tile_5_place.v
	@mkdir -p $(SCAN_FAULT_OUT)
	$(PYTHON) tests/cases/scan_shift/break_chain.py --netlist $(OWN_CHECKS)/scan_shift/tif_tile_5_place.v \
	  --cells $(CELL_MODELS) --chain $(SCAN_FAULT_CHAIN) --out $(SCAN_FAULT_OUT)/tif_tile_broken.v
	! $(PYTHON) scripts/scan_shift.py --level tif_tile --netlist $(SCAN_FAULT_OUT)/tif_tile_broken.v \
	  --report $(BUILD)/tif_tile/reports/scan_chains.txt --cells $(CELL_MODELS) $(simulators) \
	  --out $(SCAN_FAULT_OUT) > $(SCAN_FAULT_OUT)/check.log
	grep '^FAIL scan_shift chain $(SCAN_FAULT_CHAIN):' $(SCAN_FAULT_OUT)/check.log
	grep -q '^FAIL scan_shift chain $(SCAN_FAULT_CHAIN): scan_out is' $(SCAN_FAULT_OUT)/check.log
