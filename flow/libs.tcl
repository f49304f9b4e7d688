# ============================================================================
# libs.tcl  ASAP7 views used by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Corner SS is 0.63 V and 100 C, FF 0.77 V and 25 C, TT 0.70 V and 0 C.
set lib_families {AO 211120 .lib.gz  INVBUF 220122 .lib.gz  OA 211120 .lib.gz \
                  SIMPLE 211120 .lib.gz  SEQ 220123 .lib}

# Flavors that the stages read and place, from the grade's settings: LVT
# and RVT, with SLVT added in the 1.1 GHz grade.
set cell_vts $::env(CELL_VTS)

proc cell_libs {corner vts} {
  global lib_dir lib_families
  set files {}
  foreach vt $vts {
    foreach {family date suffix} $lib_families {
      lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}${suffix}
    }
  }
  return $files
}

# Physical and timing views for an OpenROAD session. The first Liberty read
# sets the units of the SDC, so the cell libraries (ps, fF) go before the
# fakeram views (ns, pF).
proc read_views {corner vts} {
  global tech_lef cell_lefs macro_lefs macro_libs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
    read_liberty $lib
  }
  unsuppress_message STA 1212
}

# Slow and fast corners in one session, for repair of setup at SS and of
# hold at both. The fakeram views are typical only and serve both corners.
proc read_views_corners {vts} {
  global tech_lef cell_lefs macro_lefs macro_libs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners SS FF
  suppress_message STA 1212
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  unsuppress_message STA 1212
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals and clocks route on M2 to M7 above the cells' own M1. M8 and M9
# carry only the power grid.
set signal_layers M2-M7

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 is the only flop with Q and has no scan twin, so it is barred.
# Synthesis also leaves scan flops and clock gates to the later stages.
set barred_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set dont_use_cells   $barred_cells
if {"SLVT" in $cell_vts} {
  lappend dont_use_cells *_ASAP7_75t_SL
}
set synth_dont_use   [concat $dont_use_cells {SDF* ICG*}]
set tie_lo_cell    TIELOx1_ASAP7_75t_L
set tie_hi_cell    TIEHIx1_ASAP7_75t_L
set tap_cell       TAPCELL_ASAP7_75t_R
set buffer_cell    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# SLVT in setup repair
# ----------------------------------------------------------------------------
# Where the grade lists the stage in SLVT_STAGES, its setup repair may swap
# cells to SLVT. The sizes barred in every flavor stay barred, and the bar
# on SLVT is set again after the repair, so that electrical and hold repair
# keep to LVT and RVT. A share over 10% stops the stage, because repair is
# then spending SLVT on paths that need another fix.
proc setup_repair {stage script} {
  set open [expr {"SLVT" in $::cell_vts && $stage in $::env(SLVT_STAGES)}]
  if {$open} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::barred_cells
  }
  uplevel 1 $script
  if {$open} {
    set_dont_use *_ASAP7_75t_SL
    set share [report_slvt_share $stage]
    if {$share > 10.0} {
      error [format "SLVT share %.2f%% after %s repair, over the 10%% stop bar" $share $stage]
    }
  }
}

proc report_slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt %-8s %d of %d cells, %.2f%%" $stage $slvt $cells $share]
  return $share
}
