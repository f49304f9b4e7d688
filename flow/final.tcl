# ============================================================================
# final.tcl  Final database and DEF for streaming
# ============================================================================

source [file dirname [info script]]/libs.tcl

read_views SS $cell_vts
read_db $::env(INPUT_DB)

global_connect
check_placement -verbose

write_db      $::env(STAGE_DB)
write_def     $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
