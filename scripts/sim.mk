# ============================================================================
# sim.mk              Scan shift and four-state simulations
# ============================================================================

SIM_DIR := build/sim

.PHONY: scan-shift-lane scan-shift-top test-scan-shift four-state test-four-state \
        test-step-four-state test-step-test-four-state

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Netlists of each level, placed now and routed later
LANE_NETLIST ?= $(LANE_DIR)/place.v
TOP_NETLIST  ?= build/gloxinia_brx/place.v
SCAN_MACROS  := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv

scan-shift-lane: $(LANE_NETLIST)
	python3 scripts/scan_shift.py --top brx_lane --netlist $(LANE_NETLIST) \
	  --build $(SIM_DIR)/scan_lane

scan-shift-top: $(TOP_NETLIST) $(LANE_NETLIST)
	python3 scripts/scan_shift.py --top gloxinia_brx --netlist $(TOP_NETLIST) \
	  --netlist $(LANE_NETLIST) $(addprefix --model ,$(SCAN_MACROS)) --build $(SIM_DIR)/scan_top

# Each damaged copy of the partition netlist must be rejected, for the
# reason that tests/scan_shift/damage.py names.
test-scan-shift: $(LANE_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_bad
	@for damage in cut swap spare; do \
	  python3 tests/scan_shift/damage.py $$damage $(LANE_NETLIST) $(SIM_DIR)/scan_bad/$$damage.v \
	    > $(SIM_DIR)/scan_bad/$$damage.log 2>&1 || { cat $(SIM_DIR)/scan_bad/$$damage.log; exit 1; }; \
	  if python3 scripts/scan_shift.py --top brx_lane --netlist $(SIM_DIR)/scan_bad/$$damage.v \
	      --build $(SIM_DIR)/scan_bad/$$damage >> $(SIM_DIR)/scan_bad/$$damage.log 2>&1; then \
	    cat $(SIM_DIR)/scan_bad/$$damage.log; \
	    echo "test-scan-shift: the $$damage netlist was accepted"; exit 1; \
	  fi; \
	  grep -E '^(damage|scan_shift):' $(SIM_DIR)/scan_bad/$$damage.log; \
	  expected=$$(sed -n 's/^damage: expect //p' $(SIM_DIR)/scan_bad/$$damage.log); \
	  grep -qF -- "$$expected" $(SIM_DIR)/scan_bad/$$damage.log \
	    || { echo "test-scan-shift: the $$damage netlist failed for another reason"; exit 1; }; \
	done
	@echo "test-scan-shift: damaged netlists rejected as expected"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

four-state:
	python3 scripts/four_state.py --build $(SIM_DIR)/four_state

# A copy of the RTL whose parser loses the reset of config_request must be
# rejected for an unknown output, not for a tool failure.
FOUR_STATE_BAD := $(SIM_DIR)/four_state_bad

test-four-state:
	@rm -rf $(FOUR_STATE_BAD)
	@mkdir -p $(FOUR_STATE_BAD)
	@cp -r design.json rtl $(FOUR_STATE_BAD)/
	@sed -f tests/four_state/drop_reset.sed rtl/brx_packet_parser.sv > $(FOUR_STATE_BAD)/rtl/brx_packet_parser.sv
	@if cmp -s rtl/brx_packet_parser.sv $(FOUR_STATE_BAD)/rtl/brx_packet_parser.sv; then \
	  echo "test-four-state: tests/four_state/drop_reset.sed changed nothing"; exit 1; \
	fi
	@if python3 scripts/four_state.py --root $(FOUR_STATE_BAD) --build $(FOUR_STATE_BAD)/run \
	    > $(FOUR_STATE_BAD)/run.log 2>&1; then \
	  cat $(FOUR_STATE_BAD)/run.log; \
	  echo "test-four-state: the RTL without the reset was accepted"; exit 1; \
	fi
	@grep '^four_state:' $(FOUR_STATE_BAD)/run.log | tail -n 6
	@grep -q '^four_state: unknown ' $(FOUR_STATE_BAD)/run.log \
	  || { echo "test-four-state: the RTL without the reset failed for another reason"; exit 1; }
	@echo "test-four-state: RTL without the reset rejected as expected"

# ----------------------------------------------------------------------------
# Test steps
# ----------------------------------------------------------------------------

test-step-four-state: four-state
	@mkdir -p $(TEST_DIR)
	@echo pass > $(TEST_DIR)/four-state.result

test-step-test-four-state: test-four-state
	@mkdir -p $(TEST_DIR)
	@echo pass > $(TEST_DIR)/test-four-state.result
