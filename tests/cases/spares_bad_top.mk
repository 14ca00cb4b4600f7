# settings for spares_bad_top.def, a partition whose spare_in[0] has a tie of
# its own beside the pin, as it should, while the tie of spare_in[1] lies
# 40 um away and spare_in[2] and spare_in[3] share one tie, with spare_out[0]
# open
export SCAN_CHAINS =
export SCAN_ENABLE = scan_en
export REGIONAL_GATE_PATTERN =
export PARTITION_MASTER = odm_port
export SPARE_CLUSTERS = band:0
export SPARE_DISTANCE = 25
export SPARE_SHARE = 0 1000000
export SPARE_PINS =
export SPARE_BLOCK_PINS = spare_in[0:3] spare_out[0:0]
export SPARE_PIN_REACH = 5
export SPARE_BOUND_AREA = band
