# The settings are private to the top's layout steps, so that the partition's own settings of
# the same names stay in force for its steps.
TOP_STAGES := $(TOP)/floorplan/floorplan.odb $(TOP)/place/place.def

# libraries
$(TOP_STAGES): private export SLOW_LIB_FILES := $(SLOW_LIB_FILES) $(TOP_MATCHER_VIEWS)/trg_matcher_slow.lib
$(TOP_STAGES): private export FAST_LIB_FILES := $(FAST_LIB_FILES) $(TOP_MATCHER_VIEWS)/trg_matcher_fast.lib

# floorplan
$(TOP_STAGES): private export DIE_AREA := 0 0 2490 2470
$(TOP_STAGES): private export SPINE := 0 1040 2490 1430
$(TOP_STAGES): private export PARTITIONS := u_matcher2 0 0 MX u_matcher3 1265 0 MX u_matcher0 0 1430 R0 u_matcher1 1265 1430 R0
$(TOP_STAGES): private export PARTITION_CLOCK_X := 612.5
$(TOP_STAGES): private export SRAM_BAND := 1116 1354
$(TOP_STAGES): private export SRAMS_NORTH := u_aln_sram0 20 u_rec_sram0 656 u_aln_sram1 1825
$(TOP_STAGES): private export SRAMS_SOUTH := u_aln_sram2 20 u_rec_sram1 656 u_aln_sram3 1825
$(TOP_STAGES): private export KEEP_OUT := 1545 1135 1745 1335
$(TOP_STAGES): private export CHANNEL := 1225 1265
$(TOP_STAGES): private export CLOCK_PIN_X := 1245
$(TOP_STAGES): private export MIN_ROUTING_LAYER := Metal2
$(TOP_STAGES): private export MAX_ROUTING_LAYER := TopMetal1

# scan
$(TOP_STAGES): private export SCAN_CHAINS := 8
$(TOP_STAGES): private export SCAN_NOT_LAST := *sync*stage1*

# placement
$(TOP_STAGES): private export PLACE_DENSITY := 0.62
