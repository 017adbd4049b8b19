# ============================================================================
# own.mk: the project's own sign-off checks
# ============================================================================

PYTHON      ?= python3
OWN_SCRIPTS := signoff/own
OWN_BUILD   ?= build/own_checks
OWN_THREADS ?= 2
OWN_TIMEOUT ?= 3600

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final views by default, each level as sign-off writes it. OWN_VIEWS =
# placed takes the placed databases instead, with netlists and estimated
# parasitics written by own-placed-views, and times slack with ideal clocks,
# since no tree is built yet. A missing input fails the check.

OWN_VIEWS ?= final

ifeq ($(OWN_VIEWS),placed)
OWN_TILE_NETLIST ?= $(OWN_BUILD)/placed/tfu_lane.v
OWN_TOP_NETLIST  ?= $(OWN_BUILD)/placed/matsu_tfu.v
OWN_TILE_SPEF    ?= $(OWN_BUILD)/placed/tfu_lane.spef
OWN_TOP_SPEF     ?= $(OWN_BUILD)/placed/matsu_tfu.spef
OWN_TILE_ODB     ?= build/tfu_lane/6_place.odb
OWN_TOP_ODB      ?= build/matsu_tfu/6_place.odb
OWN_CLOCKS       ?= ideal
endif

# {CORNER} stands for SS, TT or FF, and {corner} for ss, tt or ff
OWN_TILE_NETLIST ?= build/signoff/tfu_lane/layout/final.v
OWN_TOP_NETLIST  ?= build/signoff/matsu_tfu/layout/final.v
OWN_TILE_SPEF    ?= build/signoff/tfu_lane/parasitics/{CORNER}.spef
OWN_TOP_SPEF     ?= build/signoff/matsu_tfu/parasitics/{CORNER}.spef
OWN_TILE_LIB     ?= build/tfu_lane/tfu_lane_{corner}.lib
OWN_TOP_LIB      ?= build/matsu_tfu/matsu_tfu_{corner}.lib
OWN_TILE_ODB     ?= build/tfu_lane/final.odb
OWN_TILE_START   ?= build/tfu_lane/6_place.odb
OWN_TOP_ODB      ?= build/matsu_tfu/final.odb
OWN_CLOCKS       ?= propagated
OWN_TILE_SDC     ?= constraints/tfu_lane.sdc
OWN_TOP_SDC      ?= constraints/matsu_tfu.sdc
OWN_RTL          ?= $(sort $(wildcard rtl/*.sv))
OWN_ICG_MODEL    ?= tb/cells/ICGx1_ASAP7_75t_L.sv
OWN_TARGETS      ?= flow/scripts/check_targets.py

OWN_OUT = $(OWN_BUILD)/$(OWN_VIEWS)

OWN_TIMING_ARGS = --tile-netlist $(OWN_TILE_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
                  --tile-spef '$(OWN_TILE_SPEF)' --top-spef '$(OWN_TOP_SPEF)' --tile-lib '$(OWN_TILE_LIB)' \
                  --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The longest first, so that OWN_PARALLEL at once end close together
OWN_CHECKS = flat-timing clock-tree power-corners scan-shift liberty-views ir-spread array slvt-share \
             outline x-after-reset spares

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS)) own-placed-views own-clock-tree-probe own-flat-timing-probe

# Every check runs, OWN_PARALLEL of them at once, each with its output in
# one piece, and the target fails if any of them failed
OWN_PARALLEL ?= 1

own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(OWN_PARALLEL) --output-sync=target \
	  $(addprefix own-,$(OWN_CHECKS))

own-slvt-share:
	$(PYTHON) $(OWN_SCRIPTS)/slvt_share.py --tile-netlist $(OWN_TILE_NETLIST) --top-netlist $(OWN_TOP_NETLIST)

own-outline:
	$(PYTHON) $(OWN_SCRIPTS)/outline.py --tile-odb $(OWN_TILE_ODB) --top-odb $(OWN_TOP_ODB) \
	  --tile-start-odb $(OWN_TILE_START) --targets $(OWN_TARGETS) --out $(OWN_OUT)/outline

own-spares:
	$(PYTHON) $(OWN_SCRIPTS)/spares.py --tile-odb $(OWN_TILE_ODB) --top-odb $(OWN_TOP_ODB) \
	  --out $(OWN_OUT)/spares --timeout $(OWN_TIMEOUT)

# The check's failure cases: one copy of each database without a spare
# cluster, one with a spare gate's input cut from its tie. The target fails
# unless the check fails on both, each for its own fault.
OWN_SPARES_PROBE_LEVELS ?= tfu_lane

.PHONY: own-spares-probe
own-spares-probe:
	$(PYTHON) $(OWN_SCRIPTS)/spares.py --tile-odb $(OWN_TILE_ODB) --top-odb $(OWN_TOP_ODB) --probe \
	  --levels $(OWN_SPARES_PROBE_LEVELS) --out $(OWN_OUT)/spares --timeout $(OWN_TIMEOUT)

own-x-after-reset:
	$(PYTHON) $(OWN_SCRIPTS)/x_after_reset.py --rtl $(OWN_RTL) --icg-model $(OWN_ICG_MODEL) \
	  --out $(OWN_BUILD)/x_after_reset --timeout $(OWN_TIMEOUT)

own-scan-shift:
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --tile-netlist $(OWN_TILE_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
	  --icg-model $(OWN_ICG_MODEL) --out $(OWN_OUT)/scan_shift --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT)

own-clock-tree:
	$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py $(OWN_TIMING_ARGS) --tile-sdc $(OWN_TILE_SDC) --top-sdc $(OWN_TOP_SDC) \
	  --early-lib '$(OWN_TOP_LIB:.lib=_early.lib)' --late-lib '$(OWN_TOP_LIB:.lib=_late.lib)' --out $(OWN_OUT)/clock_tree $(OWN_PROBE_ARGS)

# OWN_JOBS sta sessions run at once, each with OWN_THREADS threads
own-flat-timing:
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py $(OWN_TIMING_ARGS) --sdc $(OWN_TOP_SDC) --clocks $(OWN_CLOCKS) \
	  --jobs $(or $(OWN_JOBS),1) --out $(OWN_OUT)/flat_timing $(OWN_PROBE_ARGS)

# The failure cases of the two checks above: the first tile's parasitics
# read a second time in the flat sessions. Each target fails unless its
# check does.
own-clock-tree-probe own-flat-timing-probe: own-%-probe:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$* OWN_BUILD=$(OWN_BUILD)/probe \
	    OWN_PROBE_ARGS=--probe=double_read; then \
	  echo "$*: passed with a tile's parasitics read twice"; exit 1; \
	else echo "$*: failed with a tile's parasitics read twice, as it must"; fi

own-liberty-views:
	$(PYTHON) $(OWN_SCRIPTS)/liberty_views.py --tile-netlist $(OWN_TILE_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
	  --tile-spef '$(OWN_TILE_SPEF)' --top-spef '$(OWN_TOP_SPEF)' \
	  --early-lib '$(OWN_TOP_LIB:.lib=_early.lib)' --late-lib '$(OWN_TOP_LIB:.lib=_late.lib)' \
	  --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --out $(OWN_OUT)/liberty_views

# ----------------------------------------------------------------------------
# Placed views
# ----------------------------------------------------------------------------

# OWN_PLACED_STAGE = 7_cts writes the views after the clock tree instead,
# for the power of clock gating and tree changes.
OWN_PLACED_STAGE ?= 6_place

own-placed-views:
	@mkdir -p $(OWN_BUILD)/placed
	OWN_LEVEL=tfu_lane OWN_ODB=build/tfu_lane/$(OWN_PLACED_STAGE).odb OWN_OUT=$(OWN_BUILD)/placed OWN_THREADS=$(OWN_THREADS) \
	  timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit $(OWN_SCRIPTS)/placed_views.tcl \
	  > $(OWN_BUILD)/placed/tfu_lane.log 2>&1 || { tail -20 $(OWN_BUILD)/placed/tfu_lane.log; exit 1; }
	OWN_LEVEL=matsu_tfu OWN_ODB=build/matsu_tfu/$(OWN_PLACED_STAGE).odb OWN_OUT=$(OWN_BUILD)/placed OWN_THREADS=$(OWN_THREADS) \
	  OWN_TILE_LIB=build/tfu_lane/tfu_lane_ss.lib \
	  timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit $(OWN_SCRIPTS)/placed_views.tcl \
	  > $(OWN_BUILD)/placed/matsu_tfu.log 2>&1 || { tail -20 $(OWN_BUILD)/placed/matsu_tfu.log; exit 1; }

include $(OWN_SCRIPTS)/ir.mk
include $(OWN_SCRIPTS)/array.mk
include $(OWN_SCRIPTS)/power.mk
