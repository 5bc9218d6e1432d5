# ==============================================================================
# checks.mk -- project checks on the routed levels
# ==============================================================================

CHECKS           := $(BUILD)/checks
CHECK_THREADS    ?= 4
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS      ?= $(PLATFORM_DIR)/verilog/stdcell

CHECK_SLICE      ?= $(BUILD)/slice/layout
CHECK_TOP        ?= $(BUILD)/top/layout
CHECK_SLICE_VIEW ?= $(BUILD)/slice/final/cdpi_slice_SS.lib
CHECK_STEPPING   ?=
CHECK_RTL        ?= $(RTL)

# The B0 copy holds the same files as rtl/, so their names are known before
# it is made.
B0_RTL_FILES     := $(patsubst rtl/%,$(BUILD)/b0/rtl/%,$(RTL))
CHECK_NETLISTS   := $(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v
CHECK_SPEFS      := $(foreach corner,SS FF,$(CHECK_SLICE)/final_$(corner).spef $(CHECK_TOP)/final_$(corner).spef)
CHECK_DATABASES  := $(CHECK_SLICE)/final.odb $(CHECK_TOP)/final.odb

.PHONY: checks checks-b0 check-scan-shift check-reset-x check-flat-timing check-clock-report

checks: check-scan-shift check-reset-x check-flat-timing check-clock-report

# The B0 stepping's levels and RTL, with results and stamps of their own
checks-b0: b0-rtl
	$(MAKE) --no-print-directory -k checks CHECK_STEPPING=-b0 CHECKS=$(BUILD)/checks-b0 \
	  CHECK_RTL="$(B0_RTL_FILES)" \
	  CHECK_SLICE=$(BUILD)/slice-b0/layout CHECK_TOP=$(BUILD)/top-b0/layout \
	  CHECK_SLICE_VIEW=$(BUILD)/slice-b0/final/cdpi_slice_SS.lib

check-scan-shift:   $(CHECKS)/scan_shift.pass
check-reset-x:      $(CHECKS)/reset_x.pass
check-flat-timing:  $(CHECKS)/flat_timing.pass
check-clock-report: $(CHECKS)/clock_report.pass

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# Each check waits for the routed levels and runs again only when one of its
# inputs changes. The stamp only notes a missing input, so every script checks
# its own inputs and fails on one that is missing or empty.
CHECK_LAYOUTS := $(CHECK_SLICE)/final.gds $(CHECK_TOP)/final.gds

$(STAMPS)/check-scan-shift$(CHECK_STEPPING).sha: $(CHECK_LAYOUTS) FORCE
	$(call stamp,$(CHECK_NETLISTS) $(MODELS) checks/scan_shift.py)

$(STAMPS)/check-reset-x$(CHECK_STEPPING).sha: $(CHECK_LAYOUTS) FORCE
	$(call stamp,$(CHECK_RTL) $(MODELS) $(CHECK_NETLISTS) checks/reset_x.sv checks/scan_shift.py)

$(STAMPS)/check-flat-timing$(CHECK_STEPPING).sha: $(CHECK_LAYOUTS) FORCE
	$(call stamp,$(CHECK_NETLISTS) $(CHECK_SPEFS) constraints/top_func.sdc constraints/top_shift.sdc \
	  flow/kit.tcl checks/flat_timing.tcl)

$(STAMPS)/check-clock-report$(CHECK_STEPPING).sha: $(CHECK_LAYOUTS) FORCE
	$(call stamp,$(CHECK_DATABASES) $(CHECK_SPEFS) $(CHECK_SLICE_VIEW) constraints/slice_func.sdc \
	  constraints/top_func.sdc flow/kit.tcl checks/clock_report.tcl)

# ------------------------------------------------------------------------------
# Runners
# ------------------------------------------------------------------------------

# A layout-tool session: log, environment, script. The session stops on its
# own error, so a missing or unreadable input fails here.
define check_session
	@$(2) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) -log $(1) $(3) > /dev/null 2>&1 \
	  || { tail -20 $(1); echo "check: session $(3) failed ($(1))"; exit 1; }
endef

# A simulation: file list, top module, log, pass line, extra options.
define check_simulation
	@$(call simulation_command,$(1),$(2),$(CHECK_THREADS)) $(5) > $(3) 2>&1; status=$$?; \
	  grep -E "^(chain|context|unknown|pl_ready|reg_ack|no acknowledge|SCRATCH|ID|ERROR)" $(3) | head -40; \
	  if [ $$status -eq 0 ] && grep -qx "$(4)" $(3); then echo "$(4)"; \
	  else echo "check: simulation failed, status $$status ($(3))"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The slice netlist alone, then the top with the same netlist in every slice.
$(CHECKS)/scan_shift.pass: $(STAMPS)/check-scan-shift$(CHECK_STEPPING).sha
	@rm -rf $(@D)/scan_shift $@ && mkdir -p $(@D)/scan_shift
	python3 checks/scan_shift.py --slice $(CHECK_SLICE)/final.v --cell-models $(CELL_MODELS) \
	  --models $(MODELS) --out $(@D)/scan_shift/slice
	$(call check_simulation,$(@D)/scan_shift/slice/files.f,scan_shift_tb,$(@D)/scan_shift/slice/sim.log,SCAN PASS,$(SIMULATION_NETLIST_OPTIONS))
	python3 checks/scan_shift.py --slice $(CHECK_SLICE)/final.v --top $(CHECK_TOP)/final.v \
	  --cell-models $(CELL_MODELS) --models $(MODELS) --out $(@D)/scan_shift/top
	$(call check_simulation,$(@D)/scan_shift/top/files.f,scan_shift_tb,$(@D)/scan_shift/top/sim.log,SCAN PASS,$(SIMULATION_NETLIST_OPTIONS))
	@touch $@

# ------------------------------------------------------------------------------
# Unknowns after reset
# ------------------------------------------------------------------------------

# The RTL first, then the routed top and slices from unknown flops.
$(CHECKS)/reset_x.pass: $(STAMPS)/check-reset-x$(CHECK_STEPPING).sha
	@rm -rf $(@D)/reset_x $@ && mkdir -p $(@D)/reset_x
	@printf '%s\n' $(CHECK_RTL) $(MODELS) checks/reset_x.sv > $(@D)/reset_x/rtl.f
	$(call check_simulation,$(@D)/reset_x/rtl.f,reset_x_tb,$(@D)/reset_x/rtl.log,RESET X PASS)
	python3 checks/scan_shift.py --slice $(CHECK_SLICE)/final.v --top $(CHECK_TOP)/final.v \
	  --cell-models $(CELL_MODELS) --models $(MODELS) --out $(@D)/reset_x/netlist > $(@D)/reset_x/netlist.txt \
	  || { cat $(@D)/reset_x/netlist.txt; exit 1; }
	@{ grep -v scan_shift_tb $(@D)/reset_x/netlist/files.f; echo checks/reset_x.sv; } > $(@D)/reset_x/netlist.f
	$(call check_simulation,$(@D)/reset_x/netlist.f,reset_x_tb,$(@D)/reset_x/netlist.log,RESET X PASS,$(SIMULATION_NETLIST_OPTIONS))
	@touch $@

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One session for each corner and mode. Every session runs before the
# verdict, so that each miss is printed.
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift

$(CHECKS)/flat_timing.pass: $(STAMPS)/check-flat-timing$(CHECK_STEPPING).sha
	@rm -rf $(@D)/flat_timing $@ && mkdir -p $(@D)/flat_timing
	@for session in $(FLAT_SESSIONS); do \
	  corner=$${session%_*}; \
	  CHECK_CORNER=$$corner CHECK_MODE=$${session#*_} CHECK_OUT=$(@D)/flat_timing \
	  CHECK_TOP_NETLIST=$(CHECK_TOP)/final.v CHECK_SLICE_NETLIST=$(CHECK_SLICE)/final.v \
	  CHECK_TOP_SPEF=$(CHECK_TOP)/final_$$corner.spef CHECK_SLICE_SPEF=$(CHECK_SLICE)/final_$$corner.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) -log $(@D)/flat_timing/$$session.log \
	    checks/flat_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/flat_timing/$$session.log; echo "check: flat timing $$session failed"; exit 1; }; \
	done
	@printf '%-3s %-6s %10s %12s %10s %12s\n' "" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"
	@cat $(foreach session,$(FLAT_SESSIONS),$(@D)/flat_timing/$(session).txt)
	@cat $(foreach session,$(FLAT_SESSIONS),$(@D)/flat_timing/$(session).txt) \
	  | awk 'NF != 6 || $$3 < 0 || $$5 < 0 { bad = 1 } END { exit bad }' \
	  || { echo "check: negative slack in the flat design, worst endpoints:"; \
	       grep -h VIOLATED $(foreach session,$(FLAT_SESSIONS),$(@D)/flat_timing/$(session).worst) | head -12; \
	       exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Clock and outline report
# ------------------------------------------------------------------------------

$(CHECKS)/clock_report.pass: $(STAMPS)/check-clock-report$(CHECK_STEPPING).sha
	@rm -rf $(@D)/clock_report $@ && mkdir -p $(@D)/clock_report
	$(call check_session,$(@D)/clock_report/slice.log,CHECK_LEVEL=slice CHECK_OUT=$(@D)/clock_report/slice.txt \
	  CHECK_DATABASE=$(CHECK_SLICE)/final.odb CHECK_SPEF=$(CHECK_SLICE)/final_SS.spef,checks/clock_report.tcl)
	$(call check_session,$(@D)/clock_report/top.log,CHECK_LEVEL=top CHECK_OUT=$(@D)/clock_report/top.txt \
	  CHECK_DATABASE=$(CHECK_TOP)/final.odb CHECK_SPEF=$(CHECK_TOP)/final_SS.spef \
	  CHECK_BLOCK_LIB=$(CHECK_SLICE_VIEW) CHECK_BLOCK_RESET=$(@D)/clock_report/slice.txt.reset,checks/clock_report.tcl)
	@printf '%-6s %-44s %-24s %-12s %s\n' level item value limit result
	@cat $(@D)/clock_report/slice.txt $(@D)/clock_report/top.txt
	@! grep -q FAIL $(@D)/clock_report/slice.txt $(@D)/clock_report/top.txt
	@touch $@

