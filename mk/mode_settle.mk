BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

MODE_SETTLE_OUT ?= $(BUILD)/own_checks/mode_settle
MODE_SETTLE_CORNER ?= SS
MODE_SETTLE_TIMEOUT ?= 1800
# the wait after test_mode and scan_en change before any clock starts, as the mode procedures
# give it, and the margin that it must keep over the largest delay
MODE_SETTLE_WAIT_PS ?= 5000
MODE_SETTLE_MARGIN_PS ?= 2500

mode_settle_files = TOP_NETLIST=$(BUILD)/tif_top/11_eco.v TOP_SPEF=$(BUILD)/tif_top/11_eco.spef \
  TILE_NETLIST=$(BUILD)/tif_tile/11_eco.v TILE_SPEF=$(BUILD)/tif_tile/11_eco.spef

# one session: level, wait, output name; the session's own verdict line is required
mode_settle_session = LEVEL=$(1) CORNER=$(MODE_SETTLE_CORNER) FLOW_HOME=$(FLOW_HOME) WAIT_PS=$(2) \
  MARGIN_PS=$(MODE_SETTLE_MARGIN_PS) $(mode_settle_files) \
  timeout $(MODE_SETTLE_TIMEOUT) $(STA) -no_init -threads 2 -exit scripts/mode_settle.tcl > $(3).log 2>&1; \
  echo "exit status $$?" >> $(3).log

.PHONY: check-mode-settle-final

# the delay from test_mode and scan_en to every clock-mux select, clock-gate test enable and
# scan enable at both levels, then the tile against a wait of 1 ps, which must fail
check-mode-settle-final:
	@rm -rf $(MODE_SETTLE_OUT)
	@mkdir -p $(MODE_SETTLE_OUT)
	@$(call mode_settle_session,tif_tile,$(MODE_SETTLE_WAIT_PS),$(MODE_SETTLE_OUT)/tif_tile) & \
	  $(call mode_settle_session,tif_top,$(MODE_SETTLE_WAIT_PS),$(MODE_SETTLE_OUT)/tif_top) & \
	  $(call mode_settle_session,tif_tile,1,$(MODE_SETTLE_OUT)/fault) & \
	  wait
	@status=0; \
	for level in tif_tile tif_top; do \
	  log=$(MODE_SETTLE_OUT)/$$level.log; \
	  awk '/^source\t/ {table = 1} table && /\t/' $$log; \
	  grep -E '^(PASS|FAIL) mode_settle ' $$log || echo "FAIL mode_settle $$level: no verdict in $$log"; \
	  [ $$(grep -c '^PASS mode_settle ' $$log) -eq 1 ] && ! grep -q '^FAIL ' $$log \
	    && grep -q '^exit status 0$$' $$log || status=1; \
	done; \
	if grep -q '^FAIL mode_settle tif_tile .* against the 1 ps wait' $(MODE_SETTLE_OUT)/fault.log \
	  && ! grep -q '^exit status 0$$' $(MODE_SETTLE_OUT)/fault.log; then \
	  echo "PASS mode_settle fault: the tile fails against a wait of 1 ps"; \
	else \
	  echo "FAIL mode_settle fault: the tile did not fail against a wait of 1 ps"; status=1; \
	fi; \
	exit $$status
