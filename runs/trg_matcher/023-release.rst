Partition release run in the work build
=======================================

The release run of the partition (``signoff run signoff/trg_matcher.toml -j 6 --release``) ran at commit c1e7aee on
the layout of run 021, with the bench cases of run 022. It passed every check and the record of main figures::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS trg_matcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's report gives ``release: true``. Every figure of run 021 was measured again unchanged (setup +0.170 ns,
hold +0.056 ns, cell area 973,260 um2, 51,663 cells after synthesis, 32.48 mW, IR drop 0.036%). With the cases
``pair_edges`` and ``half_flags`` the mutant check caught 30 of 30 in the full draw and 19 of 20 in the control draw.
The survivor is the slot-pointer compare of run 022, which has no effect at the ports. The density rules ran with the
DRC deck, and the kit's extra rules did not, as the configuration says for designs of over 10,000 cells.

This run was made in the work tree's build folder, not from a clean checkout. Release 1.0 is the clean ``make
signoff`` of run trg_matcher/025, on the same layout.
