Partition sign-off with the collection-hit RTL
==============================================

The route stage now repairs setup on extracted wires at sign-off's slow-corner capacitance for every gain, for up to
12 rounds (run 020 gives the cause). The partition was built again from synthesis with the flow of commit 78c892e
(``make final-trg_matcher fill-trg_matcher THREADS=8``), and its whole sign-off ran at commit e26e87e
(``signoff run signoff/trg_matcher.toml -j 6 --record``)::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS trg_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The repair reached -0.036 ns in its fourth round and +0.119 ns in its fifth, and the flow reported +0.121 ns at
sign-off's capacitance. Sign-off found +0.170 ns, on the read of the U table SRAM into ``u_expander.utable_entry[7]``.

=======================================  ==============  ==============
figure                                   run 020         this run
=======================================  ==============  ==============
setup, sign-off, slow (ns)               -0.308          +0.170
hold, sign-off, fast (ns)                +0.071          +0.056
cells after synthesis                    51,663          51,663
cells after routing                      61,281          61,854
cell area (um2)                          963,440         973,260
logic rows used                          76.4%           77.2%
hold cells                               0.20%           0.19%
wire length (um)                         4,146,200       4,156,500
power, sign-off (mW)                     32.27           32.48
IR drop VDD / VSS                        not read        0.036% / 0.033%
Metal2 / Metal3 density with fill        35.39% / 36.31% 35.21% / 36.12%
=======================================  ==============  ==============

Coverage reached 100% of lines and 303 of 304 branches (the test-mode branch of the reset synchronizer is not
taken). The mutants group passed at 86.7% (26 of 30) and 90% (18 of 20), with five survivors, among them the slot
pointer compare in the hit window (``s4_pointer == 2'(k)`` stuck at 1), which no bench run reaches yet. The density
rules ran with the DRC deck, and the kit's extra rules did not, as the configuration says. The record of main figures
was written to ``runs/signoff.csv`` by this run and not compared.
