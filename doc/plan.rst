Parma-TQM plan
==============

Parma-TQM is the transmit queue manager of one DPU host interface. It holds
512 FIFO queues of 96-bit descriptors. Descriptor fetch enqueues at up to one
descriptor a cycle, the transmit scheduler dequeues at up to one a cycle, and
each dequeue runs CoDel on the descriptor's time in the queue and marks it for
drop when the queue has been congested for longer than an interval. A queue
keeps 16 entries on chip. The rest spill to an overflow ring in host memory
over a 512-bit AXI4 port and are prefetched back as the queue drains.

The block is built in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C) as eight
identical slices of 64 queues (``tqm_slice``), hardened once and placed eight
times, around a spine (``tqm_spine``) inside the top level ``parma_tqm``. The
slices hold all 64 SRAMs. What is seen at the ports is specified in the
interface specification; this plan gives the design behind it, the floorplan,
the clocking and the budgets.

Main figures
------------

========================== ====================================================
item                       value
========================== ====================================================
queues                     512, 64 per slice
entry                      128 bits: descriptor (96) and enqueue time (32)
on-chip window             head 8 and tail 8 entries per queue
ring burst                 64 bytes, four entries
outstanding reads          ``ORT_DEPTH`` per slice (planned 32, range 16 to 48)
refill capacity            ORT_DEPTH x 4 / round trip: 1.28 entries a cycle at 32 and 800 cycles
dequeue latency            7 cycles without contention (limit 10)
SRAMs per slice            4 x ``fakeram_256x128``, 4 x ``fakeregfile_64x64``
cells (estimate)           8 x 24,000 + 14,000 = 206,000
========================== ====================================================

Queues
------

A queue's entries stand, oldest first, in the head window, in the ring and in
the tail window. The head window feeds dequeues, the tail window takes
enqueues when the head cannot, and the ring holds everything in between. An
entry never moves backwards, so the three places together always hold the
queue in order.

The ring counts as empty only when it holds no committed burst and no burst in
flight (claimed by the spill engine and not yet answered by its write
response). Every rule below uses this one test.

* Cut-through. An enqueue goes straight to the head window when the tail window
  and the ring are empty, the head has a free place, and the head write buffer
  has room.
* Tail. Otherwise the enqueue goes to the tail window. When the tail window is
  full, the enqueue waits while the ring has room, and is dropped and counted
  once the ring holds ``RING_CAPACITY`` bursts.
* Spill. Once four tail entries are unclaimed, and the ring is not empty or the
  head is full, the spill engine claims them and writes them as one burst at
  the queue's ring write index. The burst is in flight until its write
  response commits it.
* Refill. When the ring holds a committed burst that is not being read, and the
  head has four free places, the prefetcher reserves those places and reads the
  burst. The data lands in the reserved places, in whatever order the reads
  return.
* Move. When the ring is empty and the tail is not, the prefetcher moves the
  oldest unclaimed tail entry to the head, one entry a cycle.

A ring burst is read only after its write response has returned, because AXI
does not order a read behind a write of another ID. The reverse hazard needs a
rule too: a ring place stays held from the spill claim until the read of that
place and every older read of the queue have returned. Otherwise a read that
returns early could free the place of an older read still in flight, and the
next spill could overwrite that burst before memory has served the read.

Example. Queue 5 has a full head, a ring of three committed bursts, and six
entries in its tail. Four dequeues free four head places, so the prefetcher
reserves them and reads the oldest burst. Two more enqueues fill the tail to
eight; it has four unclaimed entries beyond the four claimed ones and the ring
is not empty, so the spill engine claims four. When the read returns, its four
entries become deliverable in the reserved places, in order.

Slice
-----

Units
~~~~~

============================ ==================================================
unit                         job
============================ ==================================================
enqueue                      8-entry input FIFO (the spine's credits), stamps, chooses head, tail, drop or wait
spill engine                 nominates a queue with a full burst, claims, reads four tail places, writes the burst, commits it on the write response
refill prefetcher and ORT    nominates a queue, reserves four head places, reads one burst; moves tail entries when the ring is empty
CoDel dequeue                three-stage pipeline: head entry and CoDel state read, drop decision, response
control law                  pipelined Newton step and next drop time, written back a few cycles later
queue-state forwarding       state written by S2 (and still in S3) is forwarded to the next S1 of the same queue
============================ ==================================================

Memories
~~~~~~~~

============== ========================== ================================== ===============================
memory         macro                      use                                organisation
============== ========================== ================================== ===============================
head window    2 x ``fakeram_256x128``    dequeue reads; cut-through, refill bank = place bit 0 XOR the row's
                                          and move writes                    pair bit, row = {queue, place bits
                                                                             2:1}
tail window    2 x ``fakeram_256x128``    enqueue writes; spill and move     bank = place bit 0, row = {queue,
                                          reads                              place bits 2:1}
CoDel state A  ``fakeregfile_64x64``      first_above, count, last_count     one word a queue, written only by S2
CoDel state B  ``fakeregfile_64x64``      drop_next, rec_inv_sqrt            one word a queue, written only by the law
ring write     ``fakeregfile_64x64``      spill engine                       one word a queue
ring read      ``fakeregfile_64x64``      refill prefetcher                  one word a queue
============== ========================== ================================== ===============================

Each register file has one write port and each word one writer, so no write
can be lost to another. Occupancy that several units need every cycle stays in
flip-flops: per queue the head place valid and error bits, the head read and
allocation pointers, the tail write, claim and free pointers, the ring bursts
committed, in flight and being read, the read-order bits, and the dropping,
law-pending and fault bits.

Head and tail banks
~~~~~~~~~~~~~~~~~~~

The head window macros are single-port. A dequeue that finds its entry, in
the SRAM or in a buffer, holds that entry's bank for the cycle, and one that
finds nothing leaves both banks free. Holding the bank on a buffer hit keeps
the buffer compare out of the path to the macro's enable. Cut-through and
move entries go through an eight-entry write buffer, and refill beats land in
a separate two-beat refill buffer. Both drain into whichever bank the dequeue
leaves free, at most one entry a bank and two a cycle. A dequeue whose entry
is still in a buffer takes it from there in S0, so an entry that also drains
in that cycle is written to the macro but delivered from the buffer. Because the refill buffer holds only
two beats, the north band sends a slice a beat only against one of its two
refill credits, and the slice returns a credit when the beat's four entries
have left the buffer.

At one enqueue and one dequeue a cycle in one slice, every bank cycle is used,
so a write must be able to land in the bank that the same cycle's dequeue
leaves free. No fixed map of head places to banks allows that from every head
state. Take place bit 0 XOR queue bit 0, and 64 queues with four entries each,
dequeued in turn while each gets one enqueue a round. With every head at place
0 the reads alternate banks from queue to queue and each write drains in the
next cycle. With the odd queues' heads one place ahead, every read and every
write of a round uses bank 0, the write buffer fills within eight cycles, and
the enqueue port falls to about two thirds of its rate.

The bank of a head place is therefore chosen when its entry is written.
Places 2k and 2k + 1 of a queue share row k of both macros, and a pair bit for
each row says which of the two places is in bank 0. The 256 pair bits of a
slice are kept in the queue state, where each queue's bits are looked up by
the dequeue, the enqueue, the move landing and the refill return through the
same one-hot selects as its pointers. A dequeue takes its bank from the pair
bit. A cut-through entry whose partner place is not allocated is free: it
drains into whichever bank the dequeue leaves free, and its drain writes the
pair bit. Every other entry is fixed to the bank that the pair bit gives,
because its partner holds or will hold the other one. When the enqueues find
fewer than seven entries, about half the writes of a round over the queues
are free, and they take the cycles that the fixed writes cannot use.

A few rules keep both the pairs and the rate:

* Fixed entries drain first, since they cannot choose, and at most one free
  entry drains a cycle.
* When no dequeue holds a bank, a toggle picks the bank for a free entry that
  could take either. Writes made while the port is idle then alternate, and
  so do the reads of the round that later dequeues them.
* When an entry drains, a partner still in the write buffer is fixed to the
  other bank. An entry that is fixed in the same cycle in which its free
  partner drains takes the new pair bit.
* Moved and refill entries always follow the pair bits, and a refill beat
  takes its queue's four pair bits when it lands. A free entry's partner is
  never a refill entry, because a cut-through needs an empty ring and the
  first spill after it needs a full head.

The bench run ``single_slice`` ends with the queues of one slice in turn from
heads moved one place ahead on odd queues and at random, at every fill from
one to seven entries, and with random traffic over one slice. Every case holds
1,000 enqueues per 1,000 cycles, and no dequeue is answered empty while its
queue holds an entry a round old.

The pair bits do not give full rate from every state, for two reasons. At one
enqueue and one dequeue a cycle every bank cycle is used, so a cycle in which
every waiting entry is fixed to the bank that the dequeue holds is lost for
good. The write buffer stays one entry deeper, and only an empty dequeue or a
buffer hit gives the cycle back. After eight such cycles enqueues go to the
tail window, and the moves that bring them back are fixed too. Second, once an
enqueue finds seven entries in its queue, both places of every row are
allocated, no write is free, and the pair bits stay as the fill left them,
with the same weakness as a fixed map. The bench run ``single_slice_long``
(``make bench-rate``, outside the sign-off's list of bench runs) shows both:

================================================ ============ ============
case                                             enqueues per empty
                                                 1,000 cycles answers
================================================ ============ ============
heads at place 0, three entries, enqueues 32     992.7        199
queues ahead, 20,000 cycles
odd heads one place ahead, seven entries,        977.5        31
enqueues two queues ahead, 2,000 cycles
odd heads one place ahead, four entries, 20,000  1,000        0
cycles
random heads, three entries, 20,000 cycles       1,000        0
================================================ ============ ============

When the write buffer is full, an enqueue that would cut through goes to the
tail window instead and is moved later, with a stalled tail moved ahead of
the others. The tail window keeps the place bit alone as its bank. Enqueue
writes always win their bank, and spill and move reads take the free bank.

Commit order
~~~~~~~~~~~~

Spill, refill and move nominate a queue from registered eligibility vectors,
which are two cycles old because they only nominate. Every claim,
reservation, cut-through and move re-checks the live occupancy in the cycle it
commits, in the order dequeue, enqueue, spill claim, refill reservation, move.
The refill reservation and the move count the head place that the same
cycle's dequeue frees, so back-to-back dequeues of one queue never starve its
refill. A spill claim and a move never meet on one tail, because a spill needs
a non-empty ring or a full head and a move needs an empty ring and a free head
place.

Dequeue pipeline
~~~~~~~~~~~~~~~~

========= =====================================================================
stage     work
========= =====================================================================
S0        input register; head valid bit and read pointer from flip-flops;
          occupancy updated at once; head SRAM and state register files read
S1        head entry (SRAM or buffer) and CoDel state (register file or
          forwarded); sojourn against time terms registered in S0, drop
          decision; law started on a mark
S2        response register, the slice's output; state A, dropping and
          law_pending written
========= =====================================================================

Back-to-back dequeues of one queue close the sojourn compare, the drop
decision and the forwarding mux in S1, behind the register file's read (218 ps
clock to output in the macro's typical view). The register file returns the
old word when it is read at the edge that writes it, and state A is written
from S2, so S1 forwards state A from the S2 register (the dequeue before) and
from an S3 register (the one before that) when the queue is the same, and
forwards dropping and law_pending from S2. S0 registers the time-only terms
(now - TARGET, now - 16 x INTERVAL and now + INTERVAL) from the next value of
the slice's time copy, so S1 makes one compare against the stamp. The law
takes 9 cycles and writes state B 9 cycles after the marking S1.

The control law takes several cycles, so the next drop time is written late.
A mark sets the queue's law-pending bit, and while it is set S1 marks nothing
and holds count. The law clears it one cycle after writing state B, so the
first S1 that sees it clear has read the new word and needs no forwarding of
state B. The next drop time counts from the marking dequeue's time and lies at
least INTERVAL / 256 = 16 cycles ahead, longer than the law takes, so the
pending bit never hides a mark that is due.

Spine
-----

The south band holds the enqueue and dequeue ports, the 32-bit time counter,
the response FIFO, the register block with its counters, and the core end of
the APB bridge. The north band holds the AXI port. Between them a pair station
at each of the four pair rows registers traffic to and from its two slices.

* Requests. Enqueue and dequeue requests are registered in the south band,
  reach the pair station in one cycle, and enter the slice. An enqueue is sent
  only against one of the slice's eight credits. A dequeue is issued only with
  a place reserved in the response FIFO, and every slice answers in the same
  number of cycles, so responses return in request order, at most one a cycle.
  Request to response is 7 cycles: port register, station, S0, S1, S2, station,
  FIFO output.
* Read data. Beats enter a two-beat FIFO in the north band, which drives
  ``axi_rready`` from a flip-flop. A beat leaves only against a credit of its
  slice and is broadcast down the spine in one cycle to the four station
  registers.
* Write data and read addresses. A merge chain runs north through the four
  stations, one register stage each, choosing round-robin between the through
  beat and the two local slices. Only one 512-bit bus runs each way. Each
  stage registers its grant before it loads the beat, so that the 533-bit
  select comes from a flip-flop. A stage then passes one beat every three
  cycles when it only forwards, and the AXI port sees one every two cycles
  under mixed traffic. The demand is at most 0.25 write bursts a cycle (one
  enqueue a cycle) and 8 x 16 / 800 = 0.16 read addresses a cycle, so both
  chains keep a margin.
* Responses. ``deq_rsp_ready`` reaches the response storage only through a skid
  register beside the output register, so the storage holds nine responses
  (seven in the FIFO, the skid and the output), and nine requests may be
  outstanding.
* Configuration and events. Register values reach the slices on a narrow
  registered chain through the stations, and the slices' event pulses return
  the same way to the counters.

Clocks, resets and modes
------------------------

========= ========= ========== ================================================
clock     port      period     use
========= ========= ========== ================================================
core_clk  ``clk``   1.25 ns    everything but the APB bridge; 10 ns in ``shift``
apb_clk   ``pclk``  10 ns      APB bridge, asynchronous to core_clk
========= ========= ========== ================================================

Uncertainty is 35 ps for setup and 8 ps for hold. The ``shift`` mode holds
``scan_en`` and ``test_mode`` at 1. Capture at 100 MHz uses the functional
paths at an eighth of their period on the same tree, so it needs no mode of
its own.

All functional flip-flops reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` and ``presetn`` each have their
own synchroniser. The enqueue and dequeue handshake outputs are flip-flops
reset by the core synchroniser's output, and the logic behind them enters and
leaves reset one cycle after them. Driving these outputs
directly from the asynchronous ``rst_n`` would let a falling reset change them
inside the setup window of descriptor fetch or the scheduler, which are not
reset with the block. Only the AXI valids and readies are gated by ``rst_n``
directly, because the interconnect shares that reset.

Clock budget
~~~~~~~~~~~~

Insertion through both levels must stay within 590 ps and skew within 100 ps,
both with the 5% late derate applied.

======================================== ========= ==========
segment                                  nominal   derated
======================================== ========= ==========
top trunk, southwest corner to slice pin 340 ps    357 ps
slice pin to registers                   210 ps    221 ps
total                                    550 ps    578 ps
skew inside a slice                      50 ps
skew between slice clock pins            30 ps
======================================== ========= ==========

The budget above was set before the outline was known, and it does not hold.
The trunk to the north pair is about 958 um (196 um along the south band, 418
um up the spine, 302 um of H branch and 42 um to the slice pin), and a
repeated clock wire costs 0.33 to 0.40 ps/um at SS, so the trunk alone takes
about 430 ps nominal. Runs S7 and T4 measured:

======================================== ============================
segment                                  measured
======================================== ============================
top trunk to slice pin, derated          449 to 453 ps (T4, M7 estimate)
slice pin to registers, nominal          250 to 296 ps, mean 262 (S7)
skew inside a slice, nominal             46 ps (S7)
skew between slice clock pins            4.4 ps (T4)
======================================== ============================

That is about 700 ps of insertion against the limit of 590 ps, which stays
open (see the README). The skew limit also has to cover the early derate on
the part of the tree that two registers do not share: between slice 0 and
slice 7 that part is about 330 ps, which adds 2 x 5% x 330 = 33 ps to the
nominal skew.

The trunk runs from the southwest corner along the south band to the spine,
up the spine centre to mid-height, and branches north and south symmetrically
to the four stations, with a BUFx16f repeater every 100 um or less. Each station
drives both slices' clock pins. The top's own flip-flops are clocked at the
slice registers' arrival (pin arrival plus the slice's latency from its timing
view), so their local trees are padded by about 210 ps, the south band most.
Each clock gate of the spine is fed from its station's tap by a buffer of its
own and padded to the same target, because a gate that hangs low in a
station's tree clocks its registers 40 to 90 ps late, and the large gated
trees (over 500 flip-flops) still came out 19 to 67 ps late when fed from
behind the station root's pad buffer (T6). The slice latency in that target is
the routed slice's mean register latency at SS, midway between the derates:
256 ps for S9 (240 ps for S8).

A slice's timing view gives its clock pin the load of the pin alone, while
the slice's own clock wiring behind that pin hangs on the station's tap net.
Flat timing sees that wiring, so every top register clocked through a net
that drives a slice clock pin is clocked later flat than the flow and
sign-off see it: 19.7 ps at FF at the enqueue port's ``send_qid[2]`` on T18,
behind ``clock_tap_16`` (see ``runs/runs.rst``, T19). The top's last patch
round and last swaps therefore aim hold 13 ps higher at the endpoints of the
``core_clk`` inputs and at the registers behind such nets, and flat timing
judges the result. A view whose clock pin carried the load of the slice's
clock net would close the gap at its source; the views do not do that yet.

Every constant input, at both levels, gets a tie cell of its own, placed
beside it; a single tie cell for all of them drove 641 inputs of the top (T6)
and 123 of the slice (S9).

Inside a slice, each SRAM and register file is clocked by a buffer of its own,
fed from the same net as the nearest leaf buffer of the register tree. The
macros are then clocked with the registers around them, and no leaf carries
a macro's clock pin on top of its 20 flip-flops.

Floorplan
---------

Slice
~~~~~

A slice is drawn as the west copy (R0), so its spine-facing edge is east. The
four ``fakeram_256x128`` macros (16.72 x 84 um) stand in two columns along the
west edge, tail window outermost, each column flush with the core's south and
north edges. Every macro has its pins toward the spine and a channel on its pin
side for its interface registers. The four register files (8.36 x 28 um) sit
in a third column between the head window and the dequeue logic, which lies
along the east edge.

=========================== =============================================
item                        value
=========================== =============================================
macro area                  4 x 1,404.5 + 4 x 234.1 = 6,554 um2
cell area (estimate)        5,000 scan flip-flops x 0.36 + 19,000 x 0.09 = 3,550 um2
area at 53%                 (6,554 + 3,550) / 0.53 = 19,060 um2
outline (estimate)          126 x 151.2 um
height                      193.05 um (715 rows), set by the top's 1:2 outline
outline at the first count  149.5 x 193.05 um
=========================== =============================================

The height follows from the top. Four pair rows and three channels, with the
bands, must come to about twice the top's width, and a pair row and its
channel must be a whole number of the 5.2 um supply strap periods (see
Power). The synthesis with fractional-drive cells gives 8,325 um2 of cells,
which with the 6,554 um2 of macros needs a core of about 28,100 um2 at 53%.
Rows of 193.05 um, with 9.75 um channels so that a row and its channel are
202.8 um or 39 strap periods, then give a top of 1:2.1. The width comes from
the synthesised cell area at 53% utilization, so it follows the netlist.

Slice pins
~~~~~~~~~~

All pins, clock included, sit on the east edge in one order from south to
north, which serves the mirrored copy unchanged: scan and control, enqueue,
dequeue, clock and reset near the middle, host read, host write, then the
register and event chain.

================================ ======
group                            pins
================================ ======
clock, reset, test, scan         56
enqueue and credit               104
time                             32
dequeue request and response     112
host read (ar, r, credit)        549
host write (wr, b)               535
registers and events             40
total                            1,428
================================ ======

Pins use alternate M4 and M6 tracks: 4,021 M4 and 3,016 M6 tracks on 193.05 um
give about 3,500 places, so the edge is 41% full.

Top
~~~

=============================== ===================================================
item                            value
=============================== ===================================================
north band                      20 um
south band                      15 um
pair rows                       4 x 193.05 um with 9.75 um channels
slice columns                   2 x 149.5 um, west R0, east MY
spine                           64 um with 9.75 um channels each side
edge margins                    2 x 5 um
outline                         392.7 x 836.5 um (1:2.13)
=============================== ===================================================

Slice *k* sits in pair row *k* / 2 (row 0 at the south), in the west column
when *k* is even. The spine's width is set by its vertical wiring at the worst
cut, just north of the row 0 station, where the responses of rows 1 to 3
still run south beside every other bus.

=========================================== =======
wires crossing the cut                      count
=========================================== =======
write merge chain (data, qid, index, slice) 535
read broadcast (data, tag, error, valid)    525
read-address chain                          32
enqueue and dequeue request buses           116
responses of rows 1 to 3                    318
time                                        32
configuration and events                    64
credits, taken pulses, reset, status        20
total                                       1,642
=========================================== =======

M5 and M7 give 1,333 + 1,000 = 2,333 vertical tracks in 64 um, so the cut is
70% full.

=========== ================================================ ======
edge        ports                                            pins
=========== ================================================ ======
north       AXI                                              1,158
south       clock, reset, enqueue, dequeue                   229
west        APB, scan enable, test mode, spine and west      327
            slice scan chains
east        east slice scan chains                           208
=========== ================================================ ======

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is launched by a pair-station register of the spine and
every output is captured by one, so each port has one path on each side of
the edge and one budget, the same for all eight copies and both orientations.
Budgets count from the mean clock arrival at the slice's registers.

========== ======= ======= ======================================================
direction  max     min     derivation
========== ======= ======= ======================================================
input      400 ps  0 ps    station clock to output 55 ps, up to 110 um of wire with
                           one repeater 63 ps, station clocked up to 30 ps after
                           the slice: about 150 ps, so 250 ps stay with the spine.
                           Inside, 1,250 - 400 - 35 - 25 setup leaves 790 ps to
                           the first flip-flop, which is an edge register.
output     500 ps  -30 ps  the station needs about 140 ps from the pin to its
                           register, so 500 ps keeps 360 ps for the spine's
                           wire; inside, the data must reach the pin 715 ps
                           after the clock, from an output flip-flop.
scan       4 ns    0 ps    shift only, at 10 ns, 40% on each side
========== ======= ======= ======================================================

The mirrored copies see the same budgets because the pin order from south to
north does not change. The north pair at the end of the clock trunk is
covered because each station is clocked at its own slices' arrival, within
30 ps of them. Run T2 measured station-to-slice arrivals of up to 431 ps where
station registers were placed about 300 um from their pins, so the top must
place station registers near the slice pins they serve.

The rebudget from flat timing of the routed assembly (T18 on S13) keeps
these budgets. At SS and FF in both modes, every budgeted pin of the eight
copies keeps at least 103.3 ps of setup and 47.3 ps of hold against them, so
no side of any edge needs time from the other.
``constraints/tqm_slice_budget.csv`` records the budgets before and after,
with each port's worst flat slack in every copy, mode and corner. It is written by
``scripts/budget_record.tcl`` (``make budget-record``) from the flat timing
sessions' port tables. The rows of ``clk``, ``scan_en`` and ``test_mode``
carry no budget, and their slack columns are what the timer gives the pin
itself (``clk`` reads -5,877 ps in shift at SS, where the session's worst
path has +5,103.6 ps), which was not read further.

Power
-----

Slice signals use M2 to M6 and the top's use M2 to M7. The slice grid has M1
and M2 rails and M5 and M6 straps, with the M5 straps four times as dense
over the macros (1.35 um pitch, from S10; 2.7 um in S9, whose drop was 0.67%
at the register files), which draw most of a slice's current. Its supply pins
are its M6 straps, on a pitch that lies under the top's M8 straps in both
orientations, so the top joins them with stacked vias. The top grid is M8
and M9, fed from the chip's bumps 50 um apart per rail, each modelled as
source points along the M9 straps under a 16 um pad.

Macro power is 5 mW per 256x128 and 2 mW per 64x64, 28 mW a slice, so the
slice rows run at about 1.7 W/mm2 with the logic. The 3% static IR budget per
rail is shared as 0.5% inside a slice and 2.5% at the top, because the drops
of the two levels add.

Scan
----

Scan chains hold at most 500 flip-flops, stay within one level and one clock
domain, and never end on a synchroniser's first stage. The slice has 26 chains (at most 450 flip-flops each, for up to 11,700
flip-flops against 10,503 at the first synthesis), and the spine 20: 19 for
its 8,813 core-clock flip-flops and one for the 84 APB-clock flip-flops.
The scan ports are declared in the RTL of both levels with their outputs tied
low, and the flow swaps the flip-flops for scan flip-flops and stitches the
chains by location after global placement.

Sizing
------

The first synthesis of the complete RTL (ORFS, ASAP7, slow corner) gave the
figures below. They replace the estimates above.

==================== ============== ============== ============================
item                 estimate       first count    note
==================== ============== ============== ============================
slice cells          24,000         86,179         7,443 of them buffers
slice flip-flops     5,000          10,503         4,008 in the queue occupancy
slice cell area      3,550 um2      10,245 um2     synthesised, before placement (16,799 with macros)
spine cells          14,000         30,845         8,897 flip-flops
``ORT_DEPTH``        32             16             set at the first count
==================== ============== ============== ============================

The slice is more than three times the estimate. The estimate counted the
flip-flops that the plan lists, but not the logic that reads and updates them:
each unit selects its queue's occupancy out of 64 every cycle and writes it
back, and the control law alone maps to about 10,600 cells. The spine carries
the 512-bit stages that the plan names (about 5,800 flip-flops) and their
multiplexers. The count decides ``ORT_DEPTH``: the rule is to come nearest
24,000 cells a slice within 16 to 48, and every depth is far above it, so the
depth is 16. The refill capacity is then 16 x 4 / 800 cycles x 8 slices = 0.64
entries a cycle, the lowest figure the requirements accept, and the bench's
goal becomes 40 x 16 = 640 entries per 1,000 cycles. Neither function was
added nor removed to move the count.

With the first count and 151.2 um rows, the slice's outline at 53% came to
about 217 x 151.2 um and the top to about 528 x 670 um (1:1.27), which is not
the 1:2 rectangle of the floorplan. The slice was therefore made taller, with
its SRAMs stacked two high (see Floorplan), and the top is now about
393 x 837 um. See the README for the outlines of the latest run.

RTL freeze
----------

The RTL was frozen at commit ee1b214, once sign-off had run on both levels
and flat timing on the routed data at SS. An RTL change since needs a reason
from a report, a review or a failing test, and its commit message names it.
Since then, cb902e8 made the slice's simulation checks wait for a first
reset (the netlist did not change), and 660a0e7 masks the ring indices on
every read and sets the head bank from the queue's bit 0 too, for two failing
bench cases (runs ``spill`` and ``single_slice``). The table gives the figures
of 660a0e7.

====================== ==========================================
item                   value
====================== ==========================================
``ORT_DEPTH``          16
slice logic cells      71,678 (76,516 synthesised, 11,096 flip-flops)
spine cells            30,845 synthesised
slice outline          149.472 x 193.05 um (53% at the first count)
top outline            392.7 x 836.5 um
====================== ==========================================

The slice's width comes from its synthesised cell area at 53% utilization and
its height from the top's 1:2 outline (see Floorplan). Repair, the clock tree
and the scan flip-flops bring the routed slice to about 61%.

Verification
------------

A Python reference model (model/tqm_model.py) follows this plan's queue
rules and the interface specification's drop marking, and generates the CoDel
trace that the testbench replays. Two Murphi models, run by ``make model``,
check the spill and refill messages and the dequeue pipeline before the RTL
depends on them. The pipeline model follows the S2 write-back with its two
state A forwarding registers and the forwarding of dropping and law_pending
from S2. The self-checking testbench drives the top level from the
interface specification; its runs and figures are listed in the README.
