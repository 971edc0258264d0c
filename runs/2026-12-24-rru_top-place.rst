.. ==========================================================================
.. 2026-12-24-rru_top-place.rst -- rru_top synthesis to detailed placement
.. ==========================================================================

==========================================
rru_top placement, first runs
==========================================

1 Synthesis and floorplan
=========================

The top was synthesized with the partition as a blackbox and placed with
the partition's abstract, written from the partition's placed database
(``3_place``). Its first synthesis on the current RTL gave the counts below.

===================  =========
Item                 Count
===================  =========
Cells                75,682
Flip-flops           17,980
Buffers              6,330
Inverters            12,842
Clock gates (ICG)    127
Macros               24 (8 partitions, 16 banks)
SLVT share           12.7 %
Cell area            10,725 um2
===================  =========

That is about three times the 24,000 cells of the plan. An earlier RTL gave
129,445 cells. The die follows the partition, which is 86.2 x 170.4 um, so
it came out at 756.8 x 234.4 um with 8.9 um channels, against about
680 x 215 um in the plan. The bump list has 75 points on each supply.

2 Placement, run 1 and run 2
============================

Run 1 placed with scan_en timed at 30 % of each functional period. Of the
12,252 failing core endpoints, 10,342 paths started at ``scan_en``, whose
net spans the die. The flow's constraints now check scan_en setup over ten
core cycles, because it changes only between shift and capture at the
100 MHz test clock. Run 2 also keeps the top's M6 straps out of the
partitions' open bands.

========================  ==========  ==========
Figure                    Run 1       Run 2
========================  ==========  ==========
core_clk WNS (ns)         -0.307      -0.291
core_clk TNS (ns)         -1111.7     -109.7
Failing endpoints         12,252      1,611
PHY rx WNS (ns)           +0.319      +0.301
PHY tx WNS (ns)           +0.618      +0.621
ring_clk WNS (ns)         +5.326      +5.308
Reset bound (ns)          -0.011      -0.020
Cells                     83,314      84,917
Utilization               80.2 %      81 %
========================  ==========  ==========

Run 1 also rested on an earlier RTL of the top, so the two columns differ in
more than the constraint. Utilization counts the partitions as macros.

3 Causes that remain
====================

The worst paths of run 2 have RTL causes::

    Startpoint: u_core_reset_sync/stage2$_DFF_PN0_
    Endpoint: up7_req_ready (output port clocked by core_clk)
                                -291.1   slack (VIOLATED)

The top's single core reset synchronizer reaches every slice's
``up<N>_req_ready`` and ``up<N>_rsp_valid`` through logic and 350 um of
wire, and these outputs are not driven straight from a register. In run 1,
1,347 endpoints started at ``u_window/stage_follows``: the ordering window's
hold decision reaches every ingress (``sent``, ``link_req_valid``) in the
same cycle across the die. Registering the window result at each ingress,
one synchronizer per slice for the core reset, and registered outputs
would remove them.

``ring_rst_n`` enters at the west edge and reaches ``g_slice[7].u_link`` at
the east end in 520 ps, against its 500 ps bound. A buffer chain along the
ring, or a pin nearer the middle, is needed.

4 Not checked
=============

The partition is timed by its abstract from a placed database with ideal
clocks, the banks by their typical-only views, so every figure is an
estimate. The partition's abstract came from the partition RTL of the
earlier run. No clock tree, routing or sign-off run has been made. The
databases lie in ``build/flow_rru_top/results/asap7/rru_top/base``.
