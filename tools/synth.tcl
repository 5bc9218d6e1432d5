# ==============================================================================
# synth.tcl -- gatesyn synthesis of one level
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

set options [dict create lanes 4 slice_lib "" rtl rtl]
foreach word $argv {
  lassign [split $word =] key value
  dict set options $key $value
}
set level [dict get $options level]
set out   [dict get $options out]
file mkdir $out

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first and gives the time unit (ps). LVT and SLVT are offered for
# the paths that need them, and the share of SLVT is checked below.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}

# Macros come last, because their views are in ns and pF.
if {$level eq "slice"} {
  set macros {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}
} else {
  set macros {fakeram7_2048x39 fakeregfile_128x64}
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
set slice_lib [dict get $options slice_lib]
if {$level eq "top" && $slice_lib ne ""} {
  read_liberty $slice_lib
}

# DFFHQx4 and the low-active flops have no scan twin, so every register maps to
# DFFHQNx1-3, which the layout swaps for SDFH. Scan flops are left to the
# layout. Clock gates are only those that the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The RTL folder is rtl/ for the base, or a patched copy for a later stepping.
set rtl [dict get $options rtl]
set sources [concat $rtl/cdpi_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl/*.sv] $rtl/cdpi_pkg.sv]]]
if {$level eq "slice"} {
  read_rtl -top cdpi_slice -parameter LANES=[dict get $options lanes] {*}$sources
} else {
  read_rtl -top cdpi_top -blackbox cdpi_slice {*}$sources
}

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence check pair them by name.
if {$level eq "slice"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_n reg_rst_n}
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# An always-enabled clock gate would be swept, so the placed gates are held.
set_dont_touch [get_cells -hierarchical *u_icg*]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set netlist [open $out/synth.v]
foreach {all vt} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(R|L|SL)\s} [read $netlist]] {
  dict incr counts $vt
}
close $netlist
set total 0
foreach vt {R L SL} {
  incr total [dict get $counts $vt]
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
set summary [open $out/vt.txt w]
puts $summary [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.1f%%" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
close $summary
if {$share >= 32.0} {
  error "SLVT holds [format %.1f $share]% of the cells (at most 32%)"
}
