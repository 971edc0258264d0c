.. ==========================================================================
.. 2026-12-24-rru_link-route.rst -- rru_link routing, GDS and views
.. ==========================================================================

==========================================
rru_link routing, first pass
==========================================

1 Global route
==============

Global routing of the clock tree database (run 3 in the clock tree run
record) was judged on its own before detailed routing::

    make -f flow/flow.mk grt-rru_link FLOW_SOURCE_ROOT=build/flow_rru_link/snapshot

It has no overflow on any layer. The router wrote no congestion report,
so no gcell is over capacity. M6 carries 1.3 % of its derated resource,
all of it outside the three bands, which the floorplan blocks.

=======  ==========  ==========  =========  ==========
Layer    Resource    Demand      Usage      Overflow
=======  ==========  ==========  =========  ==========
M2       274,116     108,591     39.6 %     0
M3       382,635     209,606     54.8 %     0
M4       300,874     51,816      17.2 %     0
M5       298,805     74,715      25.0 %     0
M6       156,752     2,084       1.3 %      0
=======  ==========  ==========  =========  ==========

Repair on global route parasitics took setup from -35 ps (115 endpoints on
``u_retry_ctrl/tokens``) to +1 ps with 28 resized cells and 4 buffers, and
added 255 hold buffers on scan shift paths.

2 Detailed route and GDS
========================

Detailed routing converged in eight iterations and 49 minutes on 8
threads. The violation count per iteration was 12,583, 1,910, 1,348, 85,
7, 7, 3 and 0. The routed wire length is 259,035 um. Fill, the final
report and the GDS merge followed (``make -f flow/flow.mk
final-rru_link``). The retry bank has no layout and stays a black box in
the GDS (``GDS_ALLOW_EMPTY``).

3 Results
=========

The final report reads its SPEF once for both corners, so its hold figure
is an estimate until sign-off.

========================  ==========  ==========  ==========
Figure                    Tree        Global      Final
========================  ==========  ==========  ==========
Setup WNS (ns)            +0.000      +0.001      +0.015
Setup TNS (ns)            0           0           0
Hold WNS (ns)             +0.010      +0.010      -0.003
Overflow                  --          0           --
Router violations         --          --          0
Standard cell area (um2)  6,316       6,398       6,398
Utilization               --          64.9 %      64.9 %
========================  ==========  ==========  ==========

The utilization counts standard cells and the two banks over the core.

4 Views
=======

The LEF abstract and the Liberty views at slow, fast and typical were
written from ``6_final.odb``, each in a session with one corner and the
view SDC, which has no driving cell::

    make -f flow/flow.mk abstract-rru_link LINK_ABSTRACT_SOURCE=6_final

Each view reads the final report's SPEF. The M6 obstruction of the LEF is
cut around the three bands.

5 Not checked
=============

The floorplan check did not complete on the routed database. It passed
its routing layer items and was stopped after a minute in its utilization
section. A run on a clock tree database with a test wire in an M6 band did
not end within 30 minutes either, so the M6 band item is not yet shown to
fail on a bad routed input. The first full
sign-off run was started after the views and is recorded separately.
