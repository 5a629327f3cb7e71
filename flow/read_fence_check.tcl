# ----------------------------------------------------------------------
# read_fence_check.tcl    The read path's fences on a placed design
# ----------------------------------------------------------------------

# Builds the fences of flow/read_fence.tcl on the DEF that READ_FENCE_DEF
# names (the scan-stitched placement, which the timing-driven placement
# stage reads), as that stage does, and reports their members. A query
# that finds no register fails, as it stops the stage.

source flow/common.tcl
load_libraries
read_def $::env(READ_FENCE_DEF)
source flow/read_fence.tcl
if {[catch {fence_read_path} message]} {
  puts "READ-FENCE FAIL: $message"
  error $message
}
puts "READ-FENCE PASS: [llength [read_registers [ord::get_db_block]]] read registers fenced"
