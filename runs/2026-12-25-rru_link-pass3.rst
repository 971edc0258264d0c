.. ==========================================================================
.. 2026-12-25-rru_link-pass3.rst -- rru_link ECO round on the sign-off extraction
.. ==========================================================================

================================================
rru_link third ECO round and sign-off (run s5g)
================================================

1 Why the earlier rounds missed
===============================

Run s5f ended ``SIGNOFF OPEN`` with setup at SS -25.5 ps on 150 upstream
input endpoints and slew at FF 0.3365 ns on 12 transmit-pipe pins. Its ECO
round had read the flow's own extraction, in which only 11 such endpoints
failed, by at most 4.3 ps. Two differences were found:

* The flow's ``6_final.spef`` is extracted without via resistance; the
  sign-off extraction sets it.
* The port budgets count from the registers' mean clock arrival
  (``at_mean_arrival``). With both corners loaded, as in the ECO session,
  the reference falls on another register than in sign-off's one-corner
  sessions. An SS-only session on the sign-off extraction read
  ``req_data[204]`` at -25.5 ps with the functional and with the flow SDC;
  the two-corner session read it at -2.6 ps, its reference 23 ps earlier
  (``u_tx_pipe/words_left[0]`` at 397 ps against
  ``u_tx_fifo/storage[4][24]`` at 420 ps).

2 The round
===========

``flow/rru_link/eco.tcl`` now reads the sign-off command's extraction of the
database it starts from (``ECO_SPEF_DIR``: SS.spef for the slow corner,
FF.spef for the fast one), reads the parasitics before the SDC so that the
mean arrival is taken from the annotated tree, and seeks 30 ps of setup in
its own session to cover the reference difference above. For each
upstream input endpoint below that margin it takes a hold buffer off where
fast-corner hold keeps 10 ps, or else swaps the delay cells between port
and register one step weaker at a time while hold allows. A net whose
driver is already the strongest buffer gets a second buffer for its loads
beyond the slew limit and those within 10 um of them.

Run s5g (from s5f, four threads, 26 minutes) logged::

    eco: 152 port-input endpoints below 30.0 ps of setup at SS
    eco: 17 hold buffers to take off, 139 delay cells swapped
    eco: u_tx_pipe/net3216 split, 40 loads on eco_split_1 at 48.0384 101.7765
    eco: 296 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Of the swaps, 135 were port input buffers (HB3xp67 LVT to HB1xp67 RVT) and
4 were hold buffers (HB4xp67 to HB1xp67).

3 Sign-off
==========

The views were written again, one corner a session, and
``signoff run signoff/rru_link.toml -D variant=s5g --record`` ended::

    SIGNOFF PASS rru_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.4 ps at SS (func), hold +5.1 ps at FF, IR drop 0.42%, no
router or deck violations, clock skew 75.4 ps and port skew 30.9 ps. The
figures are in ``runs/signoff.csv``. A first run on the same database had
failed only because the pending rows for the slack and slew items no
longer matched a failure; they were removed before the recorded run.

4 What this does not show
=========================

* The reference database was reached in three rounds: s5e and s5f with the
  earlier script on the flow's extraction, s5g with the present one. The
  Makefile's ``layout-rru_link`` runs one round of the present script on
  the sign-off extraction of a fresh routed database; that path has not
  been run end to end, so it is not known to reach the same slack.
* The 30 ps margin is measured on one endpoint of one database.
* The own checks (clock, cells, floorplan, scan shift) were last run on
  s5f; the ECO touched no clock net and added one buffer and no flop.
