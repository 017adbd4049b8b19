# ============================================================================
# stage.mk: stage runner and input stamps of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call stage_run,LEVEL,STAGE,COMMAND): log, run time and peak memory of one
# stage of the tile or the top. Each level sets its build folder in
# LEVEL_build, the logs' folder as seen from where its stages run in
# LEVEL_logs, and what precedes the command, given the stage, in LEVEL_start.
define stage_run
	@mkdir -p $($(1)_build)/logs
	@echo "$(1): $(2)"
	@$(call $(1)_start,$(2)) /usr/bin/time -f '$(2) %e s %M kB' -o $($(1)_logs)/$(2).time \
	    $(3) > $($(1)_logs)/$(2).log 2>&1 \
	    || { tail -n 30 $($(1)_logs)/$(2).log; echo "$(1): $(2) failed, see $($(1)_build)/logs/$(2).log"; exit 1; }
	@cat $($(1)_build)/logs/$(2).time
endef

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs or its settings change, not
# their dates. Its .hash file holds their checksums and is rewritten only
# when they differ, and the stage's output depends on that file alone. Only
# the inputs in the level's own build folder are prerequisites, so the top
# never rebuilds the tile, whose own flow may be running at the same time.
# $(call stage_stamp,LEVEL,STAGE,FILES,VALUES)
define stage_stamp
$($(1)_build)/$(2).hash: $(1)-always $(filter $($(1)_build)/%,$(3))
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: tile-always top-always
tile-always top-always:
