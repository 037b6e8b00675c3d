Sign-off timing of the routed partition
=======================================

The sign-off command's timing groups (slack, electrical, clocks, sdc, constrained and exceptions) ran on run 010's
final DEF, with extracted parasitics, every corner and both modes.

The first run failed ``electrical`` on its port rule::

    fail port_buffers: 60 ports meet logic with no buffer or pad between: cand_data[12], cand_data[13], ...

Each data port has its flop beside the pin, and repair had buffered only the ports with long or heavy nets, so the
other 60 met a flop or a gate directly. Placement now puts a buffer on every port after the scan chains are stitched
(99 inputs and 103 outputs; ``clk`` and the unread ``hit_data[14:12]`` get none), and the whole flow ran again from the
placement on the RTL of commit 7ecd925.

==================================  ============  ============  ============
figure                              run 010       run 011       sign-off
==================================  ============  ============  ============
setup WNS, slow (ns)                +0.395        +0.380        +0.383
hold WNS, slow (ns)                 +0.023        +0.136        +0.235
hold WNS, fast (ns)                 +0.030        +0.064        +0.043
hold cells                          801           614
hold cell area                      0.86%         0.65%
cells                               43,933        43,701
cell area (um2)                     791,285       787,673
logic row utilization               62.6%         62.3%
global route overflow (tracks)      4 and 9       4 and 5
router violations                   0             0
``clk`` capacitance, slow (pF)      0.075         0.016
==================================  ============  ============  ============

The first two columns are the flow's own extracted timing, the third the sign-off command's on run 011's layout.
Sign-off then passed slack (39 items), electrical (19), clocks (10), constrained (19) and exceptions (3). Its worst
setup path runs between two registers of lane 3, from ``s5_first`` to ``s6_window``. Its worst hold slack is at the fast
corner into ``u_expander.u_vtable.u_sram/A_DIN[10]`` (+0.043 ns), and in shift mode +0.108 ns. The tree's mean latency
is 1.71 ns at the slow corner, 1.10 ns at typical and 0.75 ns at fast, with 0.204 ns of skew, a clock slew of 70 ps and
the registers beside the pins within 0.060 ns of the mean.

``sdc`` failed on four items, as the early run does, since the configuration gives no budget to the scan ports in
function mode and to any port in shift mode::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], ...
    fail input_delay/shift: cand_ready, cfg_addr[0], cfg_addr[10] and 93 more: ...
    fail output_delay/shift: cand_data[0], cand_data[10], cand_data[11] and 100 more: ...

A copy of the configuration in the build folder, whose data port entry also names ``scan_in*`` and ``scan_out*`` and
holds for both modes, passed the early run (lock, sdc with 20 items, constrained and exceptions, SIGNOFF PARTIAL).

The flow from placement to the views took 1 min 17 s, and the sign-off run 2 min 30 s on 8 threads.
