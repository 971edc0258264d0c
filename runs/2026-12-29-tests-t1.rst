.. ==========================================================================
.. 2026-12-29-tests-t1.rst -- bench answers to survivors, top run t1 routed
.. ==========================================================================

================================================
Bench answers to survivors and top run t1 routed
================================================

This record gives the bench runs added against the mutants that survived
on commit da325ac and against two mended terms that no run reached, the
function figures that follow, and the top's run t1 on the mended RTL from
its placement through the clock tree and routing. The RTL is that of
da325ac throughout. No RTL, constraint or flow file changed.

1 Bench additions
=================

All additions are phases of existing runs, so both benches stay at twelve
runs.

=======  =========  =======================================================================  ==================
Commit   Run        Phase or check                                                           Answers
=======  =========  =======================================================================  ==================
ecc9e23  resets     after an idle rx reset, the replay marker may not reach ``tx_data``     partition mutant 8
                    before the release has passed the core side's two synchronizer
                    stages, E0, E5 and the tx crossing (specification 6.2, 3.4 and 3.7)
6f699d2  replay     single-flit reads one a word with four far-end CRC errors; each error   partition mutant 110
                    must give exactly one replay and no further far-end error
2c5439f  retrain    one held read on every link, each on its own tag and header row, then    top mutant 17
                    a retrain of all links by register; each read must be reissued
dbfed2f  order      a write that got ERROR code 2 stays open until its report's last ERROR   egress term
                    has left (interface 4.8); the last ERROR of port 3's 32-write report     ``window_error_pending``
                    is held 12 cycles in the egress
127252b  order      a retrain shorter than one window scan: port 5 streams 24 posted         window branch of
                    writes, the far end retrains mid-burst and answers at once; every write  acknowledged entries
                    ends acknowledged or with ERROR code 2                                   in a retrain
=======  =========  =======================================================================  ==================

The held ERROR of dbfed2f lowers ``rsp_ready`` for 12 cycles, which the
interface does not give the fabric (it holds ``rsp_ready`` high while out
of reset). The one-cycle stalls that the bench already made go beyond it
in the same way. The phase relies on the two-beat output buffer and on
the overflow rule of specification 4.5, and no overflow occurs in it.

The egress term was shown caught by a hand edit of the RTL
(``window_error_pending`` held at 0) in a separate folder: the order run
fails with ``port 3: posted write tag 0x3de accepted with 32 of the port's
posted writes unended, limit 32``. The edit was reverted. The window's
``frozen`` term is still not caught. With ``reporting <= report_due`` the
order, retrain (seeds 1 and 3) and links runs pass. Without the term the
count differs only when an entry is allocated during a retrain and every
other entry is acknowledged with the port at its limit. No run allocates
an entry during a retrain (window line 412 stays uncovered).

2 Function figures
==================

Each figure comes from one ``signoff run ... --only
lock,design,bench,coverage,mutants`` at two jobs on the branch commit named,
whose bench files equal those of main after the merge. Both ran beside the
top's routing at twelve threads, so the simulation times are those of a
loaded machine.

==================  ===============================  ===============================
Figure              Before (da325ac)                 Now
==================  ===============================  ===============================
Partition bench     12 of 12, 3.05 s simulation      12 of 12, 3.97 s (6f699d2)
Partition coverage  98.92% lines, 98.67% branches    unchanged
Partition mutants   27 of 30, control 18 of 20       28 of 30, control 19 of 20
Top bench           12 of 12, 43.7 s (loaded)        12 of 12, 39.4 s (127252b, loaded)
Top coverage        99.38% lines, 98.57% branches    99.49% lines, 98.81% branches
Top mutants         26 of 30, control 17 of 20       27 of 30, control 17 of 20
==================  ===============================  ===============================

The draw is the same at both levels, and no mutant that was caught before
survives now. The top's twelve runs simulate 125 us in all against 119 us
before.

3 Survivors
===========

The mutants that still survive are listed here with the reason found for
each. The reasons come from reading the RTL and from counters in copies of
the RTL kept outside the repository, over all twelve runs. None is a
proof.

======  =============================================  ==========================================================
Mutant  Change                                         Reason no port shows it
======  =============================================  ==========================================================
p0      ``access_done`` of ``rru_link_regs`` loses     the core reset lasts at least two edges through its
        its reset                                      synchronizer, and at the second the mutant loads the reset
                                                       value. Only ``test_mode`` at 1 with a one-edge reset
                                                       shows it, and the specification gives test mode no function
p12     ``c_start1[3]`` inverted in ``rru_rx_check``   ``clear_q`` is set only in a retrain, where every use of
                                                       ``start_ok1`` is gated off by ``normal``
p107    ``f_valid`` stuck at 1 on the stage-2 loads    the extra loads fall where ``c_valid`` is 0 next cycle,
        of ``c_data``                                  and ``f_data`` then equals ``c_data`` but just after a reset
t10     ``access_done`` of ``rru_top_regs`` loses its  as p0; the repeated access reloads the response register
        reset                                          at the edge that raises the acknowledge
t13     bit 0 of link 7's rx read-pointer              raises the full flag early only at a writer count of five,
        synchronizer inverted                          and the count at a write was at most four in every run; five
                                                       needs rx_clk faster than core_clk
t14     ``link_up_q[1]`` stuck at 1                    every reader uses ``link_retrain | ~link_up``, and the two
                                                       differ only inside a core reset and one cycle after
t94     ingress ``settled`` without the queries in     the rebuild walk starts long after the port stopped
        flight                                         querying (0 cycles in all runs where the term mattered)
t104    egress ``abandon`` stuck at 0                  the link hands only whole checked packets to the egress,
                                                       so abandon clears a count that is already zero
t109    PRET inserted outside link-up and replay       needs a tx FIFO stalled for more than 16 cycles, that is a
                                                       stopped tx_clk
======  =============================================  ==========================================================

The partition's survivor p0 would be settled if the mutant proof held
``test_mode`` at 0, which the sign-off configuration does not state.
The RTL terms behind p12 and p107 do no work (``c_start0[3]``,
``c_dup0[3]`` and ``c_dup1[3]`` likewise). They are left in the RTL,
since this round changes no RTL.

4 Weaknesses
============

- The window's ``frozen`` term has no run that fails without it (above).
- The survivors' reasons are not proofs.
- The held ``rsp_ready`` of the order run is outside the interface.
- The top bench's simulation time is over the check's 40 s on a loaded
  machine: 39.4 s in the run above and 44.3 s in CI on commit 4a30161,
  both beside the top's routing at twelve threads. On an idle machine it
  was 27.2 s on d72a067 (CI), before this round's additions. The check
  does not fail on it, but the bench should be shortened or run idle.

CI (``.ci/run`` on a clean clone of 4a30161 with an empty home folder)
passed in 31 minutes beside the top's detailed routing, with the figures
of section 2 at both levels.
- Gate simulation of the new phases was not run.

5 Top run t1, clock tree and routes
===================================

Run t1 went on from its placement (runs/2026-12-28-mends.rst, section 5)
with ``make -f flow/flow.mk final-rru_top FLOW_THREADS=12`` on run q1's
views and the source snapshot of da325ac. The stage figures are those of
the flow's own estimate.

===========  ===========  ==========  ========  ============================================
Stage        Setup (SS)   TNS         Hold (FF) Notes
===========  ===========  ==========  ========  ============================================
placement    -22.1 ps     -0.27 ns              repair ended with three endpoints left
clock tree   -67.5 ps     -3.53 ns              52 minutes; 1,055 hold buffers
global       -164.7 ps    -31.05 ns   -62.0 ps  no overflow; M2 26.4%, M3 29.9%
===========  ===========  ==========  ========  ============================================

The tree put the partition pins at 228.8 to 231.5 ps and their registers
at 506.8 ps, with two chain buffers. On the global routes the top's
23,747 registers spread from 524.2 to 662.9 ps against the partitions'
556.0 ps. The trim moved 449 tree buffers one flavour faster, to 524.2 to
638.2 ps, and cut no chain buffer.

The worst paths were read on the tree's and the global routes' databases
(``report_checks`` in the flow's environment, one thread):

- ``g_slice[3].u_ingress/whole_if_pass_q``. The path runs from a
  ``p_data`` register through the ingress's header decode,
  ``header_write_data`` into the tag pipeline, its 256-entry bitmap read
  (``lookup_pending``), back into ``go`` and ``header_write_valid``, and
  then through ``h_fly_next`` and ``posted_room`` to the ready register.
  The launch register stands behind the ingress's clock gate and two tree
  levels after it, about 150 ps after the capture register on the
  placement estimate.
- ``u_window/write_slot``. It is launched from ``write_fold[13]``, which
  hangs on a second branch 93 ps after the capture register at SS. A hold
  buffer (``HB4xp67``, 147 ps at SS) sits on the register's functional
  stem. The hold miss that it mends is the scan hop into
  ``u_window/held[1]/SI``, which has 68.7 ps of hold slack with it at FF.
- The header banks' address and enable pins of slices 0, 4, 6 and 7, and
  the tag pipelines' ``step`` registers, miss by 120 to 133 ps.

Run s17 on the earlier RTL read -115 ps on its global routes, and its
rounds brought it to -15 ps. Here the miss is 50 ps larger before any
round, and it comes from the same two clock causes (gated branches and
the second branch of the register tree) together with the longer ingress
path.

Detailed routing started at the same twelve threads and ran beside CI
and the two bench runs of section 2. After 3 h 2 min it had ended two
iterations, with 68,007 violations after the first and 13,869 after the
second (run s17 routed 53,947 to 0 in 81 minutes at fourteen threads on
the earlier RTL). It was stopped in its third iteration, unfinished, so
run t1 has no routed database. The extraction, the two ECO rounds and the
sign-off of ``make layout-rru_top`` were not run.
