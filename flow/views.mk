# ============================================================================
# views.mk: macro Liberty views and LEF of matsu_tfu
# ============================================================================

TOP_LIB_VIEWS  = $(foreach corner,ss tt ff,$(foreach delay,early late,$(TOP_BUILD)/matsu_tfu_$(corner)_$(delay).lib))
TOP_VIEWS      = $(TOP_BUILD)/matsu_tfu.lef $(TOP_LIB_VIEWS)
TOP_VIEW_TILES = $(TOP_TILE_DIR)/final.v $(TOP_TILE_DIR)/final.spef

TOP_VIEW_ENV = TOP_NETLIST=final.v TOP_SPEF=final.spef \
               TILE_NETLIST=$(abspath $(TOP_TILE_DIR)/final.v) TILE_SPEF=$(abspath $(TOP_TILE_DIR)/final.spef)

top_sta = sta -no_init -exit $(abspath $(TOP_SCRIPTS))/$(1)

# The final session writes the parasitics along with the database
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

$(eval $(call stage_stamp,top,abstract,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_SCRIPTS)/top_abstract.tcl $(TOP_SDC) $(TOP_VIEW_TILES)))

# The LEF comes from the database. The Liberty views are timed flat, one
# corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
$(TOP_VIEWS) &: $(TOP_BUILD)/abstract.hash
	$(call stage_run,top,abstract_lef,env TOP_VIEW=lef TOP_ODB=final.odb $(call top_openroad,top_abstract.tcl))
	$(call stage_run,top,abstract_ss,env TOP_CORNER=ss $(TOP_VIEW_ENV) $(call top_sta,top_abstract.tcl))
	$(call stage_run,top,abstract_tt,env TOP_CORNER=tt $(TOP_VIEW_ENV) $(call top_sta,top_abstract.tcl))
	$(call stage_run,top,abstract_ff,env TOP_CORNER=ff $(TOP_VIEW_ENV) $(call top_sta,top_abstract.tcl))

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)
