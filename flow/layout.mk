# ==============================================================================
# layout.mk -- layout stages of both levels, floorplan to GDS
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

SLICE_FINAL_VIEWS := $(BUILD)/slice/final
SLICE_FINAL_LIBS  := $(foreach corner,SS TT FF,$(SLICE_FINAL_VIEWS)/cdpi_slice_$(corner).lib)

SLICE_PLACE_TARGET   := slice-place
SLICE_FINAL_TARGET   := slice-final
TOP_FINAL_TARGET     := top-final
LAYOUT_CHECK_TARGET  := check-floorplan
SLICE_PLACED_DEF     := $(SLICE_LAYOUT)/placed.def
SLICE_PLACED_NETLIST := $(SLICE_LAYOUT)/placed.v
SLICE_LIB            := $(SLICE_VIEWS)/cdpi_slice_SS.lib

LAYOUT_COMMON  := flow/kit.tcl flow/scan_chains.tcl
ROUTE_COMMON    = flow/kit.tcl flow/global_route.tcl flow/clock_tree.tcl flow/hold.tcl flow/stream_gds.py flow/picture.tcl $(PLACE_ROUTE_HOOKS)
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

# Hold margin at the fast corner, in ps. Routing cost the slice's input paths
# 11 ps against the estimates, and flat timing loses a few more inside the
# slice. At the top, 20 ps took 1,414 hold buffers where 10 took 658, and the
# extra cells overflowed the corridor at global routing.
SLICE_HOLD_MARGIN := 20
TOP_HOLD_MARGIN   := 10

# Hold margin at the fast corner on routed wires, in ps. Flat timing reads
# hold inside a block 4 to 6 ps worse than the block's own timing, and the
# routed slice of R09 missed hold at FF by 1.8 ps with no repair after
# routing. The top's input ports lost 10 ps between this repair and sign-off.
# A 30 ps margin at the top met 5,141 endpoints short of it and left the
# payload inputs 7.7 ps short in flat timing, so the payload inputs get 20 ps
# more. The same on rec_ready took the setup of the record merge's counter,
# which shares its input net, from +20.6 ps to +0.2 ps, and with none flat
# timing read its hold at -1.6 ps at FF, so rec_ready gets 10 ps more.
SLICE_ROUTED_HOLD_MARGIN := 10
TOP_ROUTED_HOLD_MARGIN   := 15
TOP_PORT_HOLD            := pl_* 20 rec_ready 10

SLICE_FINAL_ENV = $(SLICE_ENV) LAYOUT_FINAL_VIEWS=$(SLICE_FINAL_VIEWS) LAYOUT_HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
                  LAYOUT_ROUTED_HOLD_MARGIN=$(SLICE_ROUTED_HOLD_MARGIN)
TOP_FINAL_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
                  LAYOUT_ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
                  LAYOUT_PORT_HOLD='$(TOP_PORT_HOLD)' \
                  LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_SDC=constraints/top_func.sdc \
                  LAYOUT_BLOCK_VIEWS=$(SLICE_FINAL_VIEWS) LAYOUT_BLOCK_LIB=$(SLICE_FINAL_VIEWS)/cdpi_slice_SS.lib

KIT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fake(ram|regfile).*

.PHONY: slice-floorplan slice-place slice-final top-floorplan top-place top-final check-floorplan

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# The router's command comes from the tools include. A stage fails on its
# own error, and on a constraint that matched no object. The log is named
# after the script, or after the fourth argument where one script runs more
# than once.
define layout_stage
	@test -n "$(PLACE_ROUTE)" || { echo "PLACE_ROUTE is not set by the tools include"; exit 1; }
	@test -f "$(PLACE_ROUTE_HOOKS)" || { echo "PLACE_ROUTE_HOOKS is not set by the tools include"; exit 1; }
	@mkdir -p $(2)
	@echo "layout: $(1)$(if $(4), $(4))"
	@start=$$SECONDS; \
	$(3) LAYOUT_HOOKS=$(PLACE_ROUTE_HOOKS) $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(2)/$(or $(4),$(basename $(notdir $(1)))).log $(1) \
	  > /dev/null 2>&1 || { tail -20 $(2)/$(or $(4),$(basename $(notdir $(1)))).log; exit 1; }; \
	echo "layout: $(1)$(if $(4), $(4)) took $$((SECONDS - start)) s"
	@! grep -E "WARNING STA-[0-9]+\].* not found" $(2)/$(or $(4),$(basename $(notdir $(1)))).log
endef

# The memories have no layout and stay as empty cells. A hardened block's
# GDS goes ahead of the kit's, so its cells are not drawn twice.
define layout_stream
	@python3 flow/stream_gds.py --def $(1) --out $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(3),--lef $(lef)) $(foreach gds,$(4) $(KIT_GDS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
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
# Slice clock tree, routing and GDS
# ------------------------------------------------------------------------------

# Each corner's view is written in a session of its own. The slow session
# also fills the rows and writes the final database.
slice-final: $(SLICE_LAYOUT)/final.gds

$(STAMPS)/slice-final.sha: $(SLICE_PLACED_DEF) FORCE
	$(call stamp,$(SLICE_LAYOUT)/placed.odb constraints/slice_func.sdc constraints/views/slice_func.sdc \
	  $(SLICE_SCRIPTS) $(ROUTE_COMMON) flow/route_hold.tcl flow/slice/cts.tcl flow/slice/route.tcl \
	  flow/slice/finish.tcl,$(SLICE_HOLD_MARGIN) $(SLICE_ROUTED_HOLD_MARGIN))

$(SLICE_LAYOUT)/final.gds: $(STAMPS)/slice-final.sha
	$(call layout_stage,flow/slice/cts.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV))
	$(call layout_stage,flow/hold.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV))
	$(call layout_stage,flow/slice/route.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV))
	$(call layout_stage,flow/route_hold.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV))
	$(call layout_stage,flow/slice/finish.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV) LAYOUT_CORNER=SS,finish_SS)
	$(call layout_stage,flow/slice/finish.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV) LAYOUT_CORNER=TT,finish_TT)
	$(call layout_stage,flow/slice/finish.tcl,$(SLICE_LAYOUT),$(SLICE_FINAL_ENV) LAYOUT_CORNER=FF,finish_FF)
	$(call layout_stream,$(SLICE_LAYOUT)/final.def,$@)
	$(call layout_picture,$(SLICE_LAYOUT)/final.def,$(SLICE_LAYOUT)/routed.png,0.1)
	@head -2 $(SLICE_LAYOUT)/route_timing.rpt

$(SLICE_LAYOUT)/final.def $(SLICE_FINAL_VIEWS)/cdpi_slice.lef $(SLICE_FINAL_LIBS): $(SLICE_LAYOUT)/final.gds
	@test -f $@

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
# Top clock trees, routing and GDS
# ------------------------------------------------------------------------------

# From the tree on, the top is timed against the routed slice's views, and
# its GDS takes the slice's GDS in. The top's input ports need hold delay at
# the fast corner that the slow repair on routed wires takes back, so a fast
# session repairs hold once more on the routed top.
top-final: $(TOP_LAYOUT)/final.gds

$(STAMPS)/top-final.sha: $(TOP_LAYOUT)/placed.def $(SLICE_LAYOUT)/final.gds FORCE
	$(call stamp,$(TOP_LAYOUT)/placed.odb $(SLICE_FINAL_LIBS) $(SLICE_FINAL_VIEWS)/cdpi_slice.lef \
	  $(SLICE_LAYOUT)/final.gds constraints/top_func.sdc $(TOP_SCRIPTS) $(ROUTE_COMMON) \
	  flow/route_hold.tcl flow/top/cts.tcl flow/top/route.tcl flow/top/slew.tcl flow/top/finish.tcl,$(TOP_HOLD_MARGIN) $(TOP_ROUTED_HOLD_MARGIN) $(TOP_PORT_HOLD))

$(TOP_LAYOUT)/final.gds: $(STAMPS)/top-final.sha
	$(call layout_stage,flow/top/cts.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV))
	$(call layout_stage,flow/hold.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV))
	$(call layout_stage,flow/top/route.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV))
	$(call layout_stage,flow/route_hold.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV))
	$(call layout_stage,flow/top/slew.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV))
	$(call layout_stage,flow/top/finish.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV) LAYOUT_CORNER=SS,finish_SS)
	$(call layout_stage,flow/top/finish.tcl,$(TOP_LAYOUT),$(TOP_FINAL_ENV) LAYOUT_CORNER=FF,finish_FF)
	$(call layout_stream,$(TOP_LAYOUT)/final.def,$@,$(SLICE_FINAL_VIEWS)/cdpi_slice.lef,$(SLICE_LAYOUT)/final.gds)
	$(call layout_picture,$(TOP_LAYOUT)/final.def,$(TOP_LAYOUT)/routed.png,0.2,LAYOUT_BLOCK_LEF=$(SLICE_FINAL_VIEWS)/cdpi_slice.lef)
	python3 flow/feed_points.py --def $(TOP_LAYOUT)/final.def --out $(TOP_LAYOUT)/feed.toml
	@cmp -s $(TOP_LAYOUT)/feed.toml signoff/top_feed.toml || \
	  { echo "signoff/top_feed.toml does not match the grid: run python3 flow/feed_points.py --def $(TOP_LAYOUT)/final.def --out signoff/top_feed.toml"; exit 1; }
	@grep -E "^(worst slack|tns)" $(TOP_LAYOUT)/final_SS.rpt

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
