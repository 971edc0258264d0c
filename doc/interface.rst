.. ==========================================================================
.. interface.rst -- ports, registers and ordering rules
.. ==========================================================================

===================================
Meersburg-RRU interface
===================================

1 Top level ports
=================

The ports of ``rru_top`` are listed below. N runs from 0 to 7. Directions
are seen from the design. All ports of a group are timed against the
group's clock.

===========================  =====  =====  ==========  ===============================================
Port                         Dir    Width  Clock       Function
===========================  =====  =====  ==========  ===============================================
``core_clk``                 in     1      --          core clock, 1.0 GHz
``core_rst_n``               in     1      async       core reset, active low
``up<N>_req_valid``          in     1      core_clk    request beat valid
``up<N>_req_ready``          out    1      core_clk    request beat accepted when both are high
``up<N>_req_data``           in     256    core_clk    two request flits, flit 0 in bits 127:0
``up<N>_rsp_valid``          out    1      core_clk    response beat valid
``up<N>_rsp_ready``          in     1      core_clk    held high by the fabric while out of reset
``up<N>_rsp_data``           out    256    core_clk    two response flits
``phy<N>_rx_clk``            in     1      --          recovered receive clock, 781.25 MHz
``phy<N>_rx_rst_n``          in     1      async       receive reset, active low
``phy<N>_rx_valid``          in     1      rx_clk      receive word valid
``phy<N>_rx_data``           in     256    rx_clk      receive word
``phy<N>_tx_clk``            in     1      --          transmit clock, 781.25 MHz
``phy<N>_tx_rst_n``          in     1      async       transmit reset, active low
``phy<N>_tx_valid``          out    1      tx_clk      transmit word valid
``phy<N>_tx_data``           out    256    tx_clk      transmit word
``ring_clk``                 in     1      --          register ring clock, 100 MHz
``ring_rst_n``               in     1      async       ring reset, active low
``ring_in``                  in     16     ring_clk    ring words in, west edge
``ring_out``                 out    16     ring_clk    ring words out, east edge
``scan_en``                  in     1      --          scan shift enable
``test_mode``                in     1      --          test mode, 0 in functional use
``scan_in``                  in     34     --          scan chain inputs
``scan_out``                 out    34     --          scan chain outputs
===========================  =====  =====  ==========  ===============================================

Scan chains 0 and 1 are the top's core_clk and ring_clk chains. Chains
``2 + 4N`` to ``5 + 4N`` are those of link N in the order of section 2.

2 Link partition ports
======================

The ports of ``rru_link`` are listed below. Outputs toward the top are
driven by registers, and inputs from the top are registered at once.

===========================  =====  =====  ==========  ===============================================
Port                         Dir    Width  Clock       Function
===========================  =====  =====  ==========  ===============================================
``core_clk``                 in     1      --          core clock
``core_rst_n``               in     1      async       core reset
``rx_clk``                   in     1      --          receive clock
``rx_rst_n``                 in     1      async       receive reset
``rx_valid``                 in     1      rx_clk      receive word valid
``rx_data``                  in     256    rx_clk      receive word
``tx_clk``                   in     1      --          transmit clock
``tx_rst_n``                 in     1      async       transmit reset
``tx_valid``                 out    1      tx_clk      transmit word valid
``tx_data``                  out    256    tx_clk      transmit word
``req_valid``                in     2      core_clk    flit valids, ``2'b01``, ``2'b10`` or ``2'b11``
``req_data``                 in     256    core_clk    request flits without tail fields
``req_ready``                out    1      core_clk    word accepted when high and valid
``rsp_valid``                out    2      core_clk    flit valids of ``rsp_data``
``rsp_data``                 out    256    core_clk    received good flits
``rsp_stop``                 in     1      core_clk    stop returning tokens (egress overflow)
``link_up``                  out    1      core_clk    link trained and up
``link_retrain``             out    1      core_clk    retrain in progress
``link_wr_ptr``              out    10     core_clk    transmit write pointer ``wr``
``link_ack_ptr``             out    10     core_clk    acknowledged pointer ``ack``
``ring_clk``                 in     1      --          ring clock
``ring_rst_n``               in     1      async       ring reset
``ring_in``                  in     16     ring_clk    ring words in, west edge
``ring_out``                 out    16     ring_clk    ring words out, east edge
``scan_en``                  in     1      --          scan shift enable
``test_mode``                in     1      --          test mode
``scan_in``                  in     4      --          chains: core_clk, rx_clk, tx_clk, ring_clk
``scan_out``                 out    4      --          chains: core_clk, rx_clk, tx_clk, ring_clk
===========================  =====  =====  ==========  ===============================================

The egress drives ``rsp_stop`` to stop the link's token return after an
overflow (specification, section 4.5).

``req_valid`` of ``rru_link`` and ``up<N>_req_valid`` may be low between
the words or beats of one packet. ``rsp_data`` and ``up<N>_rsp_data`` carry
each flit as received, the tail of the accepted transmission included (its
``rrp``, ``frp``, ``seq``, ``rtc`` and CRC).

3 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two ports, same block, entering the window's first compare stage in the same cycle
     - Order free. Neither waits for the other, unless one is a posted write already in a compare stage (next row).
   * - Posted write, then any request to its block on another port entering the window later
     - The later request waits until the write's entry retires, also while the write is still in a compare stage. From open, idle ports this holds for a request accepted one or more cycles after the write.
   * - Posted write still waiting at its own ingress, then a request to its block on another port
     - Order free, because the waiting write holds no request of another port.
   * - Any two requests on one port
     - Kept in the order accepted. After a retrain a reissued read goes after the requests that waited through the retrain. It is reissued only if no write of its port was forwarded after it, and is otherwise answered with ERROR code 1.
   * - Non-posted requests to one block on two ports
     - Order free.
   * - Response and a new request on one tag
     - The request waits at its ingress until the response's retire has written the tag state back and cleared the pending-retire bit, and its port takes no later request meanwhile. A response retires 5 or 6 cycles after it enters the egress, plus up to 4 cycles for each lower tag of its link that retires first (specification, section 4.3).
   * - Response and a reissue on one tag
     - Cannot meet, because the far end confirms at the retrain that it has discarded every response that it had not sent.
   * - Posted writes of several ports passing the window check in the same cycle
     - One entry a cycle, in rotating port order from the port after the last one allocated. A write that gets no entry keeps its place and is asked again.
   * - Two headers in one beat
     - Taken in flit order over two cycles.
   * - Request write and retire read on one tag bank
     - Alternate. A write-back always goes first.
   * - Ring access while core logic is in reset
     - Completes after the core reset ends, on reset values.
   * - Ring access while the ring is in reset
     - Lost. The master sends the frame again.
   * - Retry request during a replay
     - The replay restarts from the new returned pointer.
   * - Retrain during a replay
     - The replay stops, and the retrain clears all link state.
   * - Posted write and a retrain of its link
     - ERROR code 2 with its tag once ``link_up`` rises again, unless the link's ``ack`` had passed the write before the retrain. The write may or may not have been performed.
   * - Request flits that a link has taken but not yet written into its tx FIFO when the link starts a retrain
     - Dropped and never sent. From the link's first TRAIN of the retrain to its first TRAIN with flag 22 only TRAIN words leave ``phy<N>_tx_data``. The request counts as forwarded and the rebuild walk reissues or fails it.
   * - Request waiting at the ingress when its link starts a retrain
     - Goes when the rebuild's first walk ends, ahead of the reissues, and is answered once.
   * - Header taken in flit 1 of the beat that ends the packet open when its link starts a retrain
     - Waits until the port opens, after the reissues.
