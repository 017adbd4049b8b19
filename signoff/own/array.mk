# ============================================================================
# array.mk: copies of the macro under the chip's supply grid
# ============================================================================

# The pitches are in um from copy to copy, side by side and one above the
# other.
OWN_ARRAY_GDS     ?= build/matsu_tfu/final.gds
OWN_ARRAY_LEF     ?= build/matsu_tfu/matsu_tfu.lef
OWN_ARRAY_LYT     ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
OWN_ARRAY_PITCH_X ?= 226.8
OWN_ARRAY_PITCH_Y ?= 432.0
OWN_ARRAY_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: own-array

own-array:
	$(OWN_ARRAY_PYTHON) $(OWN_SCRIPTS)/array.py --gds $(OWN_ARRAY_GDS) --lef $(OWN_ARRAY_LEF) --lyt $(OWN_ARRAY_LYT) \
	  --pitch-x $(OWN_ARRAY_PITCH_X) --pitch-y $(OWN_ARRAY_PITCH_Y) --out $(OWN_OUT)/array --timeout $(OWN_TIMEOUT)
