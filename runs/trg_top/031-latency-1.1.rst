Run trg_top/031: hit to merged candidate on release 1.1
=======================================================

``make latency`` (run trg_top/024) was run again on release 1.1, with ``LATENCY_RTL=build/eco/source/rtl`` for the
patched RTL and ``LATENCY_TOP_NETLIST=build/eco/trg_top/synth/trg_top.v`` for the top's ECO synthesis, beside the
partition's synthesized netlist of release 1.0, whose RTL release 1.1 keeps. Both benches passed and gave the same
figures as release 1.0::

    FIGURE sparse_first_candidate_cycles min 15 max 16 over 20 hits
    FIGURE sparse_fourth_candidate_cycles min 18 max 18 over 10 hits
    FIGURE crowded_first_candidate_cycles min 15 max 16 over 8 hits
    FIGURE crowded_fourth_candidate_cycles min 21 max 22 over 8 hits
    FIGURE load_first_candidate_cycles min 13 max 30 over 1043 hits

The crowded case, in which all four modules give four candidates in one cycle, stays above the plan's 20 cycles, as
in release 1.0. The routed ECO netlist was not simulated.
