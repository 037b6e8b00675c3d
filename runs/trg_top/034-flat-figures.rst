Flat figures of run trg_top/034
===============================

Every figure below is of run trg_top/034, commit bf65f4d, on the layout with netlists trg_top.v af3915d0939d and trg_matcher.v 1df81722dfc0, flow at commit bf65f4d. Both levels are read as their routed
netlists with their own parasitics, and timed with 5% OCV on cells and nets, in ns.

Worst slack
-----------

===== ====== ======= ====== ========= =========== =======
mode  corner setup   hold   annotated run         commit
===== ====== ======= ====== ========= =========== =======
func  slow   +0.083  +0.093 99.9%     trg_top/034 bf65f4d
func  fast   +2.219  +0.038 99.9%     trg_top/034 bf65f4d
shift slow   +17.932 +0.098 99.9%     trg_top/034 bf65f4d
shift fast   +19.143 +0.013 99.9%     trg_top/034 bf65f4d
===== ====== ======= ====== ========= =========== =======

Across the partition boundaries
-------------------------------

The worst path through the partition's input pins (into) and output pins (out), clk aside.

===== ====== ========== ==== ===== ======= ===========================================================================================================
mode  corner partition  side check slack   path
===== ====== ========== ==== ===== ======= ===========================================================================================================
func  slow   u_matcher0 into setup +1.097  u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  slow   u_matcher0 into hold  +0.707  u_bridge.g_partition[0].addr_value[0]$_DFF_PP0_/Q -> u_matcher0/u_cfg.addr_q[0]$_DFF_P_/D
func  slow   u_matcher0 out  setup +0.960  u_matcher0/u_emitter.g_entry[1].bundle[108]$_DFF_P_/Q -> scan_out[0]
func  slow   u_matcher0 out  hold  +0.768  u_matcher0/u_emitter.cand_data[3]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[0].value[3]$_DFF_PP0_/D
func  slow   u_matcher1 into setup +1.463  u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  slow   u_matcher1 into hold  +0.677  u_bridge.g_partition[1].wdata_value[13]$_DFF_PP0_/Q -> u_matcher1/u_cfg.wdata_q[13]$_DFF_P_/D
func  slow   u_matcher1 out  setup +1.332  u_matcher1/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[3]
func  slow   u_matcher1 out  hold  +0.644  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
func  slow   u_matcher2 into setup +1.242  u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  slow   u_matcher2 into hold  +0.712  u_bridge.g_partition[2].wdata_value[13]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[13]$_DFF_P_/D
func  slow   u_matcher2 out  setup +1.583  u_matcher2/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[5]
func  slow   u_matcher2 out  hold  +0.806  u_matcher2/u_emitter.cand_data[18]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[1].value[18]$_DFF_PP0_/D
func  slow   u_matcher3 into setup +1.418  u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  slow   u_matcher3 into hold  +0.617  u_bridge.g_partition[3].wdata_value[8]$_DFF_PP0_/Q -> u_matcher3/u_cfg.wdata_q[8]$_DFF_P_/D
func  slow   u_matcher3 out  setup +1.525  u_matcher3/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[7]
func  slow   u_matcher3 out  hold  +0.642  u_matcher3/u_emitter.cand_data[54]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[1].value[54]$_DFF_PP0_/D
func  fast   u_matcher0 into setup +4.410  u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  fast   u_matcher0 into hold  +0.263  u_bridge.g_partition[0].addr_value[0]$_DFF_PP0_/Q -> u_matcher0/u_cfg.addr_q[0]$_DFF_P_/D
func  fast   u_matcher0 out  setup +3.233  u_matcher0/u_emitter.g_entry[1].bundle[108]$_DFF_P_/Q -> scan_out[0]
func  fast   u_matcher0 out  hold  +0.222  u_matcher0/u_emitter.cand_data[3]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[0].value[3]$_DFF_PP0_/D
func  fast   u_matcher1 into setup +4.574  u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  fast   u_matcher1 into hold  +0.227  u_bridge.g_partition[1].wdata_value[13]$_DFF_PP0_/Q -> u_matcher1/u_cfg.wdata_q[13]$_DFF_P_/D
func  fast   u_matcher1 out  setup +3.371  u_matcher1/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[3]
func  fast   u_matcher1 out  hold  +0.201  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
func  fast   u_matcher2 into setup +4.472  u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  fast   u_matcher2 into hold  +0.266  u_bridge.g_partition[2].wdata_value[13]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[13]$_DFF_P_/D
func  fast   u_matcher2 out  setup +3.459  u_matcher2/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[5]
func  fast   u_matcher2 out  hold  +0.217  u_matcher2/u_emitter.cand_data[45]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[2].value[45]$_DFF_PP0_/D
func  fast   u_matcher3 into setup +4.556  u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
func  fast   u_matcher3 into hold  +0.196  u_bridge.g_partition[3].addr_value[0]$_DFF_PP0_/Q -> u_matcher3/u_cfg.addr_q[0]$_DFF_P_/D
func  fast   u_matcher3 out  setup +3.447  u_matcher3/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[7]
func  fast   u_matcher3 out  hold  +0.200  u_matcher3/u_emitter.cand_data[52]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[1].value[52]$_DFF_PP0_/D
shift slow   u_matcher0 into setup +34.431 u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift slow   u_matcher0 into hold  +0.707  u_bridge.g_partition[0].addr_value[0]$_DFF_PP0_/Q -> u_matcher0/u_cfg.addr_q[0]$_DFF_P_/D
shift slow   u_matcher0 out  setup +26.294 u_matcher0/u_emitter.g_entry[1].bundle[108]$_DFF_P_/Q -> scan_out[0]
shift slow   u_matcher0 out  hold  +0.768  u_matcher0/u_emitter.cand_data[3]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[0].value[3]$_DFF_PP0_/D
shift slow   u_matcher1 into setup +34.797 u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift slow   u_matcher1 into hold  +0.677  u_bridge.g_partition[1].wdata_value[13]$_DFF_PP0_/Q -> u_matcher1/u_cfg.wdata_q[13]$_DFF_P_/D
shift slow   u_matcher1 out  setup +26.666 u_matcher1/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[3]
shift slow   u_matcher1 out  hold  +0.644  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
shift slow   u_matcher2 into setup +34.576 u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift slow   u_matcher2 into hold  +0.713  u_bridge.g_partition[2].wdata_value[13]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[13]$_DFF_P_/D
shift slow   u_matcher2 out  setup +26.917 u_matcher2/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[5]
shift slow   u_matcher2 out  hold  +0.806  u_matcher2/u_emitter.cand_data[18]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[1].value[18]$_DFF_PP0_/D
shift slow   u_matcher3 into setup +34.752 u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift slow   u_matcher3 into hold  +0.618  u_bridge.g_partition[3].wdata_value[8]$_DFF_PP0_/Q -> u_matcher3/u_cfg.wdata_q[8]$_DFF_P_/D
shift slow   u_matcher3 out  setup +26.859 u_matcher3/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[7]
shift slow   u_matcher3 out  hold  +0.642  u_matcher3/u_emitter.cand_data[54]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[1].value[54]$_DFF_PP0_/D
shift fast   u_matcher0 into setup +37.744 u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift fast   u_matcher0 into hold  +0.263  u_bridge.g_partition[0].addr_value[0]$_DFF_PP0_/Q -> u_matcher0/u_cfg.addr_q[0]$_DFF_P_/D
shift fast   u_matcher0 out  setup +28.567 u_matcher0/u_emitter.g_entry[1].bundle[108]$_DFF_P_/Q -> scan_out[0]
shift fast   u_matcher0 out  hold  +0.222  u_matcher0/u_emitter.cand_data[3]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[0].value[3]$_DFF_PP0_/D
shift fast   u_matcher1 into setup +37.908 u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift fast   u_matcher1 into hold  +0.227  u_bridge.g_partition[1].wdata_value[13]$_DFF_PP0_/Q -> u_matcher1/u_cfg.wdata_q[13]$_DFF_P_/D
shift fast   u_matcher1 out  setup +28.705 u_matcher1/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[3]
shift fast   u_matcher1 out  hold  +0.201  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
shift fast   u_matcher2 into setup +37.806 u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift fast   u_matcher2 into hold  +0.266  u_bridge.g_partition[2].wdata_value[13]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[13]$_DFF_P_/D
shift fast   u_matcher2 out  setup +28.793 u_matcher2/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[5]
shift fast   u_matcher2 out  hold  +0.217  u_matcher2/u_emitter.cand_data[45]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[2].value[45]$_DFF_PP0_/D
shift fast   u_matcher3 into setup +37.890 u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.out_candidates[4]$_DFFE_PP0P_/D
shift fast   u_matcher3 into hold  +0.196  u_bridge.g_partition[3].addr_value[0]$_DFF_PP0_/Q -> u_matcher3/u_cfg.addr_q[0]$_DFF_P_/D
shift fast   u_matcher3 out  setup +28.781 u_matcher3/u_window.s7_pair_mask[3]$_DFF_P_/Q -> scan_out[7]
shift fast   u_matcher3 out  hold  +0.200  u_matcher3/u_emitter.cand_data[52]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[1].value[52]$_DFF_PP0_/D
===== ====== ========== ==== ===== ======= ===========================================================================================================

Clock
-----

Arrivals of clk are midway between early and late over every flop and SRAM clock pin of both levels;
insertion is the latest late arrival. A tap is taken at the partition's first clock buffer.

====== =================================================== =================================================== ========= ===== ======================= ==========
corner earliest                                            latest                                              insertion skew  taps u_matcher0..3      tap spread
====== =================================================== =================================================== ========= ===== ======================= ==========
slow   2.112 (u_matcher1/u_expander.u_vtable.u_sram/A_CLK) 2.612 (u_aligner0.u_fifo.count[0]$_DFF_PP0_/CLK)    2.743     0.500 0.858 0.843 0.858 0.843 0.015
fast   0.891 (u_matcher1/u_expander.u_vtable.u_sram/A_CLK) 1.141 (u_matcher0/u_cfg.held_half[5]$_DFF_PP0_/CLK) 1.198     0.250 0.324 0.318 0.324 0.318 0.006
====== =================================================== =================================================== ========= ===== ======================= ==========

Hold buffers
------------

=========== ======== ======== ======== ===== ===== =========== =======
level       database hold um2 cell um2 share limit run         commit
=========== ======== ======== ======== ===== ===== =========== =======
trg_matcher final    2266     982314   0.23% 2.0%  trg_top/034 bf65f4d
trg_top     final    10066    598975   1.68% 2.0%  trg_top/034 bf65f4d
=========== ======== ======== ======== ===== ===== =========== =======
