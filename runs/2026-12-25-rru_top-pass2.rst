.. ==========================================================================
.. 2026-12-25-rru_top-pass2.rst -- rru_top second pass: routing congestion found and cured
.. ==========================================================================

====================
rru_top second pass
====================

All runs of this pass synthesize the frozen RTL (commit 32a087b) and read
the partition's views of run s5f (pins and outline equal to s5g's).

1 The first pass's overflow had another cause
=============================================

The first pass blamed its unconverged global routing on a slice band too
small for the top's logic. The congestion reports of run s5 say otherwise:
of the 20,000 markers in ``congestion-15.rpt``, 19,912 lie over the
partitions (below y = 174 um) and 88 in the slice band, and 14,327 name a
PHY net (``phy<N>_rx_data``, ``phy<N>_tx_data``). Global placement had
buffered every port (``RSZ-0027`` 4,189 input buffers, ``RSZ-0028`` 4,170
output buffers). The PHY pins of the die stand 2 um below their partition
pins, where no row is, so their buffers were placed in the slice band above
the partitions and each of the 4,144 PHY bits crossed the partitions twice
on M6 bands and M7.

The slice band holds 12,187 um2 of movable cells in about 36,500 um2 of free
area, so it was left at 60 um.

2 Run s6: no port buffers
=========================

``DONT_BUFFER_PORTS = 1``: each PHY net joins its die pin to its partition
pin, and each upstream port drives its port register directly.

* Placement: setup at SS -39.5 ps on 13 endpoints (``u_window/stage_hit``),
  within the plan's 50 ps; run s5 had -74.7 ps on 99.
* Tree: register mean 915 ps (the stage's own estimate), spread 272 ps
  before and 172 ps after the skew trim; hold repair inserted 1,746
  buffers and stopped at -42.5 ps (``RSZ-0064``); setup -309 ps.
* Global routing again ran its extra iterations: 30, then the tree's root
  lost its non-default rule (``GRT-0273``) and 9 more, in 47 minutes. It was
  stopped.

The remaining cause is the same strip: the die pins had been spread by the
pin placer over each partition's width, up to 0.6 um beside their
partition pins, so each PHY net needed a horizontal jog in the 2 um between
die edge and partition, where the global router's cells are mostly
blocked by the partitions.

3 Run s7: PHY pins straight below their partition pins
======================================================

``floorplan.tcl`` puts each partition's origin on a 0.432 um grid (a common
multiple of the site width and the M5 track pitch), so that the
partitions' M5 pin tracks are the top's, and ``io.tcl`` places each PHY pin
of the die at its partition pin's x (``place_pin``, M5). A script read back
the placed pins: all 4,144 at their partition pin's x. The channels are
8.627 um (``floorplan: partitions 87.277 um wide, 95.904 um apart from
2.160 um``); the die stays 765.216 x 236.554 um.

* Placement: setup at SS -61.2 ps on 73 endpoints
  (``u_window/stage_hit[7]``), against the plan's 50 ps.
* Tree: register mean 962.7 ps (stage estimate), spread 193.4 ps before and
  145.6 ps after the trim; hold repair inserted 2,696 buffers and stopped at
  -86.1 ps (``RSZ-0064``); setup -317.8 ps.
* Global routing with the platform's adjustment (25% of each layer held
  back) again ran extra iterations. A session of its own on ``4_cts.odb``
  with two iterations showed where: 1,701 overflow on M2 (380), M4 (513)
  and M6 (791), every marker between x = 300 and 400 um and y = 160 and
  240 um, which is the ordering window (13,484 cells, 2,138 um2, placed
  over about 118 x 50 um), while the top as a whole used 18.7% of its
  resources. The window's 32-entry compare wires each of eight queries to
  every entry. With 10% held back the same database routed globally
  without overflow in 54 s, also after pin access.
  ``flow/rru_top/grt_layers.tcl`` sets that before global routing only
  (``PRE_GLOBAL_ROUTE_TCL``), and the flow's own global routing of run s7
  then converged: no overflow on any layer, usage 22.9% on M2 and at most
  27.9% (M3), in 7 minutes with pin access.

4 Setup after the tree
======================

The paths were read on the tree of run s6 before its repair
(``4_1_pre_repair.odb``, SS only, placement parasitics, functional SDC), in
a session of its own. Of 1,767 failing endpoints, 1,274 are window entry
registers (``fold``, ``slot``, ``tag``, ``kind``, ``link``) and 64 are clock
gate enables, all from ``u_window/stage_follows``; most others end in the
header banks' address and write inputs. The worst, -327.6 ps, ends on a
clock gate's enable:

* ``stage_follows[0]`` is clocked at 1063 ps and its data needs 924 ps
  (fan-out buffering, then eight logic levels) to reach the gate;
* the gate's own clock arrives at 763 ps, 300 ps before the launching
  register, and the gate takes 74 ps of setup.

Over the top's 18,404 registers the arrivals spread over about 190 ps
(standard deviation 41 ps), and the 135 clock gates stand 126 ps before
the register mean on average (up to 376 ps). The tree builder puts the
ungated registers on a tree of their own behind a chain of 13 delay
buffers (about 400 ps, to match the partitions' internal insertion), and
the gates on the main tree, so gated and ungated registers are balanced
only at the root. The window's write enable was already the placed design's
critical path (``stage_hit``, ``stage_follows``), so it has no margin for
either offset.

What would close it, in order of reach: a trunk of the plan's shape, with
each slice's registers, gates and partition pin on one branch, so that
gated and ungated registers are balanced locally; the window's write
enable computed a cycle earlier (an RTL change, after the freeze); and
header bank clocks taken at or after the register mean rather than 40 ps
before it, since their read paths keep at least 351 ps (run s6) while their
input paths fail; their inputs then need more hold delay (hold into the
header banks read down to -75.5 ps at FF before repair).

5 Detailed routing and the sign-off run
=======================================

Detailed routing of run s7 (ten threads) took 94 minutes::

    [INFO DRT-0199]   Number of violations = 54556.     (first iteration)
    [INFO DRT-0199]   Number of violations = 11905.
    [INFO DRT-0199]   Number of violations = 9417.
    [INFO DRT-0199]   Number of violations = 480.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The flow's final stage then started over from synthesis: the top's
``flow.sdc`` in the shared work folder names the constraints of the checkout
that last ran, and a trial from a second checkout had rewritten it, so every
stage looked stale. It was stopped after placement had begun again (the
routed database and the tree were untouched; the new synthesis netlist is
byte-equal to run s6's), and the final steps ran on their own (fill, final
report, GDS). The GDS step first failed because the top did not name the
partition's layout (``ADDITIONAL_GDS`` now does). The picture
``runs/rru_top-route.png`` is drawn from that GDS.

``signoff run signoff/rru_top.toml -D variant=s7 -D link_variant=s5g
--record`` gave, check by check, the results below. Its clocks, sdc,
constrained and exceptions checks were still running after 75 minutes when
the pass closed, so the run wrote no verdict and no figures to
``runs/signoff.csv``; those four checks have no result on the routed top
(the early run on the placed top had passed sdc, constrained and
exceptions).

==============  =======  ==================================================
Check           Result   Figure or item
==============  =======  ==================================================
bench           pass     31 of 31 (strengthened bench)
coverage        pass
equiv, gatesim  pass
crossings       fail     raw resets into the partitions were not listed;
                         with the entries now in the settings, a run of the
                         check alone passed 7 of 7
size            open     62,394 cells against 51,000
slack           open     setup -0.376 ns at SS (window write enable into
                         its clock gates), output setup -0.117 ns, hold
                         -0.132 ns at SS and -0.067 ns at FF on partition
                         outputs into the egress registers
electrical      fail     6,265 unbuffered ports; slew up to 0.536 ns on
                         81 to 102 pins
ir              fail     9.63% VDD, 5.32% VSS against 2.5%
mutants         open     80% of all (24 of 30), 75% of control (15 of 20)
grid, power,    pass     drc passed on the windows that the deck drew
macros, lvs,
routing, drc,
rtl, structure,
corners,
parasitics
clocks, sdc,    none     still running when the pass closed
constrained,
exceptions
==============  =======  ==================================================

The own checks on the routed top (``make check-cells-rru_top
check-clock-rru_top``, ``make check-floorplan-rru_top``):

======================================  ==============  ==============
Figure                                  Target          Run s7
======================================  ==============  ==============
Hold buffers                            10% of area     7.18%
SLVT cells                              at most 32%     12.56%
Register mean at SS                     595 ps          975 ps
Partition clock pins at SS              245 ps          430 to 536 ps
Skew across levels, SS / FF             100 ps          251 / 136 ps
Boundary skew at FF                     15 ps           47 to 112 ps
Channels                                at most 10 um   8.63 um
Utilization (partitions as macros)      --              81.0%
Link 0 flush with the west core edge    yes             0.108 um off
======================================  ==============  ==============

Flat timing on the final data was started in func mode and stopped after
its parasitics check (every loaded net annotated), to keep memory for the
sign-off run; it has no result. Scan shift and the reset simulation were
not run on the routed top.
