.. ==========================================================================
.. 2026-12-24-rru_link-cts.rst -- rru_link clock tree and repair
.. ==========================================================================

==========================================
rru_link clock tree, first pass
==========================================

1 Source and placement
======================

The partition was synthesized and placed again from the RTL of commit
12ce59c (registered rx FIFO head word, revised transmit acceptance). The
link RTL was copied with ``git archive`` into ``build/flow_rru_link/snapshot``
and the flow was run with ``FLOW_SOURCE_ROOT`` pointing there, so that the
run does not follow later RTL edits::

    make -f flow/flow.mk place-rru_link FLOW_SOURCE_ROOT=build/flow_rru_link/snapshot

The crossing misses of the earlier placement are gone with the new RTL.
Placed timing with ideal clocks is given below.

===================  ==========  ==========  ==========
Clock                Setup (ns)  Into (ns)   Hold (ns)
===================  ==========  ==========  ==========
core_clk             +0.015      +0.209      +0.006
rx_clk               +0.536      +0.256      +0.006
tx_clk               +0.509      +0.264      +0.020
ring_clk             +5.402      +0.275      +0.020
===================  ==========  ==========  ==========

The placed design has 30,271 cells (5,488 um2, 18.0 % SLVT) at 59 %
utilization. The core is 86.3 x 170.6 um. Scan replacement gave 8,493 scan
flip-flops in chains of 6,612 (core), 1,554 (rx), 275 (tx) and 52 (ring).

2 Tree settings
===============

``cts_prepare.tcl`` sets ``set_wire_rc -clock -layer M5`` and takes both
retry bank clock pins off ``core_clk`` before the tree is built. The tree
uses BUFx12 (RVT) with sink clustering. ``cts.tcl`` then reads the SDC
again with ``::clock_tree_built`` set, hangs each bank clock pin on a nearby
register tree net chosen for its arrival, and repairs setup and hold at
both corners (``CORNERS = slow fast``, ``HOLD_SLACK_MARGIN = 10``).

3 Runs
======

Run 1 hung the banks at the register mean. Hold repair found 7,801
endpoints below the 15 ps margin, the worst at -274 ps, and was stopped.
A hold count before repair, by capture clock and pin, shows the causes::

    cts: hold misses at fast, core_clk SI: 1244
    cts: hold misses at fast, core_clk D: 165
    cts: hold misses at fast, rx_clk D: 1542

The rx misses are the PHY receive inputs. They are timed at the pin, with
a minimum input delay of 0, and reach the rx FIFO storage directly, so each
needs the whole rx_clk insertion (136 ps at FF, 262 ps at SS) as hold delay.
The storage flops sit behind one clock gate per FIFO slot, which puts six
buffer stages on the rx tree. The scan shift misses come from the spread
of the core_clk tree between its gated and free branches.

Run 2 took the banks 40 ps early and stopped in hold repair at the
resizer's buffer limit (RSZ-0060). ``-balance_levels`` changed nothing.

Run 3 freed the HB delay cells from the platform's ``*xp*`` bar (the bar
is now spelled out cell by cell in ``flow.mk``), lowered the hold margin to
10 ps and let hold repair use up to 40 % new buffers. It completed in four
minutes with 5,113 hold buffers (all HB4xp67) and 11 setup moves::

    [INFO RSZ-0032] Inserted 5113 hold buffers.
    worst slack max 0.1
    worst slack min 10.0

4 Retry bank clock offsets
==========================

Each bank is clocked ahead of the register mean, which pays the bank's
input hold (about 50 ps) without buffers and leaves the read data more
time. The offsets are measured at SS after the tree, and the slack is the
worst over each bank's pins after repair, in ps.

==================  ======  ================  =======  =======  =======  =======
Endpoint            Early   Paths             Setup    Hold     Setup    Hold
                    (ps)                      SS       SS       FF       FF
==================  ======  ================  =======  =======  =======  =======
u_bank0/u_ram/clk   20.4    address, data in  27.8     113.5    448.0    14.4
u_bank0/u_ram/clk   20.4    read data out     433.0    189.1    561.0    202.0
u_bank1/u_ram/clk   39.0    address, data in  30.3     119.1    442.7    22.9
u_bank1/u_ram/clk   39.0    read data out     488.7    166.2    601.5    180.7
==================  ======  ================  =======  =======  =======  =======

Hung at the register mean (run 1), the pins lagged by 34 and 21 ps, and
input hold at FF read -12.2 and -12.9 ps. The input setup of about 30 ps at
SS limits any larger offset. The target is 40 ps; bank 0 reached only 20 ps
because the nearest tree nets within 40 um offer no earlier arrival.

5 Results
=========

Figures are from ``4_cts.odb`` with placement parasitics and propagated
clocks (``make -f flow/flow.mk timing-rru_link REPORT_STAGE=4_cts``).
Insertion and spread count the registers' clock pins, midway between early
and late arrival.

========================  ==========  ==========
Figure                    Placement   Tree
========================  ==========  ==========
core_clk WNS (ns)         +0.015      +0.000
rx_clk WNS (ns)           +0.536      +0.280
tx_clk WNS (ns)           +0.509      +0.314
Crossings, worst (ns)     +0.209      +0.171
Hold, SS / FF (ns)        --          +0.026 / +0.010
Cells                     30,271      37,253
Cell area (um2)           5,488       6,316
Hold buffers (um2)        0           515.3 (8.16 %)
SLVT share                18.0 %      15.5 %
========================  ==========  ==========

================  =======  ===========  ==========  ===========  ==========
Clock             Sinks    Insertion    Spread      Insertion    Spread
                           SS (ps)      SS (ps)     FF (ps)      FF (ps)
================  =======  ===========  ==========  ===========  ==========
core_clk          6,620    396          132         211          66
rx_clk            1,558    262          14          136          7
tx_clk            279      234          6           122          6
ring_clk          54       214          18          113          9
================  =======  ===========  ==========  ===========  ==========

6 Open items
============

Three figures miss their targets and stand as found:

* Hold buffers take 8.16 % of the cell area against 8 %. About 1,550 of the
  endpoints are the rx FIFO storage inputs. A short rx tree (clock gate at
  the root, one buffer level to the 257 flops of a slot) would roughly halve
  their delay, which needs a hand-built tree under ``clock_tree_synthesis
  -clk_nets``. A PHY input register in the RTL ahead of the FIFO would
  leave 257 flops on the pin-timed side instead of 1,542.
* core_clk spread is 132 ps at SS against a skew limit of 80 ps, from
  the balance between the 35 gated branches and the free ones.
* core_clk insertion is 396 ps at SS against about 350 ps.
