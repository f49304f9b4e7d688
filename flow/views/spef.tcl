# ============================================================================
# spef.tcl  Parasitics of the final layout at SS, TT and FF
# ============================================================================

source [file dirname [info script]]/../libs.tcl

read_views SS $cell_vts
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, which serves all three corners. The
# cut resistances (ohm a cut) are those of the sign-off extraction, since the
# technology LEF gives the cuts none.
set cut_ohms {V0 0.0  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
              V6 8.2  V7 8.2   V8 6.3   V9 6.3}
set tech [[ord::get_db] getTech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# One file a corner
# ----------------------------------------------------------------------------
set view_dir $::env(VIEW_DIR)
write_spef $view_dir/zrop_SS.spef
foreach corner {TT FF} {
  file copy -force $view_dir/zrop_SS.spef $view_dir/zrop_$corner.spef
}
