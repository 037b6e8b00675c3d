# The top's settings reach its layout steps alone, so that the partition's settings of the
# same names stay in force for its own steps.

# floorplan
export DIE_AREA := 0 0 2490 2470
export SPINE := 0 1040 2490 1430
export PARTITIONS := u_matcher2 0 0 MX u_matcher3 1265 0 MX u_matcher0 0 1430 R0 u_matcher1 1265 1430 R0
export PARTITION_CLOCK_X := 612.5
export SRAM_BAND := 1116 1354
export SRAMS_NORTH := u_aln_sram0 20 u_rec_sram0 656 u_aln_sram1 1825
export SRAMS_SOUTH := u_aln_sram2 20 u_rec_sram1 656 u_aln_sram3 1825
export KEEP_OUT := 1545 1135 1745 1335
export CHANNEL := 1225 1265
export CLOCK_PIN_X := 1245
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := TopMetal1

# scan
export SCAN_CHAINS := 8

# placement
export PLACE_DENSITY := 0.62
