# ============================================================================
# Makefile            Gloxinia-BRX flow and check targets
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

THREADS      ?= 4
ASPECT_RATIO ?= 1.0

export TMPDIR    := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -q

.PHONY: all test ci-flow model FORCE
all: lane-place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the checksum of a stage's inputs and of its settings given
# as the argument. It is rewritten only when that checksum changes, so a
# stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ============================================================================
# Lane partition
# ============================================================================

LANE_DIR      := build/brx_lane
LANE_SETTINGS := flow/brx_lane/settings.tcl
LANE_SDC      := constraints/brx_lane/brx_lane.sdc
LANE_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/brx_lane.json"))["files"]))')
LANE_PERIOD   := 1000

COMMON_TCL    := flow/common/platform.tcl flow/common/open.tcl
LANE_ENV      := DESIGN=brx_lane BUILD_DIR=$(LANE_DIR) SETTINGS=$(LANE_SETTINGS) \
                 SDC=$(LANE_SDC) ASPECT_RATIO=$(ASPECT_RATIO)

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-abstract lane-checks
lane-synth:     $(LANE_DIR)/synth.v
lane-scan:      $(LANE_DIR)/scan.odb
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-pdn:       $(LANE_DIR)/pdn.odb
lane-place:     $(LANE_DIR)/place.odb
lane-abstract:  $(LANE_DIR)/brx_lane.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(LANE_DIR)/synth.sum: $(LANE_RTL) flow/cells/brx_clock_gate.v flow/cells/brx_clock_mux.v \
                       flow/scripts/synth.tcl flow/common/platform.tcl FORCE
	$(call stamp,$(LANE_PERIOD))

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sum
	$(LANE_ENV) RTL_FILES="$(LANE_RTL)" SYNTH_PERIOD_PS=$(LANE_PERIOD) \
	  $(YOSYS) -l $(LANE_DIR)/synth.log -c flow/scripts/synth.tcl > /dev/null
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(LANE_DIR)/synth_stat.rpt

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

$(LANE_DIR)/scan.sum: $(LANE_DIR)/synth.v flow/scripts/scan.tcl $(COMMON_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/scan.odb: $(LANE_DIR)/scan.sum
	$(LANE_ENV) $(OPENROAD) flow/scripts/scan.tcl > $(LANE_DIR)/scan.log 2>&1
	@cat $(LANE_DIR)/scan.rpt

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------

$(LANE_DIR)/floorplan.sum: $(LANE_DIR)/scan.odb flow/scripts/floorplan.tcl $(LANE_SETTINGS) \
                           flow/brx_lane/pins.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(ASPECT_RATIO))

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(LANE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl > $(LANE_DIR)/floorplan.log 2>&1
	@cat $(LANE_DIR)/floorplan.rpt

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(LANE_DIR)/pdn.sum: $(LANE_DIR)/floorplan.odb flow/scripts/pdn.tcl $(LANE_SETTINGS) $(COMMON_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/pdn.sum
	$(LANE_ENV) $(OPENROAD) flow/scripts/pdn.tcl > $(LANE_DIR)/pdn.log 2>&1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(LANE_DIR)/place.sum: $(LANE_DIR)/pdn.odb flow/scripts/place.tcl flow/scripts/stitch.tcl \
                       flow/scripts/report.tcl $(LANE_SETTINGS) $(LANE_SDC) $(COMMON_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.sum
	$(LANE_ENV) $(OPENROAD) flow/scripts/place.tcl > $(LANE_DIR)/place.log 2>&1
	@cat $(LANE_DIR)/place.rpt $(LANE_DIR)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

# Each corner is written in a session that loads only that corner, because
# with several loaded every model takes the slow clock-to-output.
LANE_CORNERS := SS TT FF

$(LANE_DIR)/abstract.sum: $(LANE_DIR)/place.odb flow/scripts/abstract.tcl $(LANE_SDC) $(COMMON_TCL) FORCE
	$(call stamp,$(LANE_CORNERS))

$(LANE_DIR)/brx_lane.lef: $(LANE_DIR)/abstract.sum
	for corner in $(LANE_CORNERS); do \
	  $(LANE_ENV) CORNERS=$$corner BRX_VIEWS=1 $(OPENROAD) flow/scripts/abstract.tcl \
	    > $(LANE_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Any warning while the constraints are read (an object that matches
# nothing, for example) fails the check as well.
lane-checks: $(LANE_DIR)/place.odb
	for mode in func shift; do \
	  $(LANE_ENV) CHECKPOINT=$< BRX_MODE=$$mode $(OPENROAD) flow/scripts/checks.tcl \
	    > $(LANE_DIR)/checks_$$mode.log 2>&1 \
	    || { grep -E '^checks:|^Warning|\[WARNING' $(LANE_DIR)/checks_$$mode.log; exit 1; }; \
	  if sed -n '/^checks: sdc begin/,/^checks: sdc end/p' $(LANE_DIR)/checks_$$mode.log | grep -E 'WARNING|Warning|Error'; then \
	    echo "checks: warnings while reading $(LANE_SDC) in $$mode mode"; exit 1; \
	  fi; \
	  tail -1 $(LANE_DIR)/checks_$$mode.log; \
	done

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(LANE_DIR)/place.odb
	$(LANE_ENV) CHECKPOINT=$< $(OPENROAD) scripts/check_floorplan.tcl > $(LANE_DIR)/check_floorplan.log 2>&1 \
	  || { grep '^check_floorplan' $(LANE_DIR)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(LANE_DIR)/check_floorplan.log

# The check must reject a settings file that contradicts the placed design.
test-check-floorplan: $(LANE_DIR)/place.odb
	@if $(LANE_ENV) SETTINGS=tests/check_floorplan/bad_settings.tcl CHECKPOINT=$< \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LANE_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "test-check-floorplan: the check accepted tests/check_floorplan/bad_settings.tcl"; exit 1; \
	fi
	@grep '^check_floorplan' $(LANE_DIR)/check_floorplan_bad.log | tail -4
	@echo "test-check-floorplan: bad settings rejected as expected"

# ============================================================================
# Top level
# ============================================================================

ifneq ($(wildcard flow/gloxinia_brx/top.mk),)
include flow/gloxinia_brx/top.mk
endif

# ============================================================================
# CI and models
# ============================================================================

ci-flow: lane-place lane-checks check-floorplan test-check-floorplan

TEST_TARGETS += ci-flow
test: $(TEST_TARGETS)

model:
	@if [ -f formal/Makefile ]; then $(MAKE) -C formal; else echo "model: no formal/Makefile"; fi
