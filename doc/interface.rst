Parma-TQM interface
===================

Parma-TQM holds 512 transmit queues of 96-bit descriptors. Descriptor fetch
enqueues on the south edge, the transmit scheduler dequeues on the south edge,
the host memory behind the AXI port on the north edge holds the overflow
rings, and software programs the block over APB on the west edge. This
document gives everything that can be seen at those ports, and at the ports of
the slice, fully enough to verify the block from it.

All transfers are valid/ready. A transfer happens on a rising edge of ``clk``
where both are high. Every output of the block comes from a flip-flop, except
the AXI valids and readies, which are also held low directly by ``rst_n``.

Top ports
---------

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

======== === ===== ==========================================================
port     dir width meaning
======== === ===== ==========================================================
clk      in  1     core clock, 800 MHz (``core_clk``)
rst_n    in  1     core reset, asynchronous, active low
======== === ===== ==========================================================

Enqueue (south)
~~~~~~~~~~~~~~~

=========== === ===== =======================================================
port        dir width meaning
=========== === ===== =======================================================
enq_valid   in  1     an enqueue is offered
enq_ready   out 1     the block accepts an enqueue in this cycle
enq_qid     in  9     queue; bits 8:6 select the slice, bits 5:0 the queue in it
enq_desc    in  96    descriptor, stored and returned unchanged
=========== === ===== =======================================================

``enq_ready`` does not depend on ``enq_valid`` or ``enq_qid`` in the same
cycle. It is low while the block is in reset, during the register-file sweep
after reset, while ``CTRL.enable`` is clear, and while the enqueue path is
stalled (see `Backpressure`_).

Dequeue request and response (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ===================================================
port            dir width meaning
=============== === ===== ===================================================
deq_req_valid   in  1     a dequeue is requested
deq_req_ready   out 1     the block accepts a request in this cycle
deq_req_qid     in  9     queue
deq_rsp_valid   out 1     a response is offered
deq_rsp_ready   in  1     the scheduler takes the response
deq_rsp_desc    out 96    descriptor (zero when ``deq_rsp_empty`` is set)
deq_rsp_qid     out 9     queue of the request
deq_rsp_drop    out 1     the scheduler must drop this descriptor
deq_rsp_empty   out 1     no entry of the queue was available on chip
=============== === ===== ===================================================

Every accepted request gets exactly one response, in request order. A request
accepted in cycle *b* is answered with ``deq_rsp_valid`` high from cycle
*b* + 7 when ``deq_rsp_ready`` has been high, so the latency without
contention is 7 cycles. ``deq_req_ready`` is low in reset and during the
sweep. Otherwise it is high in cycle *t* while fewer than nine requests
accepted before *t* are unanswered, one whose response was taken in cycle
*t* - 1 still counting. It stays high while ``CTRL.enable`` is clear, so that
software can drain the queues before it changes the ring geometry.

``deq_rsp_empty`` means that the head window held no entry of the queue that
could be delivered in that cycle. The queue may still hold entries in its
ring, in a refill on its way, or in its tail window, so an empty response is
no proof that the queue is empty. ``deq_rsp_drop`` is set for a CoDel mark, for
the four entries of a failed ring read, and for every entry of a queue whose
fault flag is set.

Host AXI4 (north)
~~~~~~~~~~~~~~~~~

============== === ===== ====================================================
port           dir width meaning
============== === ===== ====================================================
axi_awvalid    out 1     write address valid
axi_awready    in  1
axi_awid       out 3     slice number
axi_awaddr     out 48    burst address, 64-byte aligned
axi_wvalid     out 1     write data valid
axi_wready     in  1
axi_wdata      out 512   four entries, entry *k* in bits 128k+127:128k, entry 0 the oldest
axi_bvalid     in  1
axi_bready     out 1     high whenever the block is out of reset
axi_bid        in  3
axi_bresp      in  2     OKAY (0) or EXOKAY (1) succeed, others fail
axi_arvalid    out 1
axi_arready    in  1
axi_arid       out 9     slice number in bits 8:6, read tag in bits 5:0
axi_araddr     out 48
axi_rvalid     in  1
axi_rready     out 1     from a flip-flop
axi_rid        in  9
axi_rdata      in  512   as ``axi_wdata``
axi_rresp      in  2     as ``axi_bresp``
============== === ===== ====================================================

Every burst is one beat of 64 bytes. Signals that would never change are left
off the ports, and the interconnect must tie them as follows.

=================== =========================
signal              value
=================== =========================
AWLEN, ARLEN        0 (one beat)
AWSIZE, ARSIZE      6 (64 bytes)
AWBURST, ARBURST    1 (INCR)
WSTRB               all ones
WLAST               1
RLAST               ignored, taken as 1
AxLOCK, AxCACHE,    0
AxPROT, AxQOS
=================== =========================

An entry in memory is its 96-bit descriptor in bits 95:0 and its 32-bit
enqueue time in bits 127:96. The burst address of queue *q* (9 bits) and ring
index *i* is ``RING_BASE + ((q << RING_LOG) + i) * 64``.

The block issues at most one write burst and one read address every two
cycles. It issues a write address and its data together and may present them in
either order; the interconnect must accept both. Writes of one slice use one
ID, so their responses return in issue order. Reads use one ID per
outstanding read, so read data may return in any order. The block assumes that
a write response returns within 100 cycles of its data. A slower host still
works, but each slice then spills at most ``SPILL_DEPTH`` bursts per write
round trip (0.16 entries a cycle per slice at 800 cycles), and a backlogged
queue then throttles the enqueue port for all queues.

APB (west)
~~~~~~~~~~

============= === ===== =====================================================
port          dir width meaning
============= === ===== =====================================================
pclk          in  1     APB clock, 100 MHz, asynchronous to ``clk``, may stop between accesses while both resets are high
presetn       in  1     APB reset, asynchronous, active low
apb_psel      in  1
apb_penable   in  1
apb_pwrite    in  1
apb_paddr     in  12    byte address; bits 1:0 are ignored
apb_pwdata    in  32
apb_prdata    out 32
apb_pready    out 1
apb_pslverr   out 1
============= === ===== =====================================================

Every access is passed to the core clock domain and back, so it takes several
wait states (about 8 ``pclk`` cycles).

Scan
~~~~

=============== === ===== ===================================================
port            dir width meaning
=============== === ===== ===================================================
scan_en         in  1     shift enable
test_mode       in  1     test mode: clock gates open, reset synchronisers bypassed
scan_in         in  228   chain inputs: 20 spine chains, then 26 for each slice
scan_out        out 228   chain outputs, in the same order
=============== === ===== ===================================================

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Register map
------------

All registers are 32 bits. An access to any other address ends with
``apb_pslverr`` and no effect, and a read of it returns 0.

======= ================= ==== ========= =====================================
offset  name              type reset     meaning
======= ================= ==== ========= =====================================
0x000   CTRL              rw   0         bit 0: enable, bits 31:1 read as 0. While enable is clear, the enqueue port is closed (from a cycle during the write's access, at the latest 8 cycles after its handshake)
0x004   STATUS            ro   --        bit 0: sweep done; bit 1: idle (every ring empty, no AXI transaction outstanding)
0x008   TARGET            rw   4,000     CoDel target sojourn, in core cycles
0x00C   INTERVAL          rw   80,000    CoDel interval, in core cycles, at least 4,096
0x010   RING_BASE_LO      rw   0         ring base address bits 31:6 (bits 5:0 read as 0)
0x014   RING_BASE_HI      rw   0         ring base address bits 47:32 in bits 15:0 (bits 31:16 read as 0)
0x018   RING_LOG          rw   12        log2 of ring bursts per queue, 1 to 12
0x01C   RING_CAPACITY     rw   4,096     bursts a queue may hold in its ring, 1 to 2^RING_LOG
0x040   MARK_COUNT        rc   0         CoDel drop marks
0x044   TAIL_DROP_COUNT   rc   0         enqueues dropped because ring and tail window were full
0x048   SPILL_COUNT       rc   0         bursts written and committed
0x04C   REFILL_COUNT      rc   0         bursts read back
0x050   READ_ERROR_COUNT  rc   0         read responses with an error
0x054   WRITE_ERROR_COUNT rc   0         write responses with an error
======= ================= ==== ========= =====================================

Counters (type rc) count every event, wrap at 2^32, and are cleared by any
write; an event in the cycle of the clearing write is counted after the clear.
MARK_COUNT counts CoDel marks, including those on entries of a faulted queue.
A failed read counts in REFILL_COUNT and in READ_ERROR_COUNT. A write to
STATUS is ignored and ends without an error. STATUS.idle follows the slices
about 5 cycles late. A write of INTERVAL below 4,096 ends with ``apb_pslverr`` and leaves the
register unchanged, so the control law's spacing never falls below 16 cycles.
INTERVAL must also stay below 2^31 (about 2.7 s at 800 MHz). Larger values are
accepted, but drop_next and first_above then lie behind *now* under the
modulo-2^32 compares, so a queue can reach ``ok_to_drop`` while its law is still
pending.

The ring geometry (RING_BASE_LO, RING_BASE_HI, RING_LOG and RING_CAPACITY)
accepts a write only while ``CTRL.enable`` is clear and ``STATUS.idle`` is set.
Otherwise, and for a RING_LOG outside 1 to 12, a RING_LOG below
log2(RING_CAPACITY), or a RING_CAPACITY outside 1 to 2^RING_LOG, the write ends
with ``apb_pslverr`` and has no effect. To change the geometry, software
clears ``CTRL.enable``, drains every queue through the dequeue port, waits for
``STATUS.idle``, writes, and sets ``CTRL.enable`` again. The port is closed
first because an enqueue that arrived while the queues drained could still
spill after ``STATUS.idle`` had been read. After the write, a queue's next
burst is written to index (i + 1) mod 2^min(L, RING_LOG) of its own ring and
read back from there, where i is the index of its last burst and L the
RING_LOG under which that burst was written. A queue without a burst since
reset starts at index 0. For example, after RING_LOG 12 to 2, a queue whose
last burst went to index 19 writes its next one at index 0. After RING_LOG
12, 2 and then 6, with no burst of the queue while RING_LOG was 2, a queue
whose last burst went to index 6 writes its next one at index 7.

TARGET and INTERVAL can be written at any time. A new value is used from a
cycle during the APB access, at the latest 8 cycles after its handshake, and
the order of that change against dequeues in that time is free.

Queues
------

A queue is a FIFO: entries are delivered in enqueue order, each once. An
entry lives in the head window (8 places on chip), then in the queue's
overflow ring in host memory, then in the tail window (8 places on chip),
oldest first. The enqueue stamps each entry with the slice's copy of the
time, a 32-bit count of core cycles.

An enqueue goes to the head window when the tail window and the ring are empty
and the head window has a free place; otherwise to the tail window. When the
head window's write buffer is full, an enqueue that would go to the head goes
to the tail window instead and is moved later. When the tail window is full,
the enqueue waits while the ring has room, and is dropped and counted in
TAIL_DROP_COUNT once the ring holds RING_CAPACITY bursts. A ring place counts
as held from the spill claim until the read of that place and every older read
of the queue have returned.

Drop marking
------------

Each dequeue that delivers an entry runs CoDel on the entry's sojourn time,
``now - stamp`` in core cycles, where both times come from the slice's own copy
of the time. Every time comparison is on 32-bit values modulo 2^32, as a
signed difference. The state of a queue is first_above (0 when unset), count,
last_count, drop_next, rec_inv_sqrt (16 bits, 0xFFFF standing for 1.0),
dropping and law_pending, all zero after reset. For a delivered entry:

1. If sojourn < TARGET, first_above is cleared and the entry is not
   ``ok_to_drop``. Otherwise, if first_above is unset, it becomes
   now + INTERVAL (1 where that sum is 0) and the entry is not ``ok_to_drop``.
   Otherwise the entry is ``ok_to_drop`` when now - first_above >= 0.
2. In the dropping state, an entry that is not ``ok_to_drop`` ends it. An
   ``ok_to_drop`` entry with law_pending clear and now - drop_next >= 0 is
   marked, count rises by one (saturating at 65,535), and the control law
   runs with a Newton step.
3. Outside the dropping state, an ``ok_to_drop`` entry with law_pending clear
   is marked and enters the dropping state. With delta = count - last_count,
   if delta > 1 and now - drop_next < 16 x INTERVAL (taken modulo 2^32),
   count becomes delta and
   the law runs with a Newton step; otherwise count becomes 1 and
   rec_inv_sqrt 0xFFFF with no step. Then last_count becomes count.
4. The control law sets rec_inv_sqrt by Linux CoDel's Newton step and
   drop_next = now + ((INTERVAL x rec_inv_sqrt) >> 16), where *now* is the
   marking dequeue's time. Entering the dropping state without a Newton step
   still runs the law, so drop_next becomes now + ((INTERVAL x 0xFFFF) >> 16),
   which is now + INTERVAL - 1 for an INTERVAL below 65,536. The law sets
   law_pending when it starts, writes its result at most 14 cycles after the
   marking dequeue's S1, and clears law_pending at the edge after that write.

The Newton step, on 64-bit unsigned values with
``x = rec_inv_sqrt << 16``, is ``x2 = (x * x) >> 32``,
``v = ((3 << 32) - count * x2) >> 2``, ``v = (v * x) >> 31``, and the new
rec_inv_sqrt is the low 16 bits of ``v >> 16``.

Three choices differ from Linux CoDel. The next drop time counts from the
marking dequeue's time rather than from the previous drop time, so a queue
served late is not marked on several dequeues in a row; with INTERVAL at least
4,096 and count at most 65,535 the next drop lies at least 16 cycles ahead,
which is longer than the law takes, so law_pending never hides a mark that
is due. And an empty response changes nothing unless the queue is empty
everywhere (head, ring, tail and refills in flight); only then are first_above
and dropping cleared. Linux clears them on every empty dequeue, which here
would stop marking of the most congested queues, whose heads run dry while
their rings are full. Last, an entry is ``ok_to_drop`` from the cycle in which
now equals first_above, one tick earlier than in Linux, so that every
deadline uses the same comparison.

The four entries of a failed ring read are delivered with ``deq_rsp_drop`` set
and do not change the CoDel state. A failed write response sets the queue's
fault flag within 16 cycles of the AXI handshake: the burst still counts as
written, and its four entries and every later entry of the queue are delivered
with ``deq_rsp_drop`` set, with CoDel running as usual, until the queue is
empty everywhere. An entry accepted in the cycle of the dequeue that takes the
queue's last entry, or later, is delivered clean, and one accepted in an
earlier cycle is marked.

Where requests meet
-------------------

======================================== ======================================
case                                     outcome
======================================== ======================================
enqueue and dequeue of one queue         An enqueue accepted in cycle *a* that cuts through is seen by a
                                         dequeue accepted in cycle *a* + 2 or later, when no enqueue waits
                                         in the slice. A dequeue accepted before cycle *a* + 2 does not see
                                         it. The order is free for an entry that goes to the tail.
dequeue frees the place that the same    The dequeue delivers the old entry; the new one is delivered by a
cycle's cut-through takes                later dequeue.
back-to-back dequeues of one queue       Each sees the occupancy and CoDel state that the one before
                                         left, through forwarding; no bubble.
dequeue of a place whose refill or       Served from the buffer, with the same latency as from the SRAM.
cut-through data is still buffered
dequeue of a place reserved by a refill  Answered empty; the entry is delivered by a later dequeue.
or a move whose data has not arrived
spill claim and move on one tail         Never in one cycle. A spill claims four entries only while the
                                         ring is not empty or the head window is full; a move takes one
                                         entry only while the ring is empty and the head has a free place.
refill and dequeue of one queue          The refill reservation sees the place that the dequeue frees in
in one cycle                             the same cycle.
spill and an outstanding read of the     The spill waits: the place stays held until its read, and every
ring place it would write                older read of the queue, has returned.
register write under traffic             TARGET and INTERVAL apply from a cycle during the access, at the
                                         latest 8 cycles after its handshake, order free; geometry writes
                                         end with PSLVERR.
APB access during core reset             Ends with PSLVERR and no effect; an access whose handshake is
                                         cut by a core reset also ends with PSLVERR, unless the core
                                         acknowledged it before the reset reached it (see `Resets`_).
AXI read error                           The four entries are delivered marked; counted once.
AXI write error                          The queue's fault flag is set; counted once.
======================================== ======================================

Backpressure
------------

The enqueue port stalls for all queues when the enqueue at the head of the
south band's queue is for a slice that has no free place in its enqueue FIFO.
A slice's FIFO stops draining while the enqueue at its head waits for a full
tail window to spill. ``deq_rsp_ready`` low stops new dequeue requests once
the response FIFO has no place for them, and never loses a response. AXI
readies held low stop the spill and refill traffic and, through the tail
windows, eventually the enqueue port; they never lose an entry.

Resets
------

A core reset alone (``rst_n`` low) empties every queue, clears the counters and
configuration, and abandons every outstanding AXI transaction. The interconnect
shares ``rst_n``, so no response to an abandoned transaction arrives. ``rst_n``
must stay low for at least 4 ``clk`` cycles and 4 ``pclk`` cycles, and
``presetn`` for at least 2 ``pclk`` cycles. An APB access in the first ``pclk``
cycles after ``rst_n`` rises may still end with ``apb_pslverr``, because the
bridge sees the core leave reset through its own synchroniser.

* The AXI valids and ``axi_bready`` and ``axi_rready`` fall as soon as ``rst_n``
  falls, through one gate each, and in every case before the third ``clk``
  edge after it, whatever the phase of the fall.
* ``enq_ready``, ``deq_req_ready`` and ``deq_rsp_valid`` come from flip-flops
  on the two-stage reset synchroniser's output, so they fall on the third (in
  silicon the third or fourth) clock edge after ``rst_n`` falls, cleanly on an
  edge. A transfer in those cycles is accepted and then lost with the reset.
  The logic behind these ports enters reset one cycle after them, and leaves
  it one cycle after them, long before the readies rise again.
* After ``rst_n`` rises, each slice clears its register files in a 64-cycle
  sweep. The readies rise when every slice has finished (``STATUS`` bit 0),
  about 80 cycles after ``rst_n`` rises; ``enq_ready`` also needs
  ``CTRL.enable``.
* An APB access while the core is in reset ends with ``apb_pslverr`` and no
  effect. One that the core acknowledged before the reset reached it may end
  without ``apb_pslverr`` within 4 ``pclk`` cycles after ``rst_n`` falls,
  because its write was made before the reset.

An APB reset alone (``presetn`` low) resets the APB bridge and nothing else. An
access cut by it may or may not take effect, at most once. Registers keep
their values.

Slice ports
-----------

The spine connects each slice through the station of its pair row. Every slice
input is registered at the slice's edge and every output comes from a
flip-flop. Links that carry backpressure use credits or a *taken* pulse, so
no ready crosses the edge.

================ === ===== ===================================================
port             dir width meaning
================ === ===== ===================================================
clk              in  1
rst_n            in  1     synchronous reset from the spine's reset tree
scan_en          in  1
test_mode        in  1
scan_in          in  26
scan_out         out 26
init_done        out 1     the register-file sweep has finished
enq_valid        in  1     sent only against an enqueue credit
enq_qid          in  6
enq_desc         in  96
enq_credit       out 1     one pulse for each entry that leaves the enqueue FIFO
time_now         in  32    time, delayed by the spine's registers; must advance by exactly one a cycle
deq_req_valid    in  1     never refused
deq_req_qid      in  6
deq_rsp_valid    out 1     3 cycles after ``deq_req_valid`` at the slice's pins
deq_rsp_qid      out 6
deq_rsp_desc     out 96
deq_rsp_drop     out 1
deq_rsp_empty    out 1
ar_valid         out 1     held with its fields until ``ar_taken``
ar_tag           out 6     ORT index
ar_qid           out 6
ar_index         out 12    ring index
ar_taken         in  1     the station took the read address
r_valid          in  1     sent only against a refill credit
r_tag            in  6
r_data           in  512
r_err            in  1
r_credit         out 1     one pulse for each refill buffer place freed
wr_valid         out 1     held with its fields until ``wr_taken``
wr_qid           out 6
wr_index         out 12
wr_data          out 512
wr_taken         in  1
b_valid          in  1     write response, in issue order
b_err            in  1
cfg_valid        in  1     register value broadcast
cfg_addr         in  3     0 TARGET, 1 INTERVAL, 2 RING_LOG, 3 RING_CAPACITY, 4 CTRL
cfg_data         in  32
evt_mark         out 1     one pulse for each counted event
evt_tail_drop    out 1
evt_spill        out 1
evt_refill       out 1
evt_rd_err       out 1
evt_wr_err       out 1
evt_idle         out 1     level: no queue holds a ring burst, in flight or being read
================ === ===== ===================================================

Credits and taken pulses
~~~~~~~~~~~~~~~~~~~~~~~~

The spine holds 8 enqueue credits for each slice (the depth of its enqueue
FIFO) and 2 refill credits (the beats of its refill buffer). It spends one
for each transfer it sends and gets one back for each credit pulse.

A slice presents a read address or a write burst by holding ``ar_valid`` or
``wr_valid`` high with the fields unchanged. The station takes it at an edge
and pulses ``ar_taken`` or ``wr_taken`` in the next cycle. The slice registers
that pulse, so it can drop or change the request only two cycles after the
take, and the station ignores the slice's valid for those two cycles. A slice
can therefore send one read address and one write burst every three cycles.

Timing at the slice
~~~~~~~~~~~~~~~~~~~

A dequeue request registered at the slice's edge at the end of cycle *s* is in
S0 in cycle *s* + 1 and in S1 in cycle *s* + 2, and its response is registered
at the end of cycle *s* + 2. An enqueue registered at the end of cycle *s* is
written into the enqueue FIFO at the end of cycle *s* + 1 and, when it is the
only one in the FIFO, commits and is stamped in cycle *s* + 2. An enqueue and a
dequeue accepted at the top ports in cycles *a* and *b* with no wait in
between therefore get a sojourn of exactly *b* - *a*.
