# ============================================================================
# top.mk              gloxinia_brx flow targets
# ============================================================================

THREADS       ?= 4
TOP_BUILD     ?= build/gloxinia_brx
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
.PHONY: top-cts top-grt top-grt-repair top-route top-eco top-eco-last top-eco-reroute top-eco-slew top-eco-vt top-final top-gds top-final-image \
        top-spare-image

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
	  flow/scripts/stitch.tcl flow/scripts/spares.tcl \
	  $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@cat $(TOP_BUILD)/place.rpt

# Constraints and taps of the placed top against the locked limits
top-early: top-place
	signoff run signoff/gloxinia_brx.toml --early $(TOP_BUILD)/place.odb --out build/signoff/top_early

top-image: top-place
	$(call layout_picture,$(TOP_BUILD)/place.odb,$(TOP_BUILD)/place.png,$(SRAM_LEFS) $(LANE_LEF))

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

TOP_BACKEND := $(TOP_FLOW)/backend_settings.tcl $(TOP_FLOW)/report.tcl $(wildcard $(TOP_FLOW)/clock_*.tcl) \
               $(TOP_SDC) $(TOP_SCRIPTS)

# The partition branches are balanced on the routed partition's own tree,
# measured on its database under its constraints.
top-cts: top-place
	$(call top_stage,cts,$(TOP_BUILD)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES) \
	  $(LANE_VIEWS)/final.odb constraints/brx_lane/brx_lane.sdc,,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)
	@cat $(TOP_BUILD)/cts.rpt

top-grt: top-cts
	$(call top_stage,global_route,$(TOP_BUILD)/cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl)
	@cat $(TOP_BUILD)/global_route_repaired.rpt

# A second repair inside the router's incremental mode, on the global
# route stage's database and routes.
top-grt-repair: top-grt
	$(call top_stage,global_route_repair,$(TOP_BUILD)/global_route.odb $(TOP_FLOW)/global_route_repair.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/global_route_repair.tcl)
	@cat $(TOP_BUILD)/global_route_repair.rpt

top-route: top-grt-repair
	$(call top_stage,route,$(TOP_BUILD)/global_route_repair.odb $(TOP_FLOW)/route.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)
	@grep '^route:' $(TOP_BUILD)/route.log

# Extracted hold and setup repair, and the router's violations, on the
# routed database. A first session adds core_clk stages where the routed
# wires leave the flat spread over all sinks wider, each mode is then
# repaired in a session of its own, func first, the func step's database
# is read back as the last session reads it, and that last session in func
# reroutes the changed nets.
TOP_SHIFT_SDC := constraints/gloxinia_brx/shift.sdc

top-eco: top-route
	$(call top_stage,eco,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route_drc.rpt $(TOP_FLOW)/eco_extract.tcl \
	  $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/eco.tcl $(TOP_SHIFT_SDC) $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  sh -c '$(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl \
	    && $(TOP_OPENROAD) $(TOP_FLOW)/eco_clock.tcl \
	    && ECO_STEP=func $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_STEP=readback $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_STEP=shift SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_STEP=route $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl')
	@grep '^eco' $(TOP_BUILD)/eco.log
	@cat $(TOP_BUILD)/eco_clock.rpt $(TOP_BUILD)/eco_func.rpt $(TOP_BUILD)/eco_shift.rpt

# The first round's router routes every net again from its guides, so a
# last round repairs on those wires and reroutes only what it changes.
top-eco-last: top-eco
	$(call top_stage,eco_last,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_drc.rpt $(TOP_FLOW)/eco_extract.tcl \
	  $(TOP_FLOW)/eco.tcl $(TOP_SHIFT_SDC) $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  sh -c 'ECO_EXTRACT=eco $(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl \
	    && ECO_ROUND=last ECO_STEP=func $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_ROUND=last ECO_STEP=readback $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_ROUND=last ECO_STEP=shift SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
	    && ECO_ROUND=last ECO_STEP=route $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl')
	@grep '^eco' $(TOP_BUILD)/eco_last.log
	@cat $(TOP_BUILD)/eco_last_func.rpt $(TOP_BUILD)/eco_last_shift.rpt

# A last round whose router report holds any violation is routed again
# from its guides, every net, as the first round is (run 027: 1,605
# violations left by the last round's reroute of the nets that it
# changed). A clean last round passes its database on unchanged.
top-eco-reroute: top-eco-last
	$(call top_stage,eco_reroute,$(TOP_BUILD)/eco_last.odb $(TOP_BUILD)/eco_last_drc.rpt \
	  $(TOP_FLOW)/eco_reroute.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/eco_reroute.tcl)
	@grep '^eco_reroute' $(TOP_BUILD)/eco_reroute.log
	@cat $(TOP_BUILD)/eco_reroute.rpt

# The last round's repairs are judged before its reroute, which can leave
# a changed net over the slew limit (run 021: two pins, at 510 and 363 ps).
# This stage reads slew on the extracted wires after the ECO rounds and
# cuts each net still over halfway along its route, or buffers it at its
# input port.
top-eco-slew: top-eco-reroute
	$(call top_stage,eco_slew,$(TOP_BUILD)/eco_reroute.odb $(TOP_FLOW)/eco_extract.tcl \
	  $(TOP_FLOW)/eco_slew.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  sh -c 'ECO_EXTRACT=eco_reroute $(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl \
	    && ECO_STEP=edit $(TOP_OPENROAD) $(TOP_FLOW)/eco_slew.tcl \
	    && ECO_STEP=route $(TOP_OPENROAD) $(TOP_FLOW)/eco_slew.tcl')
	@grep '^eco_slew' $(TOP_BUILD)/eco_slew.log
	@cat $(TOP_BUILD)/eco_slew.rpt

# Setup missed on the routed wires after the ECO rounds is mended by
# swapping the failing paths' cells to SLVT, which changes no wire (run
# 027: -1.3 ps at SS after the reroute stage). Shift timing is checked on
# the swapped database.
top-eco-vt: top-eco-slew
	$(call top_stage,eco_vt,$(TOP_BUILD)/eco_slew.odb $(TOP_FLOW)/eco_extract.tcl \
	  $(TOP_FLOW)/eco_vt.tcl $(TOP_SHIFT_SDC) $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  sh -c 'ECO_EXTRACT=eco_slew $(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl \
	    && ECO_VT_STEP=swap $(TOP_OPENROAD) $(TOP_FLOW)/eco_vt.tcl \
	    && ECO_VT_STEP=check SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) $(TOP_FLOW)/eco_vt.tcl')
	@grep '^eco_vt' $(TOP_BUILD)/eco_vt.log
	@cat $(TOP_BUILD)/eco_vt.rpt

top-final: top-eco-vt
	$(call top_stage,final,$(TOP_BUILD)/eco_vt.odb $(TOP_FLOW)/finish.tcl $(TOP_BACKEND) $(TOP_VIEW_FILES),,\
	  $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl)
	@cat $(TOP_BUILD)/final.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit and stay empty cells. The partition's
# final.gds is required, and the stage fails while it is missing.
LANE_GDS      := $(LANE_VIEWS)/final.gds
KIT_GDS       := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS   = $(KIT_LEFS) $(SRAM_LEFS) $(LANE_LEF)

top-gds: top-final
	$(call top_stage,gds,$(TOP_BUILD)/final.def $(TOP_FLOW)/gds.py $(KIT_GDS) $(wildcard $(LANE_GDS)),,\
	  QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_FLOW)/gds.py \
	    -rd def_file=$(TOP_BUILD)/final.def -rd lefs="$(TOP_GDS_LEFS)" \
	    -rd cell_gds="$(KIT_GDS)" -rd partition_gds=$(LANE_GDS) \
	    -rd allow_empty='fake.*' -rd top=gloxinia_brx -rd out=$(TOP_BUILD)/final.gds)
	@tail -n 1 $(TOP_BUILD)/gds.log

top-final-image: top-final
	$(call layout_picture,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.png,$(SRAM_LEFS) $(LANE_LEF))

# Reads one database only (final.odb unless TOP_SPARE_ODB names another),
# so it can run beside the later stages.
TOP_SPARE_ODB ?= $(TOP_BUILD)/final.odb

top-spare-image:
	$(call spare_picture,$(TOP_SPARE_ODB),$(TOP_BUILD)/spares.png,$(SRAM_LEFS) $(LANE_LEF))
