Run trg_top/030: buffer chains of rst_n and presetn in the channels
===================================================================

``rst_n`` and ``presetn`` read 0.72 and 0.71 of the supply in the coupling check of release 1.1 (run trg_top/028).
Each port's wire runs 1.2 mm along its channel between the partitions to the first cell, and the router's estimate
follows the constraints' driving cell over that length. The channels have no rows, but each carries a TopMetal1 VSS
strap at x 1422 to 1426 um and a VDD strap at x 1454 to 1458 um over its whole height.

The final stage of the top's ECO, with ``ECO_TOP_RESET_CHAINS=1`` (commit 324f072), now does the following after
its rounds:

- It adds rows of 74 sites between the straps, on the spine's row grid: south at y 7.56, 302.4, 604.8 and 907.2 um,
  and north at y 2872.8, 2570.4, 2268.0 and 1965.6 um.
- Each row gets Metal1 rails and a via stack from Metal1 to each TopMetal1 strap, made of the block vias that the
  spine's own row in the channel uses.
- It places one ``sg13g2_buf_16`` per row as a chain on each port and reroutes the chains together with the 53
  signal nets whose wires ran where the stacks go.
- The second coupling step splits long reset nets every 300 um instead of 500 um, and the cure may raise the reset
  synchronizers' bypass multiplexers (``sg13g2_mux2_1`` to ``sg13g2_mux2_2``).

The spacing was tried first on a copy of layout R12, with a trial run at 4 threads. Chains of three rows about 400 um
apart left the last nets at 0.375 and 0.386, over the cure's aim of 0.36, so four rows were taken.

================================== =================== ===================
net, share of the supply            R12                 R13
================================== =================== ===================
``rst_n``                          0.722, 1,213 um     at most 0.355
``presetn``                        0.707, 1,290 um     at most 0.355
chain nets                         (none)              at most 0.361
``coupling_split_4_net18162``      0.460               0.645, 1,761 um
``coupling_split_0_net18158``      0.446               0.510, 750 um
``coupling_split_12_net18170``     0.527               at most 0.355
``_07117_``                        0.469               at most 0.355
nets over 0.40                     6                   2
================================== =================== ===================

Figures are from ``make coupling-check-trg_top`` on each layout, whose list of worst nets ends at 0.355 on R13. In the
trial the port nets read 0.062 and 0.040. Both nets still over the bar feed partition reset
pins. ``coupling_split_4_net18162`` is driven from the south band at x 572 um and reaches ``u_matcher2/rst_n`` and
``u_matcher0/rst_n``. Its wire goes west along the south band to the die's edge, north past the SRAM band and east
along the north band. The SRAMs obstruct Metal1 to Metal4 only, so a feed for each partition pin that crosses the
band on Metal5 or TopMetal1 is the next step. It was not tried.

On R13 in the work build sign-off's placement, structure, equiv, grid, antenna, parasitics, electrical, corners,
slack (setup +0.082 ns, hold +0.011 ns), routing, clocks and IR checks passed, and so did DRC (3 of 3, density
included) and LVS (12 of 12) in a run of their own, with the partition's stream and sign-off report of the clean run
(run trg_matcher/031). Frozen failed once on the outline:

    fail outline: 1 changes: core (was 0.48 1190.7 2879.52 1689.66, is 0.48 7.56 2879.52 2876.58)

The core is the rows' bounding box, which the channel rows widen while the die stays as it was. With ``core`` in the
except list (``make frozen-except-trg_top ECO_TOP_RESET_CHAINS=1`` writes it), frozen passed 7 of 7. Hold cells take
1.68% of the cell area and the rows' utilization is 69.2%. The layout tool read setup +0.058 ns slow and hold
+0.044 ns fast at the end of the stage.

Not run on R13: gatesim, mutants and the rest of a whole sign-off, the own checks other than coupling, hold area and
utilization, and a clean ``make signoff``. In the trial, ``check_power_grid`` found every shape of VDD and VSS connected. The
kit's DRC deck on windows of the eight rows gave the same markers as on the same windows of R12, all of them where
the window cuts the partitions.
