Flat figures of run trg_top/040
===============================

Every figure below is of run trg_top/040, commit c6b46e6, on the layout with netlists trg_top.v 529ff1dcfce5 and trg_matcher.v 808009b1d12a, flow at commit c6b46e6. Both levels are read as their routed
netlists with their own parasitics, and timed with 5% OCV on cells and nets, in ns.

Worst slack
-----------

===== ====== ======= ====== ========= =========== =======
mode  corner setup   hold   annotated run         commit
===== ====== ======= ====== ========= =========== =======
func  slow   +0.074  +0.103 99.2%     trg_top/040 c6b46e6
func  fast   +2.219  +0.018 99.2%     trg_top/040 c6b46e6
shift slow   +17.802 +0.149 99.2%     trg_top/040 c6b46e6
shift fast   +19.052 +0.043 99.2%     trg_top/040 c6b46e6
===== ====== ======= ====== ========= =========== =======

Across the partition boundaries
-------------------------------

The worst path through the partition's input pins (into) and output pins (out), clk aside.

===== ====== ========== ==== ===== ======= ===========================================================================================================
mode  corner partition  side check slack   path
===== ====== ========== ==== ===== ======= ===========================================================================================================
func  slow   u_matcher0 into setup +1.176  u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.g_entry[0].u_gate.u_gate/GATE
func  slow   u_matcher0 into hold  +0.577  u_bridge.g_partition[0].wdata_value[14]$_DFF_PP0_/Q -> u_matcher0/u_cfg.wdata_q[14]$_DFF_P_/D
func  slow   u_matcher0 out  setup +0.898  u_matcher0/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[1]
func  slow   u_matcher0 out  hold  +0.839  u_matcher0/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
func  slow   u_matcher1 into setup +1.654  u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.g_entry[0].u_gate.u_gate/GATE
func  slow   u_matcher1 into hold  +0.632  u_bridge.cfg_req[1]$_DFF_PP0_/Q -> u_matcher1/u_cfg.request$_DFF_PP0_/D
func  slow   u_matcher1 out  setup +1.581  u_matcher1/u_emitter.g_entry[4].bundle[101]$_DFF_P_/Q -> scan_out[2]
func  slow   u_matcher1 out  hold  +0.716  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
func  slow   u_matcher2 into setup +1.149  u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.g_entry[0].u_gate.u_gate/GATE
func  slow   u_matcher2 into hold  +0.626  u_bridge.g_partition[2].wdata_value[12]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[12]$_DFF_P_/D
func  slow   u_matcher2 out  setup +1.383  u_matcher2/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[5]
func  slow   u_matcher2 out  hold  +0.811  u_matcher2/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[1].value[25]$_DFF_PP0_/D
func  slow   u_matcher3 into setup +1.543  u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.g_entry[0].u_gate.u_gate/GATE
func  slow   u_matcher3 into hold  +0.703  u_bridge.g_partition[3].wdata_value[22]$_DFF_PP0_/Q -> u_matcher3/u_cfg.wdata_q[22]$_DFF_P_/D
func  slow   u_matcher3 out  setup +1.984  u_matcher3/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[7]
func  slow   u_matcher3 out  hold  +0.815  u_matcher3/u_emitter.cand_data[47]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[2].value[47]$_DFF_PP0_/D
func  fast   u_matcher0 into setup +4.473  u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.g_entry[3].u_gate.u_gate/GATE
func  fast   u_matcher0 into hold  +0.185  u_aligner0.u_output.out_data[31]$_DFF_PP0_/Q -> u_matcher0/u_intake.port_data[29]$_DFF_P_/D
func  fast   u_matcher0 out  setup +3.210  u_matcher0/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[1]
func  fast   u_matcher0 out  hold  +0.317  u_matcher0/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
func  fast   u_matcher1 into setup +4.597  u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.g_entry[3].u_gate.u_gate/GATE
func  fast   u_matcher1 into hold  +0.169  u_bridge.cfg_req[1]$_DFF_PP0_/Q -> u_matcher1/u_cfg.request$_DFF_PP0_/D
func  fast   u_matcher1 out  setup +3.438  u_matcher1/u_emitter.g_entry[4].bundle[101]$_DFF_P_/Q -> scan_out[2]
func  fast   u_matcher1 out  hold  +0.277  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
func  fast   u_matcher2 into setup +4.421  u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.g_entry[3].u_gate.u_gate/GATE
func  fast   u_matcher2 into hold  +0.195  u_aligner2.u_output.out_data[37]$_DFF_PP0_/Q -> u_matcher2/u_intake.port_data[35]$_DFF_P_/D
func  fast   u_matcher2 out  setup +3.386  u_matcher2/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[5]
func  fast   u_matcher2 out  hold  +0.281  u_matcher2/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
func  fast   u_matcher3 into setup +4.585  u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.g_entry[3].u_gate.u_gate/GATE
func  fast   u_matcher3 into hold  +0.216  u_aligner3.u_output.out_data[23]$_DFF_PP0_/Q -> u_matcher3/u_intake.port_data[21]$_DFF_P_/D
func  fast   u_matcher3 out  setup +3.585  u_matcher3/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[7]
func  fast   u_matcher3 out  hold  +0.279  u_matcher3/u_emitter.cand_data[47]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[2].value[47]$_DFF_PP0_/D
shift slow   u_matcher0 into setup +34.510 u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.g_entry[0].u_gate.u_gate/GATE
shift slow   u_matcher0 into hold  +0.577  u_bridge.g_partition[0].wdata_value[14]$_DFF_PP0_/Q -> u_matcher0/u_cfg.wdata_q[14]$_DFF_P_/D
shift slow   u_matcher0 out  setup +26.232 u_matcher0/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[1]
shift slow   u_matcher0 out  hold  +0.839  u_matcher0/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
shift slow   u_matcher1 into setup +34.988 u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.g_entry[0].u_gate.u_gate/GATE
shift slow   u_matcher1 into hold  +0.632  u_bridge.cfg_req[1]$_DFF_PP0_/Q -> u_matcher1/u_cfg.request$_DFF_PP0_/D
shift slow   u_matcher1 out  setup +26.915 u_matcher1/u_emitter.g_entry[4].bundle[101]$_DFF_P_/Q -> scan_out[2]
shift slow   u_matcher1 out  hold  +0.716  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
shift slow   u_matcher2 into setup +34.483 u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.g_entry[0].u_gate.u_gate/GATE
shift slow   u_matcher2 into hold  +0.626  u_bridge.g_partition[2].wdata_value[12]$_DFF_PP0_/Q -> u_matcher2/u_cfg.wdata_q[12]$_DFF_P_/D
shift slow   u_matcher2 out  setup +26.717 u_matcher2/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[5]
shift slow   u_matcher2 out  hold  +0.811  u_matcher2/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[1].value[25]$_DFF_PP0_/D
shift slow   u_matcher3 into setup +34.877 u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.g_entry[0].u_gate.u_gate/GATE
shift slow   u_matcher3 into hold  +0.703  u_bridge.g_partition[3].wdata_value[22]$_DFF_PP0_/Q -> u_matcher3/u_cfg.wdata_q[22]$_DFF_P_/D
shift slow   u_matcher3 out  setup +27.318 u_matcher3/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[7]
shift slow   u_matcher3 out  hold  +0.815  u_matcher3/u_emitter.cand_data[47]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[2].value[47]$_DFF_PP0_/D
shift fast   u_matcher0 into setup +37.807 u_merger.cand_ready[0]$_DFF_PP0_/Q -> u_matcher0/u_emitter.g_entry[3].u_gate.u_gate/GATE
shift fast   u_matcher0 into hold  +0.185  u_aligner0.u_output.out_data[31]$_DFF_PP0_/Q -> u_matcher0/u_intake.port_data[29]$_DFF_P_/D
shift fast   u_matcher0 out  setup +28.544 u_matcher0/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[1]
shift fast   u_matcher0 out  hold  +0.317  u_matcher0/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[0].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
shift fast   u_matcher1 into setup +37.931 u_merger.cand_ready[1]$_DFF_PP0_/Q -> u_matcher1/u_emitter.g_entry[3].u_gate.u_gate/GATE
shift fast   u_matcher1 into hold  +0.169  u_bridge.cfg_req[1]$_DFF_PP0_/Q -> u_matcher1/u_cfg.request$_DFF_PP0_/D
shift fast   u_matcher1 out  setup +28.772 u_matcher1/u_emitter.g_entry[4].bundle[101]$_DFF_P_/Q -> scan_out[2]
shift fast   u_matcher1 out  hold  +0.277  u_matcher1/u_emitter.cand_data[31]$_DFF_P_/Q -> u_merger.g_input[1].u_fifo.g_entry[2].value[31]$_DFF_PP0_/D
shift fast   u_matcher2 into setup +37.755 u_merger.cand_ready[2]$_DFF_PP0_/Q -> u_matcher2/u_emitter.g_entry[3].u_gate.u_gate/GATE
shift fast   u_matcher2 into hold  +0.195  u_aligner2.u_output.out_data[37]$_DFF_PP0_/Q -> u_matcher2/u_intake.port_data[35]$_DFF_P_/D
shift fast   u_matcher2 out  setup +28.720 u_matcher2/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[5]
shift fast   u_matcher2 out  hold  +0.281  u_matcher2/u_emitter.cand_data[25]$_DFF_P_/Q -> u_merger.g_input[2].u_fifo.g_entry[2].value[25]$_DFF_PP0_/D
shift fast   u_matcher3 into setup +37.919 u_merger.cand_ready[3]$_DFF_PP0_/Q -> u_matcher3/u_emitter.g_entry[3].u_gate.u_gate/GATE
shift fast   u_matcher3 into hold  +0.216  u_aligner3.u_output.out_data[23]$_DFF_PP0_/Q -> u_matcher3/u_intake.port_data[21]$_DFF_P_/D
shift fast   u_matcher3 out  setup +28.919 u_matcher3/u_window.s6_offset[1]$_DFF_P_/Q -> scan_out[7]
shift fast   u_matcher3 out  hold  +0.279  u_matcher3/u_emitter.cand_data[47]$_DFF_P_/Q -> u_merger.g_input[3].u_fifo.g_entry[2].value[47]$_DFF_PP0_/D
===== ====== ========== ==== ===== ======= ===========================================================================================================

Clock
-----

Arrivals of clk are midway between early and late over every flop and SRAM clock pin of both levels;
insertion is the latest late arrival. A tap is taken at the partition's first clock buffer.

====== =================================================== ====================================================== ========= ===== ======================= ==========
corner earliest                                            latest                                                 insertion skew  taps u_matcher0..3      tap spread
====== =================================================== ====================================================== ========= ===== ======================= ==========
slow   2.358 (u_matcher1/u_expander.u_utable.u_sram/A_CLK) 2.774 (u_matcher2/u_scorer.vvote_entry[0]$_DFF_P_/CLK) 2.913     0.417 0.838 0.830 0.839 0.830 0.009
fast   1.001 (u_aln_sram2.u_sram/A_CLK)                    1.207 (u_matcher2/u_scorer.vvote_entry[0]$_DFF_P_/CLK) 1.268     0.207 0.318 0.315 0.319 0.315 0.004
====== =================================================== ====================================================== ========= ===== ======================= ==========

Hold buffers
------------

=========== ======== ======== ======== ===== ===== =========== =======
level       database hold um2 cell um2 share limit run         commit
=========== ======== ======== ======== ===== ===== =========== =======
trg_matcher final    1771     991014   0.18% 2.0%  trg_top/040 c6b46e6
trg_top     final    10745    634142   1.69% 2.0%  trg_top/040 c6b46e6
=========== ======== ======== ======== ===== ===== =========== =======
