Routed top with the partition's routed views
============================================

The RTL of commit 1870728, taken from the repository into the build folder, went from synthesis to a routed and
streamed layout with the flow of commits 7965137 and 26fd89c. The partitions were the views and the layout of the
routed partition (its final database with checksum 2e75fc0d), copied into the build folder so that the whole run
saw one set. Timing is at the slow and fast corners with 5% derates and 200 ps of setup uncertainty.

=============================  =========  =========  =========  ==========  ==========
figure                         placed     tree       repaired   global      routed
=============================  =========  =========  =========  ==========  ==========
cells (without fill)           22,485     23,596     24,110                 26,084
cell area (um2)                503,630    547,624    554,325                567,123
slow setup WNS (ns)            +0.439     +0.365     +0.395     +0.018      +0.117
slow setup TNS (ns)            0.000      0.000      0.000      0.000       0.000
slow hold WNS (ns)             -0.656     -0.697     +0.175     +0.074      +0.158
fast setup WNS (ns)                       +2.150     +2.156     +2.143      +2.279
fast hold WNS (ns)                        -0.309     +0.035     -0.089      +0.067
=============================  =========  =========  =========  ==========  ==========

Placement is timed with ideal clocks at the slow corner, the later stages with the clocks propagated and the
constraints read again against the registers' mean arrival. The global column is after setup repair on the global
routes, which left hold to the repair on extracted wires. The routed column is on extracted wires.

Synthesis gave 17,219 cells (16,633 without buffers), 5,515 registers and 379,332 um2. The rows are 925,235 um2, so
the cells fill 54.4% of them after placement and 61.3% when routed. Global placement ended at an overflow of 0.099, and
global routing at 191 gcell edges over the adjusted capacity by 204 tracks, all with free tracks.

The routed layout has no router violation (0 markers from the checker), no antenna violation by the technology's rules
and no wiring fault. It holds 1,443 antenna diodes beside the partitions' pins and the gates that they drive, and five
on the clock tree. The stream merged the cells', SRAMs' and partitions' layouts into 413 cells.

Clock
-----

The partitions' view gives a tree delay of 1.11 to 1.46 ns at the slow corner for a sharp edge. The tree script put
two delay cells ahead of the branch, which brought the top's registers to 2.860 ns against the partitions' leaves at
2.856 ns on estimated wires.

==================================  ==============  ==============
figure, extracted wires             slow            fast
==================================  ==============  ==============
tap arrivals (ns)                   0.815 to 0.833  0.362 to 0.371
spread of the tap arrivals (ns)     0.018           0.009
insertion, latest sink (ns)         2.766           1.194
skew across the block (ns)          0.455           0.195
==================================  ==============  ==============

The extracted top wires are faster than their estimate, so the taps come 0.5 ns earlier than the tree script saw.
The taps agree within 18 ps, as the two halves of the bar carry the same wire.

Hold
----

After the tree, the slow corner missed hold by up to 0.70 ns (TNS -106 ns), mostly at the SRAMs' data inputs. Two
remedies that act on the clock were tried on the same tree before the partition's final views arrived:

=========================================================  ==============  =============================
remedy                                                     hold cells      other effect
=========================================================  ==============  =============================
none, hold cells on the data paths                         610 (1.68%)
a delay cell on the clock of the 219 flops that drive      711 (1.74%)     setup WNS +0.249 to +0.104 ns
SRAM inputs, 47 cells
each SRAM clocked one to two tree levels earlier, up to    492 (1.30%)     -0.35 ns at the address of
0.39 ns                                                                    ``u_aln_sram2`` once routed
=========================================================  ==============  =============================

The driving flops' own data and scan inputs hold by only 0.1 to 0.6 ns, so a later clock there moved the misses onto
them. Clocking an SRAM earlier takes setup slack from its address paths, which come through up to 7 ns of logic, and
with 0.2 ns of setup kept in hand it saved only 0.1% of the area, for a slow setup slack of -0.021 ns once routed.
The flow therefore mends hold with cells on the data paths. Repair on the global routes' estimate asked for 528 more
hold cells where extraction found no miss, so it repairs setup only and leaves hold to the repair on extracted wires.
The routed layout holds 778 hold cells of 10,807 um2, 1.91% of the cell area.

Stage times and sign-off
------------------------

With 4 threads, synthesis took 3 s, the floorplan 1 s, placement 10 s, the tree 12 s, repair 8 s, routing 60 s (23 s of
it detailed routing) and the stream 14 s. The clock report (``make clock-report-trg_top``) passed at both corners.

``signoff run signoff/trg_top.toml --early build/trg_top/place/place.def`` now reads the partition's typical view and
passes lock, constrained (19 items) and exceptions (3). It fails sdc as in runs 003 and 005: the scan ports in
function mode and every data port in shift mode have no ``[[timing.port]]`` entry. It timed 29,168 endpoints, and the
14 exceptions covered 190 of them.
