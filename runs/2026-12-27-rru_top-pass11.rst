.. ==========================================================================
.. 2026-12-27-rru_top-pass11.rst -- rru_top eleventh pass: round s17g
.. ==========================================================================

======================
rru_top eleventh pass
======================

This pass runs the top's ECO round on run s17 with the split placement of
commit 508aed6 and two new clock steps (round s17g), signs it off with a
subset of the sign-off command's groups and measures it with the
project's own checks. Every figure is at SS unless a corner is named. The
partition is run p5's throughout.

1 Round s17g
============

Round s17g ran as ``make -f flow/flow.mk eco-rru_top ECO_FROM=s17
FLOW_VARIANT=s17g FLOW_THREADS=14`` with the parasitics of run s17's
sign-off subset (``ECO_SPEF_DIR``), flow of commit ad997df. Against round
s17f it carries the following changes of the round's script.

=============================  ============================================
Change                         Cause
=============================  ============================================
split point from the driver's  round s17f placed ten splits of
pin, BUFx4f at a partition     ``u_link7``'s ``ring_out`` from the
output pin                     partition's south-west corner (0.646 ns)
clock-gate buffers counted     a trial buffer taken off again left its
from the extracted arrivals    clock net on the placement estimate (first
before the first insertion     start of this round, below)
upstream input registers 20    round s17f: ``up7_rsp_ready`` into slice
ps or more before the mean     7's egress ``overflow`` register, setup
get clock buffers              -0.023 ns
=============================  ============================================

A first start of the round also carried a bank clock step, which gave a
bank whose inputs miss setup a buffer ahead of its clock pin while its
FF hold lasted. Its trials showed the fault of taking a buffer off again.
Each bank whose trial was undone came back 4 to 39 ps earlier than before
(``g_slice[0]`` header bank from +12.9 to -26.0 ps against the
partitions' registers), because the undone net lost its extraction and
was timed on the placement estimate. That start was stopped after its
clock steps, the step was dropped, and the gate step now counts its
buffers before inserting any.

The round took 174 minutes, 133 of them in detailed routing at fourteen
threads, with the CI run beside it (round s17f: 137 and 112 minutes). Its
steps did the following.

======================  ====================================================
Step                    Result (round's own log)
======================  ====================================================
slew                    81 changes, of which 63 splits; ``u_link7``'s
                        ``ring_out`` splits asked at x = 760 um, its pins
clock-gate skew         9 gates missed setup at SS; 5 got chains of 1 to 3
                        BUFx2 cells (8 in all), 2 were left because the
                        paths from their registers miss setup, and 2 stood
                        too near the 50 ps bound for one buffer
port registers          2,176 cells behind the upstream inputs, no top
                        register among them 20 ps before the partitions'
                        registers, no buffer
register clock slew     3 drivers over 70 ps, 12 register pins split off
setup repair            -112.0 to -4.2 ps (787 cells resized, 751 of them
                        by threshold, 28 pin swaps)
threshold swaps         196 cells one flavour faster
hold repair             -37.7 to +6.9 ps at FF against a 15 ps margin
                        (RSZ-0064), 1,433 insertions reported
routing                 54,271 to 0 violations
======================  ====================================================

Slice 4's gate joined the chained gates, so its push-stage registers are
now listed under ``[[timing.offset]]`` in the top's sign-off
configuration (commit cefdda3).

2 Sign-off of round s17g
========================

A full run takes about 140 minutes, of which the timing group's constraint
audit takes two hours alone, so this pass ran every group that reads the
layout except ``clocks`` and ``sdc`` (``signoff run signoff/rru_top.toml
-j 10 --only lock,design,size,structure,frozen,placement,equiv,gatesim,
crossings,grid,power,ir,macros,routing,antenna,drc,lvs,corners,parasitics,
slack,electrical,constrained,exceptions,rebuilt,levels,goals,faults -D
variant=s17g -D link_variant=p5 --out build/signoff/s17g_main``). The
groups that read only the RTL (``rtl``, ``bench``, ``coverage``,
``mutants``) were left out, because the RTL is that of round s17f's full
run. The groups ended as follows when this pass closed.

===========  ===========  ====================================================
Group        Result       Figures
===========  ===========  ====================================================
lock         pass         2 of 2
design       pass         14 of 14
size         pass         2 of 2
structure    pass         6 of 6
placement    pass         4 of 4
equiv        pass         6 of 6
crossings    pass         7 of 7
grid         pass         7 of 7
gatesim      pass         24 of 24
lvs          pass         7 of 7
macros       pass         15 of 15
parasitics   pass         3 of 3
corners      pass         11 of 11
power        pass         20 of 20
ir           pass         2 of 2 (1.24% VDD, 1.17% VSS)
routing      pass         5 of 5
drc          pass         3 of 3 (370 of 1,848 windows; 312,991 markers in
                          18 rules that stock blocks break too)
electrical   open         6 of 13: slew 13 pins over 0.32 ns at SS, up to
                          0.662 ns on ``eco_split_5733354/A``;
                          port_buffers (the tool row)
slack        open         35 of 39: setup -0.0225 ns (input ports
                          ``up4_req_data[141]``, ``up7_rsp_ready`` and
                          ``up4_rsp_ready``), hold -0.0027 ns at FF on
                          ``u_link7`` into slice 7's egress ``in_data[114]``,
                          the same hold in shift mode
===========  ===========  ====================================================

The timing reports list five paths for each clock group. The header bank
inputs, second in round s17f at -20.9 ps, are no longer among core_clk's
five (all input ports, -0.0137 ns and worse), but the project's offset
table still reads the header bank inputs of slices 0, 1, 2 and 4 at -3.6
to -12.4 ps, so they are not met. The groups ``constrained``,
``exceptions``, ``levels``, ``goals`` and ``faults`` had not ended when
this pass closed, since the run waits on the constraint audit. ``clocks``
and ``sdc`` were not run on round s17g.

``signoff run signoff/rru_top.toml --only clocks -j 2 -D variant=s17f -D
link_variant=p5 --out build/signoff/s17f_clocks``, the re-run of round
s17f's clocks check with the corrected offset entry, had not ended either.

3 Own checks of round s17g
==========================

The own checks ran on the flow's extraction of the final database
(``make check-clock-rru_top clock-offsets-rru_top check-cells-rru_top
cells-table flat-timing`` with ``CHECK_VARIANT=s17g``, the scan shift and
the reset simulation through ``scripts/sim.mk``).

=============================  ===================  ===================
Figure                         Round s17f           Round s17g
=============================  ===================  ===================
top registers, mean at SS      536.6 ps             536.5 ps (595)
partition pins at SS           243.8 to 269.8 ps    242.6 to 272.0 ps
skew across levels, SS         110.9 ps             113.6 ps (100)
skew across levels, FF         90.0 ps              92.1 ps (100), met
boundary skew at FF            24.4 to 45.2 ps      21.8 to 47.5 ps (15)
offset table misses            1                    1
hold buffers, share of area    8.10%                8.11% (10)
SLVT share of cells            14.05%               14.05% (32)
flat setup at SS, func         -0.042 ns            -0.043 ns (190)
flat hold at FF, func          -0.017 ns            -0.015 ns (233)
flat hold at FF, shift         -0.008 ns            -0.007 ns (27)
reset bounds into partitions   met, 88.7 ps worst   met, 89.1 ps worst
scan shift                     pass, 34 chains      pass, 34 chains
four-state reset simulation    pass                 pass
=============================  ===================  ===================

The offset table's miss is again slice 7's header bank, at +63.1 ps at SS
against 60 ps (+45.0 ps at FF). The header banks of slices 0 to 6 stand
+3.4 to +36.0 ps against their planned +40 ps. The five chained gates
stand +30.6 to +56.3 ps at SS, all within the bound, and their registers
agree with ``[[timing.offset]]``. The scan shift took 42,514 cycles (521 s). Flat
timing's worst setup path is the output port ``up2_rsp_data[210]`` from
slice 2, its worst hold path the input port ``up0_req_data[6]`` into
slice 0's ``p_data``, both as in round s17f.

4 Causes
========

The slew misses keep their cause, one step further on. The round now asks
for each split of ``u_link7``'s ``ring_out`` at the pin (x = 760 um), but
between the partition's east edge (760.4 um) and the die's edge (762.84
um) no row can take a cell, so the legaliser puts the buffer into the
channel west of the partition (``eco_split_5733354`` at (670.9, 52.9)
um). The wire around the partition stays on the partition's own output
driver. A buffer at those pins needs a row east of ``u_link7``, or the
ring pins of the last partition facing west (a mirrored copy). Both change
the floorplan and were not tried.

The worst setup path is now an input port. ``up4_req_data[141]`` reaches
slice 4's ``p_data[141]`` through two HB4xp67 hold cells (0.335 ns) that
the hold repair placed for the port's 0 ns minimum budget. The repair
kept setup on its own estimate, which sign-off's extraction reads 22.5 ps
worse. The ``up7_rsp_ready`` path is as in round s17f. Its register did
not stand 20 ps before the partitions' registers on the extraction that
the round reads, so the new port step found nothing to do. The miss comes
from the derated capture clock against the port budget's reference
register, which stands about 19 ps after the partitions' registers.

The hold miss of 2.7 ps is a partition output into the egress input
register of slice 7, whose boundary skew at FF is the largest (47.5 ps).

The partition pins' spread was traced on round s17f (``report_checks
-from u_linkN/core_clk -format full_clock_expanded`` on the flow's
extraction, late derate). The trunk's east half reaches ``clktrunk_5`` in
114.2 ps from ``clktrunk_1``, its west half ``clktrunk_2`` in 94.5 ps, and
the last legs to the pins take 18.5 ps (``u_link3``) to 32.1 ps
(``u_link4``, 102 ps of slew at the pin). Together they make the 26 ps
between ``u_link3`` and ``u_link4``. The trunk's first east span is the
longer one.

5 Views
=======

``make views-rru_top VIEWS_LINK_VARIANT=p5 VIEWS_TOP_VARIANT=s17g
VIEWS_THREADS=4`` wrote the 11 views of each level into ``build/views`` in
59 minutes, the top's from round s17g.

6 Not done
==========

The full sign-off run of round s17g, and with it ``clocks``, ``sdc`` and
the record in ``runs/signoff.csv``, was not made in this pass, so round
s17f's full run stays the last one. Flat timing of round s17g was started
twice, and the first start was stopped when memory ran short beside the
sign-off run. ``make signoff`` from a clean checkout and release 1.0 were
not run.
