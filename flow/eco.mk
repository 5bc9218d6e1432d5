# ==============================================================================
# eco.mk -- the B0 stepping as changes on the routed slice
# ==============================================================================

# ECO 1 starts from the routed base slice, and ECO 2 from the routed ECO 1
# slice, so B0 holds both. Each takes the gate edits that turn the routed
# netlist before it into one equal to its synthesized RTL.
ECO_LIBERTY := $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
                 $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_*.lib*))))
ECO_MACROS  := fakeram7_128x64:rd_out fakeram_256x64:rd_out fakeregfile_128x64:rd_out
# ECO 1 compares neighbouring 27-bit fingerprints of block_print, which
# random patterns give equal far too rarely to tell a correct edit from a
# wrong one, so the patterns repeat at that width.
ECO_REPEAT  := 27
# ECO 2 adds up to eight dropped candidates to the 32-bit candidate counter,
# whose carry into its top bits random patterns never give, so its patterns
# hold runs of ones and zeros from bit 0 of each bus as well.
# Its stall of a full candidate queue, which the new mode bit lifts, is
# merged into other logic by the synthesis, so no net of the changed
# netlist carries it and base nets are mended in place as well.
# Logic levels stand in for delay when base nets are reused: adders count
# two, and rst_n, which reaches its tree's leaves some 560 ps after a
# register's output (0.52 of the period outside the slice and about 170 ps
# of tree, less about 80 ps of clock to output), starts at level 18 at
# about 30 ps a level.
ECO_OPTIONS_b0 := --carry-runs --rectify --slow-levels --input-level rst_n=18
ECO_SCRIPTS := flow/eco_netlist.py flow/slice/eco.tcl $(SLICE_SCRIPTS) $(PLACE_ROUTE_HOOKS)

.PHONY: slice-eco1 slice-b0

slice-eco1: $(BUILD)/slice-eco1/layout/final.gds
slice-b0: $(BUILD)/slice-b0/layout/final.gds

# The derivation orders its choices by name and price. Its hash seed is
# pinned as well, so that no order of a set can change an edit from one run
# to the next.
# stepping, start layout folder
define eco_slice
$(BUILD)/slice-$(1)/layout/edits.tcl: $(BUILD)/slice-$(1)/synth/synth.v $(BUILD)/$(2)/layout/final.gds flow/eco_netlist.py
	@mkdir -p $$(@D)
	PYTHONHASHSEED=0 python3 flow/eco_netlist.py --base $(BUILD)/$(2)/layout/final.v --changed $$< \
	  $$(foreach lib,$$(ECO_LIBERTY),--liberty $$(lib)) $$(foreach macro,$$(ECO_MACROS),--macro $$(macro)) \
	  $$(foreach width,$$(ECO_REPEAT),--repeat-period $$(width)) --jobs $(LAYOUT_THREADS) $$(ECO_OPTIONS_$(1)) \
	  --prefix $(1) --out $$@ > $$(@D)/edits.log 2>&1 || { tail -20 $$(@D)/edits.log; exit 1; }
	@tail -1 $$(@D)/edits.log

$(STAMPS)/slice-$(1)-layout.sha: $(BUILD)/slice-$(1)/layout/edits.tcl FORCE
	$$(call stamp,$(BUILD)/slice-$(1)/layout/edits.tcl $(BUILD)/$(2)/layout/final.odb constraints/slice_func.sdc \
	  constraints/views/slice_func.sdc $(ECO_SCRIPTS) flow/slice/finish.tcl)

$(BUILD)/slice-$(1)/layout/final.gds: $(STAMPS)/slice-$(1)-layout.sha
	$$(call layout_stage,flow/slice/eco.tcl,$(BUILD)/slice-$(1)/layout,$$(SLICE_ENV) \
	  LAYOUT_DIR=$(BUILD)/slice-$(1)/layout LAYOUT_START=$(BUILD)/$(2)/layout/final.odb \
	  LAYOUT_EDITS=$(BUILD)/slice-$(1)/layout/edits.tcl)
	$$(call layout_stage,flow/slice/finish.tcl,$(BUILD)/slice-$(1)/layout,$$(SLICE_FINAL_ENV) \
	  LAYOUT_DIR=$(BUILD)/slice-$(1)/layout LAYOUT_FINAL_VIEWS=$(BUILD)/slice-$(1)/final LAYOUT_CORNER=SS,finish_SS)
	$$(call layout_stage,flow/slice/finish.tcl,$(BUILD)/slice-$(1)/layout,$$(SLICE_FINAL_ENV) \
	  LAYOUT_DIR=$(BUILD)/slice-$(1)/layout LAYOUT_FINAL_VIEWS=$(BUILD)/slice-$(1)/final LAYOUT_CORNER=TT,finish_TT)
	$$(call layout_stage,flow/slice/finish.tcl,$(BUILD)/slice-$(1)/layout,$$(SLICE_FINAL_ENV) \
	  LAYOUT_DIR=$(BUILD)/slice-$(1)/layout LAYOUT_FINAL_VIEWS=$(BUILD)/slice-$(1)/final LAYOUT_CORNER=FF,finish_FF)
	$$(call layout_stream,$(BUILD)/slice-$(1)/layout/final.def,$$@)
	@head -2 $(BUILD)/slice-$(1)/layout/final_SS.rpt
endef

$(eval $(call eco_slice,eco1,slice))
$(eval $(call eco_slice,b0,slice-eco1))

# ------------------------------------------------------------------------------
# Top of the B0 stepping
# ------------------------------------------------------------------------------

# Both changes lie inside the slice, so the top keeps its routed base
# database and netlist. It is filled, extracted and timed again against the
# B0 slice's views, and streamed with the B0 slice's GDS.
TOP_B0_LAYOUT := $(BUILD)/top-b0/layout
SLICE_B0_VIEWS := $(BUILD)/slice-b0/final
TOP_B0_ENV = $(TOP_FINAL_ENV) LAYOUT_DIR=$(TOP_B0_LAYOUT) LAYOUT_BLOCK_VIEWS=$(SLICE_B0_VIEWS) \
             LAYOUT_BLOCK_LIB=$(SLICE_B0_VIEWS)/cdpi_slice_SS.lib

.PHONY: top-b0

top-b0: $(TOP_B0_LAYOUT)/final.gds

$(STAMPS)/top-b0-layout.sha: $(TOP_LAYOUT)/final.gds $(BUILD)/slice-b0/layout/final.gds FORCE
	$(call stamp,$(TOP_LAYOUT)/mended.odb $(foreach corner,SS TT FF,$(SLICE_B0_VIEWS)/cdpi_slice_$(corner).lib) \
	  $(SLICE_B0_VIEWS)/cdpi_slice.lef $(BUILD)/slice-b0/layout/final.gds constraints/top_func.sdc \
	  flow/kit.tcl flow/top/settings.tcl flow/top/finish.tcl flow/stream_gds.py)

$(TOP_B0_LAYOUT)/final.gds: $(STAMPS)/top-b0-layout.sha
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/mended.odb $(TOP_B0_LAYOUT)/mended.odb
	$(call layout_stage,flow/top/finish.tcl,$(TOP_B0_LAYOUT),$(TOP_B0_ENV) LAYOUT_CORNER=SS,finish_SS)
	$(call layout_stage,flow/top/finish.tcl,$(TOP_B0_LAYOUT),$(TOP_B0_ENV) LAYOUT_CORNER=FF,finish_FF)
	$(call layout_stream,$(TOP_B0_LAYOUT)/final.def,$@,$(SLICE_B0_VIEWS)/cdpi_slice.lef,$(BUILD)/slice-b0/layout/final.gds)
	@cmp -s $(TOP_B0_LAYOUT)/final.v $(TOP_LAYOUT)/final.v || { echo "the B0 top's netlist differs from the base top's"; exit 1; }
	@cmp -s $(TOP_B0_LAYOUT)/final.def $(TOP_LAYOUT)/final.def || { echo "the B0 top's layout differs from the base top's"; exit 1; }
	@echo "the B0 top's own netlist and layout are the base top's: no cell added, moved or resized"
	@grep -E "^(worst slack|tns)" $(TOP_B0_LAYOUT)/final_SS.rpt $(TOP_B0_LAYOUT)/final_FF.rpt

# ------------------------------------------------------------------------------
# Picture of the changes
# ------------------------------------------------------------------------------

# The B0 slice with the cells of ECO 1 (red) and of ECO 2 (blue) marked
# over the memories. doc/images/slice_b0_changes.png is made by this target.
.PHONY: slice-b0-map

slice-b0-map: $(BUILD)/slice-b0/layout/changes.png

$(BUILD)/slice-b0/layout/changes.png: $(BUILD)/slice-b0/layout/final.gds flow/eco_map.py
	python3 flow/eco_map.py --def $(BUILD)/slice-b0/layout/final.def --prefix eco1_ --prefix b0_ \
	  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --out $@
