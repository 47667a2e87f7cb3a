# ============================================================================
# top.mk              gloxinia_brx flow targets
# ============================================================================

THREADS       ?= 4
TOP_BUILD     := build/gloxinia_brx
TOP_FLOW      := flow/gloxinia_brx
TOP_PERIOD_PS ?= 1000

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The partition is read as its Liberty cell, so its own top file stays out.
# Its units may stay in the list: read_slang elaborates from the top only.
TOP_RTL_FILES ?= rtl/brx_pkg.sv \
  $(filter-out rtl/brx_pkg.sv rtl/brx_lane.sv,$(sort $(wildcard rtl/*.sv)))

TOP_SDC       := constraints/gloxinia_brx/func.sdc
TOP_SCRIPTS   := flow/common/platform.tcl flow/common/open.tcl \
  $(TOP_FLOW)/open_top.tcl $(TOP_FLOW)/settings.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The placed partition's abstract, once lane-abstract has written it, and a
# stand-in of the same ports until then.
LANE_VIEWS    ?= build/brx_lane
LANE_LEF      ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane.lef),$(TOP_BUILD)/lane_placeholder/brx_lane.lef)
LANE_LIB_SS   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_SS.lib),$(TOP_BUILD)/lane_placeholder/brx_lane_SS.lib)
LANE_LIB_TT   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_TT.lib),$(TOP_BUILD)/lane_placeholder/brx_lane_TT.lib)
LANE_LIB_FF   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_FF.lib),$(TOP_BUILD)/lane_placeholder/brx_lane_FF.lib)
LANE_VIEW_FILES = $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_TT) $(LANE_LIB_FF)

TOP_ENV = DESIGN=gloxinia_brx BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) \
  TMPDIR=/tmp TERM=xterm SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
  RTL_FILES="$(TOP_RTL_FILES)" SDC=$(TOP_SDC) \
  LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_TT=$(LANE_LIB_TT) LANE_LIB_FF=$(LANE_LIB_FF)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the checksum of its inputs, or of the
# settings passed to it, differs from the stamp of its last good run.
# $(1) stage name, $(2) input files, $(3) command
define top_stage
	@mkdir -p $(TOP_BUILD)
	@sum=$$( (sha256sum $(2) | cut -d' ' -f1; echo '$(TOP_ENV)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(TOP_BUILD)/$(1).stamp ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp)" = "$$sum" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_BUILD)/$(1).stamp; \
	  echo "top $(1)"; \
	  if ! $(TOP_ENV) $(3) > $(TOP_BUILD)/$(1).log 2>&1; then \
	    tail -n 30 $(TOP_BUILD)/$(1).log; exit 1; \
	  fi; \
	  echo "$$sum" > $(TOP_BUILD)/$(1).stamp; \
	fi
endef

TOP_OPENROAD := openroad -no_init -exit
TOP_YOSYS    := yosys -c

.PHONY: top-lane-placeholder top-synth top-scan top-floorplan top-pdn top-place top-early

top-lane-placeholder:
	$(call top_stage,lane_placeholder,$(TOP_FLOW)/lane_placeholder.py rtl/brx_pkg.sv,\
	  python3 $(TOP_FLOW)/lane_placeholder.py --out $(TOP_BUILD)/lane_placeholder)

top-synth: top-lane-placeholder
	$(call top_stage,synth,$(TOP_RTL_FILES) flow/cells/brx_clock_gate.v flow/cells/brx_clock_mux.v \
	  flow/scripts/synth.tcl $(TOP_FLOW)/synth.tcl $(LANE_LIB_SS),\
	  $(TOP_YOSYS) $(TOP_FLOW)/synth.tcl)

top-scan: top-synth
	$(call top_stage,scan,$(TOP_BUILD)/synth.v flow/scripts/scan.tcl $(TOP_FLOW)/scan.tcl \
	  $(TOP_SCRIPTS) $(LANE_VIEW_FILES),\
	  $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl)

top-floorplan: top-scan
	$(call top_stage,floorplan,$(TOP_BUILD)/scan.odb $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_SCRIPTS) $(LANE_VIEW_FILES),\
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

top-pdn: top-floorplan
	$(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) $(LANE_VIEW_FILES),\
	  $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)

top-place: top-pdn
	$(call top_stage,place,$(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl flow/scripts/report.tcl \
	  $(TOP_SDC) $(TOP_SCRIPTS) $(LANE_VIEW_FILES),\
	  $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@cat $(TOP_BUILD)/place.rpt

# Constraints and taps of the placed top against the locked limits
top-early: top-place
	signoff run signoff/gloxinia_brx.toml --early $(TOP_BUILD)/place.odb --out build/signoff_top_early
