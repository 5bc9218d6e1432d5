# ==============================================================================
# Makefile -- build, check and sign-off of the engine
# ==============================================================================

SHELL      := /bin/bash
BUILD      ?= build
STAMPS     := $(BUILD)/stamps
LANES      ?= 5
PERIOD_NS  := 0.909
export FLOW_HOME ?= /opt/orfs/flow

RTL_DIR     ?= rtl
RTL         := $(RTL_DIR)/cdpi_pkg.sv $(filter-out $(RTL_DIR)/cdpi_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MODELS      := $(sort $(wildcard tb/models/*.sv))

# The bench and its runs. BENCH_ONLY runs one set of plusargs instead of the
# design file's list.
BENCH_DIR    ?= tb
BENCH_DESIGN ?= design.json
BENCH_ONLY   ?=
BENCH_JOBS   ?= 4
BENCH_TOP    := cdpi_tb
BENCH_FILES  := $(sort $(wildcard $(BENCH_DIR)/*.sv))
BENCH_RUNS   := $(if $(BENCH_ONLY),echo '$(BENCH_ONLY)',python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout include names its own targets and files. These defaults hold
# until it is present.
-include flow/layout.mk
-include flow/eco.mk
SLICE_PLACE_TARGET   ?= slice-place
SLICE_FINAL_TARGET   ?= slice-final
TOP_FINAL_TARGET     ?= top-final
LAYOUT_CHECK_TARGET  ?= layout-check
SLICE_PLACED_DEF     ?= $(BUILD)/slice/layout/placed.def
SLICE_PLACED_NETLIST ?= $(BUILD)/slice/layout/placed.v
SLICE_LIB            ?= $(wildcard $(BUILD)/slice/views/cdpi_slice_SS.lib)

include tools/tools.mk
include checks/checks.mk
include flow/handoff.mk

.PHONY: all rtl-lint bench bench-four-state synth-slice synth-top eq-slice eq-top eq-slice-placed eq-slice-eco1 eq-slice-b0 \
        eco1-rtl b0-rtl b0-tb eco-lint eco1-bench b0-base-bench b0-bench b0-padding \
        signoff-bench signoff-early signoff-early-slice signoff-early-top signoff ci clean FORCE

all: synth-slice synth-top

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the digest of its inputs changes, so a stage
# runs again for a change of content and never for a touched file.
# The digest goes to a file of the shell's own, because CI builds
# branches side by side that share stamps.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMPS)/rtl.sha: FORCE
	$(call stamp,$(RTL) $(MODELS))

$(STAMPS)/bench.sha: FORCE
	$(call stamp,$(RTL) $(MODELS) $(BENCH_FILES) $(BENCH_DESIGN),$(PERIOD_NS) $(BENCH_ONLY))

$(STAMPS)/synth-slice.sha: FORCE
	$(call stamp,$(RTL) constraints/slice_func.sdc tools/synth.tcl,lanes=$(LANES))

$(STAMPS)/synth-top.sha: FORCE
	$(call stamp,$(RTL) constraints/top_func.sdc tools/synth.tcl $(SLICE_LIB))

FORCE:

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

rtl-lint: $(BUILD)/lint/lint.pass

$(BUILD)/lint/lint.pass: $(STAMPS)/rtl.sha
	@mkdir -p $(@D)
	verilator --lint-only --timing -Wno-MULTITOP --top-module cdpi_top \
	  --Mdir $(@D)/obj $(RTL) $(MODELS)
	verilator --lint-only --timing -Wno-MULTITOP --top-module cdpi_slice -GLANES=$(LANES) \
	  --Mdir $(@D)/obj $(RTL) $(MODELS)
	@touch $@

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Built and run as sign-off runs it: two-state, unique x, each run from the
# project root with the period of clk added last.
bench: $(BUILD)/bench/bench.pass

$(BUILD)/bench/bench.pass: $(STAMPS)/bench.sha
	@rm -rf $(@D)/obj && mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -j $(BENCH_JOBS) -o bench --Mdir $(@D)/obj \
	  $(RTL) $(MODELS) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	@failed=0; \
	while read -r run; do \
	  log=$(@D)/run.$$(echo $$run | tr -c 'A-Za-z0-9=\n' _).log; \
	  $(@D)/obj/bench +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done < <($(BENCH_RUNS)); \
	exit $$failed
	@touch $@

bench-four-state: $(BUILD)/bench/four_state.pass

# ------------------------------------------------------------------------------
# B0 stepping
# ------------------------------------------------------------------------------

# The frozen RTL and bench stay as they are, and the ECO patches are applied
# to copies of them: ECO 1 alone in $(BUILD)/eco1/rtl, both in
# $(BUILD)/b0/rtl and the B0 bench in $(BUILD)/b0/tb. A patch must apply
# exactly, without offset or fuzz, so that any change of the base shows here
# and the patch is made again.
BASE_RTL       := $(wildcard rtl/*.sv)
BASE_BENCH     := $(wildcard tb/*.sv tb/models/*.sv)
ECO1_PATCHES   := eco/eco1.patch
B0_PATCHES     := eco/eco1.patch eco/eco2.patch
B0_TB_PATCHES  := eco/b0_tb.patch

# $(1) folder, $(2) patches, $(3) the source folder that they apply to
define apply_patches
	@rm -rf $(1)/$(3) $(1)/$(3).log && mkdir -p $(1)
	@cp -r $(3) $(1)/$(3)
	@for patch_file in $(2); do \
	  if patch -d $(1) -p1 -F 0 -N --batch --no-backup-if-mismatch -r - < $$patch_file >> $(1)/$(3).log 2>&1 \
	     && ! grep -qiE 'offset|fuzz' $(1)/$(3).log; then \
	    echo "applied $$patch_file to $(1)/$(3)"; \
	  else \
	    cat $(1)/$(3).log; echo "$$patch_file does not apply cleanly"; exit 1; \
	  fi; \
	done
	@touch $(1)/$(3).applied
endef

eco1-rtl: $(BUILD)/eco1/rtl.applied
b0-rtl: $(BUILD)/b0/rtl.applied
b0-tb: $(BUILD)/b0/tb.applied

$(BUILD)/eco1/rtl.applied: $(STAMPS)/eco1-rtl.sha
	$(call apply_patches,$(BUILD)/eco1,$(ECO1_PATCHES),rtl)

$(BUILD)/b0/rtl.applied: $(STAMPS)/b0-rtl.sha
	$(call apply_patches,$(BUILD)/b0,$(B0_PATCHES),rtl)

$(BUILD)/b0/tb.applied: $(STAMPS)/b0-tb.sha
	$(call apply_patches,$(BUILD)/b0,$(B0_TB_PATCHES),tb)

$(STAMPS)/eco1-rtl.sha: FORCE
	$(call stamp,$(BASE_RTL) $(ECO1_PATCHES))

$(STAMPS)/b0-rtl.sha: FORCE
	$(call stamp,$(BASE_RTL) $(B0_PATCHES))

$(STAMPS)/b0-tb.sha: FORCE
	$(call stamp,$(BASE_BENCH) $(B0_TB_PATCHES))

# Each copy is linted as the base is, in a build folder of its own. The base
# bench runs on the ECO 1 copy and, for comparison, on the B0 copy.
eco-lint: eco1-rtl b0-rtl
	$(MAKE) --no-print-directory rtl-lint RTL_DIR=$(BUILD)/eco1/rtl BUILD=$(BUILD)/eco1
	$(MAKE) --no-print-directory rtl-lint RTL_DIR=$(BUILD)/b0/rtl BUILD=$(BUILD)/b0

eco1-bench: eco1-rtl
	$(MAKE) --no-print-directory bench RTL_DIR=$(BUILD)/eco1/rtl BUILD=$(BUILD)/eco1

b0-base-bench: b0-rtl
	$(MAKE) --no-print-directory bench RTL_DIR=$(BUILD)/b0/rtl BUILD=$(BUILD)/b0-base

# The B0 bench on the B0 copy, with the runs of designs/b0.json
b0-bench: b0-rtl b0-tb
	$(MAKE) --no-print-directory bench RTL_DIR=$(BUILD)/b0/rtl BENCH_DIR=$(BUILD)/b0/tb \
	  BENCH_DESIGN=designs/b0.json BUILD=$(BUILD)/b0

# The padding figures of both steppings. The B0 bench runs its stream run on
# the base RTL, whose padding part is then held to the base lane rule. The
# B0 figures come from the stream run of the last make b0-bench.
b0-padding: b0-tb
	$(MAKE) --no-print-directory bench RTL_DIR=rtl BENCH_DIR=$(BUILD)/b0/tb \
	  BENCH_ONLY='+test=stream +lane_rule=base' BUILD=$(BUILD)/b0-on-base
	@echo "base RTL, base lane rule"
	@grep -h '^FIGURE padding' $(BUILD)/b0-on-base/bench/run._test=stream__lane_rule=base.log
	@echo "B0 copy, B0 lane rule (make b0-bench)"
	@grep -h '^FIGURE padding' $(BUILD)/b0/bench/run._test=stream.log

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

synth-slice: $(BUILD)/slice/synth/synth.v
synth-top: $(BUILD)/top/synth/synth.v

eq-slice: $(BUILD)/slice/eq/synth.pass
eq-top: $(BUILD)/top/eq/synth.pass
eq-slice-placed: $(BUILD)/slice/eq/placed.pass
eq-slice-eco1: $(BUILD)/slice-eco1/eq/final.pass
eq-slice-b0: $(BUILD)/slice-b0/eq/final.pass

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The bench, its mutants and, from RTL freeze on, its coverage.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

signoff-bench:
	signoff run signoff/top.toml --only $(CI_SIGNOFF_CHECKS)

signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(SLICE_PLACE_TARGET)
	signoff run signoff/slice.toml --early $(SLICE_PLACED_DEF)

signoff-early-top: $(BUILD)/top/synth/synth.v
	signoff run signoff/top.toml --early $<

# Every level of both steppings from the sources to GDS, then the whole
# sign-off of each, the project checks on both steppings, and the proofs of
# both changes. The slices are judged first, because each top reads its
# slice's report. The two slices run side by side, and each top runs alone,
# because a whole run of the top takes most of the machine's memory. Each
# run has its log in build/signoff. ECO 1 alone is proved equal to its RTL. Every
# part runs even when an earlier one fails, so one run shows every miss.
# SIGNOFF_FLAGS adds --record for a run whose figures are to be kept.
SIGNOFF_JOBS    ?= 6
SIGNOFF_FLAGS   ?=
SIGNOFF_WAVES   := "slice slice_b0" top top_b0

signoff: $(SLICE_FINAL_TARGET) $(TOP_FINAL_TARGET) slice-eco1 slice-b0 top-b0 b0-rtl b0-tb eco1-rtl
	@mkdir -p $(BUILD)/signoff; status=0; \
	for wave in $(SIGNOFF_WAVES); do \
	  pids=""; \
	  for config in $$wave; do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for config in $$wave; do echo "== $$config"; tail -n 1 $(BUILD)/signoff/$$config.log; done; \
	done; \
	signoff run signoff/slice_eco1.toml -j $(SIGNOFF_JOBS) --only equiv,rtl,frozen,placement,goals \
	  --out $(BUILD)/signoff/slice-eco1-change || status=1; \
	signoff run signoff/slice_eco2.toml -j $(SIGNOFF_JOBS) --only frozen,placement,goals \
	  --out $(BUILD)/signoff/slice-eco2-change || status=1; \
	$(MAKE) --no-print-directory -k eq-slice-eco1 eq-slice-b0 || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The sign-off command's bench, mutants and coverage take longest, so they run
# beside the layout steps. Once the slice is placed, its equivalence, its early
# sign-off and the top's branch (synthesis, early sign-off, placement and the
# floorplan check) run side by side.
CI_BESIDE   := signoff-bench
CI_FIRST    := $(SLICE_PLACE_TARGET)
CI_BRANCHES := eq-slice-placed signoff-early-slice "signoff-early-top $(LAYOUT_CHECK_TARGET)"

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@step() { \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$1 > $(BUILD)/ci/$$1.log 2>&1; then \
	    echo "PASS  $$1  $$((SECONDS - start)) s" > $(BUILD)/ci/$$1.result; \
	  else \
	    { echo "FAIL  $$1  $$((SECONDS - start)) s  ($(BUILD)/ci/$$1.log)"; \
	      tail -15 $(BUILD)/ci/$$1.log | sed 's/^/      /'; } > $(BUILD)/ci/$$1.result; \
	  fi; \
	  cat $(BUILD)/ci/$$1.result; \
	}; \
	for beside in $(CI_BESIDE); do step $$beside & done; \
	for first in $(CI_FIRST); do step $$first; done; \
	for branch in $(CI_BRANCHES); do \
	  ( for ordered in $$branch; do step $$ordered; done ) & \
	done; \
	wait; \
	passed=$$(grep -l '^PASS' $(BUILD)/ci/*.result | wc -l); \
	failed=$$(grep -l '^FAIL' $(BUILD)/ci/*.result | wc -l); \
	echo "$$passed passed, $$failed failed" > $(BUILD)/ci/summary.txt; \
	cat $(BUILD)/ci/summary.txt; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/lint $(BUILD)/bench $(BUILD)/slice $(BUILD)/top $(BUILD)/ci $(BUILD)/handoff \
	  $(BUILD)/eco1 $(BUILD)/b0 $(BUILD)/b0-base $(BUILD)/b0-on-base $(BUILD)/slice-eco1 $(BUILD)/slice-b0
