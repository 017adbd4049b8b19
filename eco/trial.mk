# ============================================================================
# trial.mk: metal-only trial change on the routed tile
# ============================================================================

TRIAL_BUILD   ?= build/trial
TRIAL_THREADS ?= 4
TRIAL_TILE   = $(TRIAL_BUILD)/tfu_lane
TRIAL_REAL   = $(abspath $(TRIAL_TILE))

TRIAL_TILE_ENV = $(TILE_ENV) TILE_BUILD=$(TRIAL_REAL) THREADS=$(TRIAL_THREADS) FLOW_SCRIPTS=$(abspath $(TILE_SCRIPTS)) \
                 TRIAL_START=$(abspath $(TILE_BUILD)/final.odb) TRIAL_SPEF=$(abspath $(TILE_BUILD)/final.spef)

trial_tile_stage = $(TRIAL_TILE_ENV) /usr/bin/time -f '$(1) %e s %M kB' -o $(TRIAL_TILE)/logs/$(1).time \
                   openroad -no_init -no_splash -exit $(2) > $(TRIAL_TILE)/logs/$(1).log 2>&1 \
                   || { tail -n 30 $(TRIAL_TILE)/logs/$(1).log; exit 1; }

.PHONY: trial-tile trial-tile-signoff

# The change and its routing, then the tile's own final stage, GDS and
# spare list on the result. The routed tile is taken as it stands, and
# nothing of its build is written.
trial-tile:
	@test -s $(TILE_BUILD)/final.odb && test -s $(TILE_BUILD)/final.spef \
	    || { echo "trial: no routed tile in $(TILE_BUILD)"; exit 1; }
	rm -rf $(TRIAL_TILE) && mkdir -p $(TRIAL_TILE)/logs $(TRIAL_TILE)/reports
	@for try in 1 2 3 4; do \
	    if $(TRIAL_TILE_ENV) /usr/bin/time -f 'trial %e s %M kB' -o $(TRIAL_TILE)/logs/trial.time \
	        openroad -no_init -no_splash -exit eco/trial_tile.tcl > $(TRIAL_TILE)/logs/trial.log 2>&1; then break; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TRIAL_TILE)/logs/trial.log | head -n 1); \
	    if [ -z "$$pin" ] || [ $$try = 4 ]; then tail -n 30 $(TRIAL_TILE)/logs/trial.log; exit 1; fi; \
	    cp $(TRIAL_TILE)/logs/trial.log $(TRIAL_TILE)/logs/trial.try$$try.log; \
	    echo "trial: try $$try stopped with DRT-1231 on $$pin, whose net is rerouted in the next"; \
	    echo "$$pin" >> $(TRIAL_TILE)/reports/trial_access.txt; \
	done
	$(call trial_tile_stage,final,$(TILE_SCRIPTS)/tile_final.tcl)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KIT)/KLayout/asap7.lyt \
	    --output $(TRIAL_REAL)/final.lyt --lef-files $(TILE_LEFS) --reference-dir $(TRIAL_REAL)
	klayout -zz -rd design_name=tfu_lane -rd in_def=$(TRIAL_REAL)/final.def -rd in_files='$(TILE_GDS_CELLS)' \
	    -rd seal_file= -rd out_file=$(TRIAL_REAL)/final.gds -rd tech_file=$(TRIAL_REAL)/final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TRIAL_TILE)/logs/gds.log 2>&1
	openroad -python -no_splash -exit $(TILE_SCRIPTS)/spare_list.py $(TRIAL_TILE)/final.odb \
	    $(TRIAL_TILE)/tfu_lane_spares.txt > $(TRIAL_TILE)/logs/spares.log 2>&1
	grep -h '^trial:' $(TRIAL_TILE)/logs/trial.log
	cat $(TRIAL_TILE)/logs/*.time

trial-tile-signoff:
	signoff run signoff/tfu_lane_trial.toml -D tile=$(TRIAL_TILE) -j $(SIGNOFF_TILE_THREADS) \
	    --out $(TRIAL_BUILD)/signoff_tfu_lane
