# settings for targets_bad.def, a placement that breaks every target of
# flow/check_targets.py: utilization far off, a buffer in the halo of the
# macro, the macro unmirrored, word_valid on the south edge, line_valid on
# M7 and one chain of three flops over two clocks where two are allowed
export CORE_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 1.5
export ROW_HEIGHT = 0.27
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MACRO_HALO = 2
export MACRO_ORIENTATIONS = fakeregfile_128x64:MY
export IO_NORTH = core_clk@0.4-0.6 word_*@0.2-0.8
export IO_SOUTH = rx_clk@0.4-0.6 line_*@0.1-0.9
export IO_WEST = scan_in[0:0]@0.1-0.9 scan_out[0:0]@0.1-0.9
export IO_EAST =
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = core_clk:0:0
export SCAN_MAX_LENGTH = 2
export SYNC_STAGES = stage1:stage2
