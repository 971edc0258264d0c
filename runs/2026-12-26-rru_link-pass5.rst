.. ==========================================================================
.. 2026-12-26-rru_link-pass5.rst -- rru_link fifth pass: run p5 to sign-off
.. ==========================================================================

==================================
rru_link fifth pass (run p5)
==================================

Run p5 is ``make layout-rru_link`` from an empty build folder on the
partition RTL of commit 49b8264, with the 2:1 outline and the LVT tree of
run p4 (``runs/2026-12-26-rru_link-pass4.rst``). It changes one setting:
slew and capacitance repair work to 80% of the limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` 20, as the top has used since run s7), and the repair on
the global routes (``flow/common/grt_repair.tcl``) runs in the partition
too. Every figure below was read from the flow's logs or from
``signoff run`` on the named variant. Times are wall-clock at eight
threads for the flow, ten for the ECO round's routing.

1 Flow
======

The flow took 3,254 s from synthesis to the final report (detailed
routing 2,001 s, 15.5 GB). The stock repair on the global routes found
5 slew violations at the 20% margin and inserted 6 buffers; the shared
repair after it found none. Detailed routing went 13,711, 1,971, 1,355,
60, 8, 8, 0 violations. Run p4, without the margins, had left 62
scan-enable pins of the transmit pipeline at up to 0.353 ns behind one
BUFx10 with 78 loads.

2 Sign-off of the flow's database
=================================

The first ECO round found nothing to change and stopped writing its
database: the script runs at the top level of the session, where
``return`` is an error. The no-change case is now one branch of an if.
Sign-off of the unchanged database (variant ``eco``, full run, 13 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  grid         fail pins: 2128 supply pins are on no net of their kind
   ERROR ir           the current of clkbuf_leaf_26_core_clk_regs, ... cannot be counted
   FAIL  slack        fail setup/func/SS: -0.003189 ns (at least 0), u_retry_ctrl/ack[1]
                      to u_tx_pipe/e2_data[175]; 22 of 17865 endpoints miss, by 0.03433 ns in all
   FAIL  clocks       fail slew/func/TT: 69.798 ps (at most 60), u_tx_pipe/e3_valid[0]/CLK;
                      1 of 8785 pins over
   FAIL  record       fail wire_length_um: 2.6678e+05, recorded as 2.9739e+05

The slew margin cleared the electrical class. The other four:

- Supply pins. ``global_connect`` passes over cells held dont_touch
  without a word, and the tree step holds every clock buffer. All 2,128
  pins were on held tree cells (2,150 on run p4; run s5g had none only
  because each of its three ECO rounds had connected them before the hold
  was set). ``flow/common/supply_connect.tcl`` now lifts the hold for the
  connection, sets it again and warns on any pin left open; the tree, the
  global-route repair, the bank buffers and the ECO rounds use it.
- Setup, 3.2 ps on 22 endpoints of the transmit pipeline's staging
  registers. The ECO round now takes setup back by threshold swaps, which
  move no wire (the kit's three flavours of a cell share one layout): each
  round swaps the logic cells of the paths under 15 ps at SS one flavour
  faster, and is undone if it lowers FF hold below 10 ps where it stood
  higher. The round read the sign-off extraction with 1,010 tree nets
  missing: the extraction names a tree cell built after a gate inside a
  module (``clkbuf_leaf_2_u_rx_fifo\/_2573_`` in the database) without the
  escape. The round now gives the names their escapes back in a copy of
  the name map; with it the round's worst setup path reads -17.2 ps,
  the remaining difference to sign-off being the two-corner session's
  mean-arrival reference.
- Register clock slew, one pin. A leaf buffer (BUFx16f, the strongest of
  its kind) drove 18 registers spread over 60 um. The round now clones the
  leaf driver at the same tree level for the far half of its loads, so
  that no register gains a stage.
- Record: the figures of runs/signoff.csv were run s5g's. A passing run is
  recorded with ``--record``.

3 ECO rounds
============

Round ``eco4`` (from the flow's database, sign-off extraction of
``eco``): 36 threshold swaps in four rounds (-17.2 to -10.6 ps in the
round's own reading), one leaf clone (9 of 18 loads), then every net
routed again from new global routes, since run p4's routing of the touched
nets alone stood at 1,608 violations. Detailed routing went 13,707,
1,962, 1,319, ..., 11, 0 violations in about 30 minutes, the same path as
the flow's own routing, with no wire on M7.

Sign-off of ``eco4`` (full run): every check passes but grid and ir, whose
supply pins the old connection step had still left open (2,130):

=======================  ==============  ==============
Figure                   eco (flow)      eco4
=======================  ==============  ==============
setup, func, SS (ns)     -0.003189       +0.005879
hold, func, FF (ns)      +0.007479       +0.006225
core_clk insertion (ns)  0.2622          0.2603
skew (ns)                0.0538          0.0546
register clock slew      69.8 ps         45.9 ps
cell area (um2)          6,146.9         6,147.2
wire length (um)         266,782         266,721
=======================  ==============  ==============

Round ``eco5`` (from ``eco4``, its sign-off extraction) connected the
supply pins of 1,065 held cells and made 28 more threshold swaps; it
changed no wire and wrote its database without routing.

4 Sign-off
==========

``signoff run signoff/rru_link.toml -D variant=eco5 --record`` (full run,
14 min at six jobs) ended ``SIGNOFF PASS rru_link: 28 passed``, and wrote
its figures to runs/signoff.csv:

=======================  ==============
Figure                   eco5
=======================  ==============
setup, SS (ns)           +0.022572
hold, FF (ns)            +0.006225
core_clk insertion (ns)  0.2603
skew (ns)                0.0546
port skew (ns)           0.0356
register clock slew      45.9 ps
IR drop, VDD / VSS       0.433% / 0.427%
cell area (um2)          6,147.2
die (um)                 86.94 x 173.88 (15,117.1 um2)
wire length (um)         266,721
power (mW)               37.12
=======================  ==============

The own checks on the same database (``make check-clock-rru_link
check-cells-rru_link CHECK_VARIANT=eco5``) have 0 misses:

.. code-block:: text

   ok    insertion at SS 260.3 ps (mean of 6637 registers), at most 350
   info  insertion at FF 152.9 ps
   ok    skew at SS 54.6 ps (243.4 to 298.0 over 6637 sinks), at most 80
   ok    skew at FF 32.7 ps (141.9 to 174.6 over 6637 sinks), at most 80
   ok    u_bank0/u_ram/clk early by 47.3 ps at SS and 23.3 ps at FF, at most 60
   ok    u_bank0/u_ram/clk paths in  setup SS 22.6 hold SS 139.2 setup FF 415.8 hold FF 30.6 ps
   ok    u_bank1/u_ram/clk early by 56.0 ps at SS and 31.6 ps at FF, at most 60
   ok    u_bank1/u_ram/clk paths in  setup SS 33.0 hold SS 153.6 setup FF 420.3 hold FF 41.8 ps
   ok    2413 hold buffers, 230.4 um2, 3.75% of cell area, below 8%
   ok    6286 SLVT cells, 18.37% of cells, at most 32%

The views for the top (``make -f flow/flow.mk abstract-rru_link
FLOW_VARIANT=eco5``, one corner a session) give a slow maximum clock tree
path of 267.7 ps, against 269.0 ps in the views of ``eco`` on which the top's
run s15 built its tree; the LEF is the same file but for its date.

5 What this run does not show
=============================

- ``make layout-rru_link`` was not run end to end with the present
  scripts. It runs one ECO round from the flow's database; that round now
  does what ``eco4`` and ``eco5`` did together, but with the threshold
  swaps of one extraction only (``eco4``'s 36), so its figures would be close to
  those of ``eco4`` with the supply pins connected (setup +5.9 ps), not
  the recorded +22.6 ps. The record stands on the three rounds named
  here.
- The round's timing reads 14 ps worse than sign-off's on the same
  extraction (-17.2 against -3.2 ps on the flow's database); the 15 ps
  margin of the threshold rounds covers it, and the cause (the mean-arrival
  reference of a two-corner session) was not checked further.
- The clock slew item passed on ``eco4`` and ``eco5`` after the leaf clone;
  the check at TT was not run inside the round, which loads SS and FF only.

6 Replay bound on the final netlist
===================================

The sign-off run's gate simulation ran the partition bench's twelve runs
on the synthesized and on the final netlist of ``eco5`` (24 items, each
from four initial states), among them ``test=replay`` and ``test=full``,
which fail a first replayed flit later than seven cycles after the
registered retry request or a full-buffer replay longer than 256 cycles.
All 24 passed.

7 Run p6: one pass of make
==========================

``make layout-rru_link FLOW_THREADS=4 JOBS=2`` ran in a worktree of commit
89b0e38 with an empty build folder: synthesis, the flow, the sign-off
extraction of the routed database, one ECO round and the views of the
three corners. It ended without error in 160 minutes. The round's log:

.. code-block:: text

   eco: threshold round 1: 101 paths under 15.0 ps (worst -3.3), 27 cells one flavour faster, worst now 0.9 ps, FF hold 7.5 ps
   eco: 36 threshold swaps
   eco: clock net clknet_leaf_44_core_clk_regs at 74.3 ps: clkbuf_leaf_44_core_clk_regs cloned as eco_clock_clone_1 for 9 of its 18 loads
   eco: 34556 nets to route again (all)

``signoff run signoff/rru_link.toml -j 3 -D variant=eco --record`` on
that database ended ``SIGNOFF PASS rru_link: 28 passed`` in about 50 minutes,
and its figures replace run p5's in ``runs/signoff.csv``. The own checks
on the same database (``make check-cells-rru_link check-clock-rru_link
CHECK_VARIANT=eco``) had no miss.

=========================  ===============  ===============
Figure                     Run p5 (eco5)    Run p6 (make)
=========================  ===============  ===============
setup at SS                +22.6 ps         +5.9 ps
hold at FF                 +6.2 ps          +6.2 ps
wire length                266,721 um       266,723 um
core_clk insertion, SS     260.3 ps         260.3 ps
skew at SS and FF          54.6, 32.7 ps    54.6, 32.7 ps
hold buffers               3.75%            3.75%
SLVT share                 18.37%           18.34%
=========================  ===============  ===============

The flow repeats run p5's layout to within a few um of wire at four
threads where run p5 ran at eight. Setup is the +5.9 ps that section 5
expected of one round, without eco5's second set of swaps. The top's runs
keep run p5's views, which differ from run p6's only by those swaps.
