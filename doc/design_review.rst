.. ==========================================================================
.. design_review.rst -- review findings against the plan
.. ==========================================================================

==============================
Meersburg-RRU design review
==============================

1 Findings
==========

The plan was read against the requirements before design work, and each
finding below was shown by a concrete failing case. The table gives the
case, its severity, the fix taken into the specification and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Transmit FIFO of depth 4 runs full. A freed slot returns after 4.6 to 6.8 ns, so the link carries about 1.79 flits per PHY cycle and a full replay takes about 287 cycles.
     - high
     - ``CROSSING_DEPTH`` of 6, cyclic Gray pointers over twice the depth, flags from the second stage, crossings bounded at 0.5 ns.
     - Workload run (``link_flits_per_cycle``) and full-buffer replay (``replay_span_cycles``) with the clock phases swept.
   * - DR-2
     - Retry registered with the tx FIFO full and a 9-flit packet in flight. The first replayed flit enters at edge 8 or 9.
     - high
     - At E0 new words stop and normal words not yet in the FIFO are dropped. The marker enters at E5 and the first replayed word at E6.
     - Replay run with the tx FIFO full and a 9-flit packet in flight (``replay_latency_cycles``).
   * - DR-3
     - An idle link owes a retry request, tokens or a pointer, and nothing carries them.
     - high
     - Flow packets go out whenever returns are owed and no top flit leaves the first stage.
     - Idle-link runs: a read burst beyond the far end's grant, and a CRC error on a burst's last response.
   * - DR-4
     - A reused tag is retired by its earlier response.
     - high
     - The ingress holds a request whose pending-retire bit is set. The bit is set as the response header enters the egress.
     - Tag reuse run and the tag pipeline model.
   * - DR-5
     - A read one cycle behind a posted write to the same block on another port misses the window.
     - high
     - The window compare covers the posted writes in its own compare stages.
     - Ordering runs one and two cycles apart and the link retry model.
   * - DR-6
     - A core reset alone lets a replay send rows from before the reset with a good CRC.
     - high
     - The end of a core reset starts a retrain. An out-of-range returned pointer starts a retrain.
     - Core reset run and out-of-range pointer run.
   * - DR-7
     - A retrain in mid-packet forwards a headless fragment.
     - medium
     - The ingress takes in and drops the rest of the packet before it holds the port.
     - Retrain during the second beat of a 9-flit write.
   * - DR-8
     - An M7-only top grid drops 2.4% over the retry buffers against a 2.0% share.
     - high
     - M8 and M9 mesh over the die, fed at bumps on M9 at a 50 um pitch. The limit is shared as 0.5% in the partition and 2.5% at the top.
     - Sign-off ``ir`` at both levels with the bumps as power sources.
   * - DR-9
     - 100 ps of boundary skew costs about 97 ps of hold delay on each of 2,240 paths, several times the top's budget.
     - medium
     - One trunk branch per slice for the boundary registers and the partition's clock pin. SRAM clocks are taken early by listed offsets.
     - Boundary skew script, hold-buffer area script and flat hold timing at FF.
   * - DR-10
     - The top needs about 24,000 cells, not 17,000.
     - medium
     - The top is planned at about 24,000 cells. The FIFO depth follows DR-1.
     - First synthesis cell counts of both levels.

2 Second reading
================

A second reading of the plan found the cases below. Each held for the plan
and is answered in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Owed tokens wait behind a request that lacks tokens, so both ends wait forever.
     - high
     - A flow packet goes out whenever returns are owed and no top flit leaves. Flow packets need neither tokens nor buffer room.
     - Run with the far end out of request tokens while it is owed response tokens, and the link retry model.
   * - SR-2
     - The retrain after a core reset reissues from random tag SRAM rows.
     - high
     - After a core reset every tag bank is cleared before the walk.
     - Core reset run. Gate simulation starts the SRAMs at random.
   * - SR-3
     - Tokens carried by a lost or dropped packet are never returned.
     - high
     - ``rtc`` is a running total, and each good packet carries the newest total.
     - Error runs that count the far end's tokens, and the link retry model.
   * - SR-4
     - A retrain loses a posted write, and its window entry never retires.
     - high
     - The window removes the link's unacknowledged entries and reports each with ERROR code 2.
     - Retrain with a posted write in flight.
   * - SR-5
     - A response delayed past a retrain reaches a reissued or reused tag.
     - high
     - In the TRAIN handshake the far end discards its pending requests and responses before it confirms. Reissue waits for ``link_up``.
     - Retrain with a delayed response, and the tag pipeline model.
   * - SR-6
     - A replay after a local CRC error resends packets that the far end accepted, which it takes as a sequence error.
     - high
     - The replay starts with a marker. Receivers drop packets whose ``frp`` is not after the last accepted one.
     - Local CRC error run and the link retry model.
