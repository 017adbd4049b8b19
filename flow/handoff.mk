# ============================================================================
# handoff.mk: matsu_tfu views for chip integration
# ============================================================================

VIEWS_BUILD   ?= build/views
VIEWS_WORK     = $(VIEWS_BUILD)/work
VIEWS_THREADS ?= 4
VIEWS_SDC     ?= $(TOP_SDC)
VIEWS_MODES    = func shift
VIEWS_CORNERS  = ss tt ff

# source:name pairs, taken as the flow wrote them
VIEWS_COPIES = $(TOP_BUILD)/final.gds:matsu_tfu.gds \
               $(TOP_BUILD)/matsu_tfu.lef:matsu_tfu.lef \
               $(foreach view,$(filter %.lib,$(TOP_VIEWS)),$(view):$(notdir $(view))) \
               $(TOP_BUILD)/final.v:matsu_tfu.v \
               $(TOP_BUILD)/final.spef:matsu_tfu.spef \
               $(TOP_TILE_DIR)/final.gds:tfu_lane.gds \
               $(TOP_TILE_DIR)/tfu_lane.lef:tfu_lane.lef \
               $(TOP_TILE_DIR)/final.v:tfu_lane.v \
               $(TOP_TILE_DIR)/final.spef:tfu_lane.spef \
               $(TOP_BUILD)/matsu_tfu_spares.txt:matsu_tfu_spares.txt \
               $(TOP_TILE_DIR)/tfu_lane_spares.txt:tfu_lane_spares.txt

VIEWS_SDCS  = $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/matsu_tfu_$(mode).sdc)
VIEWS_PINS  = $(VIEWS_BUILD)/matsu_tfu_pins.txt
VIEWS_FILES = $(foreach pair,$(VIEWS_COPIES),$(VIEWS_BUILD)/$(lastword $(subst :, ,$(pair)))) $(VIEWS_SDCS) $(VIEWS_PINS)

# $(call views_stamp,NAME,FILES,VALUES): as stage_stamp, but no input is a
# prerequisite, so the views never start the top's or the tile's flow.
# They are taken from the run of record as they stand.
define views_stamp
$(VIEWS_WORK)/$(1).hash: views-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new || { rm -f $$@.new; echo "views: cannot read the inputs of $(1)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: views views-copies views-always
views-always:

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# A copy is written only when its source differs, so that its time stamp
# follows the layout
views-copies:
	@mkdir -p $(VIEWS_BUILD)
	@for pair in $(VIEWS_COPIES); do \
	    source=$${pair%%:*}; target=$(VIEWS_BUILD)/$${pair##*:}; \
	    cmp -s $$source $$target || cp $$source $$target || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One session a mode reads the SDC as sign-off does, on the routed macro,
# and writes it out with every clock, delay and case analysis resolved
VIEWS_TILE_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(TOP_TILE_DIR)/tfu_lane_$(corner).lib)

$(eval $(call views_stamp,sdc,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(VIEWS_SDC) /opt/signoff/sdc.tcl \
    $(TOP_SCRIPTS)/views_sdc.tcl $(VIEWS_TILE_LIBS)))

$(VIEWS_BUILD)/matsu_tfu_%.sdc: $(VIEWS_WORK)/sdc.hash
	@rm -f $@ $@.bad
	@echo "views: constraints of mode $*"
	@VIEWS_MODE=$* VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(TOP_BUILD)/final.odb) \
	    VIEWS_SPEF=$(abspath $(TOP_BUILD)/final.spef) VIEWS_OUT=$(abspath $@) SDC=$(abspath $(VIEWS_SDC)) \
	    TILE_VIEWS=$(abspath $(TOP_TILE_DIR)) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || { tail -n 25 $(VIEWS_WORK)/sdc_$*.log; echo "views: mode $* failed, see $(VIEWS_WORK)/sdc_$*.log"; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/sdc_$*.log

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# views/matsu_tfu_pins.txt is the committed copy, which sign-off holds equal
# to this one. Copy it over after a change of the layout. views/matsu_tfu.lef,
# the macro's LEF as release 1.1 built it, is held the same way against
# build/views/matsu_tfu.lef, so that a later build keeps release 1.1's
# outline, pins and obstructions; it is not copied over.
$(eval $(call views_stamp,pins,$(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/pin_order.tcl))

$(VIEWS_PINS): $(VIEWS_WORK)/pins.hash
	@echo "views: pin order"
	@PINS_ODB=$(TOP_BUILD)/final.odb PINS_FILE=$@ openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/pin_order.tcl \
	    > $(VIEWS_WORK)/pins.log 2>&1 || { tail -n 25 $(VIEWS_WORK)/pins.log; rm -f $@; exit 1; }
	@tail -n 1 $(VIEWS_WORK)/pins.log

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

views: views-copies $(VIEWS_SDCS) $(VIEWS_PINS)
	@for file in $(VIEWS_FILES); do \
	    test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_BUILD)"
