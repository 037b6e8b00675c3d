Run trg_matcher/033: the partition's reset nets designed before routing, and spare cells
=========================================================================================

Release 2.0 builds the partition from the RTL with its reset distribution designed before detailed routing, where
release 1.1 cured the reset nets by an ECO on the routed layout of release 1.0 (run trg_matcher/028). Ten work
builds (W1 to W10, 4 threads, 5 to 11 minutes each from the floorplan) and the build of commit 3c35a00 in the work
tree (8 threads, the same coupling figures as W9) led to the flow described in *nemophila-trg implementation plan*,
sections Coupled glitches on resets and clocks and Spare cells.

What the estimate rewards was read off release 1.0's layout and W1: a net's length and its number of loads decide, a
tie cell is priced as a ``sg13g2_buf_1`` and must stay under about 40 um, and the estimate carries about 0.7 of an
inverter's input glitch to its output and none through a buffer. Double spacing lowered a net by 0.01 to 0.04 in
release 1.1, so the partition uses neither a non-default rule nor a layer choice on its reset nets.

=============================================================== ==================== ============================= =====
build                                                           coupling check       setup at sign-off capacitance rows
=============================================================== ==================== ============================= =====
W1, own tree of ``sg13g2_buf_8`` every 150 um                   19 over, worst 0.734 -0.649                        79.2%
W3, own tree of inverters, built before the last placement pass 48 over, worst 0.757 -0.289                        80.1%
W4, inverters and buffers alternating                           33 over, worst 0.821 -0.629                        79.0%
W5, repair's ``rst_n`` tree and the pass after global routing   10 over, worst 0.526 -0.260                        78.1%
W6, chains of ``sg13g2_buf_16`` every 250 um, nets held after   3 over, worst 0.489  +0.046                        78.4%
W9, a pass by rule ahead of the rounds (commit a22cdc5)         2 over, worst 0.478  +0.003                        78.6%
W10, spare flop's own tie, chain points past the facing edge    6 over, worst 0.734  +0.045                        79.5%
=============================================================== ==================== ============================= =====

The own trees of W1 to W4 failed because the last placement pass stretched their planned nets to 300 to 1,800 um,
inverter chains carried glitches down the tree, and their stages missed the shift mode's ``rst_n`` bound of 5.0 ns
by up to 0.49 ns. From W5 on, ``rst_n`` keeps the buffer tree that repair builds, as in release 1.0, and
``flow/trg_matcher/reset_coupling.tcl`` designs the reset nets against the bar after global routing. On W5's 2,711
nets the routed reading minus the global route's was 0.000 on average, and at most +0.093 for nets read at 0.30 or
more, except nets that the routed repair changed and wires that went round an SRAM. W10's changes cured its two
target nets and brought six others over on the same netlist, so the flow stays as W9.

The build of commit 3c35a00 gives the same two nets as W9, which signoff/pending lists::

    reset nets: 2763, 1308 tie cell(s) at roots, figures for 2763, none for 0, over the bar 2
    trg_matcher/coupling-check: OPEN, 2 item(s) listed in signoff/pending: reset_coupling_buffer_117_net28518 spare_24_tiehi_net

``reset_coupling_buffer_117_net28518`` (0.478) is a buffer of the third round below an SRAM whose load lies on the
SRAM's east side, so its 110 um span routes as 424 um. ``spare_24_tiehi_net`` (0.402) holds a spare group's NAND2
inputs and flop's clear pin over 58 um.

The layout has 1,200 to 1,300 tie cells for 3,777 constant clear pins and 30 spare groups (240 cells, 3,375 um2).
Router DRC and antenna violations were 0 in every build. The rows are at 78.6% (991,014 um2 of 1,261,120 um2),
against the band's bound of 78%, which signoff/pending lists. Metal2 reached 34.73% with fill against the 35% minimum,
and 35.08% once its fill came within 0.42 um of the block's edge (commit 10235a8). On W9, ``signoff run
signoff/trg_matcher.toml --only slack,electrical`` passed with setup +0.047 ns and hold +0.018 ns, against release
1.0's +0.170 and +0.056 ns. Not run on these builds: the whole sign-off, which the release run makes.
