.. ==========================================================================
.. 2026-12-30-link-q3.rst -- returns of a flag-21 TRAIN, partition run q3
.. ==========================================================================

================================================
Returns of a flag-21 TRAIN and partition run q3
================================================

A posted write that the cube never accepted could leave the ordering
window at a retrain with no ERROR response. The partition took the
``rrp`` of a far-end TRAIN with flag 21 as a returned pointer, and the
window froze that pointer as the link's last ``ack``. The mend is in the
partition, so the partition was laid out and signed off again (run q3)
before the top reads its views.

1 Fault and mend
================

A far end that enters a retrain clears its link state and sends TRAIN
with flag 21, ``rrp`` 0 and ``rtc`` 128. The receive checker gave that
TRAIN's returns like those of any good flow packet (``ret_valid``). When
``wr`` had wrapped past 1024 while ``ack`` stood near 995, pointer 0 lay
in range, so the retry control took it as ``ack`` in the same cycle in
which the TRAIN started the retrain. ``link_ack_ptr`` showed 0 in the
first cycle of ``link_retrain``, the window held 0 as the link's last
``ack``, and a write in slot 995 counted as passed and was removed
without a response.

Commit ab163e2 leaves the returns of a TRAIN with flag 21 out of
``ret_valid`` and ``ret_pair`` (``give0`` and ``give1`` in
``rru_rx_check``). Its flags still act, and the retrain state still takes
the final TRAIN's ``rtc`` as the first tokens. The specification states
the rule in sections 3.1, 3.3 (rule 3) and 4.4.

2 Bench runs
============

Two bench changes were written from the specification, apart from the
RTL. Each fails on the RTL of 49373c0 and passes on ab163e2.

============  ==========================================  =============================================
Bench         Run                                         Before the mend (49373c0)
============  ==========================================  =============================================
partition     ``+test=retrain`` (last step; alone as      ``BENCH FAIL at 51873501: link_ack_ptr 0 in
              ``+test=held_ack``): ``link_ack_ptr`` must  the first cycle of link_retrain, the far end
              stay on the far end's last pointer (995)    last returned 995``
              up to the first cycle of ``link_retrain``
top           ``+test=retrain`` and its seed-3 copy (last ``BENCH FAIL 12713.60 ns: port 6: posted write
              step; alone as ``+test=wrap_retrain``): W   tag 0x6fe in slots 995 and 996, refused by the
              in slots 995 and 996 refused by the cube,   cube before a retrain whose TRAIN carried rrp
              retrain with rrp 0; then random traffic     0, has no ERROR code 2 2000 cycles after
              with retrains at the pointer wrap           link-up``
============  ==========================================  =============================================

Both bench lists already hold the sign-off command's limit of 12 runs, so
each case runs at the end of the retrain run. The top's directed part
was also run with W moved to slot 900, where ``wr`` cannot wrap before the
TRAIN, and passed on the unmended RTL, so it hits the wrap case. Its
random part failed there too (35 to 40 writes), and the failure was not
traced further. After the mend both benches pass (partition 18 of 18
items, top 32 of 32), with ``wrap_retrain`` alone passing on seeds 1 to 7.

Not covered: the TRAIN's ``rtc`` raised the token count for one cycle on
the unmended RTL, which the ports cannot show. A TRAIN in flit 1 behind a
PRET was tried once at the partition's ports (fails before, passes after)
and is not kept, because the specification's far end never sends one.

3 Partition run q3
==================

Run q3 is ``make layout-rru_link FLOW_THREADS=8 JOBS=8`` on commit
ab163e2 from an empty build folder. It reached the views in about 140
minutes beside the bench work (detailed routing 36 minutes). The flow's
final report read -53.7 ps, against -5.5 ps on runs q1 and q2. The ECO
round's threshold swaps took it to +16.4 ps on its own estimate:

.. code-block:: text

   eco: threshold round 1: 136 paths under 15.0 ps (worst -53.7), 168 cells one flavour faster, worst now 2.8 ps, FF hold 2.7 ps
   eco: threshold round 2: 31 paths under 15.0 ps (worst 2.8), 37 cells one flavour faster, worst now 16.4 ps, FF hold 2.7 ps
   eco: 205 threshold swaps

Sign-off on that round (``signoff run signoff/rru_link.toml -j 10 -D
variant=eco --record``) ended ``SIGNOFF FAIL`` on slew alone:

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst u_tx_pipe/_14357_/B1 0.3283 ns (at most 0.32)

Twenty-six of the pins are loads of ``u_tx_pipe/net2951``, a 124-load
select net of the transmit data mux in a box of 16 x 23 um. The ECO round
had sized its driver one step (BUFx10 to BUFx12), which left 108.7 ps at
the driver and 0.328 ns at the far loads, so the wire sets the slew. The
27th is the output port ``ring_out[7]``, driven by an HB1xp67 hold cell at
0.324 ns, which the round's plan never read because it looked only at
input pins.

Commit 092465f changes the ECO round's slew plan. It reads driver pins
too, splits a slow net of more than 64 loads (``RRU_ECO_SPLIT_FANOUT`` in
the partition's configuration, off at the top) into two halves along the
longer side of its loads' box, each on a BUFx12f at its centre, and puts a
BUFx4f behind a slow driver that has no stronger size. The ECO round was
then run again from the same routed database and extraction
(``make -f flow/flow.mk eco-rru_link ECO_FROM=base FLOW_VARIANT=eco``,
ten threads). On the base round's extraction it split ``net2951`` in
halves (62 loads each). ``ring_out[7]`` was under the plan's 0.30 ns
there and was left. The round routed every net again and ended at 0
violations.

Sign-off on the new round ended ``SIGNOFF PASS`` (28 checks) and its
figures are in ``runs/signoff.csv``:

======================  ==================  ==================
Figure                  Run q1              Run q3
======================  ==================  ==================
setup slack at SS       +0.016 ns           +0.017 ns
hold slack at FF        +0.004 ns           +0.002 ns
slew                    met                 met (0.328 ns on the first round)
power                   36.98 mW            36.86 mW
die                     15,023 um2          14,930 um2
synthesized cells       31,007              30,908
======================  ==================  ==================

The project's own checks on run q3 pass: floorplan (0 misses, 54.2% at
the floorplan), hold buffers 3.74% of cell area (2,379), SLVT 17.73% of
cells, core_clk insertion 259.0 ps and skew 66.0 ps at SS (38.1 ps at
FF), retry bank clocks 53.7 and 58.8 ps early at SS, scan shift through
the four chains and the four-state reset simulation. The partition's
offset table (``make clock-offsets-rru_link``) was not written again.

4 Continuous integration
========================

CI (``.ci/run`` on a clean clone of e92584c with an empty home folder)
passed in about 21 minutes, beside the partition's second ECO round at ten
threads. The benches pass (partition 18 of 18 items, 2.1 s of simulation;
top 32 of 32, 25.1 s). Coverage reads 98.9% of lines and 98.4% of branches
in the partition and 99.6% and 98.8% at the top. Mutants read 93.3%
(control 95%) and 90% (control 85%), with the survivors of the earlier
record (runs/2026-12-29-tests-t1.rst). The partition's survivor p107 there
is numbered 108 now, because ``rru_rx_check`` has grown by four signals.
