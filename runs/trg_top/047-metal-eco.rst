Run trg_top/047: metal-only ECO of release 2.1 on the spare cells, two attempts
================================================================================

The merger and aligner change of release 2.1 was put on release 2.0's routed top (run trg_top/040) as a metal-only
change: patch logic built from the spare groups' cell types, each gate bound to a spare, the spares' tie inputs
disconnected, and only the changed nets routed again. Neither attempt met the clock, so release 2.1's top is not
a metal-only ECO (run trg_top/048 tried new cells, and the top was then laid out again from the patched RTL).

Patch logic
-----------

``scripts/eco/rectify.py`` finds, by simulation of the routed netlist against release 2.0's RTL, the nets that carry
the old function of each named point (the merger's pass, close and step decisions, the choice and the pops), hands
their loads to the new function, and builds that function from nets that the change leaves alone. Flops that still
differ get cones of their own at their D pins. The edited netlist equalled the patched RTL on fresh vectors. This
first patch, of the RTL before the review's fixes, needed 443 cells of the spare types, against 158 groups:

========= ======= ======== ======
cell      needed  in spare left
========= ======= ======== ======
nand2     151     158      7
nor2      110     158      48
inv       131     158      27
mux2      47      158      111
flop      4       158      154
========= ======= ======== ======

The gates sit round the merger's control logic, where 14 groups lie within 200 um and 27 within 300 um, 135 cells of
the five types. The patch is over three times that, so the binding reached 151 of the 158 groups, across the spine.

Attempts
--------

====================================== ============================= =========================================
attempt                                route                         slow corner setup
====================================== ============================= =========================================
1, each gate to the nearest free spare 813 nets routed again; clean   -34.0 ns, extracted (fast -7.1 ns)
   (``bind_spares.py --method          only after antenna repair
   nearest``)                          added 40 cells
2, gates pulled to their pins, then    did not close: 4,023          -27.4 ns on placement estimates
   paired with spares shortest first   violations, 29 wiring faults,
   (``--method matched``)              59 antenna faults
====================================== ============================= =========================================

The worst path of attempt 1 runs from ``u_merger.tick[0]`` through 15 spare gates, each a 1x cell driving 0.1 to
0.28 pF of wire up to 1.7 mm long, at 2 to 3 ns each, to a FIFO enable of the merger's port 0. Nets of the patch were
up to 2.9 mm long. No binding of spares 75 um apart can place a deep cone of 443 gates next to logic that spans 1.6 mm
with 0.1 to 0.6 ns of slack, so the gap is by how many gates, not by a timing fix: the patch needs 443 gates where the
merger's region holds 135.

Not run: sign-off on either layout.
