# ============================================================================
# power.mk: macro power at three corners from a netlist run
# ============================================================================

# OWN_POWER_DROP_TILE names a tile (0 to 15) whose activity is left out of
# the SAIF, which must fail the check. OWN_POWER_JOBS sta sessions run at
# once, one thread each.
OWN_POWER_BENCH     ?= tb/matsu_tfu_tb.sv
OWN_POWER_RUN       ?= +test=workload +period_ns=0.889
OWN_POWER_DROP_TILE ?=
OWN_POWER_JOBS      ?= 1

.PHONY: own-power-corners

own-power-corners:
	$(PYTHON) $(OWN_SCRIPTS)/power_corners.py --tile-netlist $(OWN_TILE_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
	  --tile-spef '$(OWN_TILE_SPEF)' --top-spef '$(OWN_TOP_SPEF)' --sdc $(OWN_TOP_SDC) \
	  --icg-model $(OWN_ICG_MODEL) --bench $(OWN_POWER_BENCH) --run '$(OWN_POWER_RUN)' \
	  --drop-tile '$(OWN_POWER_DROP_TILE)' --jobs $(OWN_POWER_JOBS) --threads $(OWN_THREADS) \
	  --timeout $(OWN_TIMEOUT) --out $(OWN_OUT)/power_corners
