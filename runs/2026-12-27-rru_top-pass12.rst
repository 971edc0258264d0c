.. ==========================================================================
.. 2026-12-27-rru_top-pass12.rst -- rru_top twelfth pass: closing round s17h
.. ==========================================================================

=======================
rru_top twelfth pass
=======================

This pass adds a closing round to the top's flow (``flow/rru_top/
eco_close.tcl``), runs it on round s17g (round s17h) and reads the result.
Every figure is at SS unless a corner is named. The partition is run p5's
throughout.

1 The closing round
===================

Round s17g's sign-off subset left four kinds of miss that the ECO round
of ``eco.tcl`` either made or did not see (runs/2026-12-27-rru_top-pass11.rst,
section 4). The closing round reads the ECO round's final database with
that sign-off run's extraction, changes only what the extraction still
shows, and routes again only the nets that it touches and the nets of
the cells within 1 um of a changed cell. It has none of ``eco.tcl``'s
tree, trim or clock-gate steps.

======================  ====================================================
Step                    What it does, and the miss of round s17g it serves
======================  ====================================================
slew                    ``eco.tcl``'s step, drivers one size up or a split
port chains             a partition output that reaches an output port
                        within 5 um through buffers and hold buffers alone
                        keeps only the port's buffer, placed in the rows
                        beyond the partition's nearer edge at the pin's x
                        (``u_link7``'s ``ring_out``: 0.662 ns of slew, the
                        buffers legalised 90 um west of the pins)
bank clocks             a bank clock pin more than 55 ps after the top
                        registers' mean gets the buffer that drives it
                        alone one threshold flavour faster (slice 7's
                        header bank at +63.1 ps against 60 ps)
port registers          a register that ends an upstream-input path under
                        10 ps gets clock buffers, at most two and never
                        past the SDC's reference register
                        (``up7_rsp_ready``, -0.0206 ns)
hold buffers            each hold buffer on a path under 0 ps one flavour
                        faster, or one size smaller, while every path
                        through it keeps 15 ps of hold at FF
                        (``up4_req_data[141]`` through two HB4xp67 cells
                        with 87 ps of hold at FF)
setup and hold repair   ``eco.tcl``'s repair: setup with 10 ps margin,
                        threshold swaps, hold with 15 ps margin
                        (u_link7 into slice 7's egress, -0.0027 ns at FF)
routing                 global routing of every net, detailed routing of
                        the nets without wires
======================  ====================================================

A swap between threshold flavours keeps the cell's layout, so the round
no longer frees the nets of a swapped cell's neighbours (``eco_lib.tcl``,
``eco_free_neighbours``). ``make layout-rru_top`` now runs the top's ECO
round on the sign-off command's extraction of the routed database, as
rounds s17e to s17g were run, and the closing round on the extraction of
the ECO round (variant ``close``).

2 Round s17h
============

Round s17h ran as ``make -f flow/flow.mk eco-rru_top ECO_FROM=s17g
FLOW_VARIANT=s17h ECO_SCRIPT=eco_close FLOW_THREADS=14`` with the
parasitics of round s17g's sign-off subset (``ECO_SPEF_DIR``), flow of
commit 04c481a. A first start stopped on a fault of the port step (a
timing path end read after other queries had freed it); a second was
stopped to add the hold buffer step. The third start's steps did the
following (round's own log).

======================  ====================================================
Step                    Result
======================  ====================================================
start                   setup -22.3 ps, hold -2.7 ps at FF (sign-off read
                        -22.5 and -2.7 ps)
slew                    33 changes, of which 15 splits
port chains             16 ``ring_out`` chains, 79 buffers taken out, the
                        16 port buffers asked at (759.9, 176.5) um, north
                        of ``u_link7``
bank clocks             slice 7's header bank: ``bankclk_14`` BUFx12 LVT
                        to SLVT, +63.1 to +56.8 ps
port registers          reference ``g_slice[3].u_ingress/r_keep[1]`` at
                        536.3 ps (top registers' mean 536.5 ps); 5
                        registers under 10 ps, of which only slice 7's
                        ``overflow`` stood before the reference (-26.1
                        ps): one buffer, -20.4 to -10.6 ps
hold buffers            11 HB4xp67 cells RVT to LVT, each keeping 19.5 to
                        99.0 ps of hold at FF
setup repair            55 endpoints under the 10 ps margin, worst -12.6
                        to -2.8 ps (``overflow``), 22 cells resized, 9
                        pin swaps
threshold swaps         82 cells one flavour faster
hold repair             -2.7 to +15.0 ps at FF, 252 hold buffers
routing                 2,173 changed cells, 23,115 nets routed again
======================  ====================================================

Detailed routing stopped twice on a pin without an access point
(DRT-1231: ``u_window/slot[223]``'s D pin in the second optimisation
iteration, then slice 7's egress ``in_data[88]`` SI pin in the third;
why these pins lost their access was not read). The round's retry
frees the nets of the named cell and starts detailed routing again from
the start, so each stop cost about 45 minutes.

Detailed routing then ended its 64 iterations at 6,143 violations, the
same count from the sixth iteration on, each iteration taking under a
second: the router no longer worked on them. They lie all over the die
(1,858 metal spacing, 1,698 end-of-line keep-out, 1,005 recheck, 805
shorts, 422 cut spacing), 1,890 of them against a supply net. In the
touched scope every other net keeps its wires, and the router leaves a
violation alone whose nets it does not route; the legaliser had moved
cells by up to 9.2 um around the 252 new hold buffers (1,096 um in all),
under wires that stayed. Round s17g routed every net again and ended at
0 violations.

Two changes follow. The closing round's routing now reads the router's
report after detailed routing, takes the wires off every signal net that
a violation names and off every net of a cell that it names, and routes
again, up to three passes (``eco_lib.tcl``, ``eco_free_violations``).
``flow/rru_top/eco_reroute.tcl`` runs the same passes alone on a round's
final database, and round s17i is round s17h through it. After round
s17i (section 3), the closing round's default scope became ``all``: every
net is routed again but the clock nets that the round did not touch, as
in ``eco.tcl`` and rounds s17f and s17g, which ended at 0 violations
without a stop (commit d7dc6bb). That default has not been run.

3 Round s17i
============

Round s17i ran as ``make -f flow/flow.mk eco-rru_top ECO_FROM=s17h
FLOW_VARIANT=s17i ECO_SCRIPT=eco_reroute FLOW_THREADS=14``, flow of commit
c816db8. The 6,143 violations of round s17h named 3,102 signal nets, whose
wires were taken off. Detailed routing read 22,047 violations after its
first iteration and 2,243 after its second, then stopped again on a pin
without an access point (DRT-1231, slice 1's egress
``buffer_data_n[298]`` SI pin, in the third iteration) and started again
from the beginning. The second start read 23,646 and 3,809 violations
after its first two iterations and stopped in its third on slice 4's
egress ``in_data[60]`` SI pin. It was stopped there, because a third start
could not end before this pass closed, so round s17i has no routed
database and no sign-off or own-check figure. Every DRT-1231 stop of this
pass fell on a D or SI pin of a scan register, in the second or third
iteration.

4 Not done
==========

No routed database of the closing round exists yet, so none of its
changes has been read by the sign-off command or the own checks: the
ring_out slew, slice 7's header bank offset, the input-port setup and the
FF hold of round s17g stay open with round s17g's figures in
``signoff/pending``. Round s17g's full sign-off run with ``--record`` and
release 1.0 were not made. ``make layout-rru_top`` as committed (ECO round
and closing round, each on the sign-off command's extraction) has not run
from an empty build folder.

Each DRT-1231 stop costs a whole detailed routing from the start (about 45
minutes at fourteen threads), and four of the five starts of this pass
stopped so. Why the named pins lost their access points was not read;
the all-nets routing of rounds s17f and s17g did not stop so.
