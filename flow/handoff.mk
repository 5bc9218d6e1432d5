# ==============================================================================
# handoff.mk -- hand-off views of both levels at each stepping
# ==============================================================================

HANDOFF           := $(BUILD)/handoff
HANDOFF_STEPPINGS ?= base
HANDOFF_LEVELS    := slice top
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_SOURCE     = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# The chip joins the engine's supply on the top's M9 straps, and the top joins
# each slice's on the slice's M6 straps.
HANDOFF_SUPPLY_LAYER_slice := M6
HANDOFF_SUPPLY_LAYER_top   := M9

# Layouts of the base stepping stand in build/LEVEL, those of a later stepping
# in build/LEVEL-STEPPING.
handoff_build = $(BUILD)/$(1)$(if $(filter-out base,$(2)),-$(2))

.PHONY: handoff

handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)-$(stepping)/MANIFEST))

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

# The slice writes its views in its own finish sessions. The top's finish
# sessions time the sign-off constraints at SS and FF, so its typical session
# and its views, one session a corner from the constraints without port
# drivers, follow here on the final database. A change to them does not
# reroute the top.
top_views_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_DIR=$(call handoff_build,top,$(1))/layout LAYOUT_FINAL_VIEWS=$(call handoff_build,top,$(1))/final \
  LAYOUT_BLOCK_VIEWS=$(call handoff_build,slice,$(1))/final \
  LAYOUT_SDC=constraints/top_func.sdc LAYOUT_VIEW_SDC=constraints/views/top_func.sdc LAYOUT_CORNER=$(2)

define top_views
$(STAMPS)/top-views-$(1).sha: $(call handoff_build,top,$(1))/layout/final.gds FORCE
	$$(call stamp,$(call handoff_build,top,$(1))/layout/final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_build,slice,$(1))/final/cdpi_slice_$(corner).lib) \
	  constraints/top_func.sdc constraints/views/top_func.sdc flow/kit.tcl flow/top/settings.tcl flow/top/finish.tcl \
	  flow/top/views.tcl)

$(call handoff_build,top,$(1))/final/cdpi_top_SS.lib: $(STAMPS)/top-views-$(1).sha
	$$(call layout_stage,flow/top/finish.tcl,$(call handoff_build,top,$(1))/layout,$$(call top_views_env,$(1),TT),finish_TT)
	$$(call layout_stage,flow/top/views.tcl,$(call handoff_build,top,$(1))/layout,$$(call top_views_env,$(1),SS),views_SS)
	$$(call layout_stage,flow/top/views.tcl,$(call handoff_build,top,$(1))/layout,$$(call top_views_env,$(1),TT),views_TT)
	$$(call layout_stage,flow/top/views.tcl,$(call handoff_build,top,$(1))/layout,$$(call top_views_env,$(1),FF),views_FF)

$(call handoff_build,top,$(1))/final/cdpi_top.lef $(call handoff_build,top,$(1))/layout/final_TT.spef \
$(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),$(call handoff_build,top,$(1))/final/cdpi_top_$(corner).lib): \
  $(call handoff_build,top,$(1))/final/cdpi_top_SS.lib
	@test -f $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call top_views,$(stepping))))

# ------------------------------------------------------------------------------
# Constraints of one level, mode and corner
# ------------------------------------------------------------------------------

# Each file is written in a session of its own corner, because the port
# budgets count from a register that sign-off picks again at every corner. A
# second session reads the file back, and the file is kept only when it gives
# the worst slacks of the project's own constraints there.
handoff_sdc_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_DIR=$(call handoff_build,$(1),$(2))/layout LAYOUT_CORNER=$(3) \
  $(if $(filter top,$(1)),LAYOUT_BLOCK_VIEWS=$(call handoff_build,slice,$(2))/final)

define handoff_constraints
$(HANDOFF)/sdc/$(1)-$(2)/cdpi_$(1)_$(3)_$(4).sdc: $(call handoff_build,$(1),$(2))/layout/final.gds \
  $(call handoff_build,$(1),$(2))/final/cdpi_$(1)_SS.lib constraints/$(1)_$(3).sdc flow/write_constraints.tcl
	@rm -f $$@ $$@.new
	$$(call layout_stage,flow/write_constraints.tcl,$$(@D),$$(call handoff_sdc_env,$(1),$(2),$(4)) \
	  LAYOUT_SDC=constraints/$(1)_$(3).sdc LAYOUT_SDC_OUT=$$@.new LAYOUT_SLACK_OUT=$$(basename $$@).own,$(3)_$(4))
	$$(call layout_stage,flow/write_constraints.tcl,$$(@D),$$(call handoff_sdc_env,$(1),$(2),$(4)) \
	  LAYOUT_SDC=$$@.new LAYOUT_SLACK_OUT=$$(basename $$@).written LAYOUT_SLACK_REFERENCE=$$(basename $$@).own,$(3)_$(4)_read)
	@echo "constraints: $$(@F) $$$$(cat $$(basename $$@).written)"
	@mv $$@.new $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(level),$(stepping),$(mode),$(corner)))))))

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

# Every view is copied under the cell's name. The list is written only when
# every view is present, readable and agrees with the netlist's ports.
handoff_constraint_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/sdc/$(1)-$(2)/cdpi_$(1)_$(mode)_$(corner).sdc))

define handoff_level
$(HANDOFF)/$(1)-$(2)/MANIFEST: $(call handoff_build,$(1),$(2))/layout/final.gds \
  $(call handoff_build,$(1),$(2))/final/cdpi_$(1)_SS.lib $(call handoff_constraint_files,$(1),$(2)) flow/check_handoff.py
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(call handoff_build,$(1),$(2))/layout/final.gds $$(@D)/cdpi_$(1).gds
	cp $(call handoff_build,$(1),$(2))/layout/final.v $$(@D)/cdpi_$(1).v
	cp $(call handoff_build,$(1),$(2))/final/cdpi_$(1).lef $$(@D)/cdpi_$(1).lef
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_build,$(1),$(2))/final/cdpi_$(1)_$$$${corner}.lib $$(@D)/cdpi_$(1)_$$$${corner}.lib || exit 1; \
	  cp $(call handoff_build,$(1),$(2))/layout/final_$$$${corner}.spef $$(@D)/cdpi_$(1)_$$$${corner}.spef || exit 1; \
	done
	cp $(call handoff_constraint_files,$(1),$(2)) $$(@D)/
	python3 flow/check_handoff.py --dir $$(@D) --cell cdpi_$(1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) --source $$(HANDOFF_SOURCE) --manifest $$@
endef

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(stepping)))))
