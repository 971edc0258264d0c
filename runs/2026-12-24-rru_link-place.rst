.. ==========================================================================
.. 2026-12-24-rru_link-place.rst -- rru_link synthesis to detailed placement
.. ==========================================================================

==========================================
rru_link placement, first runs
==========================================

1 Synthesis and floorplan
=========================

The first synthesis of the partition at ``CROSSING_DEPTH`` 6 gave the counts
below (``1_synth.odb``, before scan).

===================  =========
Item                 Count
===================  =========
Cells                29,476
Flip-flops           8,611
Buffers              1,837
Inverters            3,036
Clock gates (ICG)    35
SLVT share           17.4 %
Cell area            4,855 um2
===================  =========

The partition is larger than the 24,000 cells of the plan, so the floorplan,
sized for 54 % utilization with a height of twice the width, came out at
86.2 x 170.4 um in place of about 76 x 152 um::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 86.224 170.448 ) um
    [INFO IFP-0104] Effective utilization:                0.541

Scan replacement turned 8,569 flip-flops into SDFH and moved 35 clock gate
test enables to ``scan_en``. The chains hold 6,688 core, 1,554 rx, 275 tx
and 52 ring flip-flops.

2 Placement, run 1
==================

Run 1 placed with the stock flow steps and no timing repair. Setup at the
slow corner met on every clock except the rx crossing into the core::

    paths                   setup_wns     tns_ns  failing
    core_clk                    0.052      0.000        0
    into core_clk              -0.105    -10.256      128

All 128 failing endpoints are CRC term registers of ``u_rx_check``
(``in_term_full``, ``in_term_last``). Each path starts at a word of the rx
crossing FIFO (``u_rx_fifo/storage``), passes the FIFO's read multiplexer
and then six to eight XOR levels of the CRC term logic before the first core
register. The crossing bound of 0.5 ns covers the whole path, so this is an
RTL cause: the FIFO's read data should be registered in core_clk before the
CRC terms, which takes the logic out of the crossing.

3 Placement, run 2
==================

Run 2 repairs setup (``repair_timing -setup``) before detailed placement,
with estimated wires and ideal clocks. The repair resized 2,276 cells and
inserted 575 buffers, and took the crossing within the 5 % target.

========================  ==========  ==========
Figure                    Run 1       Run 2
========================  ==========  ==========
core_clk WNS (ns)         +0.052      +0.064
Crossing into core (ns)   -0.105      -0.015
Crossing TNS (ns)         -10.256     -0.166
Failing endpoints         128         31
rx_clk WNS (ns)           +0.169      +0.160
tx_clk WNS (ns)           +0.169      +0.321
ring_clk WNS (ns)         +5.392      +5.395
Cells                     32,425      32,510
SLVT share                14.2 %      18.0 %
Utilization               59.9 %      60.3 %
========================  ==========  ==========

The remaining 31 endpoints are the same CRC term registers and need the RTL
change of section 2. The floorplan check passes on the placed database with
no miss. Hold reads between -0.002 and +0.019 ns with ideal clocks and is
left to the clock tree step.

4 Not checked
=============

Timing here rests on placement estimates, ideal clocks and the typical-only
fakeram view with its 10 % derate, so every figure is an estimate. No clock
tree, routing, parasitic extraction or sign-off run has been made. The
databases lie in ``build/flow_rru_link/results/asap7/rru_link/base``
(``3_place.odb`` and the earlier stages).
