Metal and front-end fill of the partition
=========================================

The partition is handed to the top as a hard macro whose obstructions keep the top's own fill out, so it carries
its own fill. ``make fill-trg_matcher`` draws it into the top cell of the streamed GDS with
``scripts/metal_fill.py`` and writes ``build/trg_matcher/fill/trg_matcher.gds``, which sign-off now reads with the
kit's density rules switched on (``[decks] density = true``). The stream of run 015 (built on commit 415af83) was
filled.

Metal1 to Metal5 take 4 um squares on a 5.2 um grid where the ground is open, and the gaps between wires are then
filled whole and cut into pieces of at most 5 x 5 um, 0.6 um apart. Fill keeps 0.5 um from every drawn shape of
its layer, 2 um from the partition's edge, where the top's wires reach up to 1 um into the outline, and stays off
Metal1 to Metal4 over the SRAMs. TopMetal1 takes 10 um squares 3.2 um from its straps. The partition draws no
TopMetal2, but the density rules ask 25% of it, so one row of 10 um squares lies in each gap between the top's
TopMetal2 straps, which cross the partition at 8.5 to 16.5 um on a 25 um pitch in both of its orientations. Activ
and GatPoly fill lie only between cell outlines and are few, as the cell rows leave little room.

==========  ==========  ===========  ==========  =====================
layer       before      with fill    limits      800 um windows
==========  ==========  ===========  ==========  =====================
Activ       36.6%       36.8%        35 to 55%   36.3% to 37.4%
GatPoly     21.2%       21.2%        at least 15%
Metal1      31.6%       43.8%        35 to 60%   42.4% to 44.9%
Metal2      17.1%       37.5%        35 to 60%   33.8% to 40.9%
Metal3      21.1%       36.1%        35 to 60%   32.6% to 40.6%
Metal4      19.2%       43.4%        35 to 60%   38.2% to 47.5%
Metal5      13.4%       49.4%        35 to 60%   42.8% to 52.6%
TopMetal1   15.7%       41.2%        25 to 70%
TopMetal2   0.0%        29.5%        25 to 70%
==========  ==========  ===========  ==========  =====================

The figures with fill are those of the kit's density deck in sign-off's run (``Total Area = 1689800.00 um^2``);
the windows (at least 25% and at most 75%) are the fill script's own measure, on the deck's 800 um grid at a
400 um step. Metal3 is the closest to its limit, 1.1 points above it.

Sign-off's DRC with the density rules and its LVS pass on the filled GDS (``signoff run signoff/trg_matcher.toml
--only drc,lvs --out build/signoff_fill_matcher -j 4``: drc 3 of 3 items in 570 s, lvs 11 of 11 in 574 s). The fill
took 63 s on four processes, and the density figures of the script another 2 minutes. The kit's extra rules, which
hold the widths and spaces between fill pieces, were not run. The top's fill was not checked in this run.
