# ==============================================================================
# kit.tcl -- ASAP7 views for the layout stages
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set kit_tech_lef $lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_macros {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39}

set kit_site      asap7sc7p5t
set kit_tap       TAPCELL_ASAP7_75t_R
set kit_row       0.270
set kit_site_step 0.054

# ------------------------------------------------------------------------------
# Library views
# ------------------------------------------------------------------------------

proc read_kit_lefs {} {
  global kit_tech_lef kit_cell_lefs kit_macros lef_dir
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $lef_dir/$macro.lef
  }
}

# The stages load the slow corner alone, so every stage times setup at SS,
# 0.63 V, 100 C. Only the timing views are written at TT and FF. The kit has
# two FF releases of the simple cells, and the older one matches the rest.
proc read_kit_liberty {{corner SS}} {
  global lib_dir kit_macros
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $kit_macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Repair sessions that must judge every buffer at both corners load SS and
# FF side by side, at the top each with the slice view of its corner. No
# clock of either level is generated, so the corners' latencies cannot mix.
proc read_kit_liberty_corners {corners} {
  global lib_dir kit_macros
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $kit_macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[info exists ::env(LAYOUT_BLOCK_VIEWS)]} {
      read_liberty -corner $corner $::env(LAYOUT_BLOCK_VIEWS)/cdpi_slice_$corner.lib
    }
  }
}

# The platform leaves M8 and M9 without resistance, which stops the power
# analysis, so they get the values of the extraction rules.
proc read_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Repair during placement keeps to the cells that synthesis may use.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*}
}

# ------------------------------------------------------------------------------
# Stage database hand-over
# ------------------------------------------------------------------------------

proc write_stage {directory stage} {
  file mkdir $directory
  write_db  $directory/$stage.odb
  write_def $directory/$stage.def
}

# ------------------------------------------------------------------------------
# Macro queries
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# ------------------------------------------------------------------------------
# Constraint checks and timing reports
# ------------------------------------------------------------------------------

# The stage stops on an endpoint without a constraint. A constraint that
# matches nothing is a warning of the SDC reader, found in the stage log.
proc check_constraints {} {
  if {![check_setup -unconstrained_endpoints -no_clock]} {
    error "the constraints leave endpoints or registers untimed"
  }
}

proc report_timing_summary {path} {
  report_worst_slack -max -digits 1 > $path
  report_tns -max -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_tns -min -digits 1 >> $path
  report_design_area >> $path
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match TAPCELL* $master_name] && [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $path a]
  puts $channel [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.1f%%" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
}
