Partition coupling ECO
======================

``make eco-trg_matcher`` (``flow/eco/trg_matcher.mk``, ``flow/eco/trg_matcher_coupling.tcl``) ran at commit 587dc38
on the release 1.0 routed partition, ``build/trg_matcher/final/trg_matcher.odb`` with its sign-off parasitics, on 4
threads. It wrote ``build/eco/trg_matcher/route/route.odb``, and release 1.0's final, parasitics, stream, fill and
view steps made ``build/eco/trg_matcher/final``, ``fill`` and ``views`` from it. The route stage took about 6
minutes and the rest about 5. ``make coupling-check COUPLING_ROOT=build/eco`` then passes at the partition, where
release 1.0 failed on 270 nets (run 027).

Cause and fix
-------------

Two kinds of net were over the bar of 0.40 (run 027). The 239 worst were the constant tree behind the clear pins of
registers without reset: one tie cell fed 3,777 such pins through 700 buffers and inverters, and a glitch near its
top reaches every leaf. Stronger leaf drivers do not cure that, so the ECO takes the tree out and ties the pins from
tie cells near them, one for the pins within 20 um of each other (1,653 tie cells). The other 31 were nets of the
``rst_n`` tree, buf_2 to buf_16 drivers on 130 to 520 um runs. Their drivers go up one size a round while a net reads
over 0.36, and a net whose driver is already a buf_16 is split by a buffer halfway along its routed wire. These
edits are worked out in a trial that is undone and then made again inside an incremental global route, with every
unchanged cell locked around the detailed placement.

The split buffers added stages to the ``rst_n`` paths under their 5 ns path delay. Before routing the slow corner read
-0.138 ns on them, and the slowest buffer of each path under 0.1 ns of slack went up a size (33 resizes) to +0.102 ns.
Once routed and extracted, 28 nets read over 0.36, mostly tie nets whose cells found room only some rows away. These
were wired again with twice the spacing, and the three rounds that followed gave the nets still over 0.36 a buffer
behind their tie, a larger driver, or Metal4 and Metal5 alone. Four nets of buf_16 drivers stay between 0.36 and 0.40,
the worst ``coupling_buffer_19_net29822`` at 0.392 in the check.

From ``build/eco/trg_matcher/route/eco.log``::

    eco: 1552 reset nets, worst net670 1.2279491424560547, 270 over 0.40
    eco: 1653 tie cells for 701 cells of constant trees
    eco: 110 edits, 88 resizes and 22 splits, 7 round(s)
    eco: 33 resizes for setup
    eco: 1798 nets rewired
    eco: spaced 28 net(s), 3 over 0.40 after: ...
    eco: routed round 3, 4 net(s) mended, 4 rewired, 0 over 0.40 after, ...
    eco: 0 antenna violations, 0 wiring faults

The detailed routes ended with no violation, the antenna check found none, and the electrical report of the route
stage lists no violator.

Coupling, before and after
--------------------------

From ``build/own_checks/coupling/trg_matcher.rpt``::

    reset nets: 2529, 1652 tie cell(s) at roots, figures for 2529, none for 0, over the bar 0
    clock nets: 1516, figures for 0, over the bar 0, thrown by the clock tree's reading 0 (worst 0.000)
    coupling_buffer_19_net29822              0.392  sg13g2_buf_16       2     299.1
    net24118                                 0.379  sg13g2_buf_16       6     412.8
    coupling check: PASS, 2529 reset nets at most 0.392 of the supply against 0.40, 1516 clock nets none thrown

====================================== ======================== ========================
figure                                 release 1.0 (run 027)    this ECO
====================================== ======================== ========================
reset nets                             1,552                    2,529
tie cells at roots                     1                        1,652
reset nets over 0.40                   270                      0
worst, constant tree or tie nets       1.228 (``net670``)       0.351
worst, ``rst_n`` tree                  0.559 (``net6569``)      0.392
``net26298`` (flagged in 1.0's route)  0.349                    0.385
clock nets listed by the tree          0                        0
verdict                                FAIL                     PASS
====================================== ======================== ========================

The count of reset nets grows because each tie cell's net is one. ``net26298`` reads a little higher, since it was
wired again beside the nets that the ECO moved in the strip left of the SRAM stack.

Sign-off
--------

``signoff run signoff/trg_matcher_eco.toml --only frozen,slack,electrical --out build/signoff_coupling/eco -j 4``
passed::

    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 762 changes
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=6.666 setup_slack_ns=0.029592 hold_slack_ns=0.057749

The ``[frozen]`` table keeps ports, pins, pin order, outline, logic, clock tree and placement. Its ``except`` list
names the 701 cells that the ECO takes out and the 61 raised drivers that moved to fit. No unchanged cell moved.

=================== ======
figure              value
=================== ======
cells_added         1,679
cells_removed       701
cells_resized       80
cells_moved         61
nets_rerouted       3,983
=================== ======

The added cells are 1,653 tie cells and 26 buffers (12 buf_4, 4 buf_8, 10 buf_16). The resized cells are all
buffers of the ``rst_n`` tree, mostly buf_2 to buf_4 (27) and buf_2 to buf_8 (25).

====================================== ====================== ======================
slack (sign-off's ``slack`` check)     release 1.0            this ECO
====================================== ====================== ======================
setup, func, slow                      +0.170 ns              +0.167 ns
setup, shift, slow                     +0.193 ns              +0.030 ns
hold, func, fast                       +0.056 ns              +0.058 ns
hold, shift, fast                      +0.056 ns              +0.058 ns
worst setup / worst hold               +0.170 / +0.056 ns     +0.030 / +0.058 ns
====================================== ====================== ======================

The 1.0 figures come from ``signoff run signoff/trg_matcher.toml --only slack`` on the 1.0 layout, in
``build/signoff_coupling/release10``. The worst setup is now the shift mode's ``rst_n`` path through the reset bypass
into ``u_window.g_slot[0].g_group[10].bits[4]``, which takes three more buffers of the split wires and meets its 5 ns
path delay by 0.030 ns. The setup guard of the ECO timed the function mode alone, so it did not see that path.

What failed or was not checked
------------------------------

Earlier tries are not in the flow. Stronger drivers alone left the constant tree at up to 1.0 once routed. Splits
placed halfway between a driver and its far loads landed below the SRAM stack and drew the wire back round it, and a
split of that kind on a routed round cost 5.5 ns of setup through badly placed buffers. Double spacing alone lowered
a net by 0.01 to 0.04. Only frozen, slack and electrical were run; the whole sign-off of the ECO layout, DRC and LVS
included, is the lead's run. The top's views now come from ``build/eco/trg_matcher/views``, and the top was not
timed against them here.
