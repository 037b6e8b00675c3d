Run trg_top/044: release 2.0 rebuilt from its own commit
========================================================

From commit e183801 on, release 2.0 is built like releases 1.0 and 1.1, in a worktree of its release commit
c6b46e6 under ``build/release/2.0``, and this tree's own ``RELEASE`` is 2.1. ``make release-defs RELEASE=2.0`` runs
there the two steps of that commit's ``make signoff`` that write the final DEFs, ``final-trg_matcher`` and then
``route-trg_top``. The top's stream and the fill of both levels write no DEF and are left out. Commit c6b46e6's own
``ci.mk`` takes ``RELEASE=2.0`` as its main tree, so its make builds itself and makes no worktree of its own.

The release was built once, from an empty build folder, under ``nice -n 10`` and at the release's own thread count
of 8, with the release rules of commit e183801::

    make release-defs RELEASE=2.0     # worktree of c6b46e6, 595 s

The load average was 0.4 when it started. The stage times are read from the stage outputs' dates:

======================================================================  =========
step                                                                    length, s
======================================================================  =========
partition, synthesis to the final DEF, stream, views and parasitics     343
top, synthesis through the fix stage to the final DEF and parasitics    252
======================================================================  =========

The rebuilt DEFs are compared with the clean release run of commit c6b46e6 (runs trg_matcher/034 and trg_top/040),
whose records give the first eight digits, and with the main tree's build folder, which holds the same layouts and
gives the full sums:

==============================  ====================  ===================  ===================
final DEF                       release run           main tree's build    rebuilt
==============================  ====================  ===================  ===================
``trg_matcher/final``           80dcf2b1...           80dcf2b18fc7cae0...  80dcf2b18fc7cae0...
``trg_top/final``               49a819a0...           49a819a0b55c5f96...  49a819a0b55c5f96...
==============================  ====================  ===================  ===================

The full sums, as ``make release-defs RELEASE=2.0`` printed them::

    80dcf2b18fc7cae0a9c4229a0413f0a053f898253a88d896b3f7d132d6a746e1  build/trg_matcher/final/trg_matcher.def
    49a819a0b55c5f96094b7e1ab34e193993c7f69132de9458cb0a71961dcabc6b  build/trg_top/final/trg_top.def

Both rebuilt DEFs have the sha256 of the release run. The routed netlists of both levels also have the main tree's
sums. The partition's unfilled stream has the same records, and differs only in the dates of its library and its 393
structures. The parasitics were not compared, the top's stream and the filled streams were not built, and release 2.0
was not signed off again.

``make -n release-defs RELEASE=1.0`` and ``RELEASE=1.1`` print the same release steps as before (``final-trg_matcher``
and ``route-trg_top`` for 1.0, the partition, its ECO build with the top's route, and the top's ECO build for 1.1).
Neither was rebuilt. ``make -n signoff RELEASE=2.2`` stops on the list of known releases.
