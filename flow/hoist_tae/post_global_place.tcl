# ==============================================================================
# post_global_place.tcl : the top's eight scan chains
# ==============================================================================

source flow/common/scan_insert.tcl
source flow/hoist_tae/columns.tcl

scan_stitch_branches 8 core_clk clock_column
scan_buffer_enable

# Buffers that the chains add have no supply pins connected.
global_connect
