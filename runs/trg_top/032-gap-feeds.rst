Run trg_top/032: reset feeds through the SRAM gap, and the chains by default
============================================================================

Layout R13 (run trg_top/030) left two reset nets over the coupling bar, both feeds of the west partitions' ``rst_n``
pins. The pins of ``u_matcher0`` and ``u_matcher2`` face each other across the SRAM band at x 583.68 um. The cure had
split the feed along its first wire, so the chain ran west along the south band to x 928 um, up into the gap between
the alignment and record SRAMs (x 616.5 to 656 um, which has rows), back down to the south band, and from there one net
drove both pins. Its wire to ``u_matcher0/rst_n`` went round the band by the die's west edge, 1,761 um.

The final stage now does the following after the channel chains, with ``ECO_TOP_RESET_CHAINS=1`` (commit b036f7c):

- Antenna cells within 20 um of a partition's ``rst_n`` pin that the splits had left on a net ahead of the pin go back
  to the pin's net (one cell).
- A reset feed over the aim that enters the gap from a band gets a ``sg13g2_buf_16`` at the gap's end nearer its
  driver, and a second one halfway along the band where the driver is more than 300 um away (two feeds).
- ``u_matcher0/rst_n`` and its antenna cell are driven by a ``sg13g2_buf_16`` at the gap's head, from the
  northernmost buffer of its feed in the gap. The stage stops with an error if that path holds an odd number of
  inverters or no buffer lies in the gap.
- The coupling step on extracted wires runs again. In this run it was taken back, since it broke no bar and left a
  pin nearer its slew limit.

Commit bf65f4d makes ``ECO_TOP_RESET_CHAINS=1`` the default (layout R14). With 0 the stage still gives the final DEF of
the first release 1.1 run (sha256 6eaba8d8...), which was checked in a folder of its own at commit b036f7c.

========================================  ===================  ===================
figure                                    R13                  R14
========================================  ===================  ===================
``coupling_split_4_net18162``             0.645, 1,761 um      54 um, under 0.355
``coupling_split_0_net18158``             0.510, 750 um        under 0.355
reset nets over 0.40 (coupling check)     2                    0, worst 0.364
setup, func, slow (sign-off)              +0.082 ns            +0.083 ns
hold, shift, fast (sign-off)              +0.011 ns            +0.013 ns
hold cells                                1.68%                1.68%
row utilization                           69.2%                69.3%
========================================  ===================  ===================

In the work build, ``signoff run signoff/trg_top_eco.toml -j 6 --record`` on R14 gave SIGNOFF PASS with 31 checks,
frozen among them with the core's bounding box excepted. The record check was not applicable because ``--record``
wrote the figures to ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 1143 s
    PASS  lvs          12 of 12 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 2272 s
    SIGNOFF PASS trg_top_eco: 31 passed; not applicable: rebuilt, faults, record

The own checks passed on R14 in the work build: flat timing in both modes at both corners, the clock report, hold
area, utilization, scan shift, the reset check, the coupling check at both levels (partition worst 0.392, top 0.364),
and the hand-off read-back of run trg_top/033. The release run of this layout is run trg_top/034.
