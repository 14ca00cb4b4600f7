# settings for spares_bad.def, two spare clusters of which spare_core_00
# is whole and spare_core_01 lacks its nor gate, ties the B input of its nand
# to u_and's output, drives u_or from its inverter and leaves its second
# flop out of the chain, while u_far lies 40 um east of the nearest spare
# xor, with spare_in[0] and spare_out[0] in order while spare_out[1] is
# driven by its spare flop in place of a tie
# A design this small is mostly spares, so the share is held only loosely.
export SCAN_CHAINS = core_clk:0:0
export SCAN_ENABLE = scan_en
export REGIONAL_GATE_PATTERN =
export PARTITION_MASTER = odm_port
export SPARE_CLUSTERS = core:2
export SPARE_DISTANCE = 25
export SPARE_SHARE = 100 1000
export SPARE_PINS = spare_in[0:0] spare_out[0:1]
export SPARE_PIN_REACH = 5
export SPARE_BOUND_AREA = core
