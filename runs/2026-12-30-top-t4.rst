.. ==========================================================================
.. 2026-12-30-top-t4.rst -- top run t4 on partition run q3's views
.. ==========================================================================

=========================================
Top run t4 on partition run q3's views
=========================================

Run t4 takes the top from synthesis on the RTL of e92584c, which holds
the mends of both fault rounds, with the views of partition run q3
(``SIGNOFF PASS``). It ran at twelve threads in a clone of the repository
whose ``build/flow_rru_link`` names run q3's build folder, as the recipe
of ``layout-rru_top`` without its partition prerequisite. The top's
synthesized netlist equals run t2's but for source paths in attributes.

1 Detailed placement on the narrower partition
==============================================

Run q3's partition is 86.40 um wide, against 86.67 um for runs q1 and q2.
The floorplan places the partitions on a 0.432 um grid, so the strip
between link 7 and the core's east edge widened from about 2.2 um to
2.484 um. Past the 2 um macro halo, 0.484 um of row was left there. Global
placement pulled the 16 ring_out port buffers into it, next to their
pins, and detailed placement failed on all of them:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 16 instances:
   [INFO DPL-0035]  output6635
   [ERROR DPL-0036] Detailed placement failed.

A hard placement blockage over the strip gave the same failure, since
global placement still put the buffers there and the nearest legal rows
lie about 93 um north. Commit 6b06e5f instead ends the 640 rows beside
the partitions at link 7's east edge, so that the strip holds no site.
Placement then passed.

2 Figures
=========

The table gives the flow's own figures against run t2 (RTL of da325ac,
run q2's views, eight threads).

=============  ==================  ============================================
Stage          Run t2              Run t4
=============  ==================  ============================================
placement      -31.7 ps            -9.7 ps on 9 endpoints (slice 3's header bank)
tree, setup    -44.5 ps            -45.7 ps; register spread trimmed from 137.2 to 67.1 ps
tree, hold     -39.9 ps            -25.2 ps
=============  ==================  ============================================

The run was stopped at the start of global routing, because the session's
landing time had come. Its placed and tree databases are kept in the build
cache. Global routes, detailed routing, the ECO rounds and the top's
sign-off are still to run on them.

3 Repeat on a rebuilt build folder
==================================

The build folder was lost with its machine, so run q3 and run t4 were
made again from an empty folder on commit f66e246, whose RTL and flow
equal theirs. The partition (``make -f flow/flow.mk final-rru_link
FLOW_THREADS=8``, the sign-off extraction, the ECO round at ten threads
and the views) took 3 h 34 min on this machine, against about 140
minutes for run q3, with 85 minutes of detailed routing. Its figures
match run q3's line for line:

.. code-block:: text

   worst slack max -53.68                       (flow's final report)
   eco: threshold round 1: 136 paths under 15.0 ps (worst -53.7), 168 cells one flavour faster, worst now 2.8 ps, FF hold 2.7 ps
   eco: threshold round 2: 31 paths under 15.0 ps (worst 2.8), 37 cells one flavour faster, worst now 16.4 ps, FF hold 2.7 ps
   eco: u_tx_pipe/net2951 half, 62 loads on eco_split_1 at 53.6071935483871 82.8682258064516
   eco: 205 threshold swaps
   worst slack max 17.07                        (ECO round's final report)

The partition's sign-off was not run again on the rebuilt databases. The
top (twelve threads, run q3's rebuilt views) again reached its clock tree,
where ``hold_split`` moved 59 loads and removed 53 buffers, as in run t4.
Global and detailed routing, the ECO rounds and the top's sign-off were
not reached before the landing time.
