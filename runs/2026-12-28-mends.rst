.. ==========================================================================
.. 2026-12-28-mends.rst -- port faults mended, partition run q1
.. ==========================================================================

==========================================
Port faults mended and partition run q1
==========================================

Eleven faults were reported at the ports of ``rru_link`` and ``rru_top``
on the RTL of commit a3773dd, each against a far end that keeps to the
specification. This record gives each fault, its mend, the bench run that
failed before the mend and passes after it, the function checks of the
mended RTL (commit da325ac), and the first layout of the mended partition
(run q1). The top has not been laid out on the mended RTL.

1 Faults and mends
==================

The faults and their mends are listed below, with the commit of the mend
and of the test.

====  ==========================================================  ============================================================  ==========  ==========
Case  Fault                                                       Mend                                                          Mend        Test
====  ==========================================================  ============================================================  ==========  ==========
1     a TRAIN with the recorded number and flag 22 clear was      such a TRAIN starts a retrain and counts as received in it;   94df26e     da97262
      answered instead of starting a retrain                      only flags 21 and 22 together are answered
2     retry limit 0: the answer to a crossed TRAIN met the limit  the limit is met only by a retry request (error entry,        da09cfc     da97262
      and retrained, 830 retrains in 40 us                        waiting marker, in-range IRTRY)
3     the receive checker ended a retrain on a TRAIN with a       the checker makes the echo test of the retry control          6fea6cc     da97262
      wrong echo and took three responses before link-up
4     a packet one slot late behind a NULL flit was accepted      the packet start must equal the last accepted frp             34f232c     d5eb361
5     a length error in the last packet of a quiet link was       keep-alive PRET after 32 cycles without a FIFO write, at      e06ebaf     4fbb75f
      never found                                                 both ends
6     CROSSING_DEPTH 3 dropped received words at line rate        only 6 is accepted, other depths fail elaboration             a7ae0fd     ffc1272
7     tag 255 was not reissued when it held the only mark         the walk's end takes the mark of its last step                f1be309     e61b893
8     a header taken with the end of the open packet passed the   that header is parked in P until the port opens               8bdcf0d     e61b893
      reissues
9     a reissued read returned the data of a later write of its   a read followed by a write of its port is answered with       3c7d631     e61b893
      port                                                        ERROR code 1 instead of being reissued
10    an ack step of more than 255 flits left a window entry      the slot is judged against ack and wr (26-flit lead)          0f2975d     e61b893
      live
11    ERROR code 2 named a posted tag that the fabric could       at most 32 open posted writes a port, acknowledged entries    9a0f30d,    2992768,
      already reuse                                               leave at a retrain without a report, reported writes end      fffd5fe     ffc79bb
                                                                  together
====  ==========================================================  ============================================================  ==========  ==========

The messages of the runs before the mends were, among others:
``830 retrains in 40 us, only the written one expected`` (case 2),
``6 flits left on rsp_* before the retrain ended`` (case 3), ``write of 2
flits, length hit to 9 toward the far end: no response within 2.0 us``
(case 5), ``CROSSING_DEPTH 3 elaborates, it must be refused`` (case 6),
``read tag 0x0ff, the only one to reissue, not reissued 3000 cycles after
link-up`` (case 7) and ``read of block 0x0980000 still waits 1000 cycles
after ack passed the posted write`` (case 10). After the first posted-tag
mend (9a0f30d) the order run still failed with ``port 3: ERROR code 2
names posted tag 0x3e6 after 32 later posted writes of the port``,
because the window reports a link's entries in scan order. The second mend
(fffd5fe) holds the ends of reported writes until the link's whole report
has left, and the run passes.

The bench is at twelve runs at each level, so the new cases are phases of
existing runs: cases 1 to 3 in the partition's retrain run, case 4 in its
replay run, case 5 in its full run, cases 7 to 9 in the top's retrain run
and cases 10 and 11 in the top's order run. Case 6 is a script
(``make depth-check``, in CI), since the bench may not override
parameters. The far-end models of both benches keep the keep-alive rule.

2 Function checks of the mended RTL
===================================

The results on commit da325ac are as follows.

===================  ====================================================  ==================================
Check                Result                                                Run
===================  ====================================================  ==================================
Partition bench      12 of 12 runs, 18 items, 3.5 s simulated              ``signoff --only ...,mutants``
Partition coverage   98.92% lines, 98.67% branches                         same run
Partition mutants    27 of 30 (90%), control 18 of 20 (90%)                same run, 395 s at four jobs
Top bench            12 of 12 runs, 32 items                               CI on da325ac
Top mutants          26 of 30 (86.7%), control 17 of 20 (85%)              CI on da325ac
Depth check          depths 3, 4 and 5 refused, 6 accepted                 ``make depth-check``
===================  ====================================================  ==================================

The partition's survivors are mutants 0 (``access_done`` reset in
``rru_link_regs``), 8 (``test_mode`` of a reset synchronizer), 12
(``c_start1[3]`` inverted in ``rru_rx_check``, the start test against
pointer 0 just after a clear), 107 (``f_valid`` stuck at 1 on the stage-2
loads of ``rru_rx_check``) and 110 (``read_swap`` loaded outside
``replay_start`` in ``rru_tx_pipe``). The top's survivors are mutants 10
(``access_done`` reset in ``rru_top_regs``), 13 (a synchronizer of link 7's
rx FIFO), 14 (``link_up_q[1]`` stuck at 1), 17 (slice 4's header bank
write enable inverted), 94 (slice 3's ingress ``settled`` term), 104
(slice 6's egress ``abandon``) and 109 (a ``pret_insert`` term). None lies
in the mended logic. They have no better test yet.

The top's survivors are those of CI on da325ac. A run on fffd5fe, whose
bench kept the far-end models' keep-alive off, left the same seven.

3 Weaknesses
============

The following were found by the bench writers and by reasoning, and are
not covered by a bench run:

- The egress half of the posted-tag hold (``window_error_pending``) and
  the ``frozen`` term of the window's ``reporting`` flag: a hand mutant of
  either passes every run. No run backs up the egress buffer during a
  report or retrains a link for less than one scan.
- A reissue entering behind a parked header, a mark on tag 255 alone and an
  ack step over 255 flits were checked in unit runs outside the
  repository, besides the bench phases of cases 7 and 10.
- Rule 9 counts any write of the port, not only writes to the read's
  block, so under mixed traffic almost every outstanding read is answered
  with ERROR code 1 after a retrain (238 errors against 2 reissues in the
  top bench).
- Case 5 fails before the mend only in the direction toward the far end,
  because the far-end model's own keep-alive finds the length error in
  the other direction on the old RTL as well.
- The depth check counts any elaboration error of depths 3 to 5 as a
  refusal, with depth 6 as the control.
- The window's scan path gains about two logic levels (two compares and
  the frozen pointer select). It has not been timed.

4 Partition run q1
==================

Run q1 ran as ``make layout-rru_link FLOW_THREADS=8 JOBS=8`` on an empty
build folder, with ``FLOW_SOURCE_ROOT`` naming a snapshot of ``rtl/`` and
``designs/`` that equals commit da325ac but for one comment in
``rru_link.sv``. It took 137 minutes to the views: 2 h 3 min for the flow
to GDS, then the extraction, the ECO round (10 threshold swaps, no wire
changed; worst setup on the flow's estimate -5.5 ps before the swaps and
+15.6 ps after, FF hold +3.7 ps) and the abstract in three corners. The
signoff size check gives 31,007 cells (31,525 before the mends).

One ``signoff run signoff/rru_link.toml -j 6 -D variant=eco --record``
followed (26 minutes, beside CI). It ends in ``SIGNOFF PASS``, 28 checks,
and its figures are in ``runs/signoff.csv``. The figures against run p6
on the earlier RTL are as follows.

======================  ==================  ==================
Figure                  Run p6              Run q1
======================  ==================  ==================
setup slack at SS       +0.006 ns           +0.016 ns
hold slack at FF        +0.006 ns           +0.004 ns
IR drop                 0.43%               0.48%
core_clk insertion, SS  260.3 ps (p5)       265.4 ps
die                     86.94 x 173.88 um   86.67 x 173.34 um
synthesized cells       31,525              31,007
======================  ==================  ==================

The project's own checks on run q1 pass: the floorplan check (0 misses),
hold buffers 3.53% of cell area and SLVT 18.79% of cells, core_clk
insertion 265.4 ps and skew 56.9 ps at SS (39.9 ps at FF), the clock check
(0 misses), scan shift through the four chains and the four-state reset
simulation. The partition's offset table (``make
clock-offsets-rru_link``) was not written again.

5 Top
=====

The top's synthesis of the mended RTL gives 87,226 cells (signoff
``size``, bar 100,500), against 73,790 before. The tag pipelines' 256-bit
reissue vectors add about 9,300 of the 10,900 cells. Its layout (run t1,
``make -f flow/flow.mk place-rru_top FLOW_THREADS=4`` on run q1's views,
source snapshot of da325ac) was taken through placement, 40 minutes beside
CI and the partition's sign-off. The placement repair ended at -22.1 ps
setup and -268.8 ps TNS on the flow's estimate, with three endpoints left.
The worst is ``g_slice[3].u_ingress/whole_if_pass_q``, a ready register of
the ingress, which now also carries the port's posted-write count (case
11). Run s12, the last placement on the earlier RTL, read -14 ps. The
requirement of 50 ps at placement is met. The clock tree, routing and
sign-off of the top were not run.

CI (``.ci/run`` on a clean clone of da325ac with an empty home folder)
passed in 27 minutes, beside the partition's sign-off run. Its top bench
passes 32 of 32 items with the far-end keep-alive on, and its top mutants
read 26 of 30 (86.7%) and 17 of 20 (85%). The top's twelve runs took 39.0 s
of simulation there, on a loaded machine, against the check's 40 s.
