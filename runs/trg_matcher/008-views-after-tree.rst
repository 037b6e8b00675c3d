Timing views from behind the clock tree
=======================================

The placement-stage views of runs 004 and 005 gave the ``clk`` pin a capacitance of 2.5 to 5.6 pF, a minimum pulse
width of 13.5 ns, and no arcs at all on three inputs. Both faults were traced in the views of run 007's placement and
of its clock tree (run 009).

Before the clock tree the clock is ideal, and the ``clk`` net runs from the pin straight to all 7,283 register and SRAM
clock pins. The timing model takes the net's load as the pin's capacitance and its slew as the clock's edge, which gave
the picofarads and the long pulse width. Behind the tree the pin drives one ``sg13g2_buf_8``, which the tree builder put
at (679, 529), 560 um from the pin, so the view now carries that buffer and its wire. The views are therefore written
from the database behind the clock tree, and later from the routed one, each corner in a session of its own, from the
flow's constraints without ``set_driving_cell`` and with ``clock_tree_built`` set, so that the port budgets count from
the tree's mean arrival.

The inputs without arcs are ``hit_data[14:12]``, the three low peak bits. The partition's port register leaves them out,
since no candidate carries them, so nothing inside loads these pins and no layout can give them an arc. They stay
without arcs at every stage. Every other data, scan and test input has a setup and a hold arc, and ``rst_n`` has a
setup arc only, from its ``set_max_delay`` with no hold check.

=====================================  ============  ============  ============
figure (at the smallest input slew)    slow          typical       fast
=====================================  ============  ============  ============
``clk`` capacitance (pF)               0.0915        0.0921        0.0929
min clock tree path (ns)               1.111         0.769         0.567
max clock tree path (ns)               1.459         0.981         0.713
minimum period (ns)                    6.386         4.110         2.776
``hit_valid`` setup (ns)               0.279         0.121         0.046
``hit_valid`` hold (ns)                0.636         0.465         0.348
``cand_valid`` clock to output (ns)    1.847         1.202         0.825
=====================================  ============  ============  ============

A view written from the same database without the 5% derates kept the same output arcs and clock tree paths, but its
setup and hold checks were smaller (0.153 and 0.542 ns for ``hit_valid`` at the slow corner). The views thus hold the
partition's OCV in their checks, and the top's cell derate adds it once to their delays.

The corners' Liberty files are the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C for the cells, with the
SRAMs' slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C. Each view took about 10 s.
