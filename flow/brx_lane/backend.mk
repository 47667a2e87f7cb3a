# ============================================================================
# backend.mk          brx_lane clock tree, routing, GDS and views
# ============================================================================

LANE_BACKEND := flow/brx_lane/backend_settings.tcl
LANE_BE_ENV  := $(LANE_ENV) BACKEND_SETTINGS=$(LANE_BACKEND)
LANE_BE_TCL  := $(LANE_SETTINGS) $(LANE_BACKEND) $(LANE_SDC) $(COMMON_TCL) flow/scripts/report.tcl

.PHONY: lane-cts lane-grt lane-hold lane-route lane-final lane-gds lane-final-image
lane-cts:         $(LANE_DIR)/cts.odb
lane-grt:         $(LANE_DIR)/grt.odb
lane-hold:        $(LANE_DIR)/hold.odb
lane-route:       $(LANE_DIR)/route.odb
lane-final:       $(LANE_DIR)/final.odb
lane-gds:         $(LANE_DIR)/final.gds
lane-final-image: $(LANE_DIR)/final.png

# The scan_en tree is part of the placement stage.
$(LANE_DIR)/place.sum: flow/brx_lane/scan_enable.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(LANE_DIR)/cts.sum: $(LANE_DIR)/place.odb flow/scripts/cts.tcl $(LANE_BE_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.sum
	$(LANE_BE_ENV) $(OPENROAD) flow/scripts/cts.tcl > $(LANE_DIR)/cts.log 2>&1
	@cat $(LANE_DIR)/cts.rpt

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

$(LANE_DIR)/grt.sum: $(LANE_DIR)/cts.odb flow/scripts/global_route.tcl $(LANE_BE_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/grt.odb: $(LANE_DIR)/grt.sum
	$(LANE_BE_ENV) $(OPENROAD) flow/scripts/global_route.tcl > $(LANE_DIR)/grt.log 2>&1
	@grep -E '^Total +[0-9]' $(LANE_DIR)/grt.log | tail -1
	@cat $(LANE_DIR)/grt.rpt

# ----------------------------------------------------------------------------
# Shift hold on the crossings
# ----------------------------------------------------------------------------

# A session for each mode: func lists the crossing ends, and shift puts in
# the delay cells on the global routes. The check on the extracted wires
# follows detailed routing.
$(LANE_DIR)/hold.sum: $(LANE_DIR)/grt.odb flow/brx_lane/shift_hold.tcl $(LANE_BE_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/hold.odb: $(LANE_DIR)/hold.sum
	HOLD_STEP=func $(LANE_BE_ENV) $(OPENROAD) flow/brx_lane/shift_hold.tcl > $(LANE_DIR)/hold_func.log 2>&1
	HOLD_STEP=shift BRX_MODE=shift CORNERS=FF $(LANE_BE_ENV) $(OPENROAD) flow/brx_lane/shift_hold.tcl > $(LANE_DIR)/hold_shift.log 2>&1
	@grep -h '^shift_hold' $(LANE_DIR)/hold_func.log $(LANE_DIR)/hold_shift.log
	@cat $(LANE_DIR)/hold_shift.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

$(LANE_DIR)/route.sum: $(LANE_DIR)/hold.odb flow/scripts/route.tcl flow/brx_lane/shift_hold.tcl $(LANE_BE_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/route.odb: $(LANE_DIR)/route.sum
	$(LANE_BE_ENV) $(OPENROAD) flow/scripts/route.tcl > $(LANE_DIR)/route.log 2>&1
	@cat $(LANE_DIR)/route.rpt
	HOLD_STEP=check BRX_MODE=shift CORNERS=FF $(LANE_BE_ENV) $(OPENROAD) flow/brx_lane/shift_hold.tcl > $(LANE_DIR)/hold_check.log 2>&1 \
	  || { tail -n 5 $(LANE_DIR)/hold_check.log; rm -f $(LANE_DIR)/route.odb; exit 1; }
	@cat $(LANE_DIR)/hold_check.rpt

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

$(LANE_DIR)/final.sum: $(LANE_DIR)/route.odb flow/scripts/finish.tcl $(LANE_BE_TCL) FORCE
	$(call stamp,)

$(LANE_DIR)/final.odb: $(LANE_DIR)/final.sum
	$(LANE_BE_ENV) $(OPENROAD) flow/scripts/finish.tcl > $(LANE_DIR)/final.log 2>&1
	@cat $(LANE_DIR)/final.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(LANE_DIR)/gds.sum: $(LANE_DIR)/final.odb flow/scripts/write_def.tcl flow/scripts/gds.py FORCE
	$(call stamp,$(KIT_GDS))

$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.sum
	CHECKPOINT=$(LANE_DIR)/final.odb DEF=$(LANE_DIR)/stream.def \
	  $(OPENROAD) flow/scripts/write_def.tcl > $(LANE_DIR)/gds.log 2>&1
	klayout -zz -r flow/scripts/gds.py -rd tech_file=$(KIT_LYT) -rd design=brx_lane \
	  -rd def_file=$(LANE_DIR)/stream.def -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd out=$@ >> $(LANE_DIR)/gds.log 2>&1
	@grep -E '^gds:' $(LANE_DIR)/gds.log

# ----------------------------------------------------------------------------
# Views from the final database
# ----------------------------------------------------------------------------

$(LANE_DIR)/abstract.sum: $(LANE_DIR)/final.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb flow/scripts/image.py flow/scripts/write_def.tcl
	$(call layout_picture,$<,$@,)
