Sign-off's Liberty, rows clear of the SRAMs and an ECO without names
====================================================================

The layout of run 015 failed sign-off's DRC on three NW.b1 markers at y 1559.99, where the first north row stood
2.14 um above the north SRAMs and was flipped. The floorplan now cuts rows 2.5 um from every SRAM, as the partition
does, and checks the nearest row above and below each SRAM by query (it stopped on the old floorplan with "a row
lies 2.14 um from u_aln_sram0.u_sram"). The north band's first row now stands 5.92 um above its SRAMs, and the south
band's last row stays 3.56 um below them.

The flow also reads sign-off's Liberty (the platform's cells, revision 0.1.3), the route's repair extracts with the
technology LEF's cut resistances, and one procedure puts a diode beside each partition input and each gate that a
partition or a data input port drives, again after the global-route repair. The ECO stage names no net or cell: it
adds missing diodes and repairs the last setup and slew misses on sign-off's parasitics. The top was built with
``make route-trg_top gds-trg_top THREADS=8`` at commit 842f981 on the partition of run trg_matcher/015 (first
column there), RTL of commit 3cf5972.

On the ECO's extraction the route left -0.008 ns of setup, against -0.322 ns in run 015, and the stage ended at
+0.114 ns after sizing on 23 nets and 3 diodes. It placed no buffer beside the record SRAM.

=============================================  ===================  ===================
item                                           run 015 layout       this run
=============================================  ===================  ===================
setup, func, slow (sign-off)                   +0.169 ns            +0.095 ns
hold, func, fast (sign-off)                    +0.055 ns            +0.061 ns
hold, shift, fast (sign-off)                                        +0.013 ns
slew at the SRAMs, fast                        0.186 ns (ECO)       0.136 ns, of 0.38
antenna, routing                               pass                 pass
NW.b1 markers                                  3                    0
hold cells (hold-area check)                   1.90%                1.77%, 700 and 69 delay cells
utilization (utilization check)                65.7%                66.0%
=============================================  ===================  ===================

``signoff run signoff/trg_top.toml --only slack,electrical,antenna,routing`` passed 42, 19, 1 and 4 items. The worst
setup path runs from ``u_merger.g_input[0].head_value[51]`` to ``u_merger.record_data[59]``, and the worst hold is
the crossing from ``u_bridge.busy`` into ``u_apb.u_busy_sync.stage1`` in shift mode, which the flow, repairing func
alone, never times.

``--only drc`` found no NW.b1 marker, so the pending row for it must go, and failed on 8,192 (the cap)
``metal1_pin_Offgrid`` markers. Every one lies inside the kit's ``RM_IHPSG13_1P_BLDRV`` cell of the 1P SRAMs nested
in the four partitions, 1 nm off the 5 nm grid. Sign-off left the partition as a black box before, on its passed
whole run; the rebuilt partition has no such run, so its SRAMs were checked inside. The DRC took 48 minutes.

Flat timing on this layout passed in both modes at both corners:

==========  ==================================================  =====================================================
mode        slow                                                fast
==========  ==================================================  =====================================================
func        setup +0.057 (``u_matcher2/u_cfg.cfg_rdata[8]``),   setup +2.106, hold +0.053
            hold +0.098                                         (``u_matcher3`` ``u_utable`` ``A_DIN[6]``)
shift       setup +17.964, hold +0.069                          setup +19.124, hold +0.013 (``u_apb.u_busy_sync``)
==========  ==================================================  =====================================================

The zero of run 015 was ``rec_data[62]``: in flat timing the output budget counts from the block's mean clock
arrival, which the partitions' registers set, and the top's registers were clocked 0.4 ns after them behind two
delay cells. With the placement of this run the H-tree balance put one delay cell, and that path gained. The worst
flat setup is now a path inside the partition, whose own sign-off shows the same +0.059 ns, and which run
trg_matcher/015 raised to +0.210 ns on its second layout. Flat timing was not run again on that partition.
