Run trg_top/070: the fill's width and space, and the kit's filler rules
=======================================================================

The work build was rebuilt from the committed files of commit cfa49ee on a new machine (``make final-trg_matcher
fill-trg_matcher``, then ``make route-trg_top gds-trg_top fill-trg_top``, at THREADS=8). Both final DEFs have the
sha256 of release 2.3's clean run: partition 80dcf2b18fc7..., top 44074e5fd1c1.... Everything below reads these
layouts; only the fill differs between the two streams of each level.

Release 2.3's fill
------------------

The fill script of commit cfa49ee (``git show cfa49ee:scripts/metal_fill.py``) filled the partition's final stream,
and then the top's stream merged with that partition. ``scripts/fill_drc.py`` wrote each level's fill layers, TRANS and
PWell:block flat into a stream of their own and ran the kit's ``sg13g2_maximal.drc`` on it, unchanged:

=========== ================================= =================================
rule        partition, markers                top with its four partitions
=========== ================================= =================================
M1Fil.a1/b  0 / 0                             0 / 0
M2Fil.a1/b  666 / 577                         3376 / 2980
M3Fil.a1/b  411 / 204                         1808 / 926
M4Fil.a1/b  228 / 150                         1245 / 885
M5Fil.a1/b  165 / 88                          726 / 396
=========== ================================= =================================

Every other filler rule of that deck (AFil, GFil, MnFil.d, TM1Fil, TM2Fil) had no marker. The 22 windows of
``make fill-drc-places`` in the partition, 60 um each with every layer, failed on filler rules alone: no rule of the
kit's main deck or of ``sg13g2_maximal.drc`` had a marker more than 8 um inside a window's edge.

The markers lie where drawn shapes stand nearly corner to corner. The fill script opens the room between drawn shapes
to 1 um, which keeps each piece 1 um wide along x and y, but left pieces 0.04 to 0.30 um apart across a diagonal gap,
and pieces joined by a diagonal neck of 0.41 to 1.0 um.

The mended fill
---------------

The fill script of commit aea0d25 finds the same markers by KLayout's width and space checks, set as the deck sets
them, and cuts the fill back around each (half the missing space from each side of a gap, a fill space through a
neck), opens it to 1 um again, and repeats until none is left. On the partition's Metal2 it cut at 1,241 places in
the first round, and none were left at the end.

The partition's Metal2 reads 35.01% against the kit's minimum of 35%, as the cuts take 0.065% of the area (release
2.0's run gave 35.08%), and Metal3 35.34%. The partition's density report (``build/trg_matcher/fill/density.txt``)
has every layer and window within the kit's limits. A first form that cut a full fill space around each conflict from
both pieces lost 0.133% and left Metal2 at 34.94%, under the minimum. Cutting the whole missing space from the smaller
piece alone lost slightly more than cutting half of it from each.

* ``make fill-drc``: all 30 filler rules of ``sg13g2_maximal.drc`` pass at both levels over the whole die (10 s for
  the partition, 13 s for the top).
* ``make fill-drc-places``: all 22 partition windows and all 24 top windows pass the kit's main deck and
  ``sg13g2_maximal.drc`` (about 4 and 11 minutes, six windows at a time). Markers within 8 um of a cut are listed apart.
* ``signoff run signoff/trg_matcher.toml --only drc``: the drc check passes on the mended partition stream, the kit's
  density rules included (SIGNOFF PARTIAL, 1 passed).

The kit's extra rules over the partition's whole die
----------------------------------------------------

A copy of ``signoff/trg_matcher.toml`` with ``extra_rules = true``, kept out of the tree, ran ``signoff run ... --only
drc -j 4`` on the work build's mended partition stream, outside a release, so that sign-off ran the kit's extra rules
too. The drc check passed, 3 of 3 items, in 1,311 s (SIGNOFF PARTIAL, 1 passed), with no note that extra rules were
left out. The kit's main deck and extra rules, filler rules among them, find nothing in the partition's stream outside
the SRAMs, which sign-off takes as the kit's black boxes.
