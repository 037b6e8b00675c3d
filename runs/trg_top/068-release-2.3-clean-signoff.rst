Run trg_top/068: release 2.3's clean release sign-off
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 194a140 with an empty build folder (a link to an
empty folder under /var/cache) and an empty HOME. It took 82 minutes at the makefiles' own thread counts and ended with
exit status 0.

* The partition was built from the RTL to its filled stream and gave SIGNOFF PASS with 30 checks (run
  trg_matcher/038). Its final DEF has release 2.0's sha256, 80dcf2b18fc7....
* The top was built to its filled stream and gave SIGNOFF PASS with 31 checks, the record check (23 of 23 figures
  within their bounds of runs/signoff.csv) and the mutants included. Its final DEF has the work build's sha256 of run
  trg_top/067, 44074e5fd1c1....
* The mutant survivors are the top's five of release 2.2 (2, 9, 23, 91, 99) and the partition's slot-pointer survivor
  106, which ``make formal-slot-pointer`` proves.

``make signoff-own`` ran to its end in the same run:

============================ =====================================================================================
check                        result
============================ =====================================================================================
flat timing                  pass in both modes at both corners; setup +0.019 ns (func, slow), hold +0.018 ns
                             (func, fast), worst boundary hold +0.192 ns
clock report                 insertion 2.923 and 1.276 ns, skew 0.523 and 0.230 ns, taps 5 and 2 ps (slow, fast)
coupling                     pass, worst 0.387 top and 0.365 partition against 0.40
hold area                    pass, 1.50% top and 0.18% partition
scan shift, reset check      pass
utilization                  open and listed: 83.6% top, 78.6% partition
latency                      open and listed: RV33 (fourth candidate 21, primitive 24 cycles)
hand-off read-back           pass in both modes at both corners
============================ =====================================================================================

Not run: ``make signoff RELEASE=2.2`` and ``make release-defs RELEASE=2.2``, which build release 2.2 from commit
4f961ed.

CI's property checks then stopped on commit 194a140: the script that plants the keep survivor for ``make
formal-align-keep`` counts the word keep in the aligner control to see that nothing inside reads that output, and a
comment of commit 63f0d7d used it. Commit 19ecf32 rewords the comment. Synthesis of its RTL gives a netlist byte for
byte equal to the signed-off one, and ``make formal-align-keep`` proves the survivor and fails on the stuck keep again.

