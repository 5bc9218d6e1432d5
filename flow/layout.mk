# ==============================================================================
# layout.mk -- floorplan, scan and global placement of both levels
# ==============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4
OPENROAD       ?= openroad

SLICE_NETLIST  ?= $(BUILD)/slice/synth/synth.v
TOP_NETLIST    ?= $(BUILD)/top/synth/synth.v
SLICE_LAYOUT   := $(BUILD)/slice/layout
TOP_LAYOUT     := $(BUILD)/top/layout
SLICE_VIEWS    := $(BUILD)/slice/views
SLICE_LIBS     := $(foreach corner,SS TT FF,$(SLICE_VIEWS)/cdpi_slice_$(corner).lib)

SLICE_PLACE_TARGET   := slice-place
LAYOUT_CHECK_TARGET  := check-floorplan
SLICE_PLACED_DEF     := $(SLICE_LAYOUT)/placed.def
SLICE_PLACED_NETLIST := $(SLICE_LAYOUT)/placed.v
SLICE_LIB            := $(SLICE_VIEWS)/cdpi_slice_SS.lib

LAYOUT_COMMON  := flow/kit.tcl flow/scan_chains.tcl
SLICE_SCRIPTS  := $(LAYOUT_COMMON) flow/slice/settings.tcl
TOP_SCRIPTS    := $(LAYOUT_COMMON) flow/top/settings.tcl

SLICE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
            LAYOUT_DIR=$(SLICE_LAYOUT) LAYOUT_NETLIST=$(SLICE_NETLIST) \
            LAYOUT_SDC=constraints/slice_func.sdc LAYOUT_VIEWS=$(SLICE_VIEWS) \
            LAYOUT_VIEW_SDC=constraints/views/slice_func.sdc
TOP_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
            LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_NETLIST=$(TOP_NETLIST) \
            LAYOUT_SDC=constraints/top_func.sdc \
            LAYOUT_BLOCK_LEF=$(SLICE_VIEWS)/cdpi_slice.lef LAYOUT_BLOCK_LIB=$(SLICE_VIEWS)/cdpi_slice_SS.lib

.PHONY: slice-floorplan slice-place top-floorplan top-place check-floorplan

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# The router's command comes from the tools include. A stage fails on its
# own error, and on a constraint that matched no object. The log is named
# after the script, or after the fourth argument where one script runs more
# than once.
define layout_stage
	@test -n "$(PLACE_ROUTE)" || { echo "PLACE_ROUTE is not set by the tools include"; exit 1; }
	@mkdir -p $(2)
	@echo "layout: $(1)$(if $(4), $(4))"
	@start=$$SECONDS; \
	$(3) $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2)/$(or $(4),$(basename $(notdir $(1)))).log $(1) \
	  > /dev/null 2>&1 || { tail -20 $(2)/$(or $(4),$(basename $(notdir $(1)))).log; exit 1; }; \
	echo "layout: $(1)$(if $(4), $(4)) took $$((SECONDS - start)) s"
	@! grep -E "WARNING STA-[0-9]+\].* not found" $(2)/$(or $(4),$(basename $(notdir $(1)))).log
endef

define layout_picture
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(1) LAYOUT_IMAGE=$(2) \
	  LAYOUT_RESOLUTION=$(3) $(4) $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@echo "layout: picture $(2)"
endef

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

slice-floorplan: $(SLICE_LAYOUT)/scan.odb
slice-place: $(SLICE_PLACED_DEF)

$(STAMPS)/slice-floorplan.sha: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SCRIPTS) flow/slice/floorplan.tcl flow/slice/scan.tcl)

$(SLICE_LAYOUT)/scan.odb: $(STAMPS)/slice-floorplan.sha
	$(call layout_stage,flow/slice/floorplan.tcl,$(SLICE_LAYOUT),$(SLICE_ENV))
	$(call layout_stage,flow/slice/scan.tcl,$(SLICE_LAYOUT),$(SLICE_ENV))

$(STAMPS)/slice-place.sha: $(SLICE_LAYOUT)/scan.odb FORCE
	$(call stamp,$(SLICE_LAYOUT)/scan.odb constraints/slice_func.sdc constraints/views/slice_func.sdc \
	  $(SLICE_SCRIPTS) flow/slice/stitch.tcl flow/slice/place.tcl flow/slice/views.tcl flow/picture.tcl)

$(SLICE_PLACED_DEF): $(STAMPS)/slice-place.sha
	$(call layout_stage,flow/slice/stitch.tcl,$(SLICE_LAYOUT),$(SLICE_ENV))
	$(call layout_stage,flow/slice/place.tcl,$(SLICE_LAYOUT),$(SLICE_ENV))
	$(call layout_stage,flow/slice/views.tcl,$(SLICE_LAYOUT),$(SLICE_ENV) LAYOUT_CORNER=SS,views_SS)
	$(call layout_stage,flow/slice/views.tcl,$(SLICE_LAYOUT),$(SLICE_ENV) LAYOUT_CORNER=TT,views_TT)
	$(call layout_stage,flow/slice/views.tcl,$(SLICE_LAYOUT),$(SLICE_ENV) LAYOUT_CORNER=FF,views_FF)
	$(call layout_picture,$@,$(SLICE_LAYOUT)/placed.png,0.1)
	@head -2 $(SLICE_LAYOUT)/place_timing.rpt

$(SLICE_PLACED_NETLIST) $(SLICE_VIEWS)/cdpi_slice.lef $(SLICE_LIBS): $(SLICE_PLACED_DEF)
	@test -f $@

# The top is synthesized against the placed slice, so its netlist waits for
# the slow view.
$(STAMPS)/synth-top.sha: $(SLICE_LIB)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

top-floorplan: $(TOP_LAYOUT)/scan.odb
top-place: $(TOP_LAYOUT)/placed.def

$(STAMPS)/top-floorplan.sha: $(TOP_NETLIST) $(SLICE_VIEWS)/cdpi_slice.lef FORCE
	$(call stamp,$(TOP_NETLIST) $(SLICE_VIEWS)/cdpi_slice.lef $(TOP_SCRIPTS) \
	  flow/top/floorplan.tcl flow/top/scan.tcl)

$(TOP_LAYOUT)/scan.odb: $(STAMPS)/top-floorplan.sha
	$(call layout_stage,flow/top/floorplan.tcl,$(TOP_LAYOUT),$(TOP_ENV))
	$(call layout_stage,flow/top/scan.tcl,$(TOP_LAYOUT),$(TOP_ENV))

$(STAMPS)/top-place.sha: $(TOP_LAYOUT)/scan.odb $(SLICE_VIEWS)/cdpi_slice_SS.lib FORCE
	$(call stamp,$(TOP_LAYOUT)/scan.odb $(SLICE_VIEWS)/cdpi_slice_SS.lib constraints/top_func.sdc \
	  $(TOP_SCRIPTS) flow/top/corridor.tcl flow/top/stitch.tcl flow/top/place.tcl flow/picture.tcl)

$(TOP_LAYOUT)/placed.def: $(STAMPS)/top-place.sha
	$(call layout_stage,flow/top/stitch.tcl,$(TOP_LAYOUT),$(TOP_ENV))
	$(call layout_stage,flow/top/place.tcl,$(TOP_LAYOUT),$(TOP_ENV))
	$(call layout_picture,$@,$(TOP_LAYOUT)/placed.png,0.2,LAYOUT_BLOCK_LEF=$(SLICE_VIEWS)/cdpi_slice.lef)
	@head -2 $(TOP_LAYOUT)/place_timing.rpt

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/check/floorplan.pass

$(STAMPS)/check-floorplan.sha: $(SLICE_PLACED_DEF) $(TOP_LAYOUT)/placed.def FORCE
	$(call stamp,$(SLICE_PLACED_DEF) $(TOP_LAYOUT)/placed.def flow/check_floorplan.py \
	  flow/slice/settings.tcl flow/top/settings.tcl)

$(BUILD)/check/floorplan.pass: $(STAMPS)/check-floorplan.sha
	@mkdir -p $(@D)
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) \
	  --slice $(SLICE_PLACED_DEF) --top $(TOP_LAYOUT)/placed.def --block-lef $(SLICE_VIEWS)/cdpi_slice.lef
	@touch $@
