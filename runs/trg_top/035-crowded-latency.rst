Run trg_top/035: crowded ticks against the latency limits
=========================================================

The latency limits of 17 cycles to a hit's first merged candidate and 20 to its fourth hold for every hit while the
streams are aligned and nothing stalls, and so for a tick in which all four modules take a hit in the same cycle and
each hit gives four candidates. ``make latency`` (run trg_top/024) printed such crowded ticks at 21 to 22 cycles and
held only the sparse ticks to the limits, so it passed on release 1.1's RTL.

The latency bench now checks every hit of the sparse and crowded phases, its first candidate against 17 cycles and its
last against 20, and prints a last-candidate figure for each phase beside the first- and fourth-candidate figures.
The crowded phase has six ticks, and the bench fails when a crowded hit does not give four candidates or is not taken
in the same cycle as a hit of each other module. The load phase is printed and not held, since there a hit's
candidates wait behind those of earlier hits (8 to 15 cycles in the partition against 8 in the other phases). The top
bench's latency run times four crowded ticks against the 23-cycle limit from a tick's last hit to its primitive, as
well as the sparse ticks, and prints ``tp_latency_crowded_cycles``.

Both were run at commit 9ce7675 on the RTL of that commit, which is release 1.1's function, with ``make -k latency
THREADS=2`` (the synthesized netlists of this commit, built by ``make synth-trg_top synth-trg_matcher THREADS=4``
after ``make views-trg_matcher THREADS=2``, whose views the top's synthesis reads) and ``signoff run signoff/trg_top.toml --only lock,design,bench -j 4``. Both latency runs fail in the crowded phase
with the same figures::

    FIGURE crowded_first_candidate_cycles min 15 max 16 over 24 hits
    FIGURE crowded_fourth_candidate_cycles min 21 max 22 over 24 hits
    ERROR cycle 15668: crowded: last candidate over 20 cycles in 24 of 24 hits, worst 22 cycles (module 0 word 116, 4 candidates)

The top bench's latency run fails on every crowded tick::

    FIGURE tp_latency_cycles 21
    FIGURE tp_latency_crowded_cycles 25
    ERROR             23708000: crowded ticks: 4 of 4 primitives over 23 cycles after the last word, worst 25

=========================================  ===========  ===========  ======  =======
figure (cycles)                            RTL          netlist      limit   count
=========================================  ===========  ===========  ======  =======
sparse, first candidate                    15 to 16     15 to 16     17      20
sparse, last candidate                     15 to 18     15 to 18     20      20
crowded, first candidate                   15 to 16     15 to 16     17      24
crowded, last (fourth) candidate           21 to 22     21 to 22     20      24
load, first candidate (not held)           13 to 30     13 to 30             1,043
sparse tick, last hit to primitive         18 to 21                  23      11
crowded tick, last hit to primitive        25                        23      4
=========================================  ===========  ===========  ======  =======

In the crowded ticks modules 0 and 1 give their fourth candidate at 22 cycles and modules 2 and 3 at 21. The RTL run
splits the first candidate into 3 cycles to the partition, 8 in it and 4 to 5 from its port to the merger's output.
The merger passes two candidates a cycle, so the sixteenth candidate of a crowded tick leaves at least 7 cycles after
the first. With 11 cycles to the partition's port, the fourth-candidate limit is then met only if the merger's output
follows the port by at most 2 cycles. This is read from the figures above.

The checks were seen to pass and fail on this RTL. ``LATENCY_ARGUMENTS=+fourth_limit=22`` gives BENCH PASS at the RTL
and on the netlists, and ``+fourth_limit=21`` fails on 12 of the 24 crowded hits. ``+first_limit=15`` fails on 4 of
the 20 sparse hits. A case with one crowded hit of 1 candidate fails the shape check, and one with a crowded hit of 0
candidates fails with three hits taken beside only two others. Generated with a crowded limit of 25, the top bench's
latency run passes, and with a sparse limit of 20 it fails on 7 of the 11 sparse ticks.

``make -k latency`` took 8 s, and the top bench 84 s on four jobs, with its twelve runs at 44 s in all. The top
bench's run is listed in signoff/pending until the RTL meets the limits. While it fails, sign-off's bench check has no
``bench_tp_latency_cycles`` figure. Gate simulation and mutants, which need every run to pass, were not run. Neither
were the routed netlists, streams that are not aligned or that stall, and hits with two or three candidates.
