.. ==========================================================================
.. 2026-12-29-top-t2.rst -- partition run q2, top tree causes and run t2
.. ==========================================================================

=====================================================
Partition run q2, top tree causes and top run t2
=====================================================

The build machine was replaced before this pass, so the partition's
layout and views were made again from a clean build folder (run q2). The
top was then taken through its clock tree once on the partition's tree
views (run e1) to read the causes of its worst paths, two flow changes
followed, and run t2 took the top from synthesis to its global routes on
run q2's views. The RTL is that of da325ac throughout. One bench change
was made.

1 Partition run q2
==================

Run q2 is ``make layout-rru_link FLOW_THREADS=8`` on commit 8cfbf21, whose
partition RTL and flow equal those of run q1. It took 82 minutes to the
views (72 minutes to GDS, 47 of them in detailed routing), against 137
for run q1 on the earlier machine. Detailed routing ended at 0
violations. The ECO round's log gives the same figures as run q1's, line
for line:

.. code-block:: text

   eco: threshold round 1: 2 paths under 15.0 ps (worst -5.5), 10 cells one flavour faster, worst now 15.6 ps, FF hold 3.7 ps
   eco: 10 threshold swaps
   eco: no wire to change, the routed database is written with 10 threshold swaps

The partition's sign-off (run q1, ``SIGNOFF PASS``) was not run again on
run q2, and the database hashes of run q1 were not kept, so the match
rests on the flow's and the ECO round's own figures.

2 Top causes on the partition's tree views (run e1)
===================================================

To read the top's clock tree before the partition was routed, the
partition's views were written from its tree database (``4_cts``) into a
variant of their own, and the top (variant early, five threads) went
from synthesis to its global routes on them. The partition's clock
latency in those views is not that of its routed database (its registers
read 748.7 ps on the top's global routes, against 556.0 ps on run q1's
views in run t1), so run e1's global-route figures are not used. Its
tree (``4_cts``) was read with ``report_checks`` on the flow's own clock
wire estimate, one thread.

The tree step's repair ended at -87.4 ps setup and -18.6 ps hold, with
1,755 hold buffers. Two causes were found on the worst paths.

Hold buffers on setup paths. Hold repair inserts an ``HB4xp67`` at the
driver and gives it every load whose path needs delay, and some loads
that don't. The ingress path of run t1 (``p_data`` through the tag
pipeline's bitmap read to ``q_fly`` and ``whole_if_pass_q``) carried one
after ``p_data[147]``:

.. code-block:: text

   INST g_slice\[1\].u_ingress/hold29158 HB4xp67_ASAP7_75t_R
        load g_slice\[1\].u_ingress/_3012_/A1 AO222x2_ASAP7_75t_R setup 465.7 hold 34.8
        load g_slice\[1\].u_ingress/_2253_/C OR3x1_ASAP7_75t_SL setup -92.0 hold 90.8

The buffer adds 115 ps at SS to a path 92 ps short, for the other load.
The same holds on the upstream inputs (``up*_req_valid``,
``up*_rsp_ready``), where one hold buffer feeds both the input registers
and the egress and ingress control paths (``overflow``, ``buffer_count``,
``closed_q``, ``room_q``).

Late clock-gate enables. The ingress's gates on ``push1``, ``push_tag1``
and ``push_state1`` take ``go``, which settles after the bitmap read. A
gate's clock pin stands 77 to 83 ps before its 20 registers, and
gates of 130 and 260 registers 100 to 128 ps before theirs, so the
enables missed by up to 76 ps after the repair (``_3655_`` of slice 1)
and by up to 109 ps before it.

The launch and capture clocks of these paths differ by no more than a few
picoseconds before derating. The 5% derate on about 570 ps of insertion,
less the 25 ps of common path, costs each core_clk path about 30 ps,
besides the 30 ps of uncertainty.

3 Changes
=========

The table lists the flow changes of commit 6e0f86e.

============================  ==============================================================
Change                        Effect on run e1's tree (flow clock wire estimate)
============================  ==============================================================
``hold_split.tcl`` after the  hold buffer loads with under 50 ps of setup slack go back to
tree's repair                 the buffer's input where their own hold keeps 10 ps; each move
                              is timed again and undone if it breaks hold. 204 loads tried,
                              69 moved, 135 undone, 55 buffers removed; setup WNS -92.0 to
                              -87.3 ps and TNS -8.69 to -5.68 ns
``RRU_LATE_ENABLE``           the registers loaded by ``go`` keep their enable mux instead of
(synthesis, top only)         a clock gate (``dffunmap -ce-only`` before ``clockgate``), so
                              the enable is timed at their own clock pins
============================  ==============================================================

Both are set in the top's configuration alone, so the partition's flow
is unchanged.

4 Top run t2
============

Run t2 is ``make -f flow/flow.mk grt-rru_top FLOW_THREADS=8`` on commit
6e0f86e with run q2's views, from synthesis. The table gives the flow's
own figures at each stage against run t1 (twelve threads from the tree
on, four before it, on run q1's views, which equal run q2's).

=============  ==================  ==================  ==========================================
Stage          Run t1              Run t2              Notes on run t2
=============  ==================  ==================  ==========================================
placement      -22.1 ps            -31.7 ps            repair ended on ``whole_if_pass_q``
tree, setup    -67.5 ps, -3.53 ns  -44.5 ps, -2.08 ns  31.5 minutes; trim spread 101.6 to 66.5 ps
tree, hold     (not recorded)      -39.9 ps            489 hold buffers; the header and tag
                                                       bank inputs of slices 5 and 7 left
global, setup  -164.7 ps           -184.8 ps           no overflow (M2 27.0%, M3 30.5%)
global, hold   -62.0 ps            -83.9 ps
=============  ==================  ==================  ==========================================

The TNS figures of the tree are from ``report_tns`` on the tree's
database with the flow's clock wire estimate. After the tree's repair,
``hold_split`` moved 63 loads, undid 14 and removed 46 buffers. The worst
endpoints after the tree were ``whole_if_pass_q`` of slice 5 (-44.5 ps,
still with an ``HB4xp67`` after ``p_data[131]`` whose other load needs
it), the egress registers behind ``up2_rsp_ready`` and its hold buffer
(-44.4 ps), the output ``up0_req_ready`` (-43.8 ps) and the header-write
gates of slices 0 and 7 (-41.8 and -38.9 ps).

The late-enable change did not take effect in run t2. Its wire selection
found the 88 ``push_state1`` registers alone, since the output wires of
``push1`` and ``push_tag1`` carry another name after opt, so the eight
gates on ``go`` stayed with their 9 registers each. Commit d6331cd
selects the registers by cell name (160 registers, 158 gates in the
design against 166) and stops synthesis if any of them keeps its enable.
The check was seen to fail with ``dffunmap`` left out.

Run t3 (``make -f flow/flow.mk cts-rru_top FLOW_THREADS=8`` on commit
d6331cd, from synthesis) had no gate on ``go`` in its netlist, but it
stopped in timing-driven global placement:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output6639/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_ring_node/_027_

The net is the ring node's, far from the ingress, and its load is a port
buffer that the flow holds ``dont_touch``. The different netlist led the
placement's repair to that net. There was no time left in the pass to
mend the step, so commit 40459e2 names ``push_state1`` alone again, which
selects the same 88 registers as run t2 and so repeats a netlist that ran
through its global routes. Taking ``push1`` and ``push_tag1`` out of
their gates stays open, behind a placement repair that passes over held
port buffers.

On the global routes the registers moved later than the tree's estimate
had put them, and apart:

.. code-block:: text

   trunk: 2 chain buffers, top registers at 511.3 ps against 506.8 ps
   trim: global routes: 23747 top registers at 610.2 ps mean, 573.5 to 704.5 ps; partitions' registers at 578.3 ps
   trim: trimmed: 23747 top registers at 607.5 ps mean, 573.5 to 686.3 ps; partitions' registers at 578.3 ps

The tree was balanced and repaired on arrivals about 100 ps earlier and
66 ps apart, against 113 ps apart on the routes after the trim. The worst
path on the global routes is the window's ``count`` register (-177.3 ps
on ``report_checks``), launched from ``write_valid`` at 658.5 ps and
captured at 593 ps before derating, through 960 ps of logic that
includes two cells driving long wires (110 and 134 ps). The flow does no
repair on the global routes, so these figures are before any repair.
Run t1 read the same spread (524 to 663 ps) and the same gap between the
tree and the routes. The clock path of ``write_valid`` was read on both
databases, stage by stage (ps at SS):

=================================  =============  =============
Stage                              Tree estimate  Global routes
=================================  =============  =============
``clkchain_1``                     59.1           87.0
``delaybuf_57_core_clk``           45.2           58.2
``clkbuf_0_core_clk_regs``         33.4           28.9
``clkbuf_1_1_0_core_clk_regs``     51.8           91.7
``clkbuf_3_4_0_core_clk_regs``     51.5           56.4
``clkbuf_5_17_0_core_clk_regs``    63.0           69.7
``clkbuf_leaf_147_core_clk_regs``  74.4           81.8
clock pin                          561            658.5
=================================  =============  =============

Most of the 97 ps comes from two long upper nets of the register tree
(``clkchain_1`` and ``clkbuf_1_1_0_core_clk_regs``, 68 ps between them),
and the leaves add 7 ps. The global router's guides put those nets on
the layers that the tree's estimate assumed (``clknet_1_1_0_core_clk_regs``:
37 um of guides on M5 and 82 um on M6 for a pin box of 79.7 x 25.9 um;
``clkchain_1_net``: 35, 81 and 19 um on M5, M6 and M7), and the per-layer
resistance and capacitance are the same in both estimates. So the
difference lies in how the two estimates shape those nets, which was not
traced further. It is the first cause to take up before the next run,
ahead of the data paths, and the sign-off extraction of a routed
database is what decides which estimate the tree should be built on.

5 Bench
=======

Commit 66a3574 lengthens the order run's short retrain burst from 24 to
40 posted writes, so that the port still takes writes when the retrain
starts. Queries in flight then allocate window entries during the
retrain, which no run did before (window line 412), and each such write
must still end with ERROR code 2. CI on commit e627158 (``.ci/run`` on a
clean clone with an empty home folder, beside run t2 at eight threads)
passed in 19 minutes with these figures.

=========================  ================  ================
Figure                     Before            CI on e627158
=========================  ================  ================
top mutants (control)      90% (85%)         90% (85%)
top lines                  99.49%            99.61%
top branches               98.81%            98.93%
top bench simulation       39.4 s, 44.3 s    24.9 s
partition mutants          93.3% (95%)       93.3% (95%)
=========================  ================  ================

The earlier simulation times were taken beside the top's routing at
twelve threads, so the drop is mostly the machine's.

Edits of copies of the RTL, each run on the order run, gave these
results:

- ``frozen[p] <= 1'b0``, and judging on the live pointers: fail (a posted
  write held through a retrain has no ERROR code 2).
- No 33-cycle hold (``frozen[p] <= link_down[p]``): fail (posted write
  accepted with 32 of the port's posted writes unended).
- ``reporting <= report_due`` without ``| frozen``: pass. Counters in a
  copy of the window over all twelve runs found the shortest retrain at
  20 to 22 cycles, at most 12 entries of the link unchecked when it came
  up and 3 entries written during a retrain. The reporting term matters
  only when 32 writes are open, which needs a far end that breaks the
  retrain handshake.
- ``window_error_pending`` held at 0 fails only in the phase that holds
  ``rsp_ready`` low for 12 cycles. With ``rsp_ready`` high the egress's
  output buffer never fills and the window's own ``reporting`` flag
  outlasts the error's stay in the input register, so the term does not
  show inside the interface. The phase is kept.

6 Not run
=========

- Sign-off of either level. The partition's last sign-off is run q1's.
- The top's detailed routing, ECO rounds and own checks on run t2.
- Run t3 past its global placement (stopped on RSZ-3006, above).
- CI on commit 40459e2 (``.ci/run`` on a clean clone with an empty home
  folder) passed in 20 minutes after this record was first written, with
  the top bench at the same mutant and coverage figures.
