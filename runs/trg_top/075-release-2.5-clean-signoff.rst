Run trg_top/075: release 2.5's clean build and release sign-off
===============================================================

A fresh clone of commit 07a31d7 with an empty build folder (a link to an empty folder under /var/cache) and an empty
HOME ran ``make signoff SIGNOFF_FLAGS='--release --record'``. It built the partition from the RTL to its filled stream,
and the top likewise beside the partition's sign-off, which stopped at once: sign-off refuses to write its record in a
release run ("CI and releases compare figures with the record; write it in a run of your own"). The builds took 24
minutes. In the same clone and build, with the same HOME:

* ``signoff run signoff/trg_matcher.toml -j 6 --release`` gave **SIGNOFF PASS** with 30 checks, the record (19 of 19)
  included, in 26 minutes (run trg_matcher/040). The partition's final DEF has release 2.0's sha256, 80dcf2b18fc7...,
  and its figures are release 2.4's.
* ``signoff run signoff/trg_top.toml -j 6 --record``, beside it, was killed by the kernel when the machine ran out of
  memory, with ``make signoff-own`` running too, after 21 minutes. Run again alone, once ``make signoff-own`` was
  past its heavy steps, it gave **SIGNOFF PASS** with 30 checks (record not applicable) in 53 minutes, and wrote the
  top's figures into the clone's ``runs/signoff.csv``, which the tree now holds.
* ``signoff run signoff/trg_top.toml -j 8 --release`` then gave **SIGNOFF PASS** with 31 checks, the record (23 of 23 figures within their bounds of the record just written) and the mutants included, by the release bars, in 43 minutes.
* ``make signoff-own`` ran to its end (exit 0) beside the top's first record run and the start of the second.

The top's final DEF has sha256 bef3e28f5728..., that of the fix stage run by hand on layout j of run trg_top/074.

============================ =====================================================================================
check                        result
============================ =====================================================================================
top setup, hold              +0.043 ns (func, slow), +0.022 ns (fast); 32,032 endpoints timed
top IR drop                  VDD 0.155%, VSS 0.142%; power 152.3 mW on the workload run
flat timing                  pass in both modes at both corners; worst setup +0.057 ns (func, slow), worst hold
                             +0.018 ns (func, fast), worst boundary hold +0.103 ns
clock report                 insertion 3.006 and 1.284 ns, skew 0.602 and 0.239 ns, taps 4 and 2 ps (slow, fast)
coupling                     pass, worst 0.354 top and 0.365 partition against 0.40
hold area                    pass, 1.32% top and 0.18% partition
scan shift, reset check      pass
utilization                  open and listed: 83.4% top, 78.6% partition
latency                      open and listed: RV33
hand-off read-back           pass in shift mode at both corners and in function mode at the slow corner; open and
                             listed in function mode at the fast corner, setup 2.0669 ns in the views against
                             2.1090 ns in the flat run, on the output ``hit1_ready``
fill-drc                     pass at both levels: the 30 filler rules of sg13g2_maximal.drc over the whole die
fill-drc-places              pass in all 46 windows, the kit's main deck and sg13g2_maximal.drc
============================ =====================================================================================

The mutant survivors of the top are those of release 2.4 (2, 9, 23, 91, 99), and the partition's is its slot-pointer
survivor 106, which ``make formal-slot-pointer`` proves. The drc check passed at both levels, the kit's density rules
included, with the note that the kit's extra rules were not run, as this is a block of over 10,000 cells.

CI on a clean clone of the same commit, with an empty HOME, passed every check in 1,399 s while the builds above ran
(run trg_top/076).

Not run: ``make signoff RELEASE=2.4`` and ``make release-defs RELEASE=2.4``, which build release 2.4 from commit
898d87e.
