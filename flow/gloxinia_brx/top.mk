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

# The partition is read as its Liberty cell, so its own files stay out and
# a change inside the partition does not rerun the top's synthesis. The
# package and the wrappers are shared.
TOP_SHARED_RTL := rtl/brx_pkg.sv rtl/brx_sync.sv rtl/brx_clock_gate.sv rtl/brx_clock_mux.sv
TOP_RTL_FILES  ?= rtl/brx_pkg.sv \
  $(filter-out rtl/brx_pkg.sv $(filter-out $(TOP_SHARED_RTL),$(LANE_RTL)),$(sort $(wildcard rtl/*.sv)))

TOP_SDC       := constraints/gloxinia_brx/func.sdc
TOP_SCRIPTS   := flow/common/platform.tcl flow/common/open.tcl $(TOP_FLOW)/settings.tcl

# ----------------------------------------------------------------------------
# Partition and SRAM views
# ----------------------------------------------------------------------------

# The placed partition's abstract, once lane-abstract has written it, and a
# stand-in of the same ports until then. These are expanded when a recipe
# runs, so an abstract written earlier in the same make run is taken.
LANE_VIEWS    ?= build/brx_lane
LANE_STANDIN  := $(TOP_BUILD)/lane_placeholder
LANE_LEF      ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane.lef),$(LANE_STANDIN)/brx_lane.lef)
LANE_LIB_SS   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_SS.lib),$(LANE_STANDIN)/brx_lane_SS.lib)
LANE_LIB_TT   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_TT.lib),$(LANE_STANDIN)/brx_lane_TT.lib)
LANE_LIB_FF   ?= $(or $(wildcard $(LANE_VIEWS)/brx_lane_FF.lib),$(LANE_STANDIN)/brx_lane_FF.lib)

# The SRAMs have a typical view only, which stands in at every corner.
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
SRAM_LEFS     := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS     := $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

TOP_VIEW_FILES = $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_TT) $(LANE_LIB_FF)

TOP_ENV = DESIGN=gloxinia_brx BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) \
  TMPDIR=/tmp TERM=xterm SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
  RTL_FILES="$(TOP_RTL_FILES)" SDC=$(TOP_SDC) SETTINGS=$(TOP_FLOW)/settings.tcl \
  MACRO_LEFS="$(SRAM_LEFS) $(LANE_LEF)" \
  MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE_LIB_SS)" \
  MACRO_LIBS_TT="$(SRAM_LIBS) $(LANE_LIB_TT)" \
  MACRO_LIBS_FF="$(SRAM_LIBS) $(LANE_LIB_FF)"

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the checksum of its input files, or of the
# settings passed to it, differs from the stamp of its last good run. The
# thread count is left out, since it changes no result.
# $(1) stage name, $(2) input files, $(3) settings, $(4) command
define top_stage
	@mkdir -p $(TOP_BUILD)
	@sum=$$( (sha256sum $(2) | cut -d' ' -f1; echo '$(3)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(TOP_BUILD)/$(1).stamp ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp)" = "$$sum" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_BUILD)/$(1).stamp; \
	  echo "top $(1)"; \
	  if ! $(TOP_ENV) $(4) > $(TOP_BUILD)/$(1).log 2>&1; then \
	    tail -n 30 $(TOP_BUILD)/$(1).log; exit 1; \
	  fi; \
	  echo "$$sum" > $(TOP_BUILD)/$(1).stamp; \
	fi
endef

TOP_OPENROAD := openroad -no_init -exit
TOP_YOSYS    := yosys -c

.PHONY: top-lane-placeholder top-synth top-scan top-floorplan top-pdn top-place top-early top-image

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

top-lane-placeholder:
	$(call top_stage,lane_placeholder,$(TOP_FLOW)/lane_placeholder.py rtl/brx_pkg.sv,,\
	  python3 $(TOP_FLOW)/lane_placeholder.py --out $(LANE_STANDIN))

# Synthesis takes only the partition's pins from its view, so a new
# abstract with the same pins leaves the netlist as it is.
LANE_PINS = $(shell grep -E '^ *(pin|bus|direction)\b' $(LANE_LIB_SS) | sha256sum | cut -c1-16)

top-synth: top-lane-placeholder
	$(call top_stage,synth,$(TOP_RTL_FILES) flow/cells/brx_clock_gate.v flow/cells/brx_clock_mux.v \
	  flow/scripts/synth.tcl flow/common/platform.tcl $(TOP_FLOW)/synth.tcl $(SRAM_LIBS),\
	  $(TOP_PERIOD_PS) $(TOP_RTL_FILES) $(LANE_PINS),\
	  $(TOP_YOSYS) $(TOP_FLOW)/synth.tcl)
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(TOP_BUILD)/synth_stat.rpt

top-scan: top-synth
	$(call top_stage,scan,$(TOP_BUILD)/synth.v flow/scripts/scan.tcl $(TOP_SCRIPTS) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) flow/scripts/scan.tcl)
	@cat $(TOP_BUILD)/scan.rpt

top-floorplan: top-scan
	$(call top_stage,floorplan,$(TOP_BUILD)/scan.odb $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_SCRIPTS) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)
	@cat $(TOP_BUILD)/floorplan.rpt

top-pdn: top-floorplan
	$(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl)

top-place: top-pdn
	$(call top_stage,place,$(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_enable.tcl flow/scripts/report.tcl \
	  $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@cat $(TOP_BUILD)/place.rpt

# Constraints and taps of the placed top against the locked limits
top-early: top-place
	signoff run signoff/gloxinia_brx.toml --early $(TOP_BUILD)/place.odb --out build/signoff/top_early

top-image: top-place
	$(call layout_picture,$(TOP_BUILD)/place.odb,$(TOP_BUILD)/place.png,$(SRAM_LEFS) $(LANE_LEF))
