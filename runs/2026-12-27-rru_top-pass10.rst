.. ==========================================================================
.. 2026-12-27-rru_top-pass10.rst -- rru_top tenth pass: round s17f
.. ==========================================================================

====================
rru_top tenth pass
====================

This pass runs the top's ECO round on run s17 again with the fixes of the
ninth pass (round s17f), signs it off in a full run of the sign-off
command and measures it with the project's own checks. Every figure is at
SS unless a corner is named. The partition is run p5's throughout.

1 Round s17f
============

Round s17f ran as ``make -f flow/flow.mk eco-rru_top ECO_FROM=s17
FLOW_VARIANT=s17f FLOW_THREADS=14`` with the parasitics of run s17's
sign-off subset (``ECO_SPEF_DIR``), flow of commit 55b234c. Against round
s17e it carries three changes of the round's script.

=============================  ============================================
Change                         Cause in round s17e
=============================  ============================================
clock-gate chains stop 50 ps   one gate's registers 122.6 ps after the
after the partitions'          mean, skew across levels 182.2 ps
registers
untouched clock nets keep      partition pins 15 to 18 ps earlier after
their wires                    the reroute, FF hold -24.2 ps in sign-off
split buffers half way         0.437 ns at a split buffer's input, a
between driver and far loads   single split clock load one buffer late
                               (port skew 99.5 ps)
=============================  ============================================

The round took 137 minutes, 112 of them in detailed routing, at fourteen
threads (round s17e: 120 and 88 minutes). Its steps did the following.

======================  ====================================================
Step                    Result (round's own log)
======================  ====================================================
slew                    81 changes, of which 63 splits, each buffer half way
                        between its driver and its far loads
clock-gate skew         9 gates missed setup at SS; 4 got chains of 1 or 2
                        BUFx2 cells (5 in all), at +34.9 to +42.5 ps from
                        the partitions' registers; 3 stopped at the bound
                        with none, 2 were left
register clock slew     3 drivers over 70 ps; the single load of
                        ``clknet_leaf_227_core_clk_regs`` (113.7 ps) split
                        onto a buffer half way along its wire
setup repair            -112.0 to -4.2 ps (788 cells resized, 752 of them
                        by threshold, 28 pin swaps)
threshold swaps         196 cells one flavour faster; -4.2 to -1.0 ps
hold repair             -37.7 to +6.9 ps at FF against a 15 ps margin
                        (RSZ-0064)
routing                 1,782 clock nets keep their wires, 99,047 nets
                        again, 54,642 to 0 violations
======================  ====================================================

The chained gates' registers (the push stage of slices 0, 2, 3 and 6) are
listed under ``[[timing.offset]]`` in the top's sign-off configuration.

2 Hold delay cells
==================

Round s17e's database held 5,079 more hold delay cells than run s17, while
the resizer's summary line reported 1,434 insertions. The resizer's
progress table restarts its buffer column at each of its passes. In round
s17e's log it restarts 15 times, and the last figures of its 16 passes add
up to 5,064 at the table's sampling of every tenth iteration, which
accounts for the database's count. The summary line does not give the
total, so the cell check's count from the database stands.

3 Sign-off of round s17f
========================

``signoff run signoff/rru_top.toml -j 10 -D variant=s17f -D link_variant=p5
--record --out build/signoff/s17f_full`` (sign-off 1.6d) took 142 minutes at ten jobs, most of it in the timing group (sdc
ended at 8,485 s). Its
groups ended as follows.

===========  ===========  ====================================================
Group        Result       Figures
===========  ===========  ====================================================
lock         pass         2 of 2
design       pass         14 of 14
size         pass         2 of 2
structure    pass         6 of 6
placement    pass         4 of 4
equiv        pass         6 of 6
bench        pass         32 of 32
coverage     pass         3 of 3
crossings    pass         7 of 7
grid         pass         7 of 7
power        pass         20 of 20 (417.8 mW at TT, each partition counted at
                          the 37.12 mW of its own run)
gatesim      pass         24 of 24
parasitics   pass         3 of 3
clocks       error        0 of 1: ``[[timing.offset]]
                          g_slice?0?.u_ingress/push1* matches no register``
electrical   open         6 of 13: slew 21 pins over 0.32 ns at SS in both
                          modes, up to 0.646 ns on ``eco_split_6333360/A``
                          (3 pins at TT, 2 at FF); port_buffers (4,128 PHY
                          data ports, the tool row)
corners      pass         11 of 11
slack        open         35 of 39: setup -0.023 ns (37 endpoints, led by
                          ``up7_rsp_ready`` into slice 7's egress
                          ``overflow``), output setup -0.012 ns (6 outputs,
                          ``up2_rsp_data``), hold -0.0002 ns at FF (1
                          endpoint, ``u_link0/rsp_data[160]`` into the egress
                          input register), the same in shift mode
macros       pass         15 of 15
lvs          pass         7 of 7
ir           pass         2 of 2 (1.25% VDD, 1.17% VSS)
rtl          pass         7 of 7
mutants      pass         2 of 2
routing      pass         5 of 5
drc          pass         3 of 3 (370 of 1,848 windows; 313,113 markers in
                          19 rules that stock blocks break too)
exceptions   pass         3 of 3
constrained  pass         19 of 19
sdc          pass         37 of 37
levels       pass         1 of 1
goals        pass         2 of 2
===========  ===========  ====================================================

The run ended ``SIGNOFF FAIL rru_top (not signed off): 26 passed; failed:
clocks; open: slack, electrical``, and its figures replaced round s17e's in
``runs/signoff.csv``. The power figure rose from 120.8 to 417.8 mW because
the partition's own run on run p5 now stands under ``build/signoff`` and
each partition is counted at its figure, which also raised the IR drop
from 0.78% to 1.25%.

The clocks check failed on the configuration, not on the layout. The new
``[[timing.offset]]`` entry named the slices with ``?`` in place of each
bracket (``g_slice?0?``), which the project's own offset script matches
and sign-off does not. The entry now reads ``g_slice*0*.u_ingress/push1*``
and so on, which both match. ``signoff run signoff/rru_top.toml -j 8 -D
variant=s17f -D link_variant=p5 --only clocks --out
build/signoff/s17f_clocks`` was started with the corrected entry and had
not finished when this pass closed, so round s17f has no port skew or
clock slew figure from sign-off. The project's offset script, run again
with the corrected entry, gives the same table and agreement.

Against round s17e, setup went from -0.015 to -0.023 ns (a different
path, an input port), output setup from -0.021 to -0.012 ns, and FF hold
from -0.024 ns on 503 endpoints to -0.0002 ns on one.

4 Own checks of round s17f
==========================

The own checks ran on the flow's extraction of the final database
(``make check-clock-rru_top check-cells-rru_top clock-offsets-rru_top
cells-table flat-timing`` with ``CHECK_VARIANT=s17f``, the scan shift and
the reset simulation through ``scripts/sim.mk``).

=============================  ===================  ===================
Figure                         Round s17e           Round s17f
=============================  ===================  ===================
top registers, mean at SS      538.7 ps             536.6 ps (595)
top registers, spread at SS    488.2 to 663.3 ps    492.7 to 598.2 ps
partition pins at SS           237.6 to 259.2 ps    243.8 to 269.8 ps
skew across levels, SS         182.2 ps             110.9 ps (100)
skew across levels, FF         128.4 ps             90.0 ps (100), met
boundary skew at FF            55.2 to 96.7 ps      24.4 to 45.2 ps (15)
offset table misses            11                   1
hold buffers, share of area    8.11%                8.10% (10)
SLVT share of cells            14.04%               14.05% (32)
flat setup at SS, func         -0.059 ns            -0.042 ns (152)
flat hold at FF, func          -0.029 ns            -0.017 ns (273)
flat hold at FF, shift         -0.029 ns            -0.008 ns (23)
reset bounds into partitions   met, 79.9 ps worst   met, 88.7 ps worst
scan shift                     pass, 34 chains      pass, 34 chains
four-state reset simulation    pass, 25 outputs     pass, 25 outputs
=============================  ===================  ===================

The scan shift (``make -f scripts/sim.mk scan-shift-rru_top``) shifted
every chain of both levels' final netlists in 42,514 cycles (641 s), and
ran on round s17e too (pass), which the ninth pass had left out. The
offset table's one miss is slice 7's header bank at +61.5 ps at SS against
60 ps (round s17e +69.6 ps, run s17 +63.0 ps). The four gates with chains
stand +29.4 to +42.7 ps from the register mean and are listed under
``[[timing.offset]]``. Flat timing's worst setup path is the output port
``up2_rsp_data[211]`` from slice 2's ``buffer_count``, its worst hold path
the input port ``up0_req_data[6]`` into slice 0's ``p_data``.

5 Causes
========

The slew misses come from a fault of the round's new split placement.
Ten of the 21 pins are the split buffers of ``u_link7``'s ``ring_out``
bits. The round took the driver's position from the driving instance's
origin, which for a partition is its south-west corner, so it put each
buffer half way between that corner and the load (``wire33295`` at
(671.0, 38.6) um), while the ``ring_out`` pins stand on the partition's
east edge at (760.4, 54.3) um. The wire around the partition thus stays
on the partition's weak output driver, and it now ends at a BUFx12f input
(2.18 fF), at 0.646 ns. The split now takes the driver's pin position, and
a partition output gets a BUFx4f (0.95 fF) at its pin (commit 508aed6, not
yet run). The other pins are three long wires of the placement repair
and seven ordering-window pins within 8 ps of the limit.

The setup miss is an input port path. ``up7_rsp_ready`` enters at slice
7's north edge, and its path to the egress ``overflow`` register runs
through five long-wire buffers (0.338 ns from the port) into a register
clocked at 474.7 ps, about 100 ps before the port budget's reference at
the mean arrival. The header bank inputs of slices 1, 2 and 4 follow
(-8.6 to -20.9 ps in the offset table): those banks stand +3.0 to +27.6
ps from the mean against the planned +40 ps. The single hold miss of 0.2
ps is the difference between the round's repair estimate (+6.9 ps) and
sign-off's extraction.

The skew across levels is set by slice 7's header bank (598.2 ps at SS,
the offset table's miss at +61.5 ps) against the earliest partition
register (487.3 ps). The partition pins spread from 243.8 ps (``u_link3``)
to 269.8 ps (``u_link4``), a spread between neighbours whose cause was not
traced in this pass.

6 Views
=======

``make views-rru_top VIEWS_LINK_VARIANT=p5 VIEWS_TOP_VARIANT=s17f
VIEWS_THREADS=4`` wrote the 11 views of each level into ``build/views`` in
52 minutes, the top's from round s17f.

7 Not done
==========

No further ECO round was run in this pass, because a round and its
sign-off take about four and a half hours together. The fix of section 5
is committed and not yet run. ``make signoff`` from a clean checkout and
release 1.0 were not run.

