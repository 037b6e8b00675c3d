Trial layout of the partition with the collection-hit RTL
=========================================================

The partition RTL that completes crossings by a collection hit was laid out once before it was committed, to see
whether the fixed outline of 1420 x 1190 um still holds it. The RTL of this trial is the one committed later as
97c67b1, before its last fixes to function. The run used the project's flow unchanged
(``make route-trg_matcher final-trg_matcher fill-trg_matcher THREADS=8``) in a build folder of its own.

================================  ==============  ==============
figure                            run 016 RTL     this trial
================================  ==============  ==============
cells after synthesis             36,350          51,663
registers after synthesis         not recorded    7,532
cells after routing               43,582          61,281
logic rows used after routing     63.3%           76.4%
setup slack at route, slow        not recorded    +0.021 ns
hold slack at route, fast         not recorded    +0.070 ns
hold cells                        0.28%           0.20%
detailed route violations         0               0
Metal2 density with fill          37.5%           34.0%
Metal3 density with fill          36.1%           35.5%
================================  ==============  ==============

The collection-hit test adds about 15,000 cells, mostly the rotators that turn the U masks to the first pair of the
frame. Global routing left 1,111 gcell edges over their adjusted capacity, all with free tracks, and detailed routing
closed with no violation. Setup and hold figures are the flow's own at the route stage, not sign-off's.

The fill script's own measure puts Metal2 at 34.0%, under the kit's global minimum of 35%, because the logic rows at
76% leave few gaps wide enough for fill. Keeping fill 0.42 um from drawn metal (MFil.c) and setting the Metal2 and
Metal3 squares at the 0.6 um fill space raised Metal2 from 32.6% and Metal3 from 33.4%. The kit's density deck was
not run on this layout. Neither sign-off nor the top level was run on it.
