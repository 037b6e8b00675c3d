Placement in the 2880 x 2880 um outline
=======================================

The RTL of commit 7ecd925, taken from the repository by ``git archive`` into the build folder, was synthesized and
placed in the new outline with commit 7c92c5d. The partitions were abstracts of their new size made in the build folder,
since the partition's own views were still those of the 1225 x 1430 trial. The abstract keeps the pins of the placed
partition view, moved so that ``clk`` lies at local x 710, and gives scalar timing for a built partition tree of 2.0 ns at
the slow corner (1.4 typical, 1.0 fast). Timing is at the slow corner with 5% derates, 200 ps of setup uncertainty and
ideal clocks.

==========================================  ===================
figure                                      run 005
==========================================  ===================
cells after synthesis (without buffers)     17,626 (17,224)
registers                                   5,710
cell area after synthesis                   390,851 um2
rows                                        933,828 um2
cells after placement                       23,203
cell area after placement                   521,816 um2
rows used                                   55.9%
worst setup slack                           +0.391 ns
total negative slack                        0.000 ns
worst hold slack, ideal clocks              -0.653 ns
global placement overflow                   0.0998
==========================================  ===================

The floorplan put each partition's ``clk`` within 0.02 um of the middle of its spine edge, both SRAM rows abut at
y 1440, and the record SRAMs end at x 1440.5, so the trunk reaches the die centre along their east edge. The east
aligner SRAMs end 20 um short of the die edge. The grid's TopMetal1 straps now repeat every 73 um, a tenth of the
distance from a partition's clock column to the die's middle column, so that the gaps are centred on x 710, 1440 and
2170 and on the detour columns. The partitions' supplies meet the spine's grid only at the block pins, as the
TopMetal2 straps over a partition cross no spine strap, and the power grid step warns of this (PSM-9098).

Before repair, 274 endpoints missed setup. Repair resized 6,104 cells, inserted 678 buffers and removed 856. The worst
path after repair ends at ``u_aligner1.capture_data[47]``, which takes the read data of the east aligner SRAM. The hold
misses are again at the SRAMs' data inputs, whose hold time is 0.93 ns at the slow corner, and wait for the clock tree::

    0.33 ^ u_aln_sram3.u_sram/A_DIN[17] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.98   library hold time
          -0.65 slack (VIOLATED)

The eight chains hold 702 to 794 of the top's flops each. The rows are 0.93 mm2, not the 0.75 mm2 of the plan's
estimate, because the SRAM band east of the record SRAMs, apart from the keep-out, has rows as well. The cells fill
55.9% of them after placement, which leaves room for the clock tree and the hold buffers.

Synthesis took 3 s, the floorplan 1 s and placement 8 s with 4 threads.

Early sign-off
--------------

``signoff run signoff/trg_top.toml --early build/trg_top/place/place.def`` stopped at the missing typical view of the
partition::

    error run: corner typ_1p20V_25C: there is no file build/trg_matcher/views/trg_matcher_typ.lib

With the configuration copied to the build folder and pointed at the abstract and its typical view, lock, constrained
(19 items) and exceptions (3) passed, and sdc failed as in run 003, on the scan ports in function mode and on every data
port in shift mode, for want of a ``[[timing.port]]`` entry. With run 003's entries added, the early run ended SIGNOFF
PARTIAL. It timed 30,173 endpoints, and the 14 exceptions covered 190 of them.
