Top release run in the work build
=================================

The release run of the top (``signoff run signoff/trg_top.toml -j 6 --release``) ran at commit c1e7aee on the layout
of run 018, after the partition's release run (trg_matcher/023) on the same commit. The fixes of run 018 (the
allowance for the streams' bit 12 and the crossings case that writes every U table entry) were in::

    PASS  structure    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

The run's report gives ``release: true``, and the record of main figures passed against those that run 018 wrote.

=======================================  ================
figure                                   this run
=======================================  ================
setup, func, slow                        +0.168 ns
hold, func, fast                         +0.040 ns
hold, shift, fast                        +0.020 ns
IR drop VDD / VSS                        0.118% / 0.151%
cells after synthesis                    17,319
cell area                                574,190 um2
power (SRAMs 132.1 mW of it)             144.7 mW
mutants, all / control                   86.7% / 75%
=======================================  ================

The gate-level runs pass from seeds 1 to 3 and from all ones on both netlists. The mutant check leaves four
survivors in the full draw and five in the control draw, among them the merger's ``head_present`` reset and the
scorer's half-shift select. These survivors are not yet reached by a bench run, and are left open. The density rules
ran with the DRC deck, and the kit's extra rules did not, as the configuration says. The flat figures of this layout
are in ``019-flat-figures.rst``, made by ``make flat-figures FLAT_FIGURES_RUN=trg_top/019``.

This run was made in the work tree's build folder, not from a clean checkout. Release 1.0 is the clean ``make
signoff`` of run trg_top/021, on the same layout.
