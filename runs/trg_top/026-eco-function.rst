Run trg_top/026: bench, coverage and mutants of release 1.1's RTL
==================================================================

The ECO patch of release 1.1 (``eco/trg_top.patch`` at commit 3f703d0) was applied by ``make eco-source`` to a copy
of the committed RTL, model and bench cases in ``build/eco/source``, and the top's function checks ran on that copy::

    signoff run signoff/trg_top_eco.toml --only lock,design,bench,coverage,mutants -j 3

===========  ============================================================================
check        result
===========  ============================================================================
lock         PASS
design       PASS, 14 of 14
bench        PASS, 16 of 16 items, all 12 runs, 44 s of simulation
coverage     PASS, 3 of 3
mutants      PASS, 26 of 30 caught (86.7%), control 17 of 20 (85%)
===========  ============================================================================

Every run that failed on the 1.0 RTL in run 022 passes: stream_enable (held join and earliest join), core_reset
(first-word join, also with every tick raised by 0x8F00), rejoin (half-period join) and window (idle write and
swap). Sign-off notes that the runs took 44 s in all, over the 40 s above which gatesim and mutants become slow.

The seven survivors are the same changes as in run 021 (2, 5, 8, 23, 91, 98 and 108). Sign-off ran each of them in
one bench run only, ``crossings``, which does not reach them. In run 023, on the 1.0 RTL with the new window cases,
sign-off chose the window run for mutants 5 and 108 and the window run caught both. With this copy's cases it chose
``crossings``, so mutants 5 and 108 count as survivors here, although the window run fails on the planted copies of
both (run 023). Why the choice of run changed was not found. Mutant 98 is proved on the 1.0 RTL by
``make formal-align-keep`` (run 023). That proof reads the committed aligner control and was not run on the patched
one, whose ``keep`` is unchanged in form but whose ``joining`` is new.

Not run here: gatesim, equivalence and every layout check, which need the ECO layout of the top (run 025).

Correction
----------

The bench of this run did not read the patched copy's cases. Sign-off runs the bench from the project's root, and the
bench opened ``tests/cases/trg_top/<run>/`` there, which holds the frozen tree's cases of release 1.0. The
configuration's ``data`` entry named the patched copy's folder, but the bench never read it. So the runs above were
the patched RTL on the 1.0 cases, and the new join stimulus of run 022 was not run by sign-off here. Run 022 is not
affected: its runs failed on the 1.0 RTL with the lines of the new cases, so the tree it ran from held them in place.

Since commit 9084755 the patch's bench takes its case folder from ``+cases=``, and signoff/trg_top_eco.toml's design
gives the patched copy's folder to every run. Run 027 repeats the function checks that way.
