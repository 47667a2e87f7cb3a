# ============================================================================
# handoff.mk          Hand-off views of both levels and the PHY
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-lane handoff-top handoff-phy pin-order-table check-pin-order test-check-pin-order

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------

# The databases and GDS that make signoff signs off
HANDOFF_SOURCE_brx_lane     := $(LANE_DIR)
HANDOFF_SOURCE_gloxinia_brx := $(TOP_BUILD)

HANDOFF_SDC_brx_lane_func      := $(LANE_SDC)
HANDOFF_SDC_brx_lane_shift     := $(LANE_SDC)
HANDOFF_SDC_gloxinia_brx_func  := constraints/gloxinia_brx/func.sdc
HANDOFF_SDC_gloxinia_brx_shift := constraints/gloxinia_brx/shift.sdc

# The top is timed with the partition views that its own flow and sign-off
# use, and with the SRAMs' typical views at every corner.
HANDOFF_MACROS_brx_lane     :=
HANDOFF_MACROS_gloxinia_brx := $(LANE_DIR)/brx_lane.lef
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_brx_lane_$(corner) :=)\
  $(eval HANDOFF_LIBS_gloxinia_brx_$(corner) := $(SRAM_LIBS) $(LANE_VIEWS)/brx_lane_$(corner).lib))

# ============================================================================
# Views of one level
# ============================================================================

# $(1) level
define handoff_level
HANDOFF_ENV_$(1) = DESIGN=$(1) OUT_DIR=$(HANDOFF_DIR)/$(1) DATABASE=$(HANDOFF_SOURCE_$(1))/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),MACRO_LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# ----------------------------------------------------------------------------
# LEF, netlists and SPEF
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(1)/physical.sum: $(HANDOFF_SOURCE_$(1))/final.odb flow/handoff/physical.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$(HANDOFF_CORNERS))

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF_DIR)/$(1)/physical.sum
	$$(HANDOFF_ENV_$(1)) CORNERS=SS SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) flow/handoff/physical.tcl > $(HANDOFF_DIR)/$(1)/physical.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/physical.log; exit 1; }
	@grep '^physical:' $(HANDOFF_DIR)/$(1)/physical.log

# ----------------------------------------------------------------------------
# Liberty, one corner a session
# ----------------------------------------------------------------------------

# The models must not carry the environment's input drivers, so they are
# written from a copy of the functional SDC without set_driving_cell.
$(HANDOFF_DIR)/$(1)/views.sdc: $(HANDOFF_SDC_$(1)_func)
	@mkdir -p $$(@D)
	grep -v -E '^\s*set_driving_cell\b' $$< > $$@
	@if grep -n -E 'set_driving_cell|set_drive\b' $$@; then \
	  echo "handoff: $$@ still sets a driver"; rm -f $$@; exit 1; fi

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(1),$(corner)))

# ----------------------------------------------------------------------------
# SDC of each mode
# ----------------------------------------------------------------------------

$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(1),$(mode)))

.PHONY: handoff-views-$(1)
handoff-views-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
endef

# $(1) level, $(2) corner
define handoff_liberty
$(HANDOFF_DIR)/$(1)/timing_$(2).sum: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  $(HANDOFF_DIR)/$(1)/views.sdc $(HANDOFF_MACROS_$(1)) $(HANDOFF_LIBS_$(1)_$(2)) \
  flow/handoff/timing_model.tcl flow/scripts/liberty_limits.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$(2))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_DIR)/$(1)/timing_$(2).sum
	$$(HANDOFF_ENV_$(1)) CORNERS=$(2) BRX_MODE=func BRX_VIEWS=1 \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef SDC=$(HANDOFF_DIR)/$(1)/views.sdc \
	  $(OPENROAD) flow/handoff/timing_model.tcl > $(HANDOFF_DIR)/$(1)/timing_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/timing_$(2).log; exit 1; }
	@grep '^timing_model:' $(HANDOFF_DIR)/$(1)/timing_$(2).log

endef

# $(1) level, $(2) mode
define handoff_constraints
$(HANDOFF_DIR)/$(1)/constraints_$(2).sum: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
  $(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_MACROS_$(1)) $(HANDOFF_LIBS_$(1)_SS) $(HANDOFF_LIBS_$(1)_FF) \
  flow/handoff/constraints.tcl $(COMMON_TCL) FORCE
	$$(call stamp,$(2))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/constraints_$(2).sum
	$$(HANDOFF_ENV_$(1)) CORNERS="SS FF" BRX_MODE=$(2) \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef SDC=$(HANDOFF_SDC_$(1)_$(2)) \
	  $(OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_DIR)/$(1)/constraints_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/constraints_$(2).log; exit 1; }
	@grep '^constraints:' $(HANDOFF_DIR)/$(1)/constraints_$(2).log

endef

$(eval $(call handoff_level,brx_lane))
$(eval $(call handoff_level,gloxinia_brx))

handoff-lane: handoff-views-brx_lane
handoff-top:  handoff-views-gloxinia_brx

# ============================================================================
# PHY views and lane pin order
# ============================================================================

HANDOFF_PHY := $(HANDOFF_DIR)/brx_phy
PHY_VIEWS   := $(addprefix $(HANDOFF_PHY)/,brx_phy.v brx_phy.lef brx_phy_late.lib brx_phy_early.lib pin_order.rst)

$(HANDOFF_PHY)/phy_views.sum: $(TOP_BUILD)/final.odb flow/handoff/phy_views.tcl FORCE
	$(call stamp,)

$(PHY_VIEWS) &: $(HANDOFF_PHY)/phy_views.sum
	DATABASE=$(TOP_BUILD)/final.odb OUT_DIR=$(HANDOFF_PHY) \
	  $(OPENROAD) flow/handoff/phy_views.tcl > $(HANDOFF_PHY)/phy_views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_PHY)/phy_views.log; exit 1; }
	@grep '^phy_views:' $(HANDOFF_PHY)/phy_views.log

handoff-phy: $(PHY_VIEWS)

handoff: handoff-lane handoff-top handoff-phy
	@echo "handoff: views in $(HANDOFF_DIR)"

# The committed table in the integration notes is rewritten from the top.
pin-order-table: $(TOP_BUILD)/final.odb
	@mkdir -p $(HANDOFF_PHY)
	DATABASE=$< OUT_DIR=$(HANDOFF_PHY) DOC=doc/integration.rst \
	  $(OPENROAD) flow/handoff/phy_views.tcl > $(HANDOFF_PHY)/pin_order_table.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_PHY)/pin_order_table.log; exit 1; }
	@grep '^phy_views:' $(HANDOFF_PHY)/pin_order_table.log

# ----------------------------------------------------------------------------
# Pin order check
# ----------------------------------------------------------------------------

PIN_ORDER_ODB   ?= $(TOP_BUILD)/final.odb
PIN_ORDER_TABLE ?= doc/integration.rst
PIN_ORDER_DIR   := $(HANDOFF_DIR)/check_pin_order

check-pin-order: $(PIN_ORDER_ODB)
	@mkdir -p $(PIN_ORDER_DIR)
	@CHECKPOINT=$< PIN_TABLE=$(PIN_ORDER_TABLE) $(OPENROAD) scripts/check_pin_order.tcl \
	  > $(PIN_ORDER_DIR)/check.log 2>&1; \
	  status=$$?; grep '^check_pin_order' $(PIN_ORDER_DIR)/check.log || tail -n 5 $(PIN_ORDER_DIR)/check.log; exit $$status

# Two bits of lane_data2 trade places in a copy of the table, which the
# check must reject for exactly those two pins.
test-check-pin-order: $(PIN_ORDER_ODB)
	@mkdir -p $(PIN_ORDER_DIR)
	@sed -E -f tests/check_pin_order/swap_pins.sed $(PIN_ORDER_TABLE) > $(PIN_ORDER_DIR)/swapped.rst
	@if cmp -s $(PIN_ORDER_TABLE) $(PIN_ORDER_DIR)/swapped.rst; then \
	  echo "test-check-pin-order: the swap changed nothing in $(PIN_ORDER_TABLE)"; exit 1; fi
	@if $(MAKE) --no-print-directory check-pin-order PIN_ORDER_TABLE=$(PIN_ORDER_DIR)/swapped.rst \
	    > $(PIN_ORDER_DIR)/swapped.log 2>&1; then \
	  echo "test-check-pin-order: the check accepted a swapped pin"; exit 1; fi
	@grep 'FAIL' $(PIN_ORDER_DIR)/swapped.log
	@test "$$(grep -cE 'FAIL lane_data2\[[01]\] listed at' $(PIN_ORDER_DIR)/swapped.log)" -eq 2 \
	  || { echo "test-check-pin-order: failed, but not for the swapped pins"; exit 1; }
	@echo "test-check-pin-order: swapped pin rejected as expected"
