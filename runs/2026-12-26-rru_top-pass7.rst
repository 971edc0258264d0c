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

4 Run s15
=========

Run s15 takes run s14's synthesized netlist and floorplan (the partition's
LEF of run p5 is the same file as run p4's but for its date). Placement
used run p4's views; the tree and later steps use run p5's (``eco``, slow
maximum clock tree path 269.0 ps; the signed-off ``eco5`` reads 267.7 ps).

Placement, with the reset trunks at the default width and double spacing:

.. code-block:: text

   reset: core_rst_n reaches the partition pins within 228.1 ps against 325.0 ps
   reset: ring_rst_n reaches the partition pins within 234.3 ps against 325.0 ps

(run s14, at the halved resistance: 179.9 and 196.8 ps).

The tree (placement estimate at M6's full resistance):

.. code-block:: text

   trunk: partition insertion 269.0 ps at the slow corner
   trunk: partition pins 243.0 to 245.7 ps, their registers at 513.3 ps; top registers at 403.9 ps
   trunk: 2 chain buffers, top registers at 508.8 ps against 513.3 ps
   cts: skew trim over 403 groups, register mean 508.8 ps, spread 140.5 ps
   cts: skew trim moved 46, spread now 92.5 ps
   [INFO RSZ-0032] Inserted 1161 hold buffers.
   worst slack max -75.3
   worst slack min -45.5

The partition pins meet the plan's 245 ps and the whole insertion (513 ps
to the registers) lies inside its 595 ps. The first attempt of the step
stopped in setup repair, which met a held clock gate's enable
(``ODB-0370 Attempt to disconnect term ENA of dont_touch instance``); the
gates are now left free for the repair and put back to their cells if it
resizes them (it resized none).

Bank clocks. On the first attempt, with every bank at its drivers' mean,
the header banks missed setup into the bank by 67 to 113 ps at SS with
540 ps or more left on their read paths, and the tag banks hold into the
bank at FF by 19 to 67 ps with 160 ps or more of setup left. The header
banks are now clocked 40 ps after their drivers and the tag banks 20 ps
before (``RRU_BANK_CLOCK_OFFSETS``). The second attempt placed the header
banks 35 to 56 ps after their drivers but one, slice 7's at 78.4 ps, over
the 60 ps bound, and the tag banks 8 to 35 ps before. After repair the
header banks still miss setup into the bank (-7.7 to -73.5 ps at SS) and
hold (-6 to -46 ps at FF) at once, on different pins (``addr_in`` and
``ce_in`` for setup, ``wd_in`` for hold); the tag banks meet setup and
miss hold by up to 9 ps.

Global routing. Held to M6 and M7, the tree nets kept the router in its
overflow iterations (section 2's report of usage 200 in single gcells,
282 of them); with M5 to M7 and the tree's rule still on, the same. With
the rule taken off (``RRU_CLOCK_NDR = 0``; the tree builder's own rules
stay) the router needed three extra iterations and ended without
overflow, 15.07% of the resources used. The repair on the global routes
found 26 slew violations, resized 5 cells and added 19 buffers.

Mean clock arrival by module on the global routes (slow corner, ps;
after the tree the estimate had every module at 509 ps within the 92.5
ps spread):

===========================  ===========  ===========
Group                        Mean         Range
===========================  ===========  ===========
slices 0 to 3 (by module)    566 to 604   529 to 618
slices 4 to 7 (by module)    588 to 646   570 to 660
ordering window (2,211)      609.3        578 to 656
top registers (96)           609.1        579 to 635
===========================  ===========  ===========

Run s14 had these groups at 737 to 861 ps on its global routes. The rise
of about 90 ps over the tree's estimate is the vertical legs on M5 at
19.3 ohm/um against the estimate's M6 at 11.9.

Worst paths on the global routes (session of its own, constraints read
after the estimate so that the mean-arrival reference is taken on the
global routes):

.. code-block:: text

   setup  g_slice[3].u_tag_pipe/u_header_bank/u_ram/ce_in        -148.5
   setup  g_slice[2].u_tag_pipe/u_header_bank/u_ram/addr_in[7]   -135.1
   setup  g_slice[5].u_ingress/whole_if_pass_q/D                 -115.6
   setup  u_window/query_valid_q[0]/D                            -115.0
   setup  g_slice[0].u_egress/overflow/D                         -114.6
   setup  g_slice[6].u_ingress/_3282_/ENA (ICGx2)                -102.7
   hold   g_slice[7].u_egress/in_data[28]/D                       -79.2
   hold   g_slice[5].u_egress/in_data[133]/D                      -78.0
   setup TNS -18,309 ps

The header banks' inputs lead setup; hold is the partitions' response
data into the egress input registers of slices 5 and 7, whose clocks came
later than the partitions' on the global routes.

The two worst classes on the global routes carry hold buffers of the
tree step that the global routes no longer ask for. Header bank 3's
``ce_in`` misses setup by 148.5 ps behind a 173 ps HB4xp67 that the tree
step's hold repair put there, when the bank stood 40 ps after its drivers
in the estimate; on the global routes the launching ingress register is
clocked at 634 ps and the bank at 573 ps, so the bank now comes first.
``whole_if_pass_q`` misses by 115.6 ps behind a 120 ps HB4xp67 at its
launching register. The tree's estimate took one wire for both
directions (M6), while the router runs the vertical legs on M5 at 19.3
ohm/um, and the branches differ in their share of vertical wire. The
estimate now takes M6 for horizontal and M5 for vertical wires
(``RRU_CLOCK_LAYER_V``, ``set_wire_rc -h_* -v_*``), so that the tree is
balanced and the hold repaired on the wires the router will use. That
setting was made after run s15's tree and is not yet tried.

5 Run s15 routed
================

Detailed routing at twelve threads, alone on the machine but for the tree
and global routing of run s16 at three threads, took 65 min 41 s (peak
21.2 GB). It went 53,024 violations after the first pass, 10,120, 8,196,
..., 4, 4, 0, with no Rect Only violation on any layer; run s13, with the
double-width rule, had stood at 7,534 Rect Only on M5 after two
iterations. The final report and GDS took another seven minutes. The
picture (runs/rru_top-route.png, ``make picture-route-rru_top
VIEWS_TOP_VARIANT=s15``) shows the partition trunk and the register tree's
upper nets in red.

``signoff run signoff/rru_top.toml -D variant=s15 -D link_variant=p5
--only placement,parasitics,slack,electrical`` (10 min; ``link_variant``
is the signed-off partition round eco5):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        31 of 39 items passed
     setup/func/SS   -0.15063 ns, g_slice[3].u_ingress/p_data[19] to
                     g_slice[3].u_tag_pipe/u_header_bank/u_ram/ce_in; 279 of 47620 endpoints
     output_setup    -0.037139 ns, g_slice[5].u_egress/buffer_count[1] to up5_rsp_data[235]; 337 of 4170
     hold/func/SS    -0.040199 ns, u_link5/rsp_data[235] to g_slice[5].u_egress/in_data[235]; 455 endpoints
     hold/func/TT    -0.063717 ns; 1427 endpoints
     hold/func/FF    -0.07891 ns, u_link6/rsp_data[248] to g_slice[6].u_egress/in_data[248]; 2961 endpoints
   OPEN  electrical   8 of 13 items passed
     slew/func/SS    2 pins over, worst u_ring_node/_243_/Y 0.3448 ns
     slew/func/FF    25 pins over, worst u_window/_17799_/A2 0.3431 ns
     port_buffers    4128 ports meet logic with no buffer or pad between (the PHY data ports)
   figures: cell_area_um2=15174 setup_slack_ns=-0.15063 hold_slack_ns=-0.07891

The clock check on the same database and the flow's extraction
(``make check-clock-rru_top CHECK_VARIANT=s15``, partition of run p5, 19
misses):

.. code-block:: text

   MISS  insertion at SS 604.9 ps (mean of 21147 registers), at most 595
   info  insertion at FF 411.8 ps
   info  skew of the top's own sinks at SS 143.5 ps (547.2 to 690.7 over 21163 sinks)
   MISS  u_link0/core_clk at SS 277.0 ps, at most 245 (FF 198.5) ... u_link3 290.1 ps, u_link7 265.9 ps
   MISS  skew across levels at SS 181.3 ps (509.4 to 690.7), at most 100
   MISS  skew across levels at FF 143.7 ps (330.3 to 474.0), at most 100
   MISS  boundary skew of u_link0..7 at FF 70.5 to 98.3 ps, at most 15

``make check-cells-rru_top CHECK_VARIANT=s15``: 86,865 cells, 15,174.1
um2; hold buffers 4.99% of cell area (limit 10%); SLVT 14.42% of cells.

Against run s11, the last routed top (extracted): insertion 604.9 ps
against 774.2 ps, partition pins 266 to 290 ps against 386 to 400 ps,
skew across levels 181.3 ps against 144.0 ps at SS. The insertion now
misses by 9.9 ps. The level skew grew because the top's own registers
spread over 143.5 ps (the tree's estimate had 92.5 ps after the trim) and
the partitions' registers start at 509 ps; the hold misses are that skew,
the partitions' response data captured by egress registers clocked up to
180 ps after the partitions' registers.

6 Run s16, the two-direction estimate
=====================================

Run s16 takes run s15's placement and builds the tree again with the
clock estimate at M6 for horizontal and M5 for vertical wires, on run p5's
signed-off views (``eco5``):

.. code-block:: text

   trunk: 2 chain buffers, top registers at 512.7 ps against 514.1 ps
   cts: skew trim moved 57, spread now 112.9 ps
   [INFO RSZ-0032] Inserted 1565 hold buffers.
   worst slack max -82.5   (run s15: -75.3)
   worst slack min -62.9   (run s15: -45.5)

Global routing: no overflow (15.18% used), 24 slew buffers, setup -178.7
ps and hold -69.4 ps on the global routes (run s15: -148.5 and -79.2).
The module means on the global routes lie at 565 to 625 ps (run s15: 566
to 646), still about 90 ps after the tree's estimate. The two-direction
estimate narrowed the spread of the module means by a quarter but did not
move the whole; the cause of the common 90 ps is not found yet. Run s16
was not routed.

7 Run s15's ECO round
=====================

``make -f flow/flow.mk eco-rru_top ECO_FROM=s15 FLOW_VARIANT=s15e`` on
the sign-off extraction of section 5, twelve threads. The round gave 404
tree names their escapes back in the extraction's name map, yet still
dropped tree nets of the slices whose names the extraction writes with an
escaped dot (``clkbuf_leaf_6_g_slice\[2\]\.u_ingress/_1811_``); names are
now compared with every backslash taken out (tested on the partition
only). Its steps, in its own words:

.. code-block:: text

   eco: g_slice[4].u_ingress/_3268_ enable -57.1 -> 8.6 ps with 3 buffers (at most 16), launch 397.4 -> 320.6 ps, 21 registers
   eco: g_slice[0].u_ingress/_3320_ enable -65.3 ps, its registers launch at -96.7 ps, left
   eco: clock slew round 1, 0 drivers with register pins over 70.0 ps at SS
   [INFO RSZ-0032] Inserted 3354 hold buffers.
   eco: 13214 changed cells, 55983 cells within 1.0 um of them, 46426 more nets to route again
   eco: 67647 nets to route again (touched)

With 3,354 hold buffers for the egress inputs, the touched nets and
their neighbours are most of the top's nets, so the round's routing is a
whole routing in all but name. The cause of the hold misses is the level
skew (section 5), which a new tree, not the round, has to take out.

Detailed routing of the round (twelve threads) passed pin access without
a DRT-1231 stop, which had ended run s10f's rounds three times. It went
64,809 violations after the first pass and 7,608 after the first
optimization iteration, and stood at 5,089 at 70% of the second at
15:11, when this record was written. The round was still routing when
the work stopped; it has no database, extraction or sign-off.
