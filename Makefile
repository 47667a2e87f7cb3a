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

$(LANE_DIR)/place.sum: $(LANE_DIR)/pdn.odb flow/scripts/place.tcl flow/scripts/stitch.tcl flow/scripts/spares.tcl \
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

$(LANE_DIR)/abstract.sum: $(LANE_DIR)/place.odb flow/scripts/abstract.tcl flow/scripts/liberty_limits.tcl $(LANE_SDC) $(COMMON_TCL) FORCE
	$(call stamp,$(LANE_CORNERS))

$(LANE_DIR)/brx_lane.lef: $(LANE_DIR)/abstract.sum
	for corner in $(LANE_CORNERS); do \
	  $(LANE_ENV) CORNERS=$$corner BRX_VIEWS=1 $(OPENROAD) flow/scripts/abstract.tcl \
	    > $(LANE_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) checkpoint, $(2) picture, $(3) extra LEF files
define layout_picture
CHECKPOINT=$(1) DEF=$(basename $(2)).def $(OPENROAD) flow/scripts/write_def.tcl > $(basename $(2))_image.log 2>&1
QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd def_file=$(basename $(2)).def \
  -rd lefs="$(abspath $(KIT_LEFS) $(3))" -rd out=$(2) >> $(basename $(2))_image.log 2>&1
@rm -f $(basename $(2)).def
endef

# The same with the spare islands and their 20 um reach drawn over it
define spare_picture
@mkdir -p $(dir $(2))
CHECKPOINT=$(1) DEF=$(basename $(2)).def MARKS=$(basename $(2)).marks SPARE_REACH_UM=20 \
  $(OPENROAD) flow/scripts/spare_marks.tcl > $(basename $(2))_image.log 2>&1
QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/image.py -rd def_file=$(basename $(2)).def \
  -rd lefs="$(abspath $(KIT_LEFS) $(3))" -rd marks=$(basename $(2)).marks -rd out=$(2) >> $(basename $(2))_image.log 2>&1
@rm -f $(basename $(2)).def
endef

.PHONY: lane-image
lane-image: $(LANE_DIR)/place.png

$(LANE_DIR)/place.png: $(LANE_DIR)/place.odb flow/scripts/image.py flow/scripts/write_def.tcl
	$(call layout_picture,$<,$@,)

.PHONY: lane-spare-image
lane-spare-image: $(LANE_DIR)/spares.png

$(LANE_DIR)/spares.png: $(LANE_DIR)/final.odb flow/scripts/image.py flow/scripts/spare_marks.tcl
	$(call spare_picture,$<,$@,)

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

# The check must reject a settings file that contradicts the placed design,
# and a copy of the placement without one spare island, for its reach.
SPARE_TEST_ODB := $(LANE_DIR)/check_floorplan_no_island.odb

test-check-floorplan: $(LANE_DIR)/place.odb
	@if $(LANE_ENV) SETTINGS=tests/check_floorplan/bad_settings.tcl CHECKPOINT=$< \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LANE_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "test-check-floorplan: the check accepted tests/check_floorplan/bad_settings.tcl"; exit 1; \
	fi
	@grep '^check_floorplan' $(LANE_DIR)/check_floorplan_bad.log | tail -4
	@echo "test-check-floorplan: bad settings rejected as expected"
	@CHECKPOINT=$< DAMAGED_ODB=$(SPARE_TEST_ODB) $(OPENROAD) tests/check_floorplan/remove_island.tcl \
	  > $(LANE_DIR)/check_floorplan_no_island.log 2>&1 || { tail -n 5 $(LANE_DIR)/check_floorplan_no_island.log; exit 1; }
	@if $(LANE_ENV) CHECKPOINT=$(SPARE_TEST_ODB) \
	    $(OPENROAD) scripts/check_floorplan.tcl >> $(LANE_DIR)/check_floorplan_no_island.log 2>&1; then \
	  echo "test-check-floorplan: the check accepted the partition without a spare island"; exit 1; \
	fi
	@grep -E '^(remove_island|check_floorplan: (spare|FAIL))' $(LANE_DIR)/check_floorplan_no_island.log
	@grep -q '^check_floorplan: FAIL spare reach .* is beyond' $(LANE_DIR)/check_floorplan_no_island.log \
	  || { echo "test-check-floorplan: the partition without a spare island failed for another reason"; exit 1; }
	@echo "test-check-floorplan: partition without a spare island rejected as expected"

# ============================================================================
# Top level
# ============================================================================

ifneq ($(wildcard flow/gloxinia_brx/top.mk),)
include flow/gloxinia_brx/top.mk
endif

# Back-end stages of the partition and the project's own checks
include $(sort $(wildcard flow/brx_lane/backend.mk scripts/*.mk))

# Hand-off views of both levels and the PHY
include flow/handoff/handoff.mk

# ============================================================================
# CI and models
# ============================================================================

ci-flow: lane-place lane-checks

# ----------------------------------------------------------------------------
# Test steps
# ----------------------------------------------------------------------------

# Each step writes its verdict into TEST_DIR when it passes. A step whose
# prerequisite failed never runs, and the summary counts it as failed.
TEST_DIR     := build/test
TEST_JOBS    ?= 4
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
TEST_STEPS   := model-checks bench lane-bench ci-flow lane-early top-early check-floorplan test-check-floorplan \
                check-loop-count test-check-loop-count four-state test-four-state

# A sign-off run passes here with SIGNOFF PASS, or PARTIAL where checks were
# left out. $(1) step name, $(2) arguments of signoff run
define signoff_step
@mkdir -p $(TEST_DIR)
@signoff run $(2) > $(TEST_DIR)/$(1).log 2>&1; \
  tail -n 1 $(TEST_DIR)/$(1).log; \
  tail -n 1 $(TEST_DIR)/$(1).log | grep -qE '^SIGNOFF (PASS|PARTIAL)' || { grep -E '^(FAIL|ERROR)' $(TEST_DIR)/$(1).log; exit 1; }
@echo pass > $(TEST_DIR)/$(1).result
endef

.PHONY: $(addprefix test-step-,$(TEST_STEPS))

test-step-model-checks:
	@mkdir -p $(TEST_DIR)
	python3 model/test_brx_model.py > $(TEST_DIR)/model-checks.log 2>&1 || { tail -n 20 $(TEST_DIR)/model-checks.log; exit 1; }
	@tail -n 1 $(TEST_DIR)/model-checks.log
	@echo pass > $(TEST_DIR)/model-checks.result

test-step-bench:
	$(call signoff_step,bench,signoff/gloxinia_brx.toml --only $(BENCH_CHECKS) --out build/signoff/ci_bench)

test-step-lane-bench:
	$(call signoff_step,lane-bench,signoff/brx_lane.toml --only $(BENCH_CHECKS) --out build/signoff/ci_lane_bench)

test-step-ci-flow: ci-flow
	@echo pass > $(TEST_DIR)/ci-flow.result

test-step-lane-early: $(LANE_DIR)/place.odb
	$(call signoff_step,lane-early,signoff/brx_lane.toml --early $< --out build/signoff/ci_lane_early)

test-step-top-early: top-synth
	$(call signoff_step,top-early,signoff/gloxinia_brx.toml --early build/gloxinia_brx/synth.v --out build/signoff/ci_top_early)

test-step-check-floorplan: check-floorplan
	@echo pass > $(TEST_DIR)/check-floorplan.result

test-step-test-check-floorplan: test-check-floorplan
	@echo pass > $(TEST_DIR)/test-check-floorplan.result

# ----------------------------------------------------------------------------
# Test summary
# ----------------------------------------------------------------------------

test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory -k -j $(TEST_JOBS) --output-sync=target \
	  $(addprefix test-step-,$(TEST_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if [ -f $(TEST_DIR)/$$step.result ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "test: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks on the sign-off outputs and the hand-off
# views of the signed-off databases. Every step runs even when an earlier
# one fails, and the summary lists the failures.
SIGNOFF_DIR  := build/signoff
OWN_CHECKS   := flat-timing clock-tree gray-bus slvt-share check-floorplan check-floorplan-top \
                scan-shift-lane scan-shift-top four-state check-loop-count check-pin-order
SIGNOFF_NETLISTS := LANE_NETLIST=$(SIGNOFF_DIR)/brx_lane/layout/final.v \
                    TOP_NETLIST=$(SIGNOFF_DIR)/gloxinia_brx/layout/final.v

.PHONY: signoff signoff-lane signoff-top

signoff-lane: lane-gds lane-abstract
	signoff run signoff/brx_lane.toml --out $(SIGNOFF_DIR)/brx_lane

signoff-top: top-gds
	signoff run signoff/gloxinia_brx.toml --out $(SIGNOFF_DIR)/gloxinia_brx

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for step in signoff-lane signoff-top $(OWN_CHECKS) handoff; do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_NETLISTS) > $(SIGNOFF_DIR)/$$step.log 2>&1 \
	    || failed="$$failed $$step"; \
	  tail -n 2 $(SIGNOFF_DIR)/$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

model:
	@if [ -f formal/Makefile ]; then $(MAKE) -C formal; else echo "model: no formal/Makefile"; fi
