Routed netlist and parasitics
=============================

The route target now also writes the routed netlist and the parasitics of each corner into ``build/trg_top/final/``.
This run has the flow of commit 6a9040f on the RTL of commit 1870728 and the partition views and layout of run 009. Its
layout is the same as run 010's, line for line in the DEF.

``trg_top.v`` is the routed database's netlist without the fill cells, with the partitions and SRAMs as instances and the
1,526 antenna diodes kept. The parasitics come from an OpenROAD session that reads the LEF files and the routed DEF,
so that the cuts have the LEF's resistances, and extracts the nets once with the kit's rules
(``IHP_rcx_patterns.rules``). As the rules are nominal alone, the files differ only in their unit of capacitance, as
sign-off's do:

========================  ================  =================
file                      corner            capacitance unit
========================  ================  =================
``trg_top_slow.spef``     slow_1p08V_125C   1.12 pF
``trg_top_typ.spef``      typ_1p20V_25C     1 pF
``trg_top_fast.spef``     fast_1p32V_m40C   0.88 pF
========================  ================  =================

Each file holds 26,042 nets, the drawn H-tree nets among them (0.164 pF on ``clk`` and 0.189 pF on ``clk_bar_east`` at
the slow corner). Apart from the header's date and program lines, the three files are the same as the parasitics that
sign-off extracted from run 010's layout for its slow, typical and fast corners.

The flat timing check (``make flat-timing``) reads these files and the netlist, and stops at the partition's, as
``build/trg_matcher/final/`` holds no ``trg_matcher_slow.spef`` yet.

With 4 threads the extraction took 16 s after routing, and the route target 4 minutes in all.
