Run trg_top/074: release 2.5's top layouts
==========================================

The top was laid out from the mended aligner control of run trg_top/073, with release 2.0's partition as its abstract,
at 8 threads. Each layout took 13 to 16 minutes to the routed database, and ``signoff run signoff/trg_top.toml --only
slack`` judged the ones that got through the fix stage. The first nine layouts failed. The tenth is release 2.5's top.

======= ============ ======================================== ================ ======================================
layout  RTL          flow                                     fix stage,       sign-off slow setup, worst path
                                                              own extraction
======= ============ ======================================== ================ ======================================
a       b9c51d5      release 2.4's                            -0.276 ns        -0.169 ns, 40 endpoints; an aligner's
                                                                               port register to its FIFO's clock
                                                                               gates; clock skew 0.700 ns
b       b9c51d5      a whole global route after the repair    no route         the global route could not cross the
                     on the global routes                                      die's south-west quarter
c       b9c51d5      the repair on the global routes run      -0.291 ns        -0.241 ns, 77 endpoints; a hit port
                     up to three times                                         register to its ready; skew 0.717 ns
d       aad31dd      release 2.4's, and the first form of     -0.295 ns        -0.226 ns, 49 endpoints; a
                     a skew guard on the fix stage's cells                     configuration address register to a
                                                                               ready
e       b9c51d5      0.3 ns kept in hand by the repair on     -0.297 ns        not run (stopped)
                     the global routes
f       aad31dd      as e                                     -0.192 ns        -0.104 ns, 21 endpoints; the merger's
                                                                               head to the record capture
g       aad31dd      as e, with no cell sized down            -1.030 ns        not run
h       aad31dd      0.5 ns in hand                           route stage      not run
                                                              -0.818 ns
i       aad31dd      as e, and the fix stage of commit        -0.031 ns        +0.046 ns, hold +0.024 ns; one
                     ba1a27f                                                   TopMetal1 spacing fault
j       aad31dd      as i, and the fix stage of commit        -0.032 ns        +0.043 ns, hold +0.022 ns; routing
                     af18c10                                                   passes
======= ============ ======================================== ================ ======================================

Layouts d to h were built in a worktree of their own, from a commit with the aligner control of aad31dd.

Layout a stopped in the fix stage's step that moves far registers to a nearer leaf clock net, at a spare flop that the
database would not rewire, and commit d9c4982 leaves spare flops alone. Its figures come from the fix stage run by
hand with that mend. Layouts a and c read setup misses on paths that the change does not touch, as each new placement
moved them: aligner FIFO clock gates whose enables cross the die to the aligner control and back, a hit port's ready,
and the merger's record capture. Their fix stages also put a delay cell behind the record gate, which took the clock
report's skew to 0.700 and 0.717 ns against 0.7, where the tree alone gave 0.585 ns on layout a.

The first form of the mend ties each join-tick register to the held bounds through a 16-bit decrement. The final form
loads the held bound from ``join_previous``, which already feeds it (run trg_top/073), and layout d is its first
layout. It read much as layouts a and c did.

The repair on the global routes met its own estimate, +0.17 to +0.32 ns, but once the nets that it changed were routed
again the estimate read -0.35 to -1.22 ns, and after the route stage's own repair on extracted wires -0.29 to -0.38
ns. A whole global route of the repaired netlist (b) found no route across the south-west quarter, and repeating the
repair on the new routes (c) sized more cells down and read worse. Keeping 0.3 ns in hand (e, f) took the estimate
after the reroute to -0.047 ns and sign-off to -0.104 ns on the final form. Keeping 0.5 ns (h), or sizing no cell down
(g), read far worse.

On layout f the misses that were left were the merger's record capture, behind the record gate, clock gates of the
merger's input FIFOs, two bits of a hit input and the cap and end tick of one aligner. Commit ba1a27f changes the fix
stage, run by hand on layout f's routed database until it passed, and layout i is the whole flow at that commit.

* A clock gate whose enable misses setup takes a delay cell ahead of its clock pin where its registers' outputs have
  0.4 ns to spare, or a sg13g2_buf_2 where they have 0.25 ns. The tree balances a gate's registers, so its own clock pin
  sits 0.7 to 1.3 ns ahead of them. On layout f seven gates take one and the merger's head gate of input 2, whose
  registers have 0.028 ns, takes none.
* Buffers and inverters of size 1 to 4 on late paths with over 0.8 ns of output slew take size 8. A hit input reached
  its port register through a sg13g2_buf_1 and a sg13g2_buf_2, each with 1.0 ns of slew.
* The setup repair runs sizing alone in a trial that is taken back, and only the sizes that it chose are applied, so
  only their nets are routed again. The repair had taken out the wires of 1,923 nets for six resized cells, and every
  earlier setup edit was taken back.
* The clock report checks the skew after the stage, and where it is over 0.7 ns the stage runs again without its delay
  cells. On layout i it reads 0.602 ns, so the cells stay.

``signoff run signoff/trg_top.toml -j 6 --record`` on layout i passed every check that it reached but the routing
check, which found one TopMetal1 spacing fault on ``u_records.g_bank[0].value[23]`` at (939.86, 1372.98) um, where the
router's own check had found none. The router had joined two TopMetal1 pieces of the net through a Metal5 jog, and
they ran 0.64 um apart against the layer's 1.64 um. Commit af18c10 adds a fix-stage step that reads each signal net's
TopMetal1 path from its wire and routes again, with the global route held to Metal5, a net whose pieces of different
groups run side by side closer than the spacing. On layout i it picks that net alone; a first form that also counted
pieces end to end on one track picked 18 and one that counted corners 240, where sign-off's check found only the one.
Held to Metal5 in the detailed route as well, the reroute left 11,421 violations, so only the global route is held.
The run was stopped there, and its lvs check had also failed, as the work build held no sign-off verdict of the
partition. Layout j is the whole flow at commit af18c10.

The project's hand-off read-back fails in function mode at the fast corner on layout i. The block's worst setup path
there ends at the output ``hit1_ready``, read at 2.067 ns by the hand-off views, by the layout tool and with the
original constraints alike, and the flat run's open timer, which times an output delay from its reference pin's late
clock arrival, reads the design's worst setup as 2.109 ns. The gap of 0.042 ns is over the read-back's tolerance of
0.002 ns, and ``signoff/pending`` lists the session. The slow corner and shift mode pass.
