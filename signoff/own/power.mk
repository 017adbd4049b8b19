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

# The split of power_corners' TT figure by tile unit, lane channel and top
# region (power_split.tcl), a record for the power work and not a check. It
# reads the activity that own-power-corners left in its folder.
OWN_SPLIT_CORNER ?= TT
OWN_SPLIT_FROM    = $(OWN_OUT)/power_corners

.PHONY: own-power-split

own-power-split:
	@test -s $(OWN_SPLIT_FROM)/activity.saif -a -f $(OWN_SPLIT_FROM)/activity_slash.txt || \
	  { echo "own-power-split: no activity in $(OWN_SPLIT_FROM); run own-power-corners first"; exit 1; }
	duration=$$(sed -n 's/^ *(DURATION \([0-9]*\)).*/\1/p' $(OWN_SPLIT_FROM)/activity.saif | head -n 1); \
	test -n "$$duration" || { echo "own-power-split: the SAIF gives no duration"; exit 1; }; \
	env OWN_CORNER=$(OWN_SPLIT_CORNER) OWN_OUT=$(OWN_OUT)/power_split OWN_THREADS=1 \
	  OWN_TILE_NETLIST=$(OWN_TILE_NETLIST) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	  OWN_TILE_SPEF=$(subst {CORNER},$(OWN_SPLIT_CORNER),$(OWN_TILE_SPEF)) \
	  OWN_TOP_SPEF=$(subst {CORNER},$(OWN_SPLIT_CORNER),$(OWN_TOP_SPEF)) OWN_TOP_SDC=$(OWN_TOP_SDC) \
	  OWN_SAIF=$(OWN_SPLIT_FROM)/activity.saif OWN_SAIF_TABLE=$(OWN_SPLIT_FROM)/activity_slash.txt \
	  OWN_SAIF_SECONDS=$$(python3 -c "print(repr($$duration * 1e-12))") \
	  timeout $(OWN_TIMEOUT) sta -no_init -exit $(OWN_SCRIPTS)/power_split.tcl > $(OWN_OUT)/power_split.log 2>&1 \
	  || { tail -20 $(OWN_OUT)/power_split.log; exit 1; }
	cat $(OWN_OUT)/power_split/power_split_$(OWN_SPLIT_CORNER).txt
