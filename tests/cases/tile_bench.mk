# The tile bench on a configuration shadow that loads while cfg_toggle holds, so ready rises
# while a ring reset is still on. The bench must fail and name that rule.
BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator

TILE_BENCH_FAULT := tests/cases/tile_bench/tif_config_shadow.sv
TILE_BENCH_FAULT_OUT := $(BUILD)/own_checks/tile_bench/fault
tile_bench_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(f for f in \
  json.load(open('designs/tif_tile.json'))['files'] if not f.endswith('/$(notdir $(TILE_BENCH_FAULT))')))")

.PHONY: check-tile-bench-fault

check-tile-bench-fault:
	@mkdir -p $(TILE_BENCH_FAULT_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
	  --Mdir $(TILE_BENCH_FAULT_OUT)/obj --top-module tif_tile_tb -o bench tests/cases/tile_bench/cells.sv \
	  $(tile_bench_rtl) $(TILE_BENCH_FAULT) tb/tile/tif_tile_tb.sv > $(TILE_BENCH_FAULT_OUT)/build.log
	$(TILE_BENCH_FAULT_OUT)/obj/bench +test=resets > $(TILE_BENCH_FAULT_OUT)/run.log
	! grep -q '^BENCH PASS' $(TILE_BENCH_FAULT_OUT)/run.log
	grep '^BENCH FAIL .*before the ring reset ended' $(TILE_BENCH_FAULT_OUT)/run.log
