Run trg_top/071: release 2.4's clean release sign-off
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 898d87e with an empty build folder (a link to an
empty folder under /var/cache) and an empty HOME. It took 81 minutes (4,839 s) at the makefiles' own thread counts and
ended with exit status 0.

* The partition was built from the RTL to its filled stream and gave SIGNOFF PASS with 30 checks (run
  trg_matcher/039). Its final DEF has release 2.0's sha256, 80dcf2b18fc7..., and its figures are release 2.3's: setup
  +0.047 ns, hold +0.018 ns.
* The top was built to its filled stream and gave SIGNOFF PASS with 31 checks, the record check (23 of 23 figures
  within their bounds of runs/signoff.csv) and the mutants included. Its final DEF has release 2.3's sha256,
  44074e5fd1c1..., and its figures are release 2.3's: setup +0.019 ns, hold +0.026 ns, 152.58 mW, 24,785 cells after
  synthesis.
* The drc check passed at both levels, the kit's density rules included, with the note that the kit's extra rules
  were not run, as this is a release of over 10,000 cells.
* The mutant survivors are the top's five of release 2.3 (2, 9, 23, 91, 99) and the partition's slot-pointer
  survivor 106, which ``make formal-slot-pointer`` proves.

``make signoff-own`` ran to its end in the same run:

============================ =====================================================================================
check                        result
============================ =====================================================================================
flat timing                  pass in both modes at both corners; worst boundary hold +0.192 ns
clock report                 insertion 2.923 and 1.276 ns, skew 0.523 and 0.230 ns (slow, fast)
coupling                     pass, worst 0.387 top and 0.365 partition against 0.40
hold area                    pass, 1.50% top and 0.18% partition
scan shift, reset check      pass
utilization                  open and listed: 83.6% top, 78.6% partition
latency                      open and listed: RV33
hand-off read-back           pass in both modes at both corners
fill-drc                     pass at both levels: the 30 filler rules of sg13g2_maximal.drc over the whole die
fill-drc-places              pass in all 46 windows (22 partition, 24 top), the kit's main deck and
                             sg13g2_maximal.drc, markers within 8 um of a cut listed apart
============================ =====================================================================================

Not run: ``make signoff RELEASE=2.3`` and ``make release-defs RELEASE=2.3``, which build release 2.3 from commit
194a140.

After the run, a copy of ``signoff/trg_top.toml`` with ``extra_rules = true``, kept out of the tree, ran ``signoff run
... --only drc -j 8`` in the same clone and build folder, outside a release, so that sign-off ran the kit's extra rules
on the top's release stream too. The drc check passed, 3 of 3 items, in 2,058 s (SIGNOFF PARTIAL, 1 passed), with the
partition taken as a black box that passed in that run's partition sign-off, and the SRAMs as the kit's. With the
partition's own run of run trg_top/070, on a stream from the same script and final stream, the kit's main deck and
extra rules have now been run over both levels outside the SRAMs.
