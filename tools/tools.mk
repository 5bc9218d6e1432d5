# ==============================================================================
# tools.mk -- synthesis, simulation and equivalence commands
# ==============================================================================

SYNTHESIS   ?= gatesyn
PLACE_ROUTE ?= laypnr
PLACE_ROUTE_HOOKS ?= tools/layout_hooks.tcl
SIMULATOR   ?= poppy
EQUIVALENCE ?= python3 tools/equivalence.py

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/slice/synth/synth.v: $(STAMPS)/synth-slice.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl level=slice out=$(@D) lanes=$(LANES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/vt.txt

$(BUILD)/top/synth/synth.v: $(STAMPS)/synth-top.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl level=top out=$(@D) slice_lib=$(SLICE_LIB) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/vt.txt

# The later stepping's slices, from their patched copies of the RTL
define synth_stepping
$(BUILD)/slice-$(1)/synth/synth.v: $(BUILD)/$(1)/rtl.applied tools/synth.tcl constraints/slice_func.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(SYNTHESIS) tools/synth.tcl level=slice out=$$(@D) lanes=$$(LANES) rtl=$(BUILD)/$(1)/rtl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
endef

$(eval $(call synth_stepping,eco1))
$(eval $(call synth_stepping,b0))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# works in the real build folder with its inputs one level below.
$(BUILD)/slice/eq/synth.pass: $(BUILD)/slice/synth/synth.v
	$(EQUIVALENCE) --level slice --lanes $(LANES) --netlist $< --stages $(<D)/stages --work $(@D)/synth
	@touch $@

$(BUILD)/top/eq/synth.pass: $(BUILD)/top/synth/synth.v
	$(EQUIVALENCE) --level top --netlist $< --stages $(<D)/stages --work $(@D)/synth
	@touch $@

$(BUILD)/slice/eq/placed.pass: $(SLICE_PLACED_NETLIST) $(BUILD)/slice/synth/synth.v
	$(EQUIVALENCE) --level slice --lanes $(LANES) --netlist $< --stages $(BUILD)/slice/synth/stages --work $(@D)/placed
	@touch $@

# The routed netlist of a later stepping against its patched RTL
define eq_stepping
$(BUILD)/slice-$(1)/eq/final.pass: $(BUILD)/slice-$(1)/layout/final.gds
	$$(EQUIVALENCE) --level slice --lanes $$(LANES) --rtl $(BUILD)/$(1)/rtl --netlist $(BUILD)/slice-$(1)/layout/final.v \
	  --stages $(BUILD)/slice-$(1)/synth/stages --work $$(@D)/final
	@touch $$@
endef

$(eval $(call eq_stepping,eco1))
$(eval $(call eq_stepping,b0))

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# Every bench run again, with x and z kept, so that an unknown that two-state
# simulation hides fails the run.
$(BUILD)/bench/four_state.pass: $(STAMPS)/bench.sha
	@mkdir -p $(@D)/four_state
	@printf '%s\n' $(RTL) $(MODELS) $(BENCH_FILES) > $(@D)/four_state/files.f
	@failed=0; \
	while read -r run; do \
	  log=$(@D)/four_state/run.$$(echo $$run | tr -c 'A-Za-z0-9=\n' _).log; \
	  $(SIMULATOR) sim -f $(@D)/four_state/files.f --top $(BENCH_TOP) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done < <($(BENCH_RUNS)); \
	exit $$failed
	@touch $@

# ------------------------------------------------------------------------------
# Simulation of the project's own checks
# ------------------------------------------------------------------------------

# file list, top module, threads
simulation_command         = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(3)
SIMULATION_NETLIST_OPTIONS = -nospecify
