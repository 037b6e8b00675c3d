Run trg_top/025: top ECO, functional and coupling (work in progress)
====================================================================

The ECO takes the routed top of release 1.0 (build/trg_top/final/trg_top.odb) to release 1.1 by
the stages of flow/eco/trg_top.mk. These runs used a provisional patch, the RTL diff of branch
join-rtl at de235c7, eb9c173 and 0844463 (rtl/trg_align_control.sv, rtl/trg_aligner.sv,
rtl/trg_merger.sv), in place of eco/trg_top.patch, with ECO_PATCH pointing at it and THREADS=6.
The partition views were the partition ECO's of 13:43 (build/eco/trg_matcher/views).

Method
------

Synthesis of the patched RTL with the 1.0 script gave 17,479 cells and 5,532 registers, the
same register count as 1.0. Eighty registers come under new names (an enable was inferred, so
``$_DFF_PP0_`` became ``$_DFFE_PP0P_``) and keep their routed names and places. The target
netlist is the 1.0 routed netlist in which every register, macro and output input whose cone
differs from 1.0's synthesis takes the new cone. The layout tool's netlist update then found
149 inputs with another function, brought 963 gates and removed the old gates that no longer
serve; the other candidate cones were proved equal and kept.

The start's cells are LOCKED through placement and repair. New cells are placed by an
incremental, timing- and routability-driven global placement around them, then legalized.

Results
-------

Frozen check of the route stage (build/eco/trg_top/route/trg_top.def, configuration
signoff/trg_top_eco.toml with that DEF, ``--only frozen``):

============== =====
figure         value
============== =====
cells_added    3,061
cells_removed  436
cells_resized  0
cells_moved    0
nets_rerouted  7,084
============== =====

Ports, pins, pin order, outline and clock tree held. Placement failed only on the 436 removed
cells of the replaced cones; no start cell moved.

Timing, slow corner setup worst slack in ns:

======================================= ======= =====
stage                                   WNS     TNS
======================================= ======= =====
start, 1.0 parasitics                   +0.158  0
patched, global routes                  -0.559  -18.9
repaired, global routes                 -0.424  -7.5
route stage, extracted                  -0.981  -156.0
======================================= ======= =====

Hold held at both corners (fast +0.048 ns extracted). The patch makes a new path from one
aligner's port data through the join logic of trg_align_control to another aligner's
hit_ready (u_aligner3.port_data to u_aligner0.hit_ready, about 45 gates across the spine),
which did not exist in 1.0. Synthesis estimated it met with 0.07 ns to spare, but with the
start's cells held it misses by about 1 ns once extracted.

The route stage took 2 to 12 minutes, the final stage 8 to 12.

What failed on the way
----------------------

- New cells legalized where the netlist update put them, in the middle of the spine, left
  12,000 routing violations that did not clear. Incremental global placement cured that.
- Without timing-driven placement the patched paths missed by 4.1 ns on global routes.
- The repairs moved 470 start cells though cell moves were off, so the start's cells are held
  during them. Letting the repairs size them and putting the moved cells back cost 2 ns more.
- The final stage (coupling cure and repair on extracted wires) did not finish. Its coupling
  rounds took the reset nets over 0.36 from 154 to 3 (276 resizes, 39 splits, rst_n and presetn
  on a double-spacing rule), but the rerouting of 8,573 nets left 8,952 wiring faults. In the
  last run the route stage itself ended with 26 violations and 6 antenna violations, so
  extraction stopped.

Not run
-------

No final layout exists, so the coupling check, equiv, rtl, slack, electrical and routing checks,
the stream, fill and views of the ECO top were not run. The real eco/trg_top.patch was not used.
