Run trg_top/049: release 2.1's top laid out again, and its sign-off in the work build
=====================================================================================

Release 2.1's top was built by release 2.0's floorplan and flow from the patched RTL of commit 4a47013
(``make build-eco-trg_top``, 13.9 minutes at 8 threads), after the ECO attempts of runs trg_top/047 and 048 missed
the clock. Release 2.0's partition is unchanged. Synthesis gave 20,176 cells against release 2.0's 19,724.

The flow's fix stage ended at -0.250 ns of setup at the slow corner (total -11.5 ns), on paths from the aligners'
port registers to the aligner control's join tick registers (``u_align.g_stream_join[*].value``). The flow gate,
which times the layout in OpenSTA, reads +0.017 ns there, and hold +0.025 ns. A first layout, with a compare of the
hit word against the join tick on the hit port's path, had missed by 0.52 ns on that path; the compare was taken out
of the RTL (run trg_top/045 gives the latency figures of the final RTL).

Sign-off by ``signoff/trg_top_eco.toml`` in the work build (``--out build/signoff21``, not a clean release run):

=========== ======== ==============================================================================================
check       verdict  failing items
=========== ======== ==============================================================================================
slack       FAIL     setup func slow -0.167 ns, port register of u_aligner2 to u_align.g_stream_join[3].value[14]
electrical  FAIL     slew at the slow corner, 3 pins, worst u_aligner2.discarded[8] SCE 2.652 ns against 2.507
clocks      FAIL     slew at the typical corner, 150.66 ps against 150 at one clock pin
crossings   FAIL     the scan chain takes u_apb.u_busy_sync.stage1, whose output must feed its second stage alone
frozen      FAIL     pins and pin order: 343 pin shapes and 335 places in the order differ from release 2.0's
routing     FAIL     one TopMetal1 spacing fault between clk and an obstruction at 1439.4, 1436.2 um
design, structure, equiv, bench, gatesim, grid, parasitics, corners, placement, antenna, constrained, exceptions,
sdc, power, size: PASS
=========== ======== ==============================================================================================

The pin placement of release 2.0's flow follows the placement and is not held to a list, so a layout of new RTL moves
the pins even on the same outline and floorplan; release 2.1's top therefore does not keep the interface that the
chip has of release 2.0. The scan stitching by location likewise ended a chain on a synchronizer's first stage in
this layout. None of these was repaired: release 2.1 is not signed off, and release 2.0 stays the hand-off.

Of the remaining checks, ir, coverage, rtl and lvs passed; mutants, drc, macros, levels and record had not finished
when this record was written. CI of commit 06de30f on a clean clone passed every check in 1,228 s (run trg_top/050), the
top's bench, coverage and mutants on the patched RTL and equivalence of the re-laid-out top to it among them.

The coupling check (``make coupling-check``, bound from the extracted coupling) on release 2.1's top gives one reset
net over the bar, ``reset_core_leaf_735_net`` at 0.427 of the supply (a buf_2 leaf of the record bank's reset, 1,584
um), listed in signoff/pending. The reset port nets ``rst_n`` and ``presetn`` bound at 0.002 and 0.024; the partition
of release 2.0 passes at 0.365.
