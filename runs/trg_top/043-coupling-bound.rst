Run trg_top/043: coupling check by a bound from extracted coupling
==================================================================

The coupling check now bounds the glitch on every reset net from the extracted coupling capacitance (plan, section
Coupled glitches on resets and clocks). On release 2.0's layouts both levels pass; the worst nets are:

====================================== =========== ============== ===================== ======================================
net                                    level       drive estimate bound (sharing, held) cause of the bound
====================================== =========== ============== ===================== ======================================
``presetn``                            trg_top     0.685          0.019 (0.019, 0.039)  3.3 fF of 178 fF, alone in its channel
``rst_n``                              trg_top     0.684          0.005 (0.005, 0.010)  1.0 fF of 179 fF, alone in its channel
``spare_107_high``                     trg_top     0.230          0.356 (0.356, none)   3.4 fF of 9.5 fF, tie net
``reset_core_leaf_370_net``            trg_top     0.336          0.298 (0.317, 0.298)  7.9 fF of 24.8 fF, 19 neighbours
``spare_24_tiehi_net``                 trg_matcher 0.402          0.365 (0.365, none)   9.7 fF of 26.5 fF, tie net
``reset_coupling_buffer_117_net28518`` trg_matcher 0.478          0.363 (0.363, 0.424)  40.4 fF of 111 fF, round an SRAM
``net26979``                           trg_matcher 0.304          0.348 (0.489, 0.348)  33.3 fF of 68 fF, sg13g2_buf_16
====================================== =========== ============== ===================== ======================================

The four coupling rows of ``signoff/pending`` now match no failure and were removed, which the check requires. No net
fails, so no row was added.

The check was seen to fail on bad inputs. With ``rst_n``'s grounded capacitance turned into coupling to
``apb_prdata[12]`` in copies of the three SPEFs, the stand-in for a port net without its shields, it read 0.892
(charge sharing 0.892, held term 1.272, drive estimate still 0.684) and failed, ``over: rst_n 0.892``, unlisted.
With that row added to a trial pending file it read OPEN, and on the real layout the same row failed as matching no
failure. A missing SPEF failed at the make step (``coupling-check: no build/missing/trg_top_slow.spef``) and in the
bound's script, a line added inside a net's section failed as unparsed, and a net list without its end line failed
as missing a section.

Not checked: the charge-sharing term takes a net as one node, so a far segment of a resistive wire can lead it for
the length of an edge. The largest wire resistance times switching coupling is 8.3 ps at the top
(``reset_core_rib_335_net``) and 27.1 ps in the partition, on ``reset_coupling_buffer_117_net28518``, whose held
term, which does cover the wire, reads 0.424. That net is under the bar by charge sharing alone (0.363). No
simulation of a glitch was run, the slow corner's holding resistance and edges were not read, and release 2.1's
shielded port nets are not built yet.
