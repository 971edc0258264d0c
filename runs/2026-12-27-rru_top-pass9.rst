.. ==========================================================================
.. 2026-12-27-rru_top-pass9.rst -- rru_top ninth pass: ECO round on run s17
.. ==========================================================================

====================
rru_top ninth pass
====================

This pass runs the top's ECO round on run s17 (round s17e), signs the
result off in a full run of the sign-off command, measures it with the
project's own checks, finds two faults of the round from those figures,
and starts a second round (s17f) with both fixes. Every figure is at SS
unless a corner is named. The partition is run p5's throughout.

1 Round s17e
============

The round ran as ``make -f flow/flow.mk eco-rru_top ECO_FROM=s17
FLOW_VARIANT=s17e FLOW_THREADS=14`` with the parasitics of run s17's
sign-off subset (``ECO_SPEF_DIR``), flow of commit 9d21b09. It took 120
minutes, 88 of them in detailed routing. Its steps, in the order of
``flow/rru_top/eco.tcl``, did the following.

======================  ====================================================
Step                    Result (round's own log)
======================  ====================================================
register tree trim      registers at 535.0 ps against the partitions'
                        527.7 ps; no chain buffer cut; 5 tree buffers one
                        flavour faster
slew                    81 changes (drivers one size up, far loads split)
clock-gate skew         9 gates missed setup at SS; 7 got chains of 1 to 4
                        BUFx2 cells (15 in all), 2 were left
register clock slew     3 drivers over 70 ps, loads split off
setup repair            -112.0 to -4.2 ps (787 cells resized, 751 of them
                        by threshold, 28 pin swaps)
threshold swaps         196 cells one flavour faster; -4.2 to -1.0 ps
hold repair             5,583 endpoints, -37.7 to +6.9 ps against a 15 ps
                        margin (RSZ-0064); the resizer reports 1,434
                        insertions
routing                 100,852 nets again, 54,785 to 0 violations
======================  ====================================================

The database holds 5,079 more ``hold*`` delay cells than run s17's
(12,486 against 7,407), while the resizer's summary reports 1,434
insertions. The count comes from the database and is the one that the
cell check uses; the difference was not traced further in this pass.

2 Sign-off of round s17e
========================

``signoff run signoff/rru_top.toml -j 8 -D variant=s17e -D link_variant=p5
--record --out build/signoff/s17e_full`` (sign-off 1.6d) took 118 minutes
at eight jobs, most of it in the timing audit at SS. Its groups ended as
follows.

===========  ===========  ====================================================
Group        Result       Figures
===========  ===========  ====================================================
lock         pass         2 of 2
design       pass         14 of 14
size         pass         2 of 2
structure    pass         6 of 6
placement    pass         4 of 4
bench        pass         32 of 32
equiv        pass         6 of 6
crossings    pass         7 of 7
coverage     pass         3 of 3
grid         pass         7 of 7
parasitics   pass         3 of 3
electrical   open         10 of 13: slew 11 pins over 0.32 ns in both modes,
                          up to 0.437 ns on ``eco_split_6333360/A`` (a split
                          buffer of the round's slew step); port_buffers
                          (4,128 PHY data ports, the tool row)
slack        open         33 of 39: setup -0.015 ns (27 endpoints, slice 4's
                          ingress ``r_head`` into ``whole_if_pass_q``), output
                          setup -0.021 ns (82 outputs, ``up2_rsp_data``), hold
                          -0.002 ns at TT (1 endpoint) and -0.024 ns at FF
                          (503 endpoints, the partitions' response data into
                          the egress input registers ``in_data``), the same in
                          shift mode
corners      pass         11 of 11
gatesim      pass         24 of 24
macros       pass         15 of 15
power        pass         20 of 20
lvs          pass         7 of 7
ir           pass         2 of 2
rtl          pass         7 of 7
routing      pass         5 of 5
mutants      pass         2 of 2
drc          pass         3 of 3 (370 of 1,848 windows; 318,511 markers in
                          19 rules that stock blocks break too)
exceptions   pass         3 of 3
clocks       open         11 of 16: port skew 99.5 ps at SS, 87.0 ps at TT
                          and 78.4 ps at FF on one register
                          (``g_slice[4].u_egress/in_data[25]``); clock slew
                          88.7 ps at TT on 15 pins of the window's entry
                          registers, in both modes
constrained  pass         19 of 19
sdc          pass         37 of 37
levels       fail         no run of the partition's own under
                          ``build/signoff`` had judged run p5's GDS
goals        pass         2 of 2
===========  ===========  ====================================================

The run ended ``SIGNOFF FAIL rru_top (not signed off): 25 passed; failed:
levels; open: slack, clocks, electrical``, and its figures replaced run
s10's in ``runs/signoff.csv``. The register over the port skew bound is
the single load that the round's clock slew step split off
``clknet_leaf_227_core_clk_regs`` onto a buffer of its own
(``eco_split_net_133375`` in the final netlist), so it is clocked one
buffer late. The ``levels`` check needs a PASS of the partition's own run
on the same GDS under ``build/signoff``; run p5's own runs had been made
in folders that no longer exist, so the partition's run on run p5 was
made again (section 6).

Against run s17's subset, setup went from -0.112 to -0.015 ns, output
setup from -0.028 to -0.021 ns and FF hold from -0.038 ns on 1,152
endpoints to -0.024 ns on 503.

3 Own checks of round s17e
==========================

The own checks ran on the flow's extraction of the final database
(``make check-clock-rru_top check-cells-rru_top clock-offsets-rru_top
cells-table flat-timing`` with ``CHECK_VARIANT=s17e``).

=============================  ===================  ===================
Figure                         Run s17              Round s17e
=============================  ===================  ===================
top registers, mean at SS      535.0 ps             538.7 ps (595)
top registers, spread at SS    489.1 to 598.0 ps    488.2 to 663.3 ps
partition pins at SS           245.8 to 277.6 ps    237.6 to 259.2 ps
skew across levels, SS         108.9 ps             182.2 ps (100)
skew across levels, FF         87.5 ps              128.4 ps (100)
boundary skew at FF            17.7 to 41.5 ps      55.2 to 96.7 ps (15)
hold buffers, share of area    4.97%                8.11% (10)
SLVT share of cells            13.95%               14.04% (32)
flat setup at SS, func         -0.112 ns            -0.059 ns (772)
flat hold at FF, func          -0.036 ns            -0.029 ns (1,210)
flat hold at FF, shift         not finished         -0.029 ns (751)
reset bounds into partitions   met, 80.2 ps worst   met, 79.9 ps worst
four-state reset simulation    not run              pass, 25 outputs
=============================  ===================  ===================

The reset simulation (``make -f scripts/sim.mk reset-sim-rru_top``, 215 s)
ran on the synthesized netlists of run s17 and run p5, which round s17e
keeps; its 25 control outputs are known after reset. The scan shift was
not run on round s17e.

The offset table (``runs/rru_top_clock_offsets.rst``, generated from
round s17e) has 11 misses: slice 7's header bank at +69.6 ps, four clock
gates of the round at +81.1 to +122.6 ps, and all seven gates with chains
not listed under ``[[timing.offset]]``. Flat timing's worst setup paths
are the upstream output ports (``up2_rsp_data``), its worst hold paths the
same response data as sign-off's.

4 Causes
========

Two faults of the round itself explain most of what became worse.

The clock-gate skew step added buffers ahead of a gate while the setup of
the paths from its registers stayed above 40 ps, with no bound on the
offset that this gives the registers. Its chains put the registers of
slice 4's gate ``_3268_`` 122.6 ps after the register mean, and those
registers set the top's latest sink (663.3 ps) and so the skew across
levels (182.2 ps). The specification allows a deliberate offset of at most
60 ps. The step now stops adding buffers once the registers' mean arrival
stands ``RRU_ECO_SKEW_OFFSET`` (50 ps) after the partitions' registers
(commit 82cec4b). A trial of the round on run s17 up to routing (the
round's script with the routing call taken out) gave 5 chain buffers in
place of 15, and reached the same setup as round s17e on the round's
estimate (-4.2 ps after repair, -1.0 ps after the threshold swaps), the
gates' enables being repaired by sizing instead.

The round routed every net again, the clock nets included. Their new
wires read the partition pins 15 to 18 ps earlier (for example
``u_link2/core_clk`` 257.5 to 241.8 ps at SS, 182.2 to 165.6 ps at FF),
while the top's registers moved 3 ps later. The partitions' response data
therefore launch earlier against the same capture, which is where FF hold
went from the round's +6.9 ps to sign-off's -24.2 ps, and the boundary
skew grew by the same amount. The round's repair is timed on the
extraction of the clock as it was, so the top's round now keeps the wires
of every clock net whose pins did not change (``RRU_ECO_KEEP_CLOCK_WIRES``
in the top's flow settings; the partition's signed-off round is
unchanged).

The offset table also showed a fault of its own script: it looked for the
round's chain buffers by an instance name without hierarchy and listed
none of the gates. It now matches the buffer's own name, finds the
gates' pins by their database names, and lists the seven gates.

5 Round s17f
============

Round s17f runs the round again on run s17 with both fixes (flow of
commit da5faa0, twelve threads). Before routing it gave the same chain
decisions as the trial (5 buffers; the gates at +21.9 to +42.5 ps after
the partitions' registers), the same repair results, and it keeps the
wires of 1,782 clock nets while 99,047 nets are routed again. Keeping
the clock wires did not shorten the router's first iteration (54,228
violations, against 54,785 in round s17e).

Its detailed routing was in its second iteration (41,402 violations at
30%) when the disk of the build folder filled up. The sign-off run's
outputs, the views' extraction and the routing together reached the
filesystem's limit, and every run then stopped on a failed write ("No
space left on device" in the views' copy of the typical SPEF; the
partition's sign-off run ended in a traceback of its gate simulation).
Round s17f has no database. The old variants of the top (runs s9 to s16)
and three old sign-off folders were removed to give room, and the
partition's sign-off run and the top's views were started again.

6 Partition run for the levels check
====================================

``signoff run signoff/rru_link.toml -j 6 -D variant=p5 --out
build/signoff/link_p5`` judges run p5's GDS again, so that the top's
``levels`` check finds a run of the partition's own on the same GDS and
RTL. It ended ``SIGNOFF PASS rru_link: 29 passed`` in 16 minutes at
six jobs, its 18 figures equal to those recorded. The top's check alone
(``signoff run signoff/rru_top.toml -D variant=s17e -D link_variant=p5
--only levels --out build/signoff/s17e_levels``) then passed. With it, round
s17e's failing groups are slack, clocks and electrical, all open with
their items in ``signoff/pending``; the full run's recorded verdict stays
``SIGNOFF FAIL``, since it was not made again.

7 Views of round s17e
=====================

``make views-rru_top VIEWS_LINK_VARIANT=p5 VIEWS_TOP_VARIANT=s17e
VIEWS_THREADS=4``, started again after the disk was cleared, wrote the 11
views of each level into ``build/views`` in 46 minutes (the partition's
from run p5, the top's from round s17e): GDS, LEF, netlist, the timing
models at SS, TT and FF each in a session of its own, SPEF at the three
corners and the SDC of both modes.
