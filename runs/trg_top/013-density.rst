Metal density without fill
==========================

The stream holds no metal fill, as the layout tool's stream refused the platform's fill rules. Sign-off's DRC leaves
the kit's density rules out unless the configuration asks for them (``[decks] density = true``), and the top's
configuration does not, so its DRC passes on a layout without fill. The kit's density deck (``density.drc``), run by
hand on run 010's stream with the same settings that sign-off gives it, finds the layout short of fill on every metal
but TopMetal2:

============  ==============  ==============  =====================================
layer         density         limits          rules that fail
============  ==============  ==============  =====================================
Activ         35.9%           35 to 55%
GatPoly       20.8%           at least 15%
Metal1        31.3%           35 to 60%       M1.j
Metal2        17.1%           35 to 60%       M2.j, M2Fil.h in 47 windows
Metal3        21.7%           35 to 60%       M3.j, M3Fil.h in 39 windows
Metal4        19.4%           35 to 60%       M4.j, M4Fil.h in 42 windows
Metal5        14.7%           35 to 60%       M5.j, M5Fil.h in 49 windows
TopMetal1     16.4%           25 to 70%       TM1.c
TopMetal2     31.7%           25 to 70%
============  ==============  ==============  =====================================

The deck took 33 minutes on one core, most of it in the rules of the local windows.
