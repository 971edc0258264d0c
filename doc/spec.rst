.. ==========================================================================
.. spec.rst -- Meersburg-RRU specification
.. ==========================================================================

=================================
Meersburg-RRU specification
=================================

1 Design
========

Meersburg-RRU is the link retry and ordering recovery unit of a memory-cube
host controller. It joins eight 16-lane, 12.5 Gb/s cube links to eight
upstream port pairs of the processor fabric. The core clock is 1.0 GHz in
ASAP7. The design has two levels. The link partition ``rru_link`` is
hardened once and placed eight times as ``u_link0`` to ``u_link7``. The top
level ``rru_top`` holds the shared request state, the ordering window and
the eight partitions.

Every data path carries two 128-bit flits a cycle. A link moves two flits a
PHY cycle each way. Requests leave the fabric on ``up<N>_req_*``, pass the
ingress of slice N, are written into the retry buffer of link N and are sent
to the cube with a CRC. Responses arrive on ``phy<N>_rx_*``, are checked by
link N and leave on ``up<N>_rsp_*``. Lost or corrupted packets are replayed
from the retry buffer. When a link retrains, the top rebuilds the state of
that link's 256 tags.

1.1 Units
---------

The units are listed below. Each is one module in its own file.

==========  ======================  ==================================================
Level       Module                  Function
==========  ======================  ==================================================
rru_link    ``rru_link``            partition top, boundary registers
rru_link    ``rru_cdc_fifo``        crossing FIFO, used for rx and for tx
rru_link    ``rru_rx_check``        framing, CRC check, sequence and duplicate check
rru_link    ``rru_retry_ctrl``      pointers, tokens, replay and retrain control
rru_link    ``rru_tx_pipe``         retry buffer write, replay read, tail and CRC insertion
rru_link    ``rru_ring_node``       one ring stage and the register handshake
rru_link    ``rru_link_regs``       link registers
rru_top     ``rru_top``             top level, ring path, partitions
rru_top     ``rru_ingress``         request stream, tag and ordering checks (x8)
rru_top     ``rru_egress``          response stream, output buffer (x8)
rru_top     ``rru_tag_pipe``        pending-retire bitmap, tag state, rebuild walk (x8)
rru_top     ``rru_order_window``    32 posted writes of all links
rru_top     ``rru_top_regs``        top registers
both        ``rru_crc32``           CRC-32 terms and fold functions (package)
both        ``rru_sync``            two-stage synchronizer wrapper
both        ``rru_reset_sync``      reset synchronizer wrapper
both        ``rru_sram_*``          SRAM wrappers
==========  ======================  ==================================================

1.2 Memories
------------

The 32 macros are the platform's single-port fakeram views. Each allows
one access a cycle and has a read latency of one cycle. Read data is valid
only in the cycle after the read, so the design registers it there. Rows
keep their contents through every reset. The macros and their use are
listed below.

================  ===================  =====  ==============================================
Level             Macro                Count  Use
================  ===================  =====  ==============================================
rru_link          fakeram_256x128      2x8    retry buffer, bank 0 even slots, bank 1 odd slots
rru_top           fakeram7_256x34      8      tag state, one bank per link, row = tag[7:0]
rru_top           fakeram_256x64       8      request headers for reissue, row = tag[7:0]
================  ===================  =====  ==============================================

1.3 Sizing parameter
--------------------

``CROSSING_DEPTH`` sets the depth of both crossing FIFOs of ``rru_link``.
Only 6 is accepted, and elaboration fails for any other value. A freed slot
returns to the writer only after both synchronizers, 4.6 to 6.8 ns, against
1.28 ns a word. The transmit FIFO therefore needs six entries to carry line
rate at every clock phase, and the receive FIFO, whose writer cannot wait,
needs six so that no word is lost (section 3.7). The line rate and the
full-buffer replay time (sections 3.4 and 9) are figures at this depth.

1.4 Size
--------

The synthesis counts are given below, with ``CROSSING_DEPTH`` of 6.
Counts are those of the flow's synthesis, buffers and inverters included.

==========  ========  =======  ========================================
Level       Cells     Flops    Run
==========  ========  =======  ========================================
rru_link    29,476    8,611    first synthesis, runs/2026-12-24-rru_link-place
rru_top     72,978    17,800   fixed check pipeline, top alone
rru_link    31,525    8,793    frozen RTL, run s5 (signoff synth_cells)
rru_top     69,161    18,384   frozen RTL, run s5, top alone
rru_top     70,177    18,433   RTL of a87b627, run s9, top alone
rru_link    31,007    8,787    RTL of da325ac, run q1 (signoff synth_cells)
rru_top     87,226    --       RTL of da325ac, top alone (signoff synth_cells)
==========  ========  =======  ========================================

The partition is planned at about 30,000 cells instead of 24,000. The
retry-buffer checker holds up to five words for the CRC decision and both
FIFOs hold six 256-bit words, which the first estimate left out. Eight
partitions and the top come to about 309,000 cells against the first
estimate of 209,000. Depth 5 would save about 950 cells a partition, about
2% of the total, but would lose received words at line rate, so it is
refused.

The top is planned at about 67,000 cells instead of 24,000, and its
synthesized netlist passes the size check, which allows 1.5 times the
planned size. The RTL of da325ac adds about 10,900 cells to the top, 9,300
of them in the 256-bit vectors of the eight tag pipelines that decide which
reads may be reissued (section 4.6), and comes to 87,226 cells. The synthesis of run s12 gives 66,570 cells, buffers, hold cells and
ties aside. The sign-off count of run s9, before the fourth ingress
register, was 63,217. Its storage is about 18,400 flops (run s5), against
9,000 in the plan. The port registers, the two-beat
output buffers and the pending-retire bitmaps that the interface requires
hold about 10,200 of them. The check pipeline adds a second, third and
fourth 256-bit register in each ingress (6,144 flops), so that a header
can wait three cycles for its window result while the port keeps line
rate, and the window registers the queries at its input (about 320 flops)
because the wire from the outer ingresses and the compare do not fit in
one cycle. The kit's only scan flop has an inverted output, which costs
an inverter on each plain copy (7,285 inverters at the top in the
synthesis of run s10). The ordering window's compare of eight queries
against 32 entries and its own stages takes about 14,400 cells, and the
eight tag pipelines about 22,000, most of them in the bitmap's set, clear
and lowest-bit logic. Sharing the window's compare lanes between ports and
sharing the tag pipeline's row mux were tried and cost line rate (1.75
flits a cycle) and order, so neither was kept.

The RTL was frozen at commit 32a087b for the first full pass. The routed
top of that pass missed setup on the ordering window's entry write enable,
so the window now writes an entry one cycle after its allocation (section
4.4, commit a87b627), with no change at its ports. The top bench's retrain
run at seed 11 and its links run with a full retry buffer then showed a
request sent twice after a retrain, because an ingress could pass a
younger header while an older one of its port failed the window check.
An ingress now queries a header either as the follower of the previous
cycle's query or once the older headers have passed (section 4.6), with
no change at its ports or in line rate. Run s11 then placed the ingress
query into the window's compare stage at -0.106 ns, a two-cycle loop
across the die, so the window now registers the queries at its input and
answers three cycles after the query, and each ingress has a fourth beat
register and a held tag state write to keep line rate (sections 4.1 and
4.4). Run s12 placed it at -0.014 ns. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

2 Packet formats
================

2.1 Flits and words
-------------------

A flit has 128 bits. A word has 256 bits, flit 0 in bits 127:0 and flit 1
in bits 255:128. A packet has 1 to 9 flits. Its first flit carries a 64-bit
header in bits 63:0 and its last flit a 64-bit tail in bits 127:64. A
single-flit packet carries both. All other bits are data. A packet may
start in either flit of a word.

The data bytes of a packet follow its header: bits 127:64 of the first flit,
then the middle flits, then bits 63:0 of the last flit, byte 0 in the lowest
bits. A flit slot that holds no packet flit is a NULL flit, all zeros. A
NULL flit is allowed only between packets. It carries no CRC and is skipped.

2.2 Header
----------

The header fields are as follows.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
5:0      ``cmd``    command, section 2.4
9:6      ``lng``    packet length in flits, 1 to 9
20:10    ``tag``    request tag, bits 10:8 naming the upstream port and link
54:21    ``addr``   byte address (34 bits), block address ``addr[33:6]``
63:55    --         zero
=======  =========  ==========================================================

Flow packets (section 2.4) use header bits 22:21 as flags and carry zero in
``tag`` and ``addr``. An error response carries the request's command in
bits 26:21 and an error code in bits 30:27.

2.3 Tail
--------

The tail fields are as follows. Bits are numbered within the last flit.

========  =========  ========================================================
Bits      Field      Meaning
========  =========  ========================================================
73:64     ``rrp``    return retry pointer, the ``frp`` of the last packet accepted
83:74     ``frp``    forward retry pointer, the pointer after this packet's last flit
86:84     ``seq``    sequence number of a retry-buffer packet
94:87     ``rtc``    cumulative return token count, modulo 256
95        --         zero
127:96    ``crc``    CRC-32 of the packet
========  =========  ========================================================

Pointers have 10 bits. Bits 8:0 give the slot of the 512-flit retry buffer
and bit 9 counts the wraps, so that a full buffer and an empty one differ.

2.4 Commands
------------

The commands are as follows. ``k`` is 0 to 7 and gives ``(k+1)*16`` data
bytes.

===========  ==========  ===========  ======================================
Code         Name        Length       Meaning
===========  ==========  ===========  ======================================
0x00         NULL        --           empty flit slot
0x01         PRET        1            flow packet carrying pointer and tokens
0x02         IRTRY       1            flow packet for retry request and replay start
0x03         TRAIN       1            flow packet for the retrain handshake
0x08+k       RD          1            read of ``(k+1)*16`` bytes
0x10+k       WR          k+2          non-posted write
0x18+k       PWR         k+2          posted write, no response
0x38         RD_RS       2 to 9       read response, data follows the header
0x39         WR_RS       1            write response
0x3E         ERROR       1            error response, section 4.7
===========  ==========  ===========  ======================================

Flags of flow packets are as follows.

=========  ======  ========================================================
Command    Bit     Meaning
=========  ======  ========================================================
IRTRY      21      retry request (the receiver of this packet must replay)
IRTRY      22      replay start (the words that follow are a replay)
TRAIN      21      sender is in retrain and has reset its link state
TRAIN      22      sender has received a matching TRAIN in this retrain
TRAIN      24:23   sender's retrain number
TRAIN      26:25   echo of the last retrain number received from the far end
=========  ======  ========================================================

Any other command code, a length that does not match the command, or a
flow packet with a length other than 1 is a framing error.

2.5 CRC
-------

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value zero, no
reflection and no final inversion. It covers every bit of the packet, flit 0
first and bit 127 of each flit first, with the ``crc`` field taken as zero.
The result is placed in tail bits 127:96, bit 127 holding the highest bit.
Because the CRC is linear, the CRC of a packet is the fold of per-flit
terms: ``c = c * x^128 mod P xor crc(flit)``.

3 Link partition
================

3.1 Pointers, tokens and sequence numbers
-----------------------------------------

The transmit side keeps the write pointer ``wr`` (next free slot), the
acknowledged pointer ``ack`` and the token count ``tokens``. Flits from the
top are written at ``wr``, so the retry buffer holds ``wr - ack`` flits and
has ``512 - (wr - ack)`` free slots. A pointer ``p`` lies in range when
``(p - ack) mod 1024 <= (wr - ack) mod 1024``.

Every good received packet carries ``rrp``. When the packet returns it
(section 3.3) and it is in range, it becomes ``ack``. With two packets in
one word both pointers must be in range and in order. A returned pointer outside the range starts a retrain and never a
replay.

Tokens are counted in flits. Each flit sent for the first time from the
retry buffer costs one token. Replayed flits and flow packets cost none.
The far end's ``rtc`` is a running total modulo 256. The link keeps the last
value received and adds the difference modulo 256 to ``tokens`` for every
good packet that returns its ``rtc``. A lost packet therefore loses no
tokens, because the next good one carries the newer total. The far end's first token grant must be at
least 9 flits, one whole packet, and at least 50 flits for line rate.

The receive side counts the flits of accepted retry-buffer packets into its
own running total ``rx_rtc``. At link-up ``rx_rtc`` starts at the grant
``RX_GRANT`` of 128 flits, which is the far end's first token allowance. The
receive path never stalls, so the grant is not a buffer size. It must only
cover the round trip of about 30 ns at line rate, about 50 flits.

Sequence numbers have 3 bits. The transmit side gives every retry-buffer
packet the next number, and the first packet after a retrain carries 0.
Flow packets carry zero, which is not checked.

3.2 Transmit
------------

The top offers a word on ``req_data`` with ``req_valid``. ``req_valid`` is
``2'b11``, ``2'b01`` when flit 0 is the last flit of a packet or a header,
or ``2'b10`` when flit 1 is a header. A lone header in flit 0 whose packet
goes on in the next word is sent in flit 1 behind a NULL, so that the
packet's flits stay contiguous. No NULL flit stands inside a packet. The
link accepts the word in a cycle in which ``req_ready`` is high.
``req_ready`` is a register, high when no replay, retrain or reset is active
and the link's input register will be free in the next cycle. It is also low
while the transmit pipeline is held by a full tx FIFO.

A packet leaves the input register only when ``tokens`` and the free retry
buffer slots each cover all its flits, checked at its header. Flits after
the header go on without a further check, because they were covered at the
header. A word may hold the last flit of one packet and the header of the
next. The link then sends the last flit and keeps the header in the input
register until it is covered, with ``req_ready`` low. The header then goes
out in flit 1 with NULL in flit 0. The NULL is not stored, and the header
takes slot ``wr``. A packet is therefore never stopped between its flits
by a lack of tokens or room, and flow packets can go out while a header
waits.

Each accepted flit gets its ``frp`` and ``seq`` at the first pipeline stage
and is written into the retry buffer at ``wr``. ``wr`` then advances. The
return fields ``rrp`` and ``rtc`` are inserted in a later stage, then the
CRC, and the word is written into the tx crossing FIFO. The tx_clk side
sends one word a cycle while the FIFO holds one, with ``tx_valid`` high.

Flow packets carry owed returns. When a pointer or tokens are owed (``rrp``
or ``rx_rtc`` differ from the values last sent), and no flit of a packet
from the top leaves the first stage in that cycle and none is open, the link
inserts a word with a PRET in flit 0 and NULL in flit 1. A header that waits
for tokens or room does not hold a flow packet back. The link also sends
such a word when it is up, neither replays nor retrains, no packet from the
top is open and no word has entered the tx FIFO for 32 cycles. A link that
is up is therefore never quiet for more than about 40 cycles. Both ends keep
this rule. A receiver that waits inside a packet whose length field was hit
on the line then receives flow words in place of the missing flits, and its
check at the claimed last flit fails. Flow packets need
neither tokens nor retry buffer room and are not stored. A PRET carries
``frp`` equal to ``wr``, the pointer after the last packet sent before it,
and ``seq`` of zero. IRTRY and TRAIN carry ``frp`` and ``seq`` of zero. A
retry request is sent as the replay marker with flag 21 (section 3.4).

3.3 Receive
-----------

The PHY word and ``rx_valid`` are registered at the pins on the free-running
rx_clk, and the registered word is written into the rx crossing FIFO one
cycle later while the registered valid is high. The input register keeps the
pin-timed paths off the FIFO's clock-gated slots. The core side reads faster
than the writer, so the writer never waits. The checker frames packets
across words, checks each packet in stream order and acts as follows.

1. A NULL flit is skipped.
2. A CRC error, a framing error or a sequence error puts the receiver in
   the error state. It drops every flit, requests a retry (section 3.4) and
   waits for a replay start.
3. A good flow packet gives ``rrp`` and ``rtc``, and its flags act. A
   TRAIN with flag 21 gives neither while the link is up, and only its
   flags act. Its sender has cleared its link state, so its ``rrp`` and
   ``rtc`` belong to the cleared state and say nothing of the stream sent
   before. A good PRET whose ``frp`` is after the last accepted one
   (``(frp - last) mod 1024`` from 1 to 512) shows that packets were lost,
   and is a sequence error.
4. A good retry-buffer packet whose ``frp`` is not after the last accepted
   ``frp`` (``(last - frp) mod 1024 < 512``) is a duplicate of a packet
   already accepted. It gives ``rrp`` and ``rtc`` and is dropped without a
   sequence check.
5. Any other good packet must carry the expected ``seq`` and start at the
   last accepted ``frp`` (``frp - lng`` equals it modulo 1024), or it is a
   sequence error. A NULL flit ahead of its header does not move its
   start. When it is accepted, its flits leave on ``rsp_*``,
   ``seq`` advances, its ``frp`` becomes the last accepted one and its
   length is added to ``rx_rtc``.

Flits leave on ``rsp_*`` only after their packet has passed every check.
The checker holds each word until every packet with a flit in it has been
decided, at most five words, so a gap in mid-packet on the receive side
loses nothing. Two packets in one word are checked in flit order. A packet
that fails its sequence check returns no ``rrp`` or ``rtc``. ``rsp_valid``
gives a valid bit for each flit of ``rsp_data``. Flow packets, duplicates, NULL flits and
dropped flits leave a zero, so ``2'b10`` can occur.

In the error state the receiver looks only at flit 0 of each word. It
leaves the error state at a good IRTRY with the replay start flag in flit 0.
Flit 1 of that word is NULL, and reception goes on with the next word.

When ``rsp_stop`` is high, accepted flits are no longer added to ``rx_rtc``
until the next retrain.

3.4 Retry and replay
--------------------

A retry is requested in two cases: the receiver enters the error state, or
a good IRTRY with the retry request flag arrives from the far end. Either
makes the transmit side replay from ``ack`` to ``wr``. When the far end
asked for it, its ``rrp`` is taken as ``ack`` first, if it is in range. The
replay starts with a marker word, an IRTRY with the replay start flag in
flit 0 and NULL in flit 1. The marker also carries the retry request flag
while the local receiver is in the error state. While the receiver waits
for the far end's replay, the link sends such a marker and starts a new
replay every 64 cycles.

The replay pipeline is timed from E0, the core_clk edge at which the
retry control registers the replay (``replay_start`` of ``rru_retry_ctrl``)
together with the new ``ack``. ``req_ready`` is low from the same edge. The
request reaches E0 through two registers of the receive path: the
checker's output register (``retry_req_valid`` of ``rru_rx_check``, or its
error state) and the retry control's input register (``retry_req_q`` or
``rx_error_q``), which holds it one edge before E0. A word is in the
transmit FIFO at the core_clk edge at which the FIFO stores it
(``fifo_write`` of ``rru_tx_pipe`` high in the cycle before, which is
``wr_en`` of ``u_tx_fifo``). The replay bound counts the edges from E0 to
the edge that stores the word holding the first flit read from the retry
buffer. The stages are given below.

=====  ===========================================================================
Edge   Stage
=====  ===========================================================================
E0     retry request and returned pointer registered, new words from the top stop
E1     read pointer loaded, bank rows picked, SRAM address pins sampled,
       and the marker word loaded into the E2 stage register
E2     SRAM data registered, flit order swapped for an odd start
E3     ``rrp`` and ``rtc`` rewritten
E4     CRC terms of each flit registered
E5     CRC folded with the running packet value and inserted, marker written into the FIFO
E6     first replayed word written into the tx crossing FIFO
=====  ===========================================================================

At E0 new words from the top stop, and words of the normal stream in E1 to
E5 that are not yet in the FIFO are dropped. They lie in the retry buffer
inside the replay range, so nothing is lost. The FIFO has a free slot at E5
and a second at E6 even when it was full at E0.

The read pointer ``rd`` advances by two each cycle, wraps at 1024 and picks
each bank's row in the same cycle, straight to the SRAM address pins. The
bank that holds the flit at ``rd`` (bank ``rd[0]``) reads row ``rd[8:1]``,
and the other bank reads row ``rd[8:1] + rd[0]``. Replay words are paired
so that the last one ends exactly at ``wr``, because ``wr`` can lie inside a
packet whose later flits follow as normal words and a NULL flit may not
stand inside a packet. A replay of an odd number of flits therefore starts
with NULL in flit 0. A full buffer, 512 flits, replays in 256 words. Normal
words resume after the last replayed word.

``REPLAY_LATENCY`` (section 5.3) records the core cycles from E0 to the FIFO
write of the first replayed word of the latest replay. The bound is seven,
and the pipeline above gives six. Counted from the retry control's input
register the figure is one higher, seven, which also meets the bound.
A full buffer is replayed in at most 256 tx_clk cycles, counted at
``tx_data`` from the word that holds the first replayed flit to the word
that holds the last.

No PRET is sent while a replay runs, because the replayed words carry the
returns. Every replay counts toward the retry limit
``LINK_CTRL.retry_limit`` when it starts, and the count clears when ``ack``
advances. A retry request that arrives while the count is at or above the
limit starts a retrain instead of a replay, so a limit of zero retrains at
the first request. Each marker sent while the receiver waits in the error
state is a retry request of its own and counts like one. The replays that
answer a TRAIN (section 3.5) or follow a tx reset (section 3.6) count toward
the limit but never start a retrain. A replay of an empty range leaves
``REPLAY_LATENCY`` unchanged.

3.5 Retrain
-----------

A retrain starts when the retry limit is reached, when a returned pointer
is out of range, when a core reset ends, when ``LINK_CTRL.retrain`` is
written with 1, or when a good TRAIN arrives while the link is up whose
retrain number differs from the one recorded at link-up. A good TRAIN acts
in the receiver's error state too.

Each end keeps a 2-bit retrain number, which advances at every entry into
retrain. A write of 1 to ``LINK_CTRL.retrain`` during a retrain is such an
entry. It starts the retrain again with the next number and counts in
``RETRAIN_COUNT``. The number is kept through a core reset and advances
when the reset ends. A TRAIN carries the sender's number and an echo of the last number
that the sender received from the far end. Flag 22 counts only when the
echo equals the receiver's own number, so a late copy of a TRAIN from an
earlier retrain can never complete this one.

On entry the link drops ``link_up`` and ``req_ready``, raises
``link_retrain``, advances its retrain number, clears the transmit and
receive state (``wr``, ``ack``, ``rd``, ``tokens``, sequence numbers, last
accepted ``frp``, the error state and the replay) and sets ``rx_rtc`` to
``RX_GRANT``. Response packets that the checker has passed before the
retrain still leave on ``rsp_*`` whole. The retry buffer rows are not
cleared. No pointer can reach them until they are written again. The link
then sends a TRAIN word every 16 cycles with flag 21 set, and flag 22 set
once a matching TRAIN has been received. A TRAIN that starts a retrain
counts as received in it. The receiver ignores everything but good TRAIN
packets in flit 0.

Words already in the tx crossing FIFO when the retrain starts are sent
ahead of the first TRAIN. Every other flit that the link has taken from the
top is dropped and never sent. That covers the input register, the waiting
register and the pipeline stages ahead of the FIFO, and also a word taken
in the first cycle of the retrain, in which ``req_ready`` can still be
high. A flit taken before or during a retrain therefore reaches the far end
before the retrain or not at all. From the link's first TRAIN of a retrain
to its first TRAIN with flag 22 only TRAIN words leave ``tx_data``.

The retrain ends once a matching TRAIN with flag 22 has been received and
one with flag 22 has been sent, in either order. Any TRAIN with flag 22
that the link has sent since its retrain began counts, whatever number it
echoed, so a far end can come up while this end is still in its retrain.
The received ``rtc`` gives the first ``tokens``, and the received retrain
number is recorded. The link then lowers ``link_retrain`` and raises
``link_up``. The receiver takes normal packets again from the word after
the received TRAIN that ends the retrain, or from the cycle in which the
link sends its first TRAIN with flag 22, whichever is later. Packets that
arrive before this end's retrain ends are ignored. They come back with the
replay that the far end sends after it answers this end's next TRAIN.

While up, a TRAIN with the recorded number and flag 22 clear also starts
a retrain, because in an ordered stream it cannot be a late copy. A TRAIN
with the recorded number, flag 21 and flag 22 set means that the
far end did not receive the link's flag-22 TRAIN. The link answers it with
one TRAIN (flag 21 clear, flag 22 set, echo) and then replays from ``ack``.
Answers go out one at a time, and each counts once it is in the tx FIFO. A
late TRAIN that crossed the link's own flag-22 TRAIN is answered too, and
its replay counts toward the retry limit.

The far end performs a request when it accepts it. It discards the
responses that it has not yet sent when it enters retrain. A TRAIN with
flag 22 thus confirms that nothing sent before the retrain will be
answered. The top reissues or fails requests only after
``link_up`` rises again.

3.6 Crossing resets
-------------------

A word in a crossing FIFO is lost when either side's reset empties it. At
the end of an rx reset alone the receiver enters the error state, so that
the far end replays. At the end of a tx reset alone the transmit side
replays from ``ack`` and so sends its pointer and tokens again. Without
this a word lost on an idle link would never be noticed by either end.

3.7 Crossing FIFOs
------------------

Each FIFO holds ``CROSSING_DEPTH`` words. Its pointers are Johnson
counters of ``CROSSING_DEPTH`` bits, which count over twice the depth and
change exactly one bit at every step, the wrap included. They pass
two-stage synchronizers. The FIFO is full when the write pointer equals the
inverted synchronized read pointer. Full and empty come
straight from the second synchronizer stage. The tx FIFO's output is
registered onto ``tx_valid`` and ``tx_data``.

The rx FIFO's reader takes a word in every core_clk cycle in which the
FIFO is not empty, so its writer never waits. A word written at an rx_clk
edge is read at the third core_clk edge after it at the latest, 3 ns, and
the read reaches the writer's full check two to three rx_clk cycles later.
The FIFO therefore holds at most three words, and the writer counts at
most five when it writes, including those whose reads it has not yet
seen. That stays below the depth of six at every phase and with both
clocks 1% off their period, so the full flag is never reached at the
accepted depth of six. A word that meets a full FIFO would be dropped and
recovered by retry.

4 Top level
===========

4.1 Ingress
-----------

Each ingress registers the upstream beat at the north edge. A beat carries
two flits in the format of section 2 without tail fields, which the link
fills in. Flit 0 always holds a packet flit. Flit 1 may be NULL only after a
packet's last flit. Per header the ingress checks, in order:

1. ``tag[10:8]`` equals the port number. A request with another tag is
   dropped whole and counted in ``TAG_ERRORS``.
2. The tag's pending-retire bit is clear. Otherwise the request waits.
3. The fold of the block address matches no ordering window entry and no
   posted write in the window's compare stages. Otherwise it waits.
4. A posted write needs a free window entry. Otherwise it waits.

It then writes the tag state of a non-posted request, writes the header into
the header bank, and forwards the flits to its link. A beat with two
headers takes two cycles. A non-posted request also needs a tag state
write, and the tag bank takes one every three cycles when retires wait too
(section 4.3), so a port forwards about one non-posted header every three
cycles. ``up<N>_req_ready`` is low while the port's logic
is in reset, during a retrain and its rebuild, while a request waits, while
the link does not accept, and while 32 of the port's posted writes are open
(section 4.8).

A beat passes four registers in the ingress: P at the north edge, Q, R and
the head register H, from which its flits are offered to the link. A
header is queried from P, from flit 1 of Q or from H, and its result
returns three cycles after the query (section 4.4). A header queried in P
therefore reaches H as its result returns, and a port takes one beat with a
header every cycle. The tag pipeline queues two tag state writes, and three
queries can be in flight. A write that finds the queue full waits in a
held register of the ingress and goes to the queue before any later one.

4.2 Tag state
-------------

A tag bank row holds the state of one tag in the fields below.

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
0        ``outstanding``  a response is expected
1        ``reissue``      a single-flit request, reissued after a retrain
7:2      ``cmd``          the request's command
11:8     ``lng``          the request's length
12       ``marked``       reissue due after the rebuild walk
33:13    --               zero
=======  ===============  ==================================================

4.3 Tag pipeline
----------------

The tag of each response header sets a bit in a 256-bit pending-retire
bitmap when the header enters the egress. The pipeline takes the lowest set
bit whenever the bank is free, reads the tag state and writes it back with
``outstanding`` clear on the next cycle, and then clears the bit.
``SPURIOUS_RSP`` counts the retires of a tag that is not outstanding, so
responses to one tag that arrive before its retire set one bit and count
once.
The bank allows one access a cycle. The write-back has the first claim,
and request writes and retire reads alternate when both wait, so a port
retires one response every three cycles while requests keep coming.

Retire time is counted from cycle 0, in which the response header stands
in the egress input register, to the edge that writes the tag state back
and clears the bit. The steps of a response that finds no other bit set
are given below.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      header in the egress input register, its bit set at the edge
1      bit in the bitmap
2      group flags of 16 tags registered
3      lowest set bit registered as the candidate, tag state read
4      write-back of the tag state with ``outstanding`` clear, and the bit
       cleared at the edge that ends this cycle
=====  ==================================================================

A lone response therefore retires five edges after it enters the egress, or
six when a waiting request write takes the bank in cycle 3. Set bits retire
lowest tag first. A retire is granted at most every three cycles, because
the grant waits two cycles after each read, and every fourth cycle when the
next bit lies in another group of 16 tags, whose group flag is a cycle old.
A response retires at most 6 + 4k edges after it enters the egress, where k
is the number of lower tags of its link that retire before it. The walk
accesses of a rebuild come first and add to this. The order alone bounds k
only by the responses that arrive, because a lower tag can retire and be
answered again as fast as the pipeline retires. A request that reuses a tag
whose bit is set waits at its ingress (section 4.1) and holds every later
request of its port, so the lower tags of that port then stop once their
responses in flight have retired.

4.4 Ordering window
-------------------

The window holds up to 32 posted writes of all links. An entry has a 16-bit
fold of the block address (``addr[21:6] xor addr[33:22]`` zero-extended),
the link, the slot of the write's last flit and its tag. An entry is created
when the write's header passes the ingress checks, with its slot pending
until the last flit is forwarded. An entry retires when its link's ``ack``
passes the slot, in order per link. A false match only delays.

A retire scan visits one entry a cycle, each entry once every 32 cycles.
It retires a live entry when the entry's link is up and not in retrain and
the link's ``ack`` has passed the entry's slot. The slot is taken at
allocation and leads ``wr`` by at most 26 flits. It therefore counts as
still ahead while it lies after ``link_ack_ptr`` and at most 26 flits past
``link_wr_ptr``, modulo 1024, both registered at the top. Any other slot has
been passed, however far ``ack`` moved in one step. An entry retires at
most 34 edges after the partition's ``ack`` passes its slot: one edge for
``link_ack_ptr``, one for the top's register and 32 for the scan. When its
link retrains, the window keeps the link's last ``ack`` and ``wr`` from
before the retrain and judges each live entry of the link on them. That
``ack`` is always a pointer that the far end returned for the stream before
the retrain. The partition clears ``ack`` a cycle after ``link_retrain``
rises, and a TRAIN with flag 21, which can start the retrain, returns no
pointer (section 3.3). Once the link is up, an entry whose slot had been
passed is removed without a response, and any other is reported (section
4.6).

The window registers each query at its input and answers it three cycles
after the ingress drives it. A port drives at most one query a cycle. The
cycles of one query are given below, counted from the cycle in which the
ingress drives it.

=====  ====================================  =====================================================
Cycle  Ingress                               Window
=====  ====================================  =====================================================
0      chooses the oldest open header and    --
       drives the query
1      --                                    query in the first compare stage, its fold compared
                                             with every entry in use and the write register
2      --                                    compare result in the second compare stage, checked
                                             against the held folds, the write register and the
                                             port's query of the previous cycle, then the result
                                             formed and at most one entry allocated
3      result registered, after which the    allocated entry in the write register
       flits of a passed header may leave
       and its tag state write is queued
4      --                                    entry written into the array
=====  ====================================  =====================================================

Order between ports is taken where a header enters the window's first
compare stage. A request that enters it after a posted write to the same
block waits until that write's entry retires, also while the write is
still in a compare stage or in the write register. A header from a port
that is open and idle enters the first compare stage one cycle after its
beat is registered, so between open ports a request accepted one or more
cycles after a posted write keeps its place behind it. A posted write that
still waits at its own ingress holds no request of another port. Requests
of different ports that enter in the same cycle have no defined order.

At most one entry is allocated a cycle. Among the posted writes that pass
the second compare stage in one cycle, the first one counting upward modulo
8 from the port after the last one allocated gets the entry. After reset
port 0 comes first. Posted writes of several ports that pass the compare in
the same cycle, and are asked again together while they fail, are therefore
allocated one a round in rotating port order, starting after the port of
the previous allocation. A posted write that passes the compare but gets no
entry, because another port's write took the cycle or the window is full,
fails and keeps its place. Its fold is held until the write is allocated,
and a request of another port that enters later waits for it as for an
entry. The write itself, queried again, is not held by the folds of other
ports' writes, which are as old. The entry is written into the array one
cycle after its allocation, and in that cycle both compare stages and the
retire scan read it from the write register, so the window behaves as if it
had been written at once.

The window orders by the 64-byte block of the header's address. A request
of more than 64 bytes must be aligned to its size and is ordered by its
first block only, so the fabric gives accesses that overlap the same first
block address.

4.5 Responses
-------------

Received flits go to the egress register and out on ``up<N>_rsp_*`` with
their tags unchanged. The egress does not repack them. A flit slot that
the link left empty carries a NULL flit, which can stand in either slot but
only between packets, because a good packet's flits are contiguous in the
received stream. A beat with no flit is not sent. The egress has a
two-beat output buffer. The fabric issues a request only when it can
take the response, so it holds ``rsp_ready`` high while out of reset. When
the buffer would overflow, the flits are dropped, the port's bit in
``OVERFLOW`` is set and the link stops returning tokens.

4.6 Retrain and rebuild
-----------------------

When ``link_retrain`` of link N rises, ingress N takes in and drops the
rest of any packet already forwarded in part, and then holds the port. A
request whose header had not passed the window check when the retrain
started is still waiting. It stays at the ingress and goes when the
rebuild's first walk ends, ahead of the reissues. A header that had passed counts as
forwarded even if its flits were not yet sent. Its unsent flits are
dropped, at the ingress or in the link (section 3.5).
Headers of one port pass the window check in the order accepted. A header
is queried either as the follower of its port's query of the previous
cycle, which fails it when that one fails, or once every older header of
its port has passed. Because a result returns three cycles after its
query, a header that is not a follower is queried at the earliest in the
cycle in which the result of its port's last query returns. The headers
that had passed are thus the oldest at the ingress. A request is therefore
either counted as forwarded, and then reissued or failed by the walk, or
sent after the walk, but not both.
Until the port opens, the ingress takes in only the rest of the packet
open at the port. A header taken in flit 1 of the beat that ends that
packet was accepted after the retrain began, and it waits until the port
opens. Tag pipeline N first retires the responses that arrived
before the retrain, and waits until ingress N has no query in flight and
no tag state write waiting. Until ``link_up`` rises again the window keeps
the entries of link N, which go on holding matching requests of every
port, because the far end may still perform those writes before it enters
its own retrain.

When ``link_up`` rises, the window removes the entries of link N. Those
whose slot the link's ``ack`` had passed before the retrain leave without a
response, and each other one is reported by an ERROR response with code 2
with its tag through egress N. Code 2 means that the posted write may or may not have
been performed. The rebuild walk of tag pipeline N starts once ``link_up``
has risen, the pending-retire bitmap is empty and no write-back is due. It
reads the 256 tags in turn. A tag that is outstanding with ``reissue`` set
is marked and stays outstanding. Any other outstanding tag gets an ERROR
response with code 1 and is cleared. When this first walk ends, the
requests that waited go out, and a second walk reads the marked tags. A
marked read is reissued with the header from the header bank only if no
write (WR or PWR) of its port was forwarded after it, before the retrain or
among the requests that waited. Otherwise it gets an ERROR response with
code 1 and is cleared, because the far end may have performed the write
before the read. Reissued requests are not compared against the window.
The port opens when the second walk ends, or when the first walk ends if it
marked no tag.

After a core reset every tag pipeline writes zero into all 256 rows of its
tag bank before any walk, and a rebuild walk due during the clear follows
it. No state from before the reset is used. A core reset ends every request
in flight without a response, because the fabric is reset with it.

The tag bank serves, in order of priority: the write-back of the tag read
in the previous cycle, a walk access, and then request writes and retire
reads, which alternate when both wait. The pending-retire bit clears in the
write-back cycle. ERROR responses and responses from the link that become
ready in the same cycle leave the egress in either order.

4.7 Error responses
-------------------

An ERROR response is a single flit: ``cmd`` 0x3E, ``lng`` 1, the tag, the
request's command in header bits 26:21 and the code in bits 30:27. Code 1
means a request lost in a retrain. Code 2 means a posted write lost in a
retrain. The tail is zero. The top's own ERROR responses set no
pending-retire bit and are not counted in ``SPURIOUS_RSP``.

4.8 Fabric rules
----------------

The fabric gives each non-posted request a tag that is free, that is, whose
response or ERROR response it has received. A posted write's tag names the
write only in an ERROR response with code 2. The fabric does not reuse the
tag of a posted write until 32 later posted writes of the same port have
been accepted. Posted writes dropped for their tag (section 4.1) do not
count. Response headers pass the egress unchanged, including their ``addr``
field, whose value is the far end's.

The design keeps this rule safe. A port accepts a beat only while fewer than
32 of its posted writes are open. A posted write is open from its
acceptance until its window entry retires or is removed as acknowledged.
A write reported with ERROR code 2 stays open until every ERROR response of
that report has left the port. A link acknowledges one port's writes in
order, so when the 32nd later write is accepted the first one has been
acknowledged, and is never reported, or its ERROR response has left.

5 Register ring
===============

5.1 Frames
----------

A 16-bit register ring on ``ring_clk`` enters the top at ``ring_in``,
passes the top's node and links 0 to 7, and leaves at ``ring_out``. Every
node is one register stage. The idle word is zero. A frame is a command word
followed by a data word. The command word has the fields below.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
15       ``start``   1 in a command word
14       ``write``   write access
13       ``done``    set by the target node
12       ``error``   set by the target node for an unknown address
11:8     ``hop``     nodes still to pass (0 is the next node)
7:0      ``addr``    register address
=======  ==========  ========================================================

A node forwards a command word with ``done`` set unchanged, and one with
``hop`` not zero with ``hop`` less one. A command word with ``done`` clear
and ``hop`` zero is taken. The node emits idle words in place of both words,
performs the access and then emits the command word with ``done`` set,
followed by the read data or the written data. The top's node has hop 0 and
link N hop N+1. Only one frame may be on the ring at a time.

5.2 Handshake
-------------

The access crosses to core_clk by a four-phase handshake with two-stage
synchronizers. An access to a node whose core logic is in reset completes
after that reset ends. A ring reset loses a frame in flight, and the ring
master sends it again. The nodes leave reset at the third ring_clk edge
after ``ring_rst_n`` rises, and the ring first takes the word at ``ring_in``
at that edge. A word sent earlier is lost.

5.3 Registers
-------------

Registers are read and written (RW), read only (RO), cleared by a write of
any value (WC) or cleared bit by bit where a 1 is written (W1C). Counters
are 16 bits, saturate and are WC. The link registers (hop N+1) are as
follows.

======  ================  ======  =======  ===================================================
Addr    Name              Access  Reset    Fields
======  ================  ======  =======  ===================================================
0x00    LINK_CTRL         RW      0x0008   [7:0] retry_limit, [8] retrain (write 1 to start, reads 0)
0x01    LINK_STATUS       RO      --       [0] up, [1] retrain, [2] replay, [3] rx error state
0x02    CRC_ERRORS        WC      0        CRC, framing and sequence errors
0x03    RETRY_COUNT       WC      0        replays started
0x04    RETRAIN_COUNT     WC      0        retrains started, not the one after a core reset
0x05    TOKENS            RO      --       [7:0] tokens
0x06    WR_PTR            RO      --       [9:0] ``wr``
0x07    ACK_PTR           RO      --       [9:0] ``ack``
0x08    REPLAY_LATENCY    RO      0        [7:0] E0 to first replayed word, latest replay
======  ================  ======  =======  ===================================================

The top registers (hop 0) are as follows.

======  ================  ======  =======  ===================================================
Addr    Name              Access  Reset    Fields
======  ================  ======  =======  ===================================================
0x00    TOP_ID            RO      0x5252   identifier
0x01    OVERFLOW          W1C     0        [7:0] one bit per port
0x02    TAG_ERRORS        WC      0        requests dropped for a tag outside the port's range
0x03    SPURIOUS_RSP      WC      0        retires of a tag that is not outstanding
0x04    WINDOW_COUNT      RO      --       [5:0] entries in use
0x05    SCRATCH           RW      0        [15:0]
======  ================  ======  =======  ===================================================

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The clocks are listed below. All are asynchronous to each other.

=========  ==================  ==================  ===========  ===========
Clock      rru_top port        rru_link port       func period  shift period
=========  ==================  ==================  ===========  ===========
core_clk   ``core_clk``        ``core_clk``        1.00 ns      10 ns
rx_clk     ``phy<N>_rx_clk``   ``rx_clk``          1.28 ns      10 ns
tx_clk     ``phy<N>_tx_clk``   ``tx_clk``          1.28 ns      10 ns
ring_clk   ``ring_clk``        ``ring_clk``        10 ns        10 ns
=========  ==================  ==================  ===========  ===========

6.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in each level. Every other register has a
synchronous reset or none. Every clock runs while a reset is asserted.

A reset of one domain alone empties the crossings that it touches on both
sides. Each side of a crossing FIFO is held in reset while the reset of
either side, synchronized into its own domain, is asserted. The effect of
each reset alone and its minimum length are as follows. The minimum covers
the other side's synchronizer and four of its clock cycles.

============  =========  =================================================================
Reset         Minimum    Effect when asserted alone
============  =========  =================================================================
core_rst_n    8 ns       Core logic of both levels. Both crossing FIFOs are emptied on
                         both sides. A pending ring access completes after release. At
                         release a retrain starts and the tag banks are cleared before any
                         port opens.
rx_rst_n      8 ns       rx crossing FIFO emptied on both sides, words in flight lost and
                         recovered by retry
tx_rst_n      8 ns       tx crossing FIFO emptied on both sides, words in flight lost and
                         recovered by retry, ``tx_valid`` low
ring_rst_n    60 ns      ring registers idle, a frame in flight lost
============  =========  =================================================================

No port accepts a transfer while the logic behind it is in reset.
``up<N>_req_ready`` is low, the rx FIFO drops words, ``tx_valid`` is low and
the ring outputs idle words. Because these outputs are registers with a
synchronous reset, each falls at the first clock edge after its reset is
asserted, and the word registered before the reset is still sent at that
edge.

7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle twice as tall as wide, sized for 54%
utilization of standard cells and macros over the core after synthesis,
86.94 x 173.88 um as built (run p5). Retry buffer bank 0 stands against the west edge,
mirrored so that its pins face east. Bank 1 stands against the east edge
with its pins facing west. Both sit at mid-height, so that both pin columns
face the replay logic between them. The crossing FIFOs and PHY registers
sit along the south edge, rx in the west half and tx in the east half. The
request and response registers sit along the north edge.

The partition routes on M1 to M6. A third of the M6 tracks, in horizontal
bands named in the floorplan script, carry no partition wire or strap and
stay open in the abstract for the top's buses.

The partition's pins are placed as follows.

=====================================================  ===================
Pins                                                   Edge
=====================================================  ===================
``rx_*``                                               south, west half
``tx_*``                                               south, east half
``rsp_*``                                              north, west half
``req_*``                                              north, east half
``link_*``, ``core_*``, ``scan_*``, ``test_mode``      north
``ring_clk``, ``ring_rst_n``                           north
``ring_in``                                            west
``ring_out``                                           east
=====================================================  ===================

7.2 Top
-------

The eight partitions stand in a row along the south edge of a die of
762.84 x 238.20 um (run s17), link 0 at the west, flush with the core edge,
with channels of 9 um. The core stands 2.16 um inside the die, and the
slice band above the partitions is 60 um tall. Above each partition its slice of the top holds that link's
ingress, egress, tag pipeline, tag bank and header bank. The upstream port
pair's pins stand straight above on the north edge, and the PHY pins of
link N below it on the south edge. The ordering window and the top's ring
node sit between slices 3 and 4. The top routes up to M7.

``core_clk``, ``core_rst_n`` and ``ring_rst_n`` enter at the centre of the
north edge, and the ring's other pins at the west and east edges. Each of
the two raw resets reaches the eight partitions through a balanced trunk of
strong inverters on M5 to M7, so that the farthest partition pin is reached
from the centre well inside the reset bound. From the west edge
``ring_rst_n`` would reach link 7 only just inside it.

7.3 Power
---------

The partition grid has followpin rails, M5 and M6 straps and its supply
pins on M6 straps. The top joins them from M7 straps. An M8 and M9 mesh
over the whole die carries the current, fed at bump points on M9 at a 50 um
pitch. M7 alone cannot carry it, because each strap over a partition is fed
only from the north strip and runs 152 um. The static IR limit of 3% per
rail is shared as 0.5% in the partition and 2.5% at the top. Macro power is
taken as 4 mW for each 256x128 macro and 2.5 mW for each other macro.

8 Clocks and budgets
====================

8.1 Clock trees
---------------

core_clk enters the top at the north centre. The top's tree reaches each
partition's clock pin at 245 ps and its own sinks at 595 ps, and each
partition's tree adds 350 ps.

The split follows from the floorplan. The partition pins stand in a row
along the top edge of the partitions, and the farthest lies about 400 um
of wire from the clock port: 60 um down to the trunk and 340 um along it.
A trunk of strong buffers in spans of up to 200 um on M5 to M7 at double
width and spacing takes three branching stages and one repeater to cover
it, about 50 ps a stage at SS, so 245 ps leaves room for the port's own
driver and wire (about 40 ps). The partition, 87 um wide and 174 um tall,
needs about five stages to reach its sinks, and its 350 ps leaves
margin for its clock gates. The top's registers cover the whole slice band
(765 um) and need more stages than a partition, so their tree is built
from the same strong buffers at 100 um repeater spacing and starts behind
a chain of trunk buffers, which sets their arrival to the partitions'
register arrival (trunk plus partition insertion) at every corner.

Skew is at most 80 ps in a partition and 100 ps across levels, besides
deliberate offsets of at most 60 ps. Every offset is listed with its
endpoint, the path it serves and its setup and hold slack at both corners.
In each slice the top's boundary registers and the partition's clock pin
hang on one trunk branch, so that the boundary skew stays within 15 ps at
FF. SRAM clocks are taken early by listed offsets, which pays the macros' 50
ps input hold and gives their read data more time. The rx_clk and tx_clk
trees are kept short, because the PHY interface is timed at the pins.

8.2 Port budgets
----------------

Port budgets are as follows. "Mean" means the mean clock arrival at the
registers of the port's paths.

==================================  ===================================  =====================
Interface                           Budget                               Timed against
==================================  ===================================  =====================
PHY receive                         input 0.45 ns max, 0 min             rx_clk at the pin
PHY transmit                        output 0.45 ns max, 0 min            tx_clk at the pin
upstream streams                    0.5 ns in and out, 0 min             mean
ring                                4.0 ns in and out, 0 min             mean
rru_link core_clk ports             0.60 ns outside, 0 min               mean
every data port in shift mode       3.0 ns outside, 0 min                mean
==================================  ===================================  =====================

The partition's core_clk budget of 0.60 ns covers the top's boundary
register, its clock-to-output of about 60 ps at SS, the channel wire and
the 15 ps boundary skew, with both sides registered. Setup is signed off at
SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. Setup uncertainty is
30 ps on core_clk, 40 ps on rx_clk and tx_clk and 300 ps on ring_clk.
Hold uncertainty is 10 ps. Every crossing path is bounded by a maximum delay of
0.5 ns without clock latency, and has no hold check.

8.3 Area budgets
----------------

Hold buffers stay under 8% of cell area in the partition and 10% at the
top. SLVT cells are at most 32% of the cells. RVT is the base flavour, with
LVT and SLVT for repair.

9 Verification
==============

The link has a testbench of its own, and the top's testbench runs all eight
links against a far-end model of the cube's link layer. Both check every
response against a reference model. The workload run measures
``link_flits_per_cycle``, the lowest over links and directions of flits
moved per PHY cycle after the first 64 cycles, which must be at least 1.98.
The replay runs measure ``replay_latency_cycles`` (at most 7) and
``replay_span_cycles`` (a full buffer, at most 256). Two Murphi models check
the link retry protocol with the ordering window and the top's tag pipeline
before the RTL.

The replay bound is shown as follows. The testbenches see only the ports,
so that the same runs serve the gate simulation of the netlists. After each
replay that a replay case starts they read ``REPLAY_LATENCY`` over the
ring, which holds the edges from E0 to the FIFO write of the first replayed
word (section 3.4), and fail the run when it is above seven. The partition
testbench also fails a value below six. Both bound the replay marker at
``tx_data`` from the cause of the replay, and fail a first replayed word
more than two tx_clk cycles after its marker and a full-buffer replay
longer than 256 tx_clk cycles at ``tx_data``, and print the worst figures.
The cases include a replay that starts with the tx FIFO full and a 9-flit
packet in flight, a replay from an odd pointer and a full buffer. They are
in the runs ``+test=replay`` and ``+test=full`` of the partition and
``+test=replay`` of the top.

A run ends 100 ns after its first failure, so that a faulty design does not
run on to the watchdog.
