# The top's settings reach its layout steps alone, so that the partition's settings of the
# same names stay in force for its own steps.

# floorplan
export DIE_AREA := 0 0 2880 2880
export SPINE := 0 1190 2880 1690
export PARTITIONS := u_matcher2 0 0 MX u_matcher3 1460 0 MX u_matcher0 0 1690 R0 u_matcher1 1460 1690 R0
export PARTITION_CLOCK_X := 710
export SRAM_BAND := 1319 1559
export SRAMS_NORTH := u_aln_sram0 20 u_rec_sram0 656 u_aln_sram1 2263.5
export SRAMS_SOUTH := u_aln_sram2 20 u_rec_sram1 656 u_aln_sram3 2263.5
export KEEP_OUT := 1740 1340 1940 1540
export CHANNEL := 1420 1460
export CLOCK_PIN_X := 1440
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := TopMetal1

# scan
export SCAN_CHAINS := 8
export SYNC_FIRST_STAGES := *.stage1*

# placement
export PLACE_DENSITY := 0.62
