Coupling check on the release 1.0 layouts
=========================================

``make coupling-check COUPLING_ROOT=build`` (``flow/coupling.mk``, ``scripts/coupling_check.tcl``) ran with the
check as committed with this record on the release 1.0 databases of both levels, ``build/trg_matcher/final/trg_matcher.odb``
and ``build/trg_top/final/trg_top.odb``, with their sign-off parasitics of the slow and fast corners
(``trg_*_{slow,fast}.spef`` beside them). The bar is 0.40 of the supply, as the plan derives it. Both levels fail, as
they must. Each session took under 3 seconds on 4 threads.

How the figures are read
------------------------

The router's repair names only the worst net ahead of set or reset pins, with its share of the supply. Its table of
routing noise gives the same figure for every net that it prices, and the check reads that table through the hooks
in ``tools/layout_hooks.tcl`` (``tools/README.rst`` names the tool). The two agree: at the top the repair, run in a
trial that is undone, names ``presetn`` at 0.75, and the table reads 0.747. The table leaves out the nets on which no
timed path runs. At the partition these are the trees that hold the clear pins of registers without reset high from
a tie cell, 701 of its 1,552 reset nets. The check reads them in a trial that is undone, with each tie cell swapped
for a buffer fed from an input port of its own. Nets priced as they stand keep the same figure there (``net24118``
0.525 and ``net26298`` 0.349 in and out of the trial), and the tree read the same with the buffer fed from ``rst_n``. The table gives no clock net a figure, and the
clock tree's own reading lists no clock net at either level.

Results
-------

=================================== ====================== ======================
figure                              partition              top
=================================== ====================== ======================
reset nets                          1,552                  1,186
tie cells at roots                  1                      2
reset nets without a figure         0                      3
reset nets over 0.40                270                    99
of these priced as they stand       31                     96
of these read in the trial          239                    3
worst, priced as it stands          0.559 (``net6569``)    0.747 (``presetn``)
worst, read in the trial            1.228 (``net670``)     0.556 (``net397``)
clock nets                          1,516                  1,356
clock nets listed by the tree       0                      0
verdict                             FAIL                   FAIL
=================================== ====================== ======================

From ``build/own_checks/coupling/trg_matcher.rpt``::

    reset nets: 1552, 1 tie cell(s) at roots, figures for 1552, none for 0, over the bar 270
    clock nets: 1516, figures for 0, over the bar 0, thrown by the clock tree's reading 0 (worst 0.000)
    priced as they stand: 851 reset nets, 31 over the bar; read in the trial: 701, 239 over the bar
    net670                                   1.228  sg13g2_inv_2        5     328.2  trial
    net577                                   1.200  sg13g2_inv_1        5      93.0  trial
    net6569                                  0.559  sg13g2_buf_2        6     261.5
    net5980                                  0.549  sg13g2_buf_2        2     135.0
    net24118                                 0.525  sg13g2_buf_2        6     354.7
    net26295                                 0.506  sg13g2_buf_16       2     523.8
    coupling check: FAIL, 270 reset net(s) over 0.40 of the supply

From ``build/own_checks/coupling/trg_top.rpt``::

    repair's worst net ahead of set or reset pins: presetn at 0.75, read here 0.747
    priced as they stand: 1170 reset nets, 96 over the bar; read in the trial: 13, 3 over the bar
    presetn                                  0.747  port                2    1269.5
    rst_n                                    0.734  port                2    1211.3
    net13123                                 0.702  sg13g2_buf_16       3    1480.7
    no figure: reset net net8421
    no figure: reset net net8855
    no figure: reset net net8420
    coupling check: FAIL, 3 reset net(s) without a figure; 99 reset net(s) over 0.40 of the supply

The partition net that the integration notes give at about 0.75 is ``net26298`` (``load_slew28733``, a buf_16, to
``load_slew28734``, 151 um up the 20 um strip left of the SRAM stack). The router flagged it at 0.76 and 0.75 on the
global routes of the route stage. On the routed and extracted layout it reads 0.349, under the bar, although 36 of
its 47 fF couple to neighbours, the clock root ``clknet_0__000285_`` and ``clknet_leaf_49_clk`` among them. The
partition fails on other nets of its reset trees.

Causes
------

At the partition the tie-held trees are the worst. One tie cell drives the clear pins of about 1,000 registers
without reset through a tree of inverter pairs (``rebuffer178``, ``rebuffer179`` and below), and the leaves are
inv_1 and inv_2 cells with 5 to 9 loads on 50 to 330 um of Metal2 and Metal3 among the hit window and the lanes
(``net670``: inv_2, 158 um Metal2 and 170 um Metal3, 30 of 71 fF coupled). The router takes these nets for
constants, so neither its estimate nor its repair ever looked at them, and a glitch on one clears registers that
hold data. The estimate passes a glitch on through each inverter, so the leaves' shares grow with the tree's depth
(``net178`` near the top reads 0.759, the leaves up to 1.228). A stronger leaf driver barely helps: ``rebuffer574``
from inv_1 to inv_2 and inv_4 took ``net574`` from 1.118 to 1.160 and 1.059. The 31 nets of the ``rst_n`` tree over the bar are buf_2 and buf_4 drivers on 130 to 360 um runs, mostly
on Metal5 and Metal4 (``net24118``: 313 um of Metal5; ``net5980``: 128 um of Metal5 beside the dead-channel mask
bits), and one buf_16 on 524 um at the die's left edge beside the clock root (``net26295``). A weak driver behind a
long run is the common cause. No single bus dominates the couplings.

At the top ``presetn`` and ``rst_n`` are port nets with no buffer at the pin. Each runs about 1.2 mm, almost all on
Metal4 down the channel between two partitions, to its first buffer at the spine, so the far end is held only
through the wire. ``rst_n`` runs beside ``scan_out[7]`` (15.9 of its 16.2 fF coupled in the extraction), and
``presetn`` beside the APB address and read data. ``net13123`` is a 1.48 mm run (800 um of Metal5, 443 um of
TopMetal1) of the partitions' reset feed behind a buf_16. The other nets over the bar are buf_1 and buf_2 drivers of
the reset trees on 60 to 480 um. The three nets without a figure feed the partitions' ``rst_n`` pins (``net8420``,
``net8421``, ``net8855``). They are timed (+3.61 ns through the ``set_max_delay`` from ``rst_n``), yet the table leaves
them out, also with a path end forced on the pins within the trial. The top's fix belongs to the top ECO.

Failure cases seen
------------------

Both levels fail on the released layouts, as above. A layout that the check cannot read also fails: on a first run
the top's probe could not join the dont_touch ``rst_n`` net, the session stopped with ``ODB-0373``, no report was
written, and make ended with ``coupling-check: trg_top did not run to its end``. A missing database or SPEF stops the
target before the session, and a report without the PASS line fails it.

Not checked
-----------

No clock net has a figure, so the bar is not compared on clock nets, only the tree's own limit. The estimate is the
router's and not a noise analysis. Sign-off has no noise check, and none was run outside the project.
