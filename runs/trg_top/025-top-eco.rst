Run trg_top/025: top ECO, functional and coupling
=================================================

The ECO takes the routed top of release 1.0 (build/trg_top/final/trg_top.odb) to release 1.1 by
the stages of flow/eco/trg_top.mk. The runs below are of two kinds. The runs of 13:00 to 14:47
used a provisional patch, the RTL diff of branch join-rtl at de235c7, eb9c173 and 0844463, with
ECO_PATCH pointing at it. The runs from 15:14 on used the committed eco/trg_top.patch (3f703d0),
which also changes rtl/trg_top.sv. All ran with THREADS=6 and the partition ECO's views
(build/eco/trg_matcher/views).

========= ================================================================================
run       what
========= ================================================================================
P         provisional patch, route stage and final stage of 14:47 (final did not extract)
R         real patch, route stage of 15:21 (rebuilt at 15:59 with the same figures)
F1        real patch, final stage of 15:45 at 99b2866, checks in build/signoff_topeco2/final1
F2        real patch, final stage of 16:00 at 2a0e458, checks in build/signoff_topeco2/final2,
          frozen with the except list of 323b757 in build/signoff_topeco2/final2_frozen
========= ================================================================================

Method
------

Synthesis of the patched RTL with the 1.0 script gives the target cones. The target netlist is
the 1.0 routed netlist in which every register, macro and output input whose cone differs from
1.0's synthesis takes the new cone. With the real patch the layout tool's netlist update found
2,504 nets with other pins. The start's cells are held (LOCKED) through placement and repair, and
new cells are placed by an incremental, timing- and routability-driven global placement around
them.

The final stage reads parasitics extracted as sign-off extracts them and cures the reset nets.
A net over the aim of 0.36 has its driver raised one size a round. A net whose driver is already
sg13g2_buf_16 gets double spacing (rule RESET_SPACE), as do the port nets rst_n and presetn, and
the rule is assigned before the incremental route starts. No reset net is split: in F1 the splits
put seven new stages on the trunk from u_core_reset.stage2 and recovery failed by 0.198 ns. The
reset nets are dont_touch through the repairs. Then the cells on failing setup paths, the start's
included, are raised a size at a time where total negative slack improves, because on extracted
wires repair_timing took back every step it tried (F1: -0.956 ns before and after). Only the nets
of changed cells are rerouted, and antenna repair is repeated up to three times.

Results
-------

Slow corner setup, worst and total negative slack in ns:

=================================================== ===== ======= =======
stage                                               run   WNS     TNS
=================================================== ===== ======= =======
start, 1.0 parasitics                               R     +0.158  0
patched, global routes                              P     -0.559  -18.9
patched, global routes                              R     -0.463  -6.2
repaired, global routes                             P     -0.424  -7.5
repaired, global routes                             R     -0.138  -1.4
route stage, extracted                              P     -0.981  -156.0
route stage, extracted                              R     -0.956  -120.0
final, sized, before routing                        F2    -0.751  -41.9
final, routed and extracted                         F1    -0.985  -110.7
final, routed and extracted                         F2    -0.935  -73.8
sign-off slack check                                F1    -0.897  -82.2
sign-off slack check                                F2    -0.851  -60.0
=================================================== ===== ======= =======

Sign-off checks (``--only frozen,slack,electrical,routing,antenna``):

============ ======================================== ========================================
check        F1                                       F2
============ ======================================== ========================================
frozen       fail, placement 397 changes              pass 7 of 7 with the except list
slack        fail, setup -0.897, recovery -0.198      fail, setup -0.851 (283 ends); recovery
                                                      +0.295, removal +0.320, hold +0.031
electrical   pass                                     pass
routing      pass                                     pass
antenna      pass                                     pass
============ ======================================== ========================================

Frozen figures of F2: 2,408 cells added, 297 removed, 331 resized, 198 moved and 7,023 nets
rerouted. The 495 start cells that placement lists (the 297 removed cells of replaced cones and
the raised cells that legalization moved) are the except list of signoff/trg_top_eco.toml,
written by flow/eco/frozen_except.py. It must be written again whenever the final layout changes.

The route stage of R and both final stages ended with 0 routing violations, 0 antenna
violations and 0 wiring faults in the layout tool's own checks. F2 rerouted 879 nets. The
recovery, removal and hold figures of F2 are the worst over the three corners and both modes.

Coupling check (``make coupling-check-trg_top COUPLING_ROOT=build/eco``), FAIL on both:

====================================== ============ ============
figure                                 F1           F2
====================================== ============ ============
reset nets over 0.40                   26           32
reset nets without a figure            6            3
worst                                  rst_n 0.729  rst_n 0.729
====================================== ============ ============

Before routing, F2's cure left no reset net over 0.36 but those it spaced. Routed, 32 are over
the bar: rst_n 0.729 and presetn 0.727 with double spacing, and nets of 290 to 910 um driven by
sg13g2_buf_16 (net13123 0.649, net8260 0.615, net4924 0.536). Spacing barely moves the estimate,
and the drivers raised by the cure are legalized elsewhere, so their rerouted wires differ from
the ones that were priced. The three feeds of the partitions' rst_n pins (net8420, net8421,
net8855) get no figure. In F1 they were split, and the six new nets got none either.

Timing
------

The worst paths are new cones of the patch and are listed with a proposed RTL restructure in the
top ECO timing notes. Two groups fail:

- u_aligner2.port_data[44] to u_aligner2.hit_ready (F2, -0.851): the port tick's join compare
  in trg_align_control (``has_reached(port_tick, stream_join_tick)``, then ``keep``) and the
  aligner's spill count to ``hit_ready``.
- u_align.g_stream_join[0].value[12] to u_merger.target[7] (F1, -0.897): the merger's
  ``has_reached`` of each join tick, ``pending``, the pair mux and a second 16-bit compare of the
  pair ticks in series before ``earliest``.

Sizing alone gains about 0.2 ns, and rerouting the raised cells gives some of it back.

What failed on the way
----------------------

- P: new cells legalized where the netlist update put them left 12,000 routing violations;
  incremental global placement cured that. Without timing-driven placement the patched paths
  missed by 4.1 ns on global routes.
- P: the final stage's repair_design and repair_timing strung chains of about 30 buffers on the
  reset tree and rerouted 8,573 nets with 8,952 wiring faults, and the route stage ended with 26
  violations, so extraction stopped.
- F1: seven reset splits cost recovery; splitting the unpriced partition feeds gave unpriced nets.
- A trial of F2 in a scratch folder that also kept the spaced buf_16 nets on Metal5 and TopMetal1
  gave 28 nets over 0.40 in place of 32 and setup -0.984 ns in place of -0.935 (layout tool's
  extraction), with 0 routing and antenna violations. It is not in the flow. On the routed F2, the
  same layers alone took net13123 from 0.656 to 0.455 and net8260 from 0.616 to 0.423, and rst_n
  and presetn did not move (0.738, 0.742).

Not run
-------

The stream, fill and views of the ECO top, and the equiv, rtl, drc and lvs checks. Hold in shift
mode and the other corners were read only from the slack check.

Patch change after these runs
-----------------------------

Commit 5839b16 changes the patch's merger so that the pair winners of the join ticks are compared by selecting among
four cross compares made beside the pair compares, as the second timing group above proposes. The next state of
``target`` was proved equal to that of the previous patch with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_status -assert``: 3,825 cells proven, 0 unproven), and the proof was seen to fail, with ``earliest_high``
unproven, when the select indices were swapped. All twelve top bench runs pass on it. A generic-gate estimate of the
cone to ``target`` falls from 43 to 32 levels. The ECO layout was not built again with it, so its slack is not
known, and the first timing group (port tick to ``hit_ready``) is unchanged: registering its compare as proposed
would put a third 16-bit compare in series on the CTRL write's path to the join tick, so it was not made.

Closing runs
------------

The runs below followed the ones above, all with the route stage at 6 threads. Each row names the change that it
added, and the figures are the layout tool's at the slow corner on extracted wires at the end of the final stage.

===== ======================================================================= ======== ======== ==========
run   change                                                                  WNS ns   TNS ns   ends
===== ======================================================================= ======== ======== ==========
F2    as above                                                                -0.935   -73.8    283
R2    estimates by the slow corner's extraction rules, merger cone of 5839b16  -0.609   -40.6    133
R3    patch with keep and push selected last and the join tick's select       -0.966   -86.7    246
R4    cross compares in the stream control taken out again, post-route rounds  -0.869   -32.8    119
R5    route-stage repair at high effort, without pin swaps                     -0.747   -24.1    91
R7    target netlist applied cell by cell, coupling cure, limit rounds         +0.021   0        0
R8    port buffers kept, fixed cells kept fixed, hold mended within a round    +0.066   0        0
R9    input-port buffers kept, output buffers as the target has them           +0.075   0        0
===== ======================================================================= ======== ======== ==========

R8 (commit 795df32) ends with hold +0.075 ns at the fast corner in the layout tool's reading and no slew, load or
fanout limit broken.

The estimates were the first cause. With the platform's wire values, a placement estimate of F2's final layout read
the worst setup as -0.036 ns where extraction read -0.851 ns. Estimated wire capacitance was about 0.7 of the
extracted one at the slow corner, so the route stage's repair stopped 0.8 ns short. Estimates from the slow corner's
extraction rules read -0.600 ns on the same layout, and the rest was detours and the clock's own wires.

The netlist update was the second. It keeps every net that it proves equal to one of the target's, and so joined
cones that the logic keeps apart. The structural fan-in of ``u_aligner0.hit_ready`` held 212 registers in the new
synthesis and in the target netlist, and 296 after the update, ``u_align.latest_kept`` among them. One 1.0 gate of the
merger, whose input had been ``u_align.join_tick[8]``, came to read a net of the join-tick chain, and the merger's input
fifos missed by 0.63 ns from ``u_align.latest_kept``. Neither path exists in the RTL. The route stage now applies the
target netlist cell by cell from an edit list (``flow/eco/trg_top_edits.py``, ``flow/eco/trg_top_apply.tcl``). That
replaces each changed cone whole, so 11,929 cells of the start go and about 14,000 come, where the update had changed
about 2,800. In R7 the start's fan-in counts held at every register and macro input of the route stage. The RTL
restructures of the patch (commit 9084755, proved by ``make formal-eco-restructure``) were judged before this change.
The cross compares in the stream control lengthened the join-tick paths under the update, so they were taken out
again (commit fcf04e7).

The final stage then cures the reset nets (run trg_top/025's flow with the procedures of
``flow/eco/trg_top_coupling.tcl``), and up to three rounds on extracted wires raise cells on failing paths, put a buffer
near each pin over its slew limit and raise drivers over their load limit. A round that loses setup, hold or limits is
taken back. The SRAMs' data pins of ``u_rec_sram0`` broke the slew limit only on routed wires, where their nets go round
the SRAM band for up to 1.8 mm.

The whole sign-off of R7 (``signoff run signoff/trg_top_eco.toml -j 6`` in the work build) passed slack (42 of 42),
frozen (7 of 7), equiv, rtl, gatesim, routing, antenna, bench, coverage and the other checks, and failed three:

- placement: the padding check named both south partitions. The stages had set every locked cell back to placed after
  each legalization, the macros included, so the DEF gave them as placed, not fixed. The stages now keep the start's
  fixed cells fixed.
- electrical, port buffers: 86 ports met logic directly. The new cones came from synthesis, which has no port buffers.
  The edit list now keeps the start's 202 port buffers and moves the target's loads and drivers of a port behind them.
- lvs: the partition's verdict named another stream. Its route stage stamps the layout hooks, and a change of the hooks
  rebuilt it. The DEF came out the same (same sha256), but the stream carries its writing time, so its sum differed.

The coupling check on R8 (``make coupling-check-trg_top COUPLING_ROOT=build/eco``) fails with 11 of 1,265 reset nets
over 0.40, where F2 had 32 and three without a figure. Every reset net has a figure now, the partitions' feeds read
with a probe register (worst of them 0.39). The nets over the bar:

================================ ====== ================ ======= ================================================
net                              share  driver           wire um cause
================================ ====== ================ ======= ================================================
rst_n                            0.722  input port       1,219   driving cell of the constraints behind the channel
presetn                          0.706  input port       1,279   the same, north channel
coupling_split_1_net18209        0.555  sg13g2_buf_16    954     split net that goes round the SRAM band
net9519                          0.480  sg13g2_buf_16    632     long net behind the largest buffer
coupling_split_2_net18210        0.451  sg13g2_buf_16    621     split net round the SRAM band
coupling_tie_16/17/22 nets       0.43   sg13g2_tiehi     43-69   tie cells of the cure, read in the trial
coupling_split_0_net18208        0.412  sg13g2_buf_16    617     split net round the SRAM band
net5055, net5037                 0.405  buf_4, buf_2     145-221 small drivers beside switching nets
================================ ====== ================ ======= ================================================

Trials on a copy of F2 showed what the estimate follows. It did not move when all 40 neighbours of ``rst_n`` were
deleted (0.729), fell to 0.60 with a ``sg13g2_buf_16`` as the port's driving cell and rose to 0.80 with a
``sg13g2_buf_1``, and fell to 0.35 only with the wire's resistance and capacitance cut to 5%. ``rst_n`` has no
coupling capacitance in the SPEF, ``presetn`` 0.03 of 0.18 pF. A port net passes only below about 7 fF, some 60 um
of wire, and the channels have no cell rows to hold a buffer nearer the pins.

Not run on R8: a whole sign-off, LVS and DRC. The checks of run R7's whole sign-off that read the layout are listed
above; those that read only the RTL (bench, coverage, rtl, crossings, design) hold for R8, whose patch is the same.

R8 kept the start's output buffers too, which left 65 of them undriven, since the target netlist already drives them
from the new cones. R9 (commit ba1dc12) keeps only the input-port buffers. Sign-off's checks of the layout on R9
(``signoff run signoff/trg_top_eco.toml --only placement,electrical,slack,frozen,routing,antenna,equiv,structure,
parasitics,corners,clocks,size -j 8``) passed 11 of 12: placement, structure, equiv, slack (42 of 42), frozen (7 of 7,
12,028 cells excepted), routing, antenna, parasitics, corners, clocks and size. Electrical failed on one pin,
``u_rec_sram0.u_sram/A_DIN[43]``, with a slew of 0.385 ns against 0.38 ns at the fast corner, where the final stage read
none. A margin of 5% on the SRAMs' pin slews in the final stage (``set_max_transition 0.36`` on their pins) was tried
and stopped the stage with STA-0100 at that command, so it is not in the flow and the pin stays open. The coupling check on R9 read 13 reset nets over the bar in the final stage's
own reading; the check itself ran on R8 (11).

Not run on R9: DRC, LVS, gatesim, power, IR drop and the other checks of a whole sign-off.
