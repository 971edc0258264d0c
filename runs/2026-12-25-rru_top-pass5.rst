.. ==========================================================================
.. 2026-12-25-rru_top-pass5.rst -- rru_top fifth pass: retrain fault, s10 ECO, s11
.. ==========================================================================

====================
rru_top fifth pass
====================

This pass finds and fixes the retrain fault that the top bench and the
gate simulation of runs s9 and s10 met, runs the project's remaining own
checks on run s10, runs the ECO round on run s10 alone (variant s10f) and
lays out the top again from the fixed RTL (run s11). The partition's views
are those of run s5g throughout.

1 The retrain fault
===================

The top bench failed the retrain run at ``+seed=11`` and the links run
with a full retry buffer, and the final netlists of runs s9 and s10 failed
the retrain run at ``+seed=3``, all with a request sent twice after a
retrain:

.. code-block:: text

   link 5: request cmd 0x0c tag 0x503 sent that the port did not issue
   (already sent since the retrain)

Simulation of the RTL at ``+seed=11`` traced it to the ingress, not to the
link. The query of a header is made from registered states, and a query
that is not the follower of the previous cycle's query was allowed while
the query of two cycles back was still without its result. When that
older header failed the window check, the younger one could pass alone:

=============  ==========================================================
Time (ns)      Port 5
=============  ==========================================================
1550.6         query for tag 0x5e5 (position P)
1551.6         the window fails it
1552.6         query for tag 0x503, behind it, not a follower
1553.6         the window passes 0x503
1554.6         tag state of 0x503 written (outstanding, reissue)
1715.6         link 5 enters retrain; H holds the open 0x5e5, so nothing
               is dropped and 0x503 waits behind it
1746.6         the first walk marks tag 0x503 for reissue
2256.6         the port opens; 0x503 is sent as a waiting request
2270.6         the second walk reissues 0x503; the link stamps it again
=============  ==========================================================

The link drops what it holds at a retrain as the specification requires:
``link_clear`` clears the waiting register and the word taken in the first
retrain cycle. The pending row's earlier reading, a header left in the
link's input register, was wrong.

Fix (``rtl/rru_ingress.sv``): a query that is not a follower now waits
until the query of two cycles back has passed. A failed header is asked
again in the next cycle, as before, so no cycle is lost and line rate
stays at 1.988 flits a cycle. The specification states the rule in
sections 3.5 and 4.6. The tag pipeline's Murphi model does not model the
ingress query order and was not changed.

===========================================  ==============  ==============
Runs of the top bench                        Before          After
===========================================  ==============  ==============
retrain ``+seed=11``                         fail            pass
links ``+full_buffer``                       fail            pass
retrain, retrain with random reset, links,   88 of 100       100 of 100
links ``+full_buffer``; seeds 1 to 25
order, replay, workload, resets and ring     not run         70 of 70
runs, seeds 1 to 10, random reset
``signoff --only lock,design,bench,coverage``  31 of 31      32 of 32
===========================================  ==============  ==============

The links run with a full retry buffer is now in the top's run list (12
runs). Gate simulation of a netlist with the fix belongs to the full
sign-off run of a layout made from it.

``signoff run signoff/rru_top.toml --only mutants`` on the fixed RTL
passed (draw all 26 of 30, 86.7%; control 18 of 20, 90%). Its survivors
were then read against the specification, and the top bench gained two
checks: in the workload no request beat may wait more than 32 cycles (the
design waits 2 at most; mutant 4, which inverts the tag pipeline's
alternation of retire reads and request writes, waited 108), and at the
end of the order run 16 two-flit posted writes back to back on each port
must leave the link within 28 core cycles (the design takes 19 to 20; an
ingress without follower queries took 44 to 46). With them the twelve
runs take 16.05 s and the mutants check catches 27 of 30 (90%) and 18 of
20 (90%). The five survivors left cannot be seen at the ports under the
specification:

==========  =============================================================
Survivor    Why the ports cannot show it
==========  =============================================================
10          ``access_done`` kept through a core reset differs only in the
            reset's first cycle, while the ring node's core side ignores
            it and the access is repeated afterwards
13          link 7's receive FIFO never holds more than four of six words,
            so an inverted bit of the read pointer's synchronizer only
            moves a full flag that is never reached
14          ``link_up`` and ``link_retrain`` are opposites except in a core
            reset, when the top's slices are in reset or clearing
100         the egress's abandon of a cut response packet never acts,
            because a checked response packet leaves whole through a
            retrain (specification section 3.5)
101         the follower query that this mutant drops would fail anyway
            under the rule of section 4.6; bursts time the same
==========  =============================================================

A check that a port forwards single-flit reads in two-header beats at two
cycles a beat failed against the RTL (89 to 91 cycles for 32 reads
against 48). The RTL forwards one non-posted header about every three
cycles, the rate of the tag bank, which the plan gives as line rate for
128-byte reads and writes; the specification now states that rate
(section 4.1), and the check was left out.

2 The remaining own checks on run s10
=====================================

Run s10's final data (RTL of a87b627) with the partition's run s5g:

=========================================  ==================================
Check                                      Result
=========================================  ==================================
``make scan-shift-rru_top``                pass: 34 chains (the top's two and
                                           four in each partition copy) shift
                                           at gate level; 20 asynchronous-set
                                           flops of the reset synchronizers
                                           are on no chain
``make reset-sim-rru_top`` (synthesized    pass: 25 control outputs known
netlists)                                  within 7.33 ns of reset
``make flat-timing FLAT_MODES=shift``      hold -0.014 ns at SS (3 endpoints),
                                           -0.011 ns at TT (6), -0.012 ns at
                                           FF (26); setup met; 72,050 gated
                                           registers without a clock arrival
                                           (run s7: hold -0.138 ns)
=========================================  ==================================

In shift mode the clock gates' enables are held at 1 through scan enable,
and OpenSTA gives the registers behind them no clock arrival, so the
script does not time them; the script reports that as a miss rather than
a pass.

3 Run s11: the top from the fixed RTL
=====================================

Run s11 synthesizes the RTL of commit bf6d163 (a snapshot of ``rtl/`` and
``designs/`` through ``FLOW_SOURCE_ROOT``) and runs the flow of this pass
with four threads up to the tree. Synthesis counts 70,155 cells and
18,433 flops (63,192 without buffers, hold cells and ties), against
70,177 for run s9.

Placed timing (``make timing-rru_top``, SS, ideal clocks, placement
estimate) is core_clk WNS -0.106 ns, TNS -0.275 ns on 24 endpoints,
against -0.024 ns for run s9, whose RTL had the same query path. The
worst path is the ingress query of slice 0 into the window's compare
stage:

.. code-block:: text

   g_slice[0].u_ingress/q_keep[0]/QN   98.9   (clock to output)
   header choice and subject mux      386.8   (ingress, at the edge)
   three BUFx10 to the window         603.9   (about 350 um)
   compare and OR over 41 folds      1038.7   u_window/stage_hit[0]/D
   required                           932.5   slack -106.1 ps

The query and its result form a two-cycle loop across the die: the query
leaves an ingress register and is compared in the window in one cycle,
and the result returns to the ingress register ``result_q`` in the next.
On run s11's placement the two legs read -106.1 ps (into
``u_window/stage_hit``) and +66.1 ps (from ``u_window/stage_fold`` into
``result_q``); on run s10's sign-off they read -281 and -149 ps, after the
tree put the ingress's gated registers about 110 ps after the window's
and hold repair put a 116 ps delay cell on the query's fan-out. No clock
skew can pay for both legs at once. The loop needs a third cycle: the
window registers the queries at its input and answers three cycles after
the query, and the ingress tracks three queries in flight, with the
window's compare covering its one more stage (section 5).

Run s11 went on with the RTL of bf6d163: the tree (36 minutes) left setup
at -211.1 ps and hold at -33.5 ps with 6,179 hold buffers, global routing
took 6 minutes with no overflow, and detailed routing 2 h 08 min at ten
threads (peak 20.5 GB) with 0 violations. ``signoff run ... -D
variant=s11 -D link_variant=s5g --only gatesim,size,equiv,slack,electrical``:

==========  ==================================================================
Check       Run s11
==========  ==================================================================
gatesim     every bench run passes on the synthesized and the final netlist;
            the check failed only because the pending row of the retrain miss
            was no longer needed, and the row is gone
equiv       pass, final against synthesized netlist (scan_en at 0)
size        open: 63,192 cells against 51,000
slack       setup -0.223 ns at SS on the query loop (``g_slice[0].u_ingress/
            h_keep[0]`` to ``u_window/stage_hit[0]``, 533 endpoints); output
            setup -0.057 ns; hold -0.020 ns at SS, -0.044 ns at FF (tag bank
            address pins during the clear walk)
electrical  slew over 0.32 ns on 52 pins at SS, up to 0.479 ns; the
            port_buffers tool row
==========  ==================================================================

The project's own checks on its final database: ``make check-cells-rru_top``
finds 6.38% of cell area in hold buffers and 13.36% SLVT cells (0 misses);
``make check-clock-rru_top`` finds 19 misses, with the top's registers at
774.2 ps at SS, the partition pins at 386.0 to 400.1 ps, 144.0 ps of skew
across levels at SS (102.8 ps at FF) and boundary skew of 20.8 to 60.2 ps
at FF. The README's picture is now run s11's GDS.

4 ECO round on run s10 alone (variant s10f)
===========================================

The round of the fourth pass ran again on run s10, this time with nothing
else heavy on the machine, ten threads, and a router restart that takes
the wires off the instances of every pin named in a stop, not just the
first. A first try (read with ``estimate_parasitics -placement`` ahead of
the extraction, so that the resizer would estimate the nets it changes)
ended at once with ``[ERROR EST-0104] inconsistent parasitics state`` and
was dropped; the setup repair therefore still estimates its new nets
without wires (``EST-0027``), as in the fourth pass.

The changes repeated those of run s10e exactly: 25 slew changes, 22 clock
gates missing setup, 2,867 hold buffers (hold WNS at the margin from
-130.9 to -7.0 ps), setup repair from -278 to -122 ps by its own
estimate, and 14,585 nets to route again. Detailed routing then stopped
three times, each at the end of its first iteration, about 20 minutes
apart, on a scan-enable pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[3\].u_tag_pipe/bitmap\[178\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_slice\[4\].u_egress/buffer_data_n\[188\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin g_slice\[4\].u_tag_pipe/queue_state\[13\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin g_slice\[2\].u_egress/in_data\[101\]$_DFF_P_/SE does not have access point

Each restart found a new pin, and the open violations of the first
iteration grew from 2,097 at 10% to 41,872 at 80%, so the round was
stopped in its third attempt to free the machine for run s11's routing.
The incremental reroute of a routed top does not converge in useful time.
The next round takes every signal wire off after its changes and routes
the whole top again (about two hours at ten threads, as for run s10),
which the router has always finished without violations.

5 Run s12: the window query in three cycles
===========================================

Section 3 found the query loop two cycles long and over its budget on
both legs. The window now registers the eight queries at its input,
compares them against its entries in the next cycle and answers three
cycles after the query (specification section 4.4 gives the cycle table).
With only that and the tracking of three queries in each ingress, the
workload measured 1.801 flits a cycle: a beat with a read and a write
header reached H before both results were back. A fourth beat register
(1.855) and a held tag state write in each ingress, for the write that
finds the tag pipeline's two-entry queue full with three queries in
flight, brought it back to 1.988.

====================================================  ================
Check on the RTL of commit 858963a                    Result
====================================================  ================
``signoff --only lock,design,bench,coverage``         pass, 32 of 32
link_flits_per_cycle, replay latency, replay span     1.988, 6, 256
retrain, random-reset retrain, links, links with a    300 of 300 pass
full buffer and order, seeds 1 to 60
the same runs against three faults put in by hand     each caught
(write register left out of the second compare,
non-follower queried early, held write dropped)
``signoff --only mutants``                            27 of 30 (90%),
                                                      control 19 of 20
====================================================  ================

With the top's mutants passing on this RTL, CI now runs them too.

Run s12 synthesizes that RTL (73,790 cells, 66,570 without buffers, hold
cells and ties, 21,201 flops against 18,433) and places it with the flow
of run s11 (four threads). Placed timing at SS with ideal clocks:

==================================  ============  ============
Figure                              Run s11       Run s12
==================================  ============  ============
core_clk WNS                        -0.106 ns     -0.014 ns
core_clk TNS                        -0.275 ns     -0.072 ns
failing endpoints                   24            13
hold WNS at FF (before the tree)    -0.068 ns     -0.068 ns
cell area                           12,655 um2    13,545 um2
==================================  ============  ============

The worst path is now inside the window, from its retire scan register
into its entry count (``u_window/scan[0]`` to ``u_window/count[4]``,
-14.3 ps). The query no longer appears among the worst paths. The change
adds about 2,770 flops to a top that is already above its sign-off size
bound (``signoff/pending``).

The tree step of run s12 (four threads, 35 minutes) held its clock cells
through repair and left setup at -96.7 ps and hold at -50.6 ps with 2,420
hold buffers (run s11: -211.1 ps, -33.5 ps and 6,179; run s10 from run
s9's placement: -174.2 ps, -26.0 ps and 1,426). The hold miss is on the
write data of header bank 0, whose clock arrives after the register mean,
on paths that also miss setup at the bank. Global routing took 10 minutes
with no overflow. Detailed routing of run s12 is left to the next pass.
