.. ==========================================================================
.. 2026-12-26-rru_top-pass8.rst -- rru_top eighth pass: clock trim, abstract
.. ==========================================================================

=====================
rru_top eighth pass
=====================

This pass measures run s15's clock tree stage by stage on its extraction,
trims the register tree to it in an ECO round (run s15t), finds that run
s15 was laid out on an old partition abstract, and lays the top out again
on run p5's abstract with the trim moved before detailed routing (run
s17). All figures are at SS in ps unless a corner is named.

1 Run s15: estimate against extraction
======================================

The clock path of each sample register was read twice in one session on
run s15's final database: on the flow's extraction (``6_final.spef``) and
on the placement estimate of the same database. Three samples of the
register tree, the gated tree and the partition trunk follow (arrival at
the sink, and the first stage where the two part):

.. code-block:: text

   sink                                     estimate  extraction  difference
   g_slice[0].u_egress/buffer_count[0]        604.9      605.6        0.7
   g_slice[2].u_egress/buffer_data_n[396]     572.0      613.5       41.5
   g_slice[4].u_egress/in_data[225]           601.4      635.1       33.7
   u_window/query_kind_q[14]                  598.0      644.4       46.4
   u_link0/core_clk                           281.5      277.7       -3.8
   u_link3/core_clk                           279.4      290.9       11.6
   u_link7/core_clk                           278.1      266.4      -11.7

   clkbuf_0_core_clk_regs/Y -> clkbuf_1_1_0_core_clk_regs/A
                                 wire 16.2 ps (estimate)  38.8 ps (extraction)

The register tree reads 20 to 46 ps later on the extraction, mostly in the
wires of its upper levels, while the partition trunk stays within 12 ps.
The tree step sizes the delay chain ahead of the register tree
(``clkchain_1``, ``clkchain_2``, each about 80 ps on the extraction) on
the estimate, so the routed top's registers stood at 604.9 ps, 63 ps after
the partitions' registers (542.0 ps: the pins' mean plus the partition's
260.3 ps).

2 ECO round s15t
================

The round on run s15 (``make -f flow/flow.mk eco-rru_top``, sign-off
extraction of run s15) took the chain to the extraction and moved
subtrees that stood more than 30 ps off by one threshold flavour
(``flow/rru_top/clock_trim.tcl``). Its log:

.. code-block:: text

   trim: routed: 21147 top registers at 604.9 ps mean, 547.2 to 667.2 ps; partitions' registers at 542.0 ps
   trim: registers at 604.9 ps against 542.0 ps, clkchain_1 would take 80.2 ps off
   trim: registers at 494.5 ps against 542.0 ps, clkchain_2 would take 101.3 ps off
   trim: 0 tree buffers one flavour faster, 1326 one flavour slower (margin 30.0 ps about 542.0 ps)
   trim: trimmed: 21147 top registers at 519.6 ps mean, 472.8 to 555.9 ps

After the chain cut the moved loads have no wire in the extraction, so the
494.5 ps reads about 20 ps early, and the flavour step slowed subtrees on
that reading. FF hold went from -78.9 to -30.1 ps before any repair, and
setup from -150.6 to -176.9 ps, led by the header banks' inputs, whose
drivers were slowed while the banks were not. The round's repair then
inserted 5,248 hold buffers, took setup to -38.4 ps and, by 106 threshold
swaps, to -14.3 ps, but the swaps took FF hold back to -45.6 ps.

The round also showed that the extraction's names of the clock gates'
subtrees (``clkbuf_leaf_7_g_slice\[2\].u_ingress\/_1811_``) were still
dropped by read_spef after the escapes had been given back: over 1,000
STA-1648 warnings. The round now renames the 2,496 such instances and
nets with plain characters in the database and in the extraction's name
map, and read both corners without a warning.

The round was stopped at the start of detailed routing, because of the
fault in section 3. Three changes followed from it: the trim moved to the
global routes, where the changed nets are routed again before they are
measured; the subtrees of the banks' drivers keep their flavour; setup is
repaired before hold.

3 The partition abstract of run s15
===================================

Run s15's databases hold the partition abstract of run s5g (87.277 x
172.554 um), not run p5's (86.94 x 173.88 um), while its die was sized
from run p5's LEF and its timing read run p5's models:

.. code-block:: text

   read on run s15's 2_1_floorplan.odb
   MASTER 87.277 x 172.554
   rx_clk 6528 0 layer M5           (run p5: x 6.012 um)

The flow writes ``1_synth.odb`` from the netlist with the LEF files of
that moment, and the floorplan step loads it without reading the LEF
again. Run s15 started from a synthesis database of run s12's time. Its
PHY pins, its wires to the partition pins and its supply vias over the
partitions therefore meet run s5g's pin and strap positions, and neither
run s15 nor its ECO round can be handed off. The top's floorplan now
compares the database's abstract with the LEF and stops on a difference
(FLW-0022). Run on run s15's synthesis database it stopped:

.. code-block:: text

   [ERROR FLW-0022] floorplan: the database's partition abstract is 87.277 x 172.554 um, its LEF 86.94 x 173.88 um; write 1_synth.odb again

Run s17 writes the synthesis database again from the same netlist (RTL of
commit 858963a) on run p5's abstract.

4 Run s17
=========

Run s17 starts from the netlist of run s15 (RTL of commit 858963a),
writes the synthesis database again on run p5's abstract and runs the
whole flow at fourteen threads, with the register tree trimmed on the
global routes (``flow/rru_top/grt_post.tcl``) instead of in the ECO
round. Its floorplan reads the abstract that the LEF gives:

.. code-block:: text

   floorplan: partitions 86.940 um wide, 95.904 um apart from 2.160 um, channels 8.964 um

After the tree (placement estimate) the partition pins stood at 230.8 to
233.5 ps against the planned 245 ps, and the chain of two buffers put the
top's registers at 506.6 ps against the partitions' 499.9 ps. The tree
step's repair inserted 1,745 hold buffers and left setup at -60.4 ps and
hold at -37.9 ps. On the global routes both levels moved by about 53 ps
together, unlike run s15, where the register tree had moved alone:

.. code-block:: text

   trim: global routes: 21147 top registers at 561.5 ps mean, 510.6 to 613.6 ps; partitions' registers at 552.5 ps
   trim: registers at 561.5 ps against 552.5 ps, clkchain_1 would take 64.7 ps off
   grt: 0 chain buffers taken out
   trim: 62 tree buffers one flavour faster, 0 one flavour slower (margin 30 ps about 552.5 ps)

The global routes had no overflow (15.4% usage, M3 the fullest at 28.3%)
and read setup -115.4 ps and hold -30.9 ps.

Two attempts to repair timing on the global routes failed and were
taken out again:

* Repair refused to start after the trim's swaps of held tree cells
  (``[ERROR EST-0104] inconsistent parasitics state``), twice. A trial on
  run s15's global routes showed that the global-route estimate alone
  leaves the swapped nets pending, and that a placement estimate ahead of
  it clears them; a supply connection alone did not raise the error.
* With that fixed, setup repair took 12 minutes (-115.4 to -56.6 ps, 33
  endpoints left, all on header bank enables and addresses), and hold
  repair, which routes each change again at once on the global routes,
  had not printed its first report interval of 3,144 endpoints after 10
  minutes. The run was stopped and started again from its tree with the
  trim alone. Hold and setup repair stay in the ECO round on the
  extraction.

5 Run s17 routed
================

Detailed routing went from 53,947 to 0 violations in 81 minutes at
fourteen threads (``runs/rru_top-route.png`` is drawn from its database).
The sign-off subset (``signoff run signoff/rru_top.toml -D variant=s17 -D
link_variant=p5 --only placement,parasitics,slack,electrical``) and the own
clock check (``make check-clock-rru_top``, flow extraction) read, before
any ECO round:

=============================  ===================  ===================
Figure                         Run s15 (s5g pins)   Run s17
=============================  ===================  ===================
setup at SS                    -0.151 ns            -0.112 ns
output setup at SS             -0.037 ns            -0.028 ns
hold at FF                     -0.079 ns, 2,961     -0.038 ns, 1,152
top registers, mean at SS      604.9 ps             535.0 ps (595)
partition pins at SS           265.9 to 290.1 ps    245.8 to 277.6 ps
skew across levels, SS         181.3 ps             108.9 ps (100)
skew across levels, FF         143.7 ps             87.5 ps, met
boundary skew at FF            70.5 to 98.3 ps      17.7 to 41.5 ps (15)
slew over 0.32 ns at SS        2 pins               9 pins, 0.468 ns
=============================  ===================  ===================

Setup is led by the header bank inputs (``g_slice[3]`` address pins, 305
endpoints), hold by the partitions' response data into the egress input
registers of slice 7. The clock offset table (``make
clock-offsets-rru_top``) has one miss: slice 7's header bank at +63.0 ps at
SS against 60 ps. The worst slew pins are two long wires of the placement
repair (``wire33292``, ``wire33295``). These are the inputs of the ECO
round, which has not been run on run s17. The sign-off groups clocks,
routing, drc, lvs, ir, gatesim and the rest were not run on run s17, and
nor were flat timing, the scan shift and the reset simulation.

The table of deliberate clock offsets of run s17 is committed as
``runs/rru_top_clock_offsets.rst`` (generated by ``make
clock-offsets-rru_top``). Its header banks stand +1.6 to +63.0 ps from
the register mean and their input paths miss setup by up to 112.0 ps at
SS, while their hold at FF is within -17.9 ps; the tag banks stand -40.6
to +8.4 ps and miss FF hold by up to 23.5 ps. The table's Planned column
reads +0 for every bank, because the script takes the plan from
``RRU_BANK_CLOCK_EARLY``, while the flow now plans each bank against its
drivers' mean (``RRU_BANK_CLOCK_OFFSETS``: header banks 40 ps late, tag
banks 20 ps early). That column is wrong for the top and is listed here as
a weakness of the script; it was not corrected in this pass.

Flat timing of run s17 with eight copies of run p5 (``make flat-timing``,
flow extraction of the top, functional mode) read setup -0.112 ns at SS on
986 endpoints and hold -0.007 ns at SS, -0.025 ns at TT and -0.036 ns at FF
(1,926 endpoints), the same classes as the top's own sign-off subset. The
shift mode and the reset bounds were still running when the work stopped
and have no figure. The top's views from run s17 (``make views-rru_top
VIEWS_LINK_VARIANT=p5 VIEWS_TOP_VARIANT=s17``) had written the LEF, the
three timing models and the functional SDC when the work stopped; the
shift SDC was still being written.
