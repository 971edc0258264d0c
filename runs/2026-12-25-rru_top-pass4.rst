.. ==========================================================================
.. 2026-12-25-rru_top-pass4.rst -- rru_top fourth pass: s9 sign-off, held tree, ECO
.. ==========================================================================

====================
rru_top fourth pass
====================

This pass runs the full sign-off of run s9, finds why its clock gates'
registers came out 60 to 300 ps earlier than the tree step had set them,
holds the clock network through the tree step's repair (run s10, from run
s9's placement) and adds an ECO round on the routed top (runs s9e and
s10e). All runs synthesize the frozen RTL of commit a87b627 and read the
partition's views of run s5g.

1 Full sign-off run of run s9
=============================

``signoff run signoff/rru_top.toml -D variant=s9 -D link_variant=s5g
--record`` from a clean checkout of commit 00d4efb (sign-off 1.6d).

The run ended ``SIGNOFF FAIL rru_top (not signed off): 24 passed; failed:
gatesim; open: size, slack, clocks, electrical`` after 5,614 s (run s7's
took 16,135 s; the timing audit ran faster on this database) and wrote its
16 figures to ``runs/signoff.csv``.

===========  =======  =====================================================
Check        Result   Figure or item
===========  =======  =====================================================
lock, design  pass     both levels' locked limits; design.json true
bench        pass     31 items (RTL)
coverage     pass     3 items
mutants      pass     the top bench's mutants (run s7: open)
gatesim      fail     21 of 22: the final netlist fails the retrain run at
                      ``+seed=3`` (below)
size         open     63,217 cells against 51,000
equiv, rtl   pass     final against synthesized netlist and RTL
structure    pass
crossings    pass     7 items
placement    pass
macros       pass     15 items
grid, ir     pass     drop 1.27% VDD, 1.21% VSS
routing      pass
power        pass     416.2 mW
drc, lvs     pass     drc on 370 of 1,848 windows, as the command draws them
corners      pass
parasitics   pass
slack        open     setup -0.293 ns at SS (``g_slice[4].u_ingress/_2961_``
                      ENA), output setup -0.130 ns (1,969 of 4,170 outputs),
                      hold -0.187 ns at SS (header bank 7 write data)
clocks       open     port registers up to 119.1 ps from the mean at SS
                      (3,660 of 8,417 over 50 ps), 80.8 ps at TT, 60.1 ps
                      at FF; clock slew 173.1 ps at TT on 112 register
                      clock pins of the ordering window's entries
electrical   open     slew up to 0.391 ns on 22 to 47 pins; port_buffers
                      4,128 PHY data ports (tool row)
sdc          pass     37 items
constrained  pass     19 items
exceptions   pass
levels       pass     the partition's run s5g
goals        pass
===========  =======  =====================================================

The gatesim miss is the retrain fault that ``signoff/pending`` lists
(``bench_full_buffer_rru_top``), met by another interleaving:

* the final netlist fails the retrain run at ``+seed=3`` from all four
  starts: link 5 sends tag 0x502 a second time after the retrain, with
  another header, and the port sees a response that it did not ask for;
* the synthesized netlist and the RTL pass the same run. The two netlists
  draw their random start values for different registers, so the links
  retrain at other times (link 7 at 1,725.6 ns in the final netlist,
  1,729.4 ns in the synthesized one);
* the RTL bench, run by hand at ``+seed=11`` of the retrain run, shows the
  same fault (``link 5: request cmd 0x0c tag 0x503 sent that the port did
  not issue (already sent since the retrain)``); seeds 1 to 24 but 11
  pass, and 16 random start seeds at ``+seed=3`` pass;
* the equiv check of the same run proves the final netlist equal to the
  synthesized one (with ``scan_en`` at 0).

The port-buffer item was tried again under sign-off 1.6d and still counts
the 4,128 PHY data ports, which meet their own partition's pin at the die
edge; the row stays with its reason starting 'tool:'.

2 Clock gates earlier than the tree step set them
=================================================

Sign-off's hold report of run s9 put the ingress register
``g_slice[7].u_ingress/p_data[140]`` at 514 ps and the header bank it
writes at 831 ps, and the setup report put the clock pin of the ingress
gate ``g_slice[4].u_ingress/_2961_`` at 568 ps against 811 ps for the
register that computes its enable. The tree step had set these groups
within 30 ps of the register mean (786 ps).

The same arrival measure (``::clock_arrival``, SS, placement estimate
with the tree's M5 wire setting) on the databases before and after the
tree step's repair:

===========================================  ===========  ============
Pin                                          Before       After
===========================================  ===========  ============
``g_slice[4].u_ingress/_2961_/CLK`` (gate)   724.5 ps     594.7 ps
``g_slice[7].u_ingress/_3081_/CLK`` (gate)   592.6 ps     410.9 ps
``g_slice[7].u_ingress/p_data[140]/CLK``     747.3 ps     564.9 ps
``g_slice[7]`` header bank ``clk``           832.7 ps     772.3 ps
``g_slice[4].u_ingress/q_valid/CLK``         805.8 ps     745.4 ps
register mean                                788.7 ps     670.5 ps
===========================================  ===========  ============

The global routing and final databases read the same as the one after
repair. Setup repair had swapped the five delay-chain buffers and 17
buffers of the tree above the clock gates from RVT to SLVT (masters of
``4_1_pre_repair.odb`` against ``4_cts.odb``): everything behind the chain
came 60 ps earlier and the gates another 70 to 180 ps, while the bank
clocks, the skew trim and the port budgets had been set from the arrivals
before it.

The tree step now sets every buffer, inverter and clock gate reached from
a clock port before a register dont_touch ahead of repair, and stops if
any of them changed afterwards (``flow/common/cts_post.tcl``). A trial of
``repair_timing -setup`` on run s9's database before repair, with the
3,563 clock cells held, changed none of them.

3 Run s10: the tree held through repair
=======================================

Run s10 starts from run s9's placed database (``3_place.odb``, copied) and
reruns the tree, routing and final stages with the flow of commit 1be7729.

* Tree: the same trunk, chain, bank clocks and skew trim as run s9 (the
  step repeats exactly: register mean 786.4 ps, spread 133.6 ps after the
  trim). The step held 3,563 clock cells and reported ``cts: clock network
  unchanged by repair``. After repair setup read -174.2 ps and hold
  -26.0 ps (run s9: -258.6 and -174.2 ps); hold repair inserted 1,426
  buffers (run s9: 3,630). The step took 43 minutes.
* Global routing 6 minutes; detailed routing 2 h 01 min, 0 violations.
* ``signoff run ... -D variant=s10 --only slack,electrical``:

==============  =====================================  ===================
Item            Run s10                                Run s9 (full run)
==============  =====================================  ===================
setup at SS     -0.281 ns, 502 endpoints               -0.293 ns, 370
                (``g_slice[5].u_ingress/q_head[1]``
                to ``u_window/stage_hit[5]``)
output setup    -0.046 ns, 468 outputs                 -0.130 ns, 1,969
hold SS/TT/FF   -0.038 / -0.030 / -0.027 ns            -0.187 / -0.143 /
                (partition 4 response data into the   -0.116 ns
                egress, tag bank write data)
data slew       42 pins at SS, up to 0.459 ns          47, up to 0.391 ns
                (scan enable in the window)
port_buffers    4,128 PHY data ports (tool row)        the same
==============  =====================================  ===================

* Full run ``signoff run ... -D variant=s10 -D link_variant=s5g --record``
  (commit a628b6a, 5,272 s): ``SIGNOFF OPEN rru_top (not signed off): 24
  passed; open: gatesim, size, slack, clocks, electrical``; every failing
  item is on the pending list, and its figures replace run s9's in
  ``runs/signoff.csv``. Clocks: port registers up to 59.4 ps from the mean
  at SS (256 of 8,417 over 50 ps; run s9: 119.1 ps, 3,660), passing at TT
  and FF; clock slew 138.3 ps at TT on 148 window register pins (run s9:
  173.1 ps on 112). gatesim misses the same retrain run as run s9.
* ``make check-cells-rru_top`` on its final database: 89,165 cells, hold
  buffers 7.16% of cell area, SLVT 13.61% of cells, 0 misses.
* ``make check-clock-rru_top`` on its final data (18 misses): top
  registers at 783.9 ps mean at SS against the plan's 595 ps; partition
  clock pins 358.7 to 376.3 ps against 245 ps; skew across levels 143.2 ps
  at SS (719.5 to 862.6 ps) and 81.6 ps at FF against 100 ps; boundary
  skew 19.5 to 36.2 ps at FF against 15 ps (run s7: 251 ps across levels,
  47 to 112 ps at the boundaries).

Holding the tree took the hold misses from -0.187 to -0.038 ns and the
outputs from -0.130 to -0.046 ns. Setup is no better: with the gates'
registers back in place the worst paths are now the ingress headers'
queries into the window's compare stage, which cross up to 350 um from
the outer slices to the window between slices 3 and 4, and the enables of
the ingress gates.

4 ECO round on the routed top
=============================

``make eco-rru_top`` (``flow/rru_top/eco.tcl`` with the procedures of
``flow/common/eco_lib.tcl``) runs on a copy of a routed variant, on the
flow's own extraction of it. The sign-off extraction could not be used:
OpenROAD does not find in it the clock buffers whose names hold a '/'
(the tree names them after the clock gates' hierarchical nets), and its
warnings stopped at the message limit. On run s9 the flow's extraction
read the same worst setup and hold as sign-off (-292.5 and -187.2 ps).

The round, in order:

1. slew: drivers of nets with a pin over 300 ps of slew are sized up, or
   the far loads split off (run s10: 25 changes);
2. clock gates that miss enable setup at SS get buffers ahead of their
   clock pin, one at a time, while the paths from their registers keep
   40 ps; a gate with port registers behind it takes one buffer at most.
   Run s10: 22 gates miss; the eight small ingress gates went from -155
   to -83 ps to +4 to +21 ps with four to eight buffers each; the large
   ingress gates were left, since the paths from their registers already
   miss setup (-83 to -164 ps);
3. register clock pins over 70 ps of slew at SS: the driver one size up,
   then the pins split onto a buffer of their own (run s10: 27 drivers,
   then 15 window and leaf nets split, none left);
4. hold repair, then setup repair (run s10: 2,867 hold buffers; 1,405
   setup endpoints);
5. the touched nets are rerouted: their wires are taken off, global
   routing runs on all nets and detailed routing mends the open ones.

Trials on run s9 (variants s9e, s9t and s9u) found what the round needed:
``insert_buffer`` names its instance itself and refuses a held neighbour
(the clock gate and its driver are released for the insertion only);
a threshold swap keeps a net's wires; and detailed routing stops on a
pin without an access point (``DRT-1231``, a scan flop's SE pin beside the
change, on a net the change did not touch). The round then takes the
wires off every net of that instance and routes again, up to eight
times; each stop costs the router's set-up and first iterations again
(10 to 25 minutes at the top).

The round on run s10 (variant s10e) ran through its changes: 25 slew
changes; the eight small ingress gates from -155 to -83 ps to +4 to
+21 ps with four to eight buffers each, and three of the large egress
gates within one buffer; 27 clock drivers sized up and 15 nets split,
leaving no register clock pin over 70 ps at SS; 2,867 hold buffers; setup
repair on 1,405 endpoints, which did not repair all (``RSZ-0062``). It
then had 14,585 nets to route again. Detailed routing stopped once on
``DRT-1231`` (``g_slice[4].u_egress/buffer_data_n[188]`` SE), and in the
second attempt the kernel's out-of-memory killer ended it at 21 GB, while
a second trial of the round (s9v, 18 GB) and the flat timing ran beside
it. No routed database came out of it, so it has no sign-off figures.

Trial s9v took the wires off every other net on the instances of each
touched net over 16 pins (2,514 more nets), to give the rerouted scan
enable nets access to their pins; detailed routing still stopped on the
same pin as in s9u (``g_slice[3].u_tag_pipe/bitmap[178]`` SE), so that
step was not kept. The DRT-1231 stops remain the round's main cost.

5 What was not run
==================

* Of the project's own checks on run s10's final data, the cell and clock
  checks were run (section 3 and the clock row of ``signoff/pending``);
  flat timing in the functional mode read setup -0.281 ns at SS (1,803
  endpoints) and hold -0.039 ns at SS and -0.027 ns at FF; the shift
  mode was not run. No scan shift or reset simulation was run on it.
* The ECO round has not given a routed database with sign-off figures:
  run s10e was killed for memory in detailed routing (above).
* The top's cell count (63,217 against 51,000) is unchanged: no RTL change
  was made in this pass.
