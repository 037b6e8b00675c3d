Run trg_top/027: function checks of release 1.1 on the patched cases
====================================================================

The whole sign-off of the top's ECO layout R7 (run trg_top/025, ``signoff run signoff/trg_top_eco.toml -j 6`` in the
work build, at commit cf49a0e) ran the bench, coverage and mutant checks on the patched RTL of commit fcf04e7. Since
commit 9084755 the bench reads the patched copy's cases through ``+cases=``, which run 026 did not.

=========== ======================================================================
check       result
=========== ======================================================================
bench       PASS, 16 of 16 items, all 12 runs
coverage    PASS, 3 of 3
rtl         PASS, 7 of 7
crossings   PASS, 7 of 7
gatesim     PASS, 24 of 24 (on the R7 netlist)
mutants     PASS, 27 of 30 caught (90%), control 18 of 20 (90%)
=========== ======================================================================

The new join stimulus now runs in sign-off, and with it the window run catches mutants 5 (``roll_clear[2]``) and 108
(``shift_half`` inverted), which survived in run 026. Five survivors remain:

- 2, the merger's ``head_present`` of input 3 never reset,
- 8, a clock gate's clock inverted at an emitter entry,
- 23, the partition reset synchronizer's ``test_mode`` select inverted,
- 91, the scorer's ``s7_write`` stuck at 1,
- 98, stream 2's ``keep`` without ``port_valid`` and ``enabled``. ``make formal-align-keep`` proves it on the 1.0
  RTL; the proof was not run on the patched control.

Reasons for 2, 8, 23 and 91 are in run trg_top/023. Mutants 6 and 11 were set aside by sign-off.
