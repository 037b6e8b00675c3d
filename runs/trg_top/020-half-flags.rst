Top bench run half_flags against the survivors of the top's mutant check
========================================================================

The mutant check of run 019 left nine survivors at the top. The new run ``test=half_flags`` (commit 3633a1f) carries
the partition bench's half-flag stimulus to the top, in all four partitions at once. Single-wire table entries on U
channels 0 to 7 and V channels 96 to 103 vote across a half step, across two halves whose stamps alias and across a
half within one tick, with even and odd channels in separate ticks. Streams 0, 1 and 3 then leave for one tick and
rejoin, and U hits read V channels 40 to 71 from every slot of the window. The expected trigger primitives and records
come from the top model through ``model/gen_top_cases.py``.

Each survivor was planted by hand in its own copy of ``rtl/`` (one line changed, limited to the partition that the
survivor names), and the copy was run in the four-state simulator with the top bench. The sign-off's mutant check
was not run again.

=============================================================  ==========  ========================================
survivor of run 019                                            half_flags  first failing line, or the reason
=============================================================  ==========  ========================================
hit window ``roll_clear[2]`` stuck at 1, slot 2, group 15      fail        primitive 23 is ``400c018b``, expected
                                                                           ``400c020f``
intake ``p1_join`` stuck at 0                                  fail        primitive 16 is ``4005038f``, expected
                                                                           ``4005030f``
scorer ``shift_half`` stuck at 0, V group 12                   fail        a record has vote 4, expected 5
scorer ``shift_half`` inverted, U group 0                      fail        a record has vote 4, expected 5
merger ``head_present`` never reset                            pass        see below
aligner ``keep`` without the enable                            pass        equivalent, see below
scorer ``s7_write`` stuck at 1                                 pass        not caught
emitter entry 5 on the inverted clock                          pass        not caught
reset synchronizer ``test_mode`` inverted                      pass        not caught
=============================================================  ==========  ========================================

The twelve earlier runs pass on the ``p1_join`` and ``shift_half`` copies, so the new run is the one that catches
them. In four-state simulation the ``roll_clear`` copy already fails ``stalls`` and ``crossings``, while the sign-off's
two-state run of ``crossings`` passed it.

The other five stand open. Without its reset, ``head_present`` starts unknown and every run fails in four-state
simulation. In two-state simulation a held head is dropped in the first cycle after a core reset, because every
stream is disabled then, and a copy that skips only the later resets passes. The aligner's ``keep`` is equivalent,
since every CTRL write clears ``joined`` with ``enabled`` and the aligner takes ``port_valid`` again. With four lanes
each induction unit is its own write-back, so a repeated ``s7_write`` carries only the last entry, which the cleared
half flags hide after a reset. This was reasoned from the RTL, not proved. The emitter entry on the inverted clock
loads half a cycle early and is not read in that cycle, which is a timing effect. The inverted reset bypass releases
the partition two edges before the top, which no port shows.

The sign-off's bench (``--only bench``) passes all 13 runs in 35.2 s, against 30.9 s for the twelve runs before. The
same twelve runs took between 31 and 41 s in earlier sign-off runs.

Sign-off's design check then failed, because it takes at most 12 bench runs at a level (``bench/runs: 13 runs (at
most 12)``, seen in CI at commit 3633a1f). The stimulus now continues the window run (commit 27b05c0), and the
half_flags run is gone. That first failed on the original RTL with ``record 003021cb65555cea, expected
0030190a40015fea``: the half-flag ticks left a later dump with only the last 112 of the 310 records of the window
run's heavy tick 0x60, in which four records repeat with the vote saturated at 31, and the record monitor had matched
the first kept record at its first copy. The monitor now tries the later copies before it counts a mismatch. The
window run then passes on the original RTL and fails on the same four copies as before (primitive 117 is
``4010018b``, expected ``4010020f``; primitive 106 is ``4005038f``, expected ``4005030f``; records with vote 4,
expected 5). The sign-off's bench passes all 12 runs in 37.4 s.
