Early check of the top's constraints
====================================

The sign-off command's early run read both modes' constraints on run 001's floorplan and on run 002's placed and
stitched layout, with the partition's placed views and a configuration kept in the build folder. The first run
stopped at the partition's views, which have no typical corner::

    error run: a macro's lib has no entry for typ_1p20V_25C, typical or typical

With a typical view supplied, sdc failed on every port whose budget no limit gives: the scan ports in both modes,
and all data ports in shift mode, since the locked budgets are for function alone::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: apb_paddr[10], ... hit0_data[0], ... rec_ready, tp_ready, ... scan_in[0], ...

The constraints keep these delays, because every input reaches a scan flop's data pin in both modes (the cells' setup
arcs on D and SCD have no condition on the scan enable), and every output is checked for a delay in each mode. The
top's configuration therefore gives them budgets of its own:

=====================  =========  ===============  ===============
ports                  mode       input_ns         output_ns
=====================  =========  ===============  ===============
``scan_in*``, out      func       [0.0, 2.0]       [0.0, 2.0]
``scan_in*``, out      shift      [0.0, 10.0]      [0.0, 10.0]
``hit*``               shift      [0.0, 3.0]       [0.0, 3.0]
``tp_*``, ``rec_*``    shift      [0.0, 2.7]       [0.0, 2.7]
``apb_*``              shift      [0.0, 8.0]       [0.0, 8.0]
=====================  =========  ===============  ===============

With these entries and a typical view, the early run passed lock, sdc (21 items), constrained (19) and exceptions (3)
on both layouts and ended SIGNOFF PARTIAL. On the placed layout it timed 20,937 endpoints, and the 14 exceptions
covered 192 of them. Slack, clocks and crossings were not judged, since the early run leaves them out.
