# ============================================================================
# views.mk: macro Liberty views and LEF of matsu_tfu
# ============================================================================

TOP_VIEWS      = $(TOP_BUILD)/matsu_tfu.lef $(foreach corner,ss tt ff,$(TOP_BUILD)/matsu_tfu_$(corner).lib)
TOP_VIEW_TILES = $(foreach corner,ss tt ff,$(TOP_TILE_DIR)/tfu_lane_$(corner).lib)

# The final session writes the parasitics along with the database
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

$(eval $(call top_stamp,abstract,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SCRIPTS)/top_abstract.tcl $(TOP_SDC) $(TOP_VIEW_TILES)))

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
$(TOP_VIEWS) &: $(TOP_BUILD)/abstract.hash
	$(call top_run,abstract_ss,env TOP_CORNER=ss TOP_ODB=final.odb TOP_SPEF=final.spef $(call top_openroad,top_abstract.tcl))
	$(call top_run,abstract_tt,env TOP_CORNER=tt TOP_ODB=final.odb TOP_SPEF=final.spef $(call top_openroad,top_abstract.tcl))
	$(call top_run,abstract_ff,env TOP_CORNER=ff TOP_ODB=final.odb TOP_SPEF=final.spef $(call top_openroad,top_abstract.tcl))

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)
