# ============================================================================
# flow.mk: lane tile flow from synthesis to GDS and views
# ============================================================================

TILE_BUILD       ?= build/tfu_lane
TILE_THREADS     ?= 8
TILE_UTILIZATION ?= 58
# The tile's outline width in um, release 1.1's, which holds the macro's
# outline (tile_floorplan.tcl); empty sizes it by TILE_UTILIZATION alone
TILE_WIDTH       ?= 194.4

TILE_CONFIG  := flow/tfu_lane/config.mk
TILE_SDC     := constraints/tfu_lane.sdc
TILE_SCRIPTS := flow/scripts
TILE_ORFS     = $(abspath $(TILE_BUILD))/orfs
TILE_YOSYS_V  = $(TILE_ORFS)/results/asap7/tfu_lane/base/1_2_yosys.v

# The platform sets DONT_USE_CELLS outright, so the list goes on make's
# command line. Yosys maps flops to DFFHQx4 otherwise, which has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_RTL_FILES := $(shell env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $(TILE_CONFIG) \
                    $(if $(TILE_RTL),TILE_RTL='$(TILE_RTL)') --eval 'tile-rtl: ; @echo $$(VERILOG_FILES)' tile-rtl)

TILE_ENV = FLOW_HOME=$(FLOW_HOME) TILE_BUILD=$(abspath $(TILE_BUILD)) THREADS=$(TILE_THREADS) \
           TILE_SDC=$(abspath $(TILE_SDC)) TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_WIDTH=$(TILE_WIDTH)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# Stages run from the checkout root
tile_build = $(TILE_BUILD)
tile_logs  = $(TILE_BUILD)/logs
tile_start = $(TILE_ENV)

tile_openroad = openroad -no_init -no_splash -exit $(TILE_SCRIPTS)/$(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,tile,synth,$(TILE_CONFIG) $(TILE_RTL_FILES),$(TILE_DONT_USE)))

# ORFS is called as a plain command, not as $(MAKE), so that 'make -n' does
# not run it and overwrite the stage's log.
TILE_ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL make

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/synth.hash
	rm -rf $(TILE_ORFS)
	$(call stage_run,tile,1_synth,$(TILE_ORFS_MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) \
	    DONT_USE_CELLS='$(TILE_DONT_USE)' $(TILE_YOSYS_V))
	@mkdir -p $(TILE_BUILD)/reports
	cp $(TILE_ORFS)/reports/asap7/tfu_lane/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	cp $(TILE_YOSYS_V) $@

# ----------------------------------------------------------------------------
# Floorplan, grid and scan flops
# ----------------------------------------------------------------------------

TILE_COMMON = $(TILE_SCRIPTS)/tile_load.tcl $(TILE_SCRIPTS)/tile_checks.tcl

$(eval $(call stage_stamp,tile,floorplan,$(TILE_BUILD)/1_synth.v $(TILE_SCRIPTS)/tile_floorplan.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_UTILIZATION) $(TILE_WIDTH)))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.hash
	$(call stage_run,tile,2_floorplan,$(call tile_openroad,tile_floorplan.tcl))

$(eval $(call stage_stamp,tile,pdn,$(TILE_BUILD)/2_floorplan.odb $(TILE_SCRIPTS)/tile_pdn.tcl $(TILE_COMMON)))

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/pdn.hash
	$(call stage_run,tile,3_pdn,$(call tile_openroad,tile_pdn.tcl))

$(eval $(call stage_stamp,tile,scan,$(TILE_BUILD)/3_pdn.odb $(TILE_SCRIPTS)/scan_replace.tcl $(TILE_COMMON)))

$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/scan.hash
	$(call stage_run,tile,4_scan,$(call tile_openroad,scan_replace.tcl))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,tile,place,$(TILE_BUILD)/4_scan.odb $(TILE_SCRIPTS)/tile_place.tcl $(TILE_SCRIPTS)/scan_stitch.tcl $(TILE_SCRIPTS)/spares.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_THREADS)))

$(TILE_BUILD)/5_gpl.odb $(TILE_BUILD)/6_place.odb &: $(TILE_BUILD)/place.hash
	$(call stage_run,tile,6_place,$(call tile_openroad,tile_place.tcl))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

TILE_LATE = $(TILE_COMMON) $(TILE_SCRIPTS)/tile_clock.tcl

$(eval $(call stage_stamp,tile,cts,$(TILE_BUILD)/6_place.odb $(TILE_SCRIPTS)/tile_cts.tcl $(TILE_LATE) $(TILE_SDC),$(TILE_THREADS)))

$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/cts.hash
	$(call stage_run,tile,7_cts,$(call tile_openroad,tile_cts.tcl))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,tile,grt,$(TILE_BUILD)/7_cts.odb $(TILE_SCRIPTS)/tile_grt.tcl $(TILE_LATE) $(TILE_SDC),$(TILE_THREADS)))

$(TILE_BUILD)/8_grt.odb: $(TILE_BUILD)/grt.hash
	$(call stage_run,tile,8_grt,$(call tile_openroad,tile_grt.tcl))

$(eval $(call stage_stamp,tile,route,$(TILE_BUILD)/8_grt.odb $(TILE_SCRIPTS)/tile_route.tcl $(TILE_LATE) $(TILE_SDC),$(TILE_THREADS)))

$(TILE_BUILD)/9_route.odb: $(TILE_BUILD)/route.hash
	$(call stage_run,tile,9_route,$(call tile_openroad,tile_route.tcl))

# ----------------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------------
# The GDS is streamed from the final DEF by the flow's own merge script, with
# the platform's layer map. KLayout finds the technology's LEF relative to
# the DEF's folder, so the .lyt is written there.

TILE_FINAL = $(foreach file,odb def v spef,$(TILE_BUILD)/final.$(file))

$(eval $(call stage_stamp,tile,final,$(TILE_BUILD)/9_route.odb $(TILE_SCRIPTS)/tile_final.tcl $(TILE_LATE) $(TILE_SDC),$(TILE_THREADS)))

$(TILE_FINAL) &: $(TILE_BUILD)/final.hash
	$(call stage_run,tile,10_final,$(call tile_openroad,tile_final.tcl))

TILE_KIT       = $(FLOW_HOME)/platforms/asap7
TILE_GDS_CELLS = $(foreach vt,L SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LEFS      = $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_REAL      = $(realpath $(TILE_BUILD))

$(eval $(call stage_stamp,tile,gds,$(TILE_BUILD)/final.def $(TILE_KIT)/KLayout/asap7.lyt $(TILE_GDS_CELLS) $(TILE_LEFS)))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KIT)/KLayout/asap7.lyt \
	    --output $(TILE_REAL)/final.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_REAL)
	$(call stage_run,tile,11_gds,klayout -zz -rd design_name=tfu_lane -rd in_def=$(TILE_REAL)/final.def \
	    -rd in_files='$(TILE_GDS_CELLS)' -rd seal_file= -rd out_file=$(TILE_REAL)/final.gds \
	    -rd tech_file=$(TILE_REAL)/final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
# Every spare cell of the routed tile with its place, for the chip's ECO
# work. views/tfu_lane_spares.txt is the committed copy.

TILE_SPARES = $(TILE_BUILD)/tfu_lane_spares.txt

$(eval $(call stage_stamp,tile,spares,$(TILE_BUILD)/final.odb $(TILE_SCRIPTS)/spare_list.py))

$(TILE_SPARES): $(TILE_BUILD)/spares.hash
	$(call stage_run,tile,13_spares,openroad -python -no_splash -exit $(TILE_SCRIPTS)/spare_list.py \
	    $(TILE_BUILD)/final.odb $@)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One session a corner, from the routed database with its extracted
# parasitics and the SDC without driving cells. The views' setup and hold
# checks carry the tile's own derates and its delay arcs none, since the top
# derates only the delay arcs. Each output has a latest and an earliest
# clock-to-output arc.

TILE_VIEWS = $(TILE_BUILD)/tfu_lane.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/tfu_lane_$(corner).lib)

$(eval $(call stage_stamp,tile,abstract,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_SCRIPTS)/tile_abstract.tcl $(TILE_COMMON) $(TILE_SDC)))

$(TILE_VIEWS) &: $(TILE_BUILD)/abstract.hash
	$(call stage_run,tile,12_views_ss,env TILE_CORNER=ss $(call tile_openroad,tile_abstract.tcl))
	$(call stage_run,tile,12_views_tt,env TILE_CORNER=tt $(call tile_openroad,tile_abstract.tcl))
	$(call stage_run,tile,12_views_ff,env TILE_CORNER=ff $(call tile_openroad,tile_abstract.tcl))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-cts tile-grt tile-route \
        tile-final tile-gds tile-abstract tile-report tile-clean

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-gpl: $(TILE_BUILD)/5_gpl.odb
tile-place: $(TILE_BUILD)/6_place.odb
tile-cts: $(TILE_BUILD)/7_cts.odb
tile-grt: $(TILE_BUILD)/8_grt.odb
tile-route: $(TILE_BUILD)/9_route.odb
tile-final: $(TILE_FINAL)
tile-gds: $(TILE_BUILD)/final.gds $(TILE_SPARES)
tile-abstract: $(TILE_VIEWS)

TILE_STAGES = floorplan gpl design place cts_raw cts_balanced cts grt_raw grt route

tile-report:
	@cat $(wildcard $(foreach stage,$(TILE_STAGES),$(TILE_BUILD)/reports/stage_$(stage).txt)) /dev/null
	@cat $(wildcard $(TILE_BUILD)/reports/clock_cts.txt $(TILE_BUILD)/reports/clock_route.txt) /dev/null | grep -v '^ ' || true
	@cat $(wildcard $(TILE_BUILD)/logs/*.time) /dev/null

tile-clean:
	rm -rf $(TILE_BUILD)/orfs $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	rm -f $(TILE_BUILD)/*.hash $(TILE_BUILD)/*.odb $(TILE_BUILD)/1_synth.v $(TILE_VIEWS)
	rm -f $(TILE_FINAL) $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.lyt $(TILE_SPARES)
