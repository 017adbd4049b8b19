# ============================================================================
# ir.mk: static drop of the macro with spread tile currents
# ============================================================================

# OWN_IR_PIECE is the length in um of the pieces that the tile's supply
# pins are cut into, and 0 leaves them whole.
OWN_IR_DEF        ?= build/matsu_tfu/final.def
OWN_IR_TILE_LEF   ?= build/tfu_lane/tfu_lane.lef
OWN_IR_TILE_POWER ?= build/signoff/tfu_lane/power
OWN_IR_PIECE      ?= 5.4

.PHONY: own-ir-spread

own-ir-spread:
	$(PYTHON) $(OWN_SCRIPTS)/ir_spread.py --def $(OWN_IR_DEF) --tile-lef $(OWN_IR_TILE_LEF) \
	  --tile-lib $(subst {corner},tt,$(OWN_TILE_LIB)) --tile-power $(OWN_IR_TILE_POWER) \
	  --spef $(subst {CORNER},TT,$(OWN_TOP_SPEF)) --sdc $(OWN_TOP_SDC) \
	  --piece $(OWN_IR_PIECE) --out $(OWN_OUT)/ir_spread --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT)
