Run trg_top/048: functional ECO of release 2.1 with new cells, and the top laid out again
=========================================================================================

After the two metal-only attempts (run trg_top/047), the change was put on release 2.0's routed top with new cells:
the patch logic mapped to the whole library, placed at the mean of the pins it joins and legalized with every other
cell held, then repaired and routed (``flow/trg_top_eco/functional.tcl``, ``make eco-attempt ECO_KIND=functional``).

======================================================== ============================================
step                                                     result
======================================================== ============================================
patch, RTL after the review's fixes                      906 new cells, 4 spare flops, 239 loads moved
after placement and the limit repair (160 buffers)       setup -9.18 ns, 608 endpoints
after setup repair (2,273 buffers, 1,658 cells resized)  setup -2.65 ns, 373 endpoints
detailed route of the 6,209 nets touched                 not finished after 60 minutes, stopped
======================================================== ============================================

An earlier patch of 207 cells, before the review's fixes, went the same way: -7.9 ns after placement, -2.38 ns after
2,083 buffers, and a route that left 570 shorts, so extraction refused the layout.

The patch puts its logic between the old nets and their loads, on the merger's paths with the least slack, and the
new logic joins the four modules' compares into the choice. A synthesis of the patched RTL as a whole gives a worst
slack of -1.98 ns before any repair, against -1.90 ns for release 2.0's RTL, so the RTL itself is not slower; the
cost lies in patching it onto the old structure.

Release 2.1's top is therefore laid out again by release 2.0's own floorplan and flow from the patched RTL
(``make build-eco-trg_top``, into build/eco/trg_top), with the partition of release 2.0. The sign-off configuration
``signoff/trg_top_eco.toml`` holds ports, pin shapes, pin order and outline to release 2.0's by its ``[frozen]``
table. This is not an ECO in the sense of the issue, which asked for a metal-only change; the README says so.
