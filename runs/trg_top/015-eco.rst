ECO after the route
===================

The routed top of run 014 missed sign-off on three small items among others: setup at the slow corner, the slew into one
address pin of the record SRAM at the fast corner, and one antenna. The route target now ends with an ECO stage
(``flow/trg_top/eco.tcl``) that reads the routed database and writes the final database, DEF and netlist under their
former names, ahead of the parasitics and the stream. The routed database before the ECO stays in
``build/trg_top/route/``. This run has the flow of commit d80f0a0, on the RTL and partition views of run 014.

The stage extracts the routed nets with the kit's rules and times them with sign-off's scaling, 12% more capacitance at
the slow corner and 12% less at the fast one. On these parasitics the flow saw a setup miss of 0.322 ns at the slow
corner on 17 endpoints, against 0.021 ns on 3 in sign-off, whose worst path also runs from
``u_aligner2.port_data[43]`` to ``u_align.bound``. Timing repair with a setup margin of 0.1 ns sized up 15 cells on
these paths and inserted nothing. A buffer now stands beside each of the 17 inputs of ``u_rec_sram0.u_sram`` that was
fed from more than 200 um away, as those wires run round the SRAM to its pins, and design repair with a slew margin
of 10% then resized 7 cells and added 11 buffers on 9 nets. A diode joins ``hit2_data[33]`` beside
``rebuffer1654/A``. The 87 nets whose cells were added, resized or moved lost their wires and were routed again, and
the router added 2 jumpers against antennas on its own. The stage ends with no antenna violation, no wiring fault and
no DRC marker.

Sign-off (``--only slack,electrical,antenna,routing``) before and after the ECO:

=============================================  ===================  ===============
item                                           before               after
=============================================  ===================  ===============
setup, func, slow_1p08V_125C                   -0.021 ns, 3 missed  0.169 ns
setup, func, fast_1p32V_m40C                                        2.237 ns
hold, func, slow_1p08V_125C                                         0.205 ns
hold, func, fast_1p32V_m40C                                         0.055 ns
fast slew at ``u_rec_sram0.u_sram/A_ADDR[1]``  0.399 ns             under 0.186 ns
antenna, ``hit2_data[33]`` on TopMetal1        ratio 262.68         no violation
routing                                        pass                 pass, 0 markers
=============================================  ===================  ===============

After the ECO the worst slow setup path runs from ``u_rec_sram0.u_sram/A_DOUT[43]`` into ``u_records``, and the worst
fast-corner slew is 0.186 ns on ``u_aln_sram2.u_sram/A_DIN[30]``. The flow's own figures after the stage are 0.074 ns
of setup at the slow corner and 0.021 ns of hold at the fast one. Sign-off's DRC on the final stream finds the same 3
NW.b1 markers at y 1559.99 as before the ECO, and no new one from the buffers beside the SRAM.

The stage takes under a minute with 4 threads, 22 s of it in the detailed route, and the route target about
5 minutes from the floorplan. Built from the floorplan by ``make route-trg_top gds-trg_top`` in a folder of its own,
the flow gave the same DEF and netlist as the layout that sign-off checked here.
