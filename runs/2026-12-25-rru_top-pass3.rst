.. ==========================================================================
.. 2026-12-25-rru_top-pass3.rst -- rru_top third pass: sign-off of s7, tree, grid, ports
.. ==========================================================================

===================
rru_top third pass
===================

This pass completes the sign-off run of run s7, runs the project's own
checks on its final data, and then changes what those results called for:
the ordering window's entry write (RTL), the top's clock tree, the port
buffers and the power grid. Runs s8 and s9 synthesize the RTL of commit
a87b627 and read the partition's views of run s5g.

1 Full sign-off run of run s7
=============================

``signoff run signoff/rru_top.toml -D variant=s7 -D link_variant=s5g
--record`` was started again from a clean checkout of commit 6556ee0.

The run ended ``SIGNOFF FAIL rru_top (not signed off): 23 passed; failed:
clocks; open: mutants, size, ir, slack, electrical`` after 16,135 s and
wrote its 16 figures to ``runs/signoff.csv``. The timing audit (sdc,
constrained, exceptions, clocks) traces every port alone before and after
the exceptions, about one second a port at SS for the top's 8,340 ports,
which is most of the run.

==============  =======  ==================================================
Check           Result   Figure or item
==============  =======  ==================================================
bench           pass     31 of 31
crossings       pass     7 of 7 (raw resets into the partitions listed)
sdc,            pass     37, 19 and 3 items
constrained,
exceptions
clocks          fail     core_clk port registers up to 87.3 ps from the
                         mean at SS (50 ps allowed, 142 of 8,417 over);
                         clock slew 122.3 ps at TT on 81 window entry
                         registers (60 ps allowed)
slack           open     setup -0.376 ns at SS (``u_window/stage_fold[8]``
                         to a window clock gate's ENA, 2,009 endpoints),
                         output setup -0.117 ns, hold -0.132 ns at SS and
                         -0.067 ns at FF (``u_link4/rsp_data[157]`` into
                         ``g_slice[4].u_egress``)
electrical      open     6,265 ports without a buffer; data slew up to
                         0.536 ns at FF on 81 to 102 pins (slice 4 egress
                         scan enable, window)
ir              open     9.63% VDD, 5.32% VSS
mutants         open     80% of all (24 of 30); control passes
size            open     62,394 cells against 51,000
grid, power,    pass
macros, lvs,
routing, drc,
rtl, equiv,
gatesim,
structure,
corners,
parasitics,
coverage
==============  =======  ==================================================

Sections 3 to 6 answer the slack, mutants, electrical and ir results; the
clocks results were read after run s9 had been built and are not yet
answered (``signoff/pending``).

2 Own checks on the final data of run s7
========================================

Flat timing (``make flat-timing``, both levels' final netlists, each
partition copy's parasitics read with ``-path``, the top's constraints) in
both modes:

=====  ======  ======  =========  ========
Mode   Corner  Check   WNS (ns)   Failing
=====  ======  ======  =========  ========
func   SS      setup   -0.376     4,069
func   SS      hold    -0.168     2,299
func   TT      hold    -0.124     2,602
func   FF      setup   +0.074     0
func   FF      hold    -0.094     2,954
shift  SS      setup   +0.232     0
shift  SS      hold    -0.138     71
shift  FF      hold    -0.080     132
=====  ======  ======  =========  ========

The setup figure equals the sign-off command's own. The worst bounded paths
are the raw resets into the partitions' synchronizers, which the flat run
holds to 500 ps: ``u_link7/u_ring_reset`` arrives 127.6 ps late and five
more in u_link6 and u_link7 miss too, so the top's reset distribution to
the east end needs buffering. The worst hold misses at FF are partition
outputs into ``g_slice[7].u_egress`` (-93.9 ps) and the upstream data into
``g_slice[3].u_ingress`` (-63 ps). In shift mode 72,066 registers have no
clock arrival in OpenSTA, because their clock gates' enables are held at 1
there, so the script does not time them in shift; sign-off does.

Scan shift at gate level (``make scan-shift-rru_top``) passed: 34 chains
(the top's core_clk chain of 18,332 flops and ring chain of 52, and four
chains in each partition copy) shifted in 36,920 cycles, 333 s. The
four-state reset simulation of the final netlists (``make
reset-sim-rru_top``) passed: all 25 control outputs known within 2.2 ns of
reset.

3 Ordering window: entry written a cycle after allocation
=========================================================

Run s7's setup report after the tree had 1,274 failing window entry
registers and 64 failing clock gate enables, all from
``u_window/stage_follows``; the worst, -327.6 ps, ended on a gate's ENA.
The entry's write enable was computed from the port winner and the
allocation in the same cycle, and the gate is clocked ahead of its
registers. The window now registers the allocation (``write_valid``,
``write_index``, the winner's fields) and writes the entry a cycle later;
the first compare stage and the retire scan read the entry being written
from those registers, so results, error reports and the count are
unchanged cycle for cycle. A lockstep comparison of the old and new window
under 3 million random cycles matched, and two spoiled copies (no compare
bypass, no scan bypass) were caught. Commit a87b627; the top bench passed
31 of 31 on it.

4 Clock tree: partition trunk and register delay chain
======================================================

With the partitions' clock pins taken off before the tree is built, the
tree builder gave the top's registers a mean arrival of 609.5 ps at SS
(run s8). The pins then hang on a balanced trunk of their own
(``flow/rru_top/clock_trunk.tcl``), and the registers go behind a chain of
buffers until they meet the partitions' own registers, pin arrival plus
the view's 399 ps insertion.

========================  ===============  ===========  ==========
Figure at SS              x8 (s7 place)    s8           s9
========================  ===============  ===========  ==========
Trunk span                100 um           50 um        100 um
Trunk buffers             9                18           9
Partition pins            406.5-408.9 ps   455.0-458.4  391.8-394.3
Partition registers       806.7 ps         855.7 ps     792.1 ps
Top registers, no chain   644.3 ps         609.5 ps     645.9 ps
Chain buffers             10               9            5
Top registers             919.2 ps         864.0 ps     786.4 ps
========================  ===============  ===========  ==========

At the slow corner a BUFx12 with a 110 ps input slew takes about 75 ps, so
shorter spans cost more in buffers than they save in wire. The trial x8
added the chain in one step from the first buffer's effect and overshot by
four buffers; the script now adds one buffer at a time. The plan's 245 ps
to the partition pins is not reached: the farthest pin is 427 um of wire
from the port. Setup after the tree in run s8 read -136.5 ps on 299
endpoints before repair (a clock gate in ``g_slice[5].u_ingress``) and
-117.9 ps after it (``u_window/stage_hit[7]``), against -318 ps in run s7.

5 Port buffers
==============

The top now buffers every port before global placement
(``flow/rru_top/port_buffers.tcl``) and takes the buffers off the 4,144
PHY ports again, since each of those meets one partition pin 2.16 um from
the die edge and the partition buffers its own pins. In run s8 the flow's
buffer removal ahead of timing-driven placement took all 4,223 port
buffers out again (``RSZ-0026 Removed 11137 buffers``); run s9 marks them
dont_touch for that step and releases them before repair, which otherwise
stops on one (``RSZ-3006``). The floorplan check now holds each port to
buffers and each PHY port to one pin of its partition within 3 um: it
fails run s7's placement (4,230 ports without a buffer) and passes the
PHY ports.

The sign-off command's ``port_buffers`` item reads the partition's
abstract and so counts each PHY port as meeting logic; that item stays
open with a ``tool:`` reason in ``signoff/pending``.

6 Power grid
============

Sign-off's ir check of run s7 read 9.63% on VDD and 5.32% on VSS. Each bump
point lay between two M8 crossings of its supply and fed only one of them,
through up to 17.6 um of a 1.6 um M9 strap (about 40 mV on VDD across the
whole die), the east 45 um had no bump column, and the partitions (301 of
416 mW) drew their current through single V6 arrays far from an M7 strap.
The grid now has M8 and M9 straps of 2 um (the deck's widest) at 6.25 um
pitch, so that eight pitches make the 50 um bump pitch and every 16 um pad
is centred on straps of its supply; M7 is pitched from the partition
spacing with a pair on each partition's supply pin middle; the VSS bump
columns stand 22 um east of VDD's; each pad is given as points along the
straps under it. Trials on run s7's routed database with M7 to M9 rebuilt
read, with the sign-off command's ir check:

=========================================  =======  =======
Grid                                       VDD      VSS
=========================================  =======  =======
Run s7 as routed                           9.63%    5.32%
6 um mesh, aligned M7, a point per bump    1.72%    1.68%
6 um mesh, aligned M7, pad points          1.26%    1.29%
6.25 um mesh, aligned M7, pad points       1.27%    1.23%
=========================================  =======  =======

7 Run s9
========

Run s9 synthesizes commit a87b627 with the flow of commit bd0f5ed (the
final stage with 56190e8). Its floorplan has a 2.16 um core margin, so that
link 0 stands on the west core edge (``make check-floorplan-rru_top`` on
its placement: 0 misses, channels 8.63 um, port buffers as in section 5).

* Placement: setup at SS -24.3 ps on 3 endpoints
  (``u_window/stage_hit[7]``), within the plan's 50 ps; run s7 had
  -61.2 ps on 73.
* Tree: as in the table of section 4; the skew trim took the register
  spread from 217.0 to 133.6 ps. Before repair setup read -211.2 ps on 978
  endpoints, the worst on a clock gate of the ingress data registers
  (``g_slice[7].u_ingress/_3083_/ENA``); setup repair, bounded to 20% of
  the endpoints and 10 passes, left -258.7 ps on 736; hold repair inserted
  3,630 buffers and stopped at -174.2 ps (``RSZ-0064``) on the header bank
  write data of slice 7. ``make check-cells-rru_top`` on the tree's
  database: 6,081 hold buffers, 4.44% of cell area; 14.27% SLVT cells.
* Global routing: no overflow on any layer, usage at most 26.6% (M3), in
  114 s; setup -299 ps and hold -189 ps on its estimate.

The clock gates of the ingress data registers each drive 256 registers,
so the tree builder hangs them well ahead of the registers that compute
their enables; the window's gates no longer appear among the worst. What
would close the rest: gates cloned per group of registers or enables
registered a cycle earlier (RTL), and header bank clocks set from their
hold slack rather than at the register mean.

The trunk and chain nets of run s9 carried their buffers' names, which the
sign-off command's netlist reader refused (``Cannot add cell clkchain_1``);
the final stage now renames such nets, and the trunk script names its
nets apart.

Detailed routing of run s9 ended with no violations (about 2 h 15 min,
part of it restarted after a stop); its final stage renamed 14 trunk and
chain nets. ``signoff run ... -D variant=s9 --only ir,slack,electrical``:

==============  ==================================  ==================
Item            Run s9                              Run s7
==============  ==================================  ==================
drop VDD / VSS  1.27% / 1.21% (pass)                9.63% / 5.32%
setup at SS     -0.293 ns, 370 endpoints (ingress   -0.376 ns, 2,009
                clock gate ENA, slice 4)
output setup    -0.130 ns (``up3_req_ready``)       -0.117 ns
hold SS / FF    -0.187 / -0.116 ns (header bank 7   -0.132 / -0.067 ns
                write data)
data slew       47 pins at SS, up to 0.391 ns       up to 0.536 ns
port_buffers    4,128 PHY data ports (tool row)     6,265 ports
==============  ==================================  ==================

The other checks were not run on run s9.


8 What was not run
==================

* On run s9 only the ir, slack and electrical checks of the sign-off
  command were run, and of the project's own checks only the cell and
  floorplan checks (after the tree and at placement); no full sign-off run,
  flat timing, clock check, scan shift or reset simulation was made on its
  final data.
* The clocks results of run s7 (port register skew, clock slew on the
  window's entry registers) are not yet answered.
* The top bench found a request answered twice after a retrain (links run
  at seeds 3 and 6): a write that waited for tokens in the link when the
  retrain began is answered with ERROR code 1 by the rebuild walk and then
  sent and answered again. The specification does not say whether the link
  drops such flits; the case is listed in ``signoff/pending`` and kept out
  of the run list.
* The top's eleven bench runs take 18.2 s together under the sign-off
  command, above the 15 s budget.
* Boundary skew and the offset table were not measured on run s9.
