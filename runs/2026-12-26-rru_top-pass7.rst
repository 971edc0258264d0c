.. ==========================================================================
.. 2026-12-26-rru_top-pass7.rst -- rru_top seventh pass: clock layers, banks, s15
.. ==========================================================================

======================
rru_top seventh pass
======================

This pass reads run s14's tree on its global routes, finds why the
arrivals that the placement estimate had put level came apart there, and
lays out run s15 with the fixes on the partition views of run p5
(``runs/2026-12-26-rru_link-pass5.rst``). All figures are at SS in ps
unless a corner is named. The diagnosis scripts ran in sessions of their
own on run s14's databases (``4_cts.odb`` with the placement estimate and
the tree's clock wire, ``5_1_grt.odb`` with the global-route estimate).

1 Run s14: the tree on the global routes
========================================

Mean clock arrival of the registers by module, after the tree and on the
global routes of the same database (slow corner, ps):

===========================  ============  ============
Group                        After tree    Global routes
===========================  ============  ============
slices 0 to 3, egress        596 to 598    738 to 749
slices 0 to 3, ingress       590 to 603    737 to 746
slice 4, egress              607.6         860.9
slice 5, tag pipe            604.2         844.4
slices 4 to 7, ingress       586 to 594    796 to 802
ordering window (2,211)      591.8         824.4
top registers (96)           600.8         768.5
===========================  ============  ============

The placement estimate put every group within 22 ps; the global routes
moved slices 0 to 3 by about 145 ps and slices 4 to 7 and the window by
200 to 260 ps. One capture clock of slice 4, stage by stage, shows where:

.. code-block:: text

                                  after tree        global routes
   clkbuf_0 -> clkbuf_1_1_0       wire   6.7 ps     wire  73.5 ps (slew 220 ps)
   delaybuf_8 -> clkbuf_leaf_34   wire  14.0 ps     wire  84.9 ps (slew 256 ps)
   each chain span                wire  13 ps       wire  23 to 43 ps

The global route guides of the nets with the tree's rule, by layer:

.. code-block:: text

   clock_2w2s  M5 5,887 um   M6 11,316 um   M7 29 um   M2 to M4 1,125 um
   clknet_0_core_clk           M5 140 um   M6 203 um
   delaynet_8_core_clk         M5 119 um   M6 137 um

M6 runs east and west, M5 and M7 north and south. The router took M5 for
every vertical leg, and the rule covered M6 and M7 only (run s13 had M5
taken out of it), so those legs ran at M5's 19.3 ohm/um where the tree was
built for M6 at half resistance (5.9 ohm/um). The hold misses of run s14
(-254 ps on slice 4's egress inputs) and its setup misses come from this
difference.

2 The rule's width
==================

The technology gives each routing layer a table of legal widths
(``LEF58_WIDTHTABLE``): 0.024 um, then 0.12 um and up on M5, and 0.032 um,
then 0.16 um and up on M6 and M7. Double width (0.048 and 0.064 um) is
none of them, which is the likely cause of the thousands of Rect Only
violations that runs s13 (M5) and p4 left after their routing. The clock
and reset rules now keep the default width and double the spacing only
(``clock_1w2s``, ``reset_1w2s``), the clock estimate takes the layer's full
resistance, and the tree nets above the leaves are routed on M6 and M7
only (``RRU_CLOCK_LAYERS = M6-M7``).

A trial of the layer range alone on run s14's tree (s14b, rule still at
double width) kept its global routing in its overflow iterations and
dropped the rule from ``clknet_0_core_clk_regs``; it was stopped once the
width question above was found, and has no figures.

3 Bank clocks
=============

Run s14 hung each bank clock pin on a tree net within 40 um and left four
banks 71 to 122 ps off their drivers' mean. Each bank now gets a clock
buffer of its own (``flow/common/bank_clock_buffers.tcl``, LVT BUFx12),
beside the driver of a net of its drivers' branch chosen from a stage
model fitted over three rounds. On run s14's tree (session of its own
from ``4_1_pre_repair.odb``) the model came to 27.8 ps plus 0.89 ps per um
of wire, and the 16 banks stood -11.8 to +10.7 ps from their drivers'
mean.
