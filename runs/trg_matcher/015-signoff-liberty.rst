Sign-off's Liberty and slow-corner capacitance in the flow
==========================================================

Sign-off times the standard cells on the platform's Liberty (revision 0.1.3, under
``$FLOW_HOME/platforms/ihp-sg13g2/lib``), while the flow synthesized, repaired and wrote its views on the kit's
revision 0.1.4. For the SRAMs sign-off reads the kit's files, or copies that are equal to them byte for byte. The
flow now reads exactly these files at every step, and flat timing reads the same list. The partition was then built
again from synthesis on the RTL of HEAD (``make final-trg_matcher views-trg_matcher THREADS=8``).

On sign-off's libraries the flow reported +0.388 ns of setup after the route and sign-off found +0.059 ns. The gap
was the slow corner's capacitance: sign-off adds 12% to the kit's extraction, and the worst paths have weak gates on
long wires (a ``sg13g2_nand4_1`` driving 76 fF took 1.24 ns in flat timing). The repair on extracted wires now reads
a copy of the kit's rules with every capacitance 12% larger for setup and limits, and the rules themselves for hold.
On the larger capacitance the repair started from +0.002 ns and ended at +0.203 ns, and sign-off then found +0.210 ns.

==============================  ==============  ===============  ===============
figure                          run 014         kit Liberty      + slow-corner
                                                replaced         capacitance
==============================  ==============  ===============  ===============
setup, sign-off, slow (ns)      +0.070          +0.059           +0.210
hold, sign-off, fast (ns)       +0.069          +0.053           +0.053
setup after the route, flow     +0.181          +0.388           +0.388
hold cells (hold-area check)    0.19%           253, 0.28%       253, 0.28%
cells                           43,935          43,582           43,582
cell area (um2)                 798,265         795,720          795,725
==============================  ==============  ===============  ===============

Sign-off's slack, electrical, antenna and routing groups pass on both layouts (``--only
slack,electrical,antenna,routing``). The worst setup path now runs in lane 0 from ``s5_from_offset[5]`` to
``s6_window[23]``, and the worst hold is at the fast corner from ``u_cfg.held_half[6]`` into
``u_expander.u_utable.u_sram/A_DIN[6]``. DRC, LVS and the other groups were not run on this layout, whose floorplan
is that of run 013.
