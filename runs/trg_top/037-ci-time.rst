Run trg_top/037: CI on a clean clone in 18 minutes
==================================================

A clean clone of commit 4596933, with an empty build folder, ran ``.ci/run``, which installs its packages, empties
HOME and calls ``make ci THREADS=8``. Every check passed, and the whole run took 1058 s, 6 s of them for the packages.
CI now judges the main tree alone. Releases 1.0 and 1.1 are built by ``make signoff RELEASE=...`` outside it.

``make ci`` runs its parts side by side (``make -k -j 8``). Each part printed its time, and its start is read from
the stamp that it wrote:

=============================  ========  =========  ==========================================================
part                           start, s  length, s  what it runs
=============================  ========  =========  ==========================================================
``ci-function-trg_top``        0         1052       bench, coverage and mutants of the top, 6 jobs
``ci-function-trg_matcher``    0         231        bench, coverage and mutants of the partition, 4 jobs
``ci-layout-trg_matcher``      0         504        partition from synthesis to the final DEF and views
``ci-layout-trg_top``          504       235        top from synthesis through detailed routing
``ci-checks-trg_matcher``      504       231        early sign-off, floorplan and scan, flow gate, equivalence
``ci-checks-trg_top``          739       95         the same for the top
``ci-own``                     739       21         scan shift, utilization and hold area
``ci-formal``                  0         118        slot-pointer, keep and restructure proofs
``ci-model``                   0         33         model tests
``ci-lock``, ``ci-reset``      0         1          lock, reset check of both levels
=============================  ========  =========  ==========================================================

The critical path is the top's function run, 1052 s. Its mutant check took 1049 s: the mutated netlist was written
after 80 s, the mutant bench was built 4.5 minutes in, the runs of the 52 mutants took 8.4 minutes, and the proofs
of the survivors 4.5 minutes. Its bench (97 s) and coverage (111 s) ran beside it. The layout path, partition then
top then the top's checks, took 834 s, and the partition's checks ran beside the top's layout. Other work ran on the
machine at the same time, and the load average was 18 at 16:19.

Both levels' function runs gave SIGNOFF PARTIAL with design, bench, coverage and mutants passed, both early runs
passed sdc, constrained and exceptions, both floorplan checks and flow gates passed, and equivalence proved every job
of both levels. A further cut of the critical path has to come from the top's mutant check.
