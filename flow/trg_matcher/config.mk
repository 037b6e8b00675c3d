# synthesis
# The partition is built from the RTL of a commit, HEAD unless named, and never from the work
# tree, where the RTL changes under the layout.
MATCHER_COMMIT ?= HEAD

# floorplan
export DIE_AREA := 0 0 1420 1190
export CORE_AREA := 4.8 3.78 1415.04 1186.92
export MACRO_LEFT := 20
export MACRO_STACK := u_utable R0 60 u_vtable MX 0 u_uvote R0 60 u_vvote MX 0
export PIN_EDGE := bottom
export PIN_SPAN := 397.5 1022.5
export CLOCK_PIN_X := 710
export PIN_LAYER := Metal2
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# scan
export SCAN_CHAINS := 4
export SCAN_NOT_LAST := *sync*stage1*

# placement
export PLACE_DENSITY := 0.70

# spare cells
export SPARE_PITCH := 200
export SPARE_REACH := 60

# reset ties
export TIE_GROUP := 4
export TIE_REACH := 20
export RESET_REASSIGN_REACH := 40
# The collection-hit test adds about 15,000 cells in the fixed outline, and routing closed at
# 76.4% of the logic rows (run trg_matcher/019), so the band is centred higher than the first 62%.
export UTILIZATION_TARGET := 70
export UTILIZATION_BOUND := 8

# clock tree and hold
export CTS_CLUSTER_SIZE := 8
export CTS_MAX_SKEW := 0.3
export HOLD_SLACK_MARGIN := 0.1
export HOLD_AREA_LIMIT := 2

# routing
export ROUTING_ADJUSTMENTS := Metal2 0.3 Metal3 0.2 Metal4-Metal5 0.1
export ANTENNA_MARGIN := 10
export RESET_COUPLING_AIM := 0.34
export RESET_COUPLING_ROUNDS := 3
export RESET_SPLIT_LENGTH := 250
export RESET_SPLIT_CELL := sg13g2_buf_16
export RESET_RULE_FLOOR := 0.20
export RESET_TIE_SPAN := 40
export RESET_WEAK_SPAN := 60
export GLOBAL_ROUTE_SETUP_MARGIN ?= 0
export ROUTED_SETUP_MARGIN := 0.1
export ROUTED_SETUP_ROUNDS ?= 12
export ROUTED_HOLD_MARGIN := 0.05
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
