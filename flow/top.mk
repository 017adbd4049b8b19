# ============================================================================
# top.mk: macro top flow from synthesis to GDS
# ============================================================================

TOP_BUILD    ?= build/matsu_tfu
TOP_TILE_DIR ?= build/tfu_lane
TOP_RTL      ?= $(sort $(wildcard rtl/*.sv))
THREADS      ?= 4

# The tile's views are written from its routed database with propagated
# clocks, so their arcs hold the tile's own tree. Placement takes it out
# again and times the tiles' registers at their pins; from the clock tree
# on the views are read as they stand. TOP_TILE_CLOCKS = ideal serves views
# written before the tile's tree.
TOP_TILE_CLOCKS ?= propagated

TOP_CONFIG    := flow/matsu_tfu/config.mk
TOP_SDC       := constraints/matsu_tfu.sdc
TOP_SCRIPTS   := flow/scripts
TOP_ORFS       = $(abspath $(TOP_BUILD))/orfs
TOP_YOSYS_V    = $(TOP_ORFS)/results/asap7/matsu_tfu/base/1_2_yosys.v
TOP_TILE_LEF   = $(TOP_TILE_DIR)/tfu_lane.lef
TOP_TILE_LIBS  = $(TOP_TILE_DIR)/tfu_lane_ss.lib $(TOP_TILE_DIR)/tfu_lane_ff.lib
TOP_CHECKS     = $(TOP_SCRIPTS)/tile_checks.tcl

# The platform sets DONT_USE_CELLS outright, so the list goes on make's
# command line. Yosys maps flops to DFFHQx4 otherwise, which has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) TILE_VIEWS=$(abspath $(TOP_TILE_DIR)) TILE_CLOCKS=$(TOP_TILE_CLOCKS) \
          SDC=$(abspath $(TOP_SDC)) SCRIPTS=$(abspath $(TOP_SCRIPTS))

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# Each stage runs from the build folder and is given its name in STAGE
top_build = $(TOP_BUILD)
top_logs  = logs
top_start = cd $(TOP_BUILD) && $(TOP_ENV) STAGE=$(1)

top_openroad = openroad -no_init -no_splash -exit $(abspath $(TOP_SCRIPTS))/$(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,top,synth,$(TOP_CONFIG) $(TOP_RTL),$(TOP_DONT_USE)))

# The slang front end gives each black-boxed tile the last value of a genvar
# in its body as a parameter, which the netlist reader refuses: it goes.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.hash
	rm -rf $(TOP_ORFS)
	$(call stage_run,top,1_synth,$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_ORFS) NUM_CORES=$(THREADS) \
	    VERILOG_FILES='$(abspath $(TOP_RTL))' DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_YOSYS_V))
	@mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_ORFS)/reports/asap7/matsu_tfu/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	perl -0pe 's/\btfu_lane\s+#\(.*?\)\s+(\\\S+)/tfu_lane $$1/gs' $(TOP_YOSYS_V) > $@

# ----------------------------------------------------------------------------
# Floorplan, grid and scan flops
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,top,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) $(TOP_SCRIPTS)/top_floorplan.tcl))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(call stage_run,top,2_floorplan,$(call top_openroad,top_floorplan.tcl))

$(eval $(call stage_stamp,top,pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_CHECKS)))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.hash
	$(call stage_run,top,3_pdn,$(call top_openroad,top_pdn.tcl))

# The tile's swap serves the top as it stands, given the top's build folder
$(eval $(call stage_stamp,top,scan,$(TOP_BUILD)/3_pdn.odb $(TOP_SCRIPTS)/scan_replace.tcl $(TOP_SCRIPTS)/tile_load.tcl $(TOP_CHECKS)))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan.hash
	$(call stage_run,top,4_scan,env TILE_BUILD=$(abspath $(TOP_BUILD)) $(call top_openroad,scan_replace.tcl))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

TOP_LOAD         = $(TOP_SCRIPTS)/top_load.tcl $(TOP_CHECKS)
TOP_PLACE_INPUTS = $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/spares.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS)

$(eval $(call stage_stamp,top,gpl,$(TOP_BUILD)/4_scan.odb $(TOP_PLACE_INPUTS),$(THREADS) $(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/5_gpl.odb: $(TOP_BUILD)/gpl.hash
	$(call stage_run,top,gpl,$(call top_openroad,top_place.tcl))

$(eval $(call stage_stamp,top,place,$(TOP_BUILD)/5_gpl.odb $(TOP_PLACE_INPUTS),$(THREADS) $(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/place.hash
	$(call stage_run,top,place,$(call top_openroad,top_place.tcl))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,top,cts,$(TOP_BUILD)/6_place.odb $(TOP_SCRIPTS)/top_cts.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS),$(THREADS) $(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/cts.hash
	$(call stage_run,top,cts,$(call top_openroad,top_cts.tcl))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing takes 8 threads, whatever THREADS says, so that its run
# time does not change with the machine's other work.

TOP_ROUTE_THREADS ?= 8

# The global route stops at more overflow than this. With the spares, one
# gcell on M3 at the west strip's edge beside tile 6's operand pins kept 1
# of overflow (run top-route-az), which the detailed router routed clean.
TOP_GRT_OVERFLOW ?= 1

$(eval $(call stage_stamp,top,grt,$(TOP_BUILD)/7_cts.odb $(TOP_SCRIPTS)/top_route.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS),$(THREADS) $(TOP_TILE_CLOCKS) $(TOP_GRT_OVERFLOW)))

$(TOP_BUILD)/8_grt.odb: $(TOP_BUILD)/grt.hash
	$(call stage_run,top,grt,env GRT_OVERFLOW=$(TOP_GRT_OVERFLOW) $(call top_openroad,top_route.tcl))

$(eval $(call stage_stamp,top,route,$(TOP_BUILD)/8_grt.odb $(TOP_SCRIPTS)/top_route.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS),$(TOP_ROUTE_THREADS) $(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/route.hash
	$(call stage_run,top,route,env THREADS=$(TOP_ROUTE_THREADS) $(call top_openroad,top_route.tcl))

# ----------------------------------------------------------------------------
# Post-route repair and ECO
# ----------------------------------------------------------------------------
# The nets at the router's last markers are routed again among the others,
# and the router's next pass over the result, in a session of its own, must
# leave no marker. Then threshold swaps between LVT and SLVT, which keep every cell's outline
# and pins and so need no routing. Extraction runs in a session of its own.

$(eval $(call stage_stamp,top,route_fix,$(TOP_BUILD)/9_route.odb $(TOP_SCRIPTS)/top_route_fix.tcl $(TOP_LOAD),$(TOP_ROUTE_THREADS)))

# A try that the router stops with DRT-1231 (a pin without an access point)
# names the pin in route_fix_access.txt, and the repair runs again from
# 9_route.odb with that pin's net rerouted too, at most eight tries.
$(TOP_BUILD)/9_fix.odb: $(TOP_BUILD)/route_fix.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: route_fix"
	@cd $(TOP_BUILD) && rm -f reports/route_fix_access.txt logs/route_fix.try*.log && \
	for try in 1 2 3 4 5 6 7 8; do \
	    if $(TOP_ENV) STAGE=route_fix /usr/bin/time -f 'route_fix %e s %M kB' -o logs/route_fix.time \
	        env THREADS=$(TOP_ROUTE_THREADS) $(call top_openroad,top_route_fix.tcl) > logs/route_fix.log 2>&1; then \
	        break; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' logs/route_fix.log | head -n 1); \
	    if [ -z "$$pin" ] || [ $$try = 8 ] || grep -qxF "$$pin" reports/route_fix_access.txt 2>/dev/null; then \
	        tail -n 30 logs/route_fix.log; echo "top: route_fix failed, see $(TOP_BUILD)/logs/route_fix.log"; exit 1; fi; \
	    cp logs/route_fix.log logs/route_fix.try$$try.log; \
	    echo "top: route_fix try $$try: DRT-1231 on $$pin, whose net is rerouted in the next try"; \
	    echo "$$pin" >> reports/route_fix_access.txt; \
	done
	@cat $(TOP_BUILD)/logs/route_fix.time
	$(call stage_run,top,route_fix_check,env THREADS=$(TOP_ROUTE_THREADS) $(call top_openroad,top_route_fix.tcl))

# The check's own failure case: a VSS wire planted over a top cell's output
# pin, which no reroute removes, must stop it. It needs a routed top whose
# router left markers, since the check runs only after a repair.
TOP_PROBE = $(TOP_BUILD)/route_fix_probe

.PHONY: top-route-fix-probe
top-route-fix-probe: $(TOP_BUILD)/9_fix.odb
	rm -rf $(TOP_PROBE) && mkdir -p $(TOP_PROBE)/reports
	cp $(TOP_BUILD)/reports/route_drc.rpt $(TOP_PROBE)/reports/
	cd $(TOP_PROBE) && PLANT_IN=../9_repair.odb PLANT_OUT=9_repair.odb $(call top_openroad,plant_short.tcl) > plant.log 2>&1
	@cd $(TOP_PROBE) && $(TOP_ENV) STAGE=route_fix_check THREADS=$(TOP_ROUTE_THREADS) \
	    $(call top_openroad,top_route_fix.tcl) > route_fix_check.log 2>&1; \
	  grep -h "plant_short:\|markers left" plant.log route_fix_check.log; \
	  if grep -q "markers left, see" route_fix_check.log; then echo "top: route_fix_check stopped on the planted short"; \
	  else echo "top: route_fix_check did not stop on the planted short"; exit 1; fi

$(eval $(call stage_stamp,top,eco,$(TOP_BUILD)/9_fix.odb $(TOP_SCRIPTS)/top_eco.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS),$(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/eco.hash
	$(call stage_run,top,eco_extract,$(call top_openroad,top_eco.tcl))
	$(call stage_run,top,eco,$(call top_openroad,top_eco.tcl))

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,top,final,$(TOP_BUILD)/9_eco.odb $(TOP_SCRIPTS)/top_final.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_LIBS),$(TOP_TILE_CLOCKS)))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/final.hash
	$(call stage_run,top,final,$(call top_openroad,top_final.tcl))

# The KLayout technology names its LEFs relative to the DEF's folder, so it
# is written there and both are named by their real path (build is a link):
# a DEF streamed from elsewhere loses its vias.
TOP_REAL     = $(realpath $(TOP_BUILD))
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_GDS_IN   = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
               $(TOP_TILE_DIR)/final.gds

$(eval $(call stage_stamp,top,gds,$(TOP_BUILD)/final.def $(TOP_GDS_IN)))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_REAL)/klayout.lyt \
	    --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TOP_TILE_LEF)) \
	    --reference-dir $(TOP_REAL)
	$(call stage_run,top,gds,klayout -zz -rd design_name=matsu_tfu -rd in_def=$(TOP_REAL)/final.def \
	    -rd in_files='$(abspath $(TOP_GDS_IN))' -rd seal_file= -rd out_file=$(TOP_REAL)/final.gds \
	    -rd tech_file=$(TOP_REAL)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
# views/matsu_tfu_spares.txt is the committed copy

TOP_SPARES = $(TOP_BUILD)/matsu_tfu_spares.txt

$(eval $(call stage_stamp,top,spares,$(TOP_BUILD)/final.odb $(TOP_SCRIPTS)/spare_list.py))

$(TOP_SPARES): $(TOP_BUILD)/spares.hash
	$(call stage_run,top,spares,openroad -python -no_splash -exit $(abspath $(TOP_SCRIPTS))/spare_list.py \
	    final.odb matsu_tfu_spares.txt)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-cts top-grt top-route top-route-fix top-eco top-final top-gds
.PHONY: top-report top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-gpl: $(TOP_BUILD)/5_gpl.odb
top-place: $(TOP_BUILD)/6_place.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top-grt: $(TOP_BUILD)/8_grt.odb
top-route: $(TOP_BUILD)/9_route.odb
top-route-fix: $(TOP_BUILD)/9_fix.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds $(TOP_SPARES)

top-report:
	@cat $(wildcard $(TOP_BUILD)/reports/stage_*.txt) /dev/null
	@cat $(wildcard $(TOP_BUILD)/logs/*.time) /dev/null

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/*.hash $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.lib $(TOP_BUILD)/1_synth.v
	rm -f $(TOP_BUILD)/final.* $(TOP_BUILD)/eco.spef $(TOP_BUILD)/matsu_tfu.lef $(TOP_BUILD)/klayout.lyt
