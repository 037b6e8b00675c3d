Run trg_top/036: releases 1.0 and 1.1 rebuilt from their own commits
====================================================================

``make release-defs`` builds the final DEFs of a signed-off release in a worktree of its release commit under
``build/release/``, by the make steps of that commit's own ``make signoff``, and prints their sha256. The release's
make gets none of the main tree's variables, and its thread count is its own default of 8, which keeps the stage pins
of release 1.1 (4 threads for the partition's ECO, 6 for the top's). The two releases were built one after the
other, each under ``nice -n 10``, from an empty build folder, with the release rules of commit d6a8dd4 (the same at
4596933)::

    make release-defs RELEASE=1.0     # worktree of 705ff15, 645 s
    make release-defs RELEASE=1.1     # worktree of bf65f4d, 1382 s with the top ECO's stream, fill and views

Release 1.1 is compared with the final DEFs of its clean run of commit bf65f4d (runs trg_matcher/032 and
trg_top/034), whose build folder was kept and whose sums were read there. That build also holds release 1.0's layouts
as the run rebuilt them on the way to the ECOs. Release 1.0's own release run, of commit 705ff15 (runs
trg_matcher/025 and trg_top/021), recorded no sha256 of its final DEFs. Its records say only that the DEFs and
routed netlists came out the same as in earlier runs, so release 1.0 is compared with its layouts in release 1.1's
clean run.

=======  ===============================  ===================  ===================
release  final DEF                        release 1.1 run      rebuilt
=======  ===============================  ===================  ===================
1.0      ``trg_matcher/final``            0f326676aa860931...  0f326676aa860931...
1.0      ``trg_top/final``                cdc3ba9b72d4876a...  cdc3ba9b72d4876a...
1.1      ``eco/trg_matcher/final``        c87600a9ee8d5805...  c87600a9ee8d5805...
1.1      ``eco/trg_top/final``            07ed102cce715bce...  07ed102cce715bce...
=======  ===============================  ===================  ===================

The full sums, as ``make release-defs RELEASE=1.1`` printed them::

    c87600a9ee8d580502320baf706599fc91f3cafc6f718c9188ac0b1ed5975d98  build/eco/trg_matcher/final/trg_matcher.def
    07ed102cce715bceb8b32acd6de5851cdcbd2c4dc52cf6f01c0afd3e839457b3  build/eco/trg_top/final/trg_top.def
    0f326676aa86093133219a27e5d05319c59512c2e0e543c08e8281d4c7ec82f0  build/trg_matcher/final/trg_matcher.def
    cdc3ba9b72d4876a31b4182bdaf54ca67ae68d5989c1034cb566013da1654492  build/trg_top/final/trg_top.def

``make release-defs RELEASE=1.0`` printed the same two sums for release 1.0's DEFs. Every rebuilt DEF has the sha256
of the release run. Only the final DEFs were compared. Neither release was signed off again, and their streams,
netlists and parasitics were not compared.
