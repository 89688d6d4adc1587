Parma-TQM design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan and the
requirements without running anything. Each finding below was shown with a
failing case. The plan was corrected for each, and the last column names the
test or run that shows the fix holds. Bench runs are named by their plusarg
(``+test=NAME``).

First review
------------

== ============================== ======================================== ======== ============================================ ==============================
#  finding                        failing case                             severity fix                                          covered by
== ============================== ======================================== ======== ============================================ ==============================
1  Stale next drop time repeats   Dropping queue dequeued every cycle      serious  Law-pending bit blocks marks and holds count  pipeline model; bench
   the CoDel mark                 from its drop time: three dequeues read           until the law writes back; law under 16       ``codel``; count saturation:
                                  the old drop time and mark again; count           cycles; INTERVAL at least 4,096; count        see note 1
                                  wrapped at 65,536                                 saturates at 65,535
2  Two writers on one register-   Law writes queue 3 while S1 writes       serious  State A written only by S1, state B only by   pipeline model; bench
   file write port                queue 9 in the same cycle                         the law; dropping bit in flip-flops           ``codel``
3  Moves overtake or duplicate a  Head full, ring empty, four tail         serious  One ring-empty test counting bursts in        message model; bench
   spill                          entries being spilled: a move took e1             flight from their claim; fixed commit order   ``spill``
                                  as well, or moved e5 ahead of e1 to e4
4  Refill beats had nowhere to    Two beats for one slice on consecutive   serious  Two-beat refill buffer per slice; two-beat    bench ``single_slice``,
   land                           cycles overflowed the write buffer                north FIFO with registered ``axi_rready``;    ``backpressure``
                                                                                    beats only against slice credits
5  Spill rate bound by write      800-cycle write responses with 32        serious  Write responses assumed within 100 cycles;    bench ``workload``,
   latency                        writes in flight throttle the shared              the 800-cycle limit is stated and measured    ``backpressure``
                                  enqueue port
6  Ports still accept after       The synchronised reset lags ``rst_n``    moderate Superseded by second review case 5            bench ``reset_core``
   ``rst_n`` falls                by two or three edges
7  Ring geometry changed under    Ring size halved while a queue's write   moderate Geometry writable only when disabled and      bench ``regs``, ``spill``
   traffic                        index is past the new end                         idle, else PSLVERR; ring indices masked to
                                                                                    the new size on every read
8  Top flip-flops clocked far     Stations 400 ps after the root, slice    serious  Top flip-flops clocked at the slice           clock insertion script;
   ahead of slice registers       registers 570 ps: 170 ps of skew                  registers' arrival                            flat hold timing (not yet run)
9  Insertion budget ignored the   350 + 220 ps is 598.5 ps derated         moderate 340 + 210 = 550 ps, 578 ps derated            clock insertion script
   derate                                                                                                                         (not yet run)
10 Spine wiring over capacity     1,840 wires against 1,750 tracks just    serious  Configuration and events on a registered      top global route overflow
                                  north of the row 1 station                        chain; spine 64 um wide                       (not yet run)
11 Top IR share too small for     One M9 point per bump gave 2.7% at       serious  Bumps as points along the straps under a      ``signoff`` ir at both levels
   point feeds                    1.6 W/mm2                                         16 um pad; 0.5% slice and 2.5% top            (not yet run)
12 Cell area understated          5,000 scan flip-flops use 59% of the     moderate Area from the flip-flop count; slice about    first synthesis count in the
                                  assumed cell area                                 126 x 151.2 um                                plan, Sizing
13 Refill goal unreachable as     Dequeue absorbs at most one entry a      moderate Measured over round trips 2 to 9 from empty   bench ``refill``
   first defined                  cycle; a one-cycle reuse gap gives 1,278          heads; round trip is issue to next issue
== ============================== ======================================== ======== ============================================ ==============================

Second review
-------------

== ============================== ======================================== ======== ============================================ ==============================
#  finding                        failing case                             severity fix                                          covered by
== ============================== ======================================== ======== ============================================ ==============================
1  A spill can overwrite a ring   Full ring of four bursts; reads of B0    serious  A ring place stays held until its read and    message model; bench
   burst whose read is still      and B1 out, B1 returns first; the                 every older read of the queue have returned   ``reorder``
   outstanding                    freed place is B0's, and the next spill
                                  may land before memory serves B0
2  An empty response's effect on  A queue with a full ring gets an empty   serious  Empty response clears first_above and         bench ``codel``
   CoDel was undefined            response every round trip; the Linux              dropping only when the queue is empty
                                  rule would never let it be marked                 everywhere
3  Head bank conflicts stall      Dequeues read place 0 and enqueues       serious  Head bank = place bit 0 XOR queue bit 0; an   bench ``single_slice``
   enqueue in one slice           write place 4, both bank 0; the write             enqueue that finds the write buffer full      (random and in turn)
                                  buffer fills and enqueue stalls                   goes to the tail window and is moved later
4  Law-pending suppresses a due   Dropping queue with drop time 10,000     serious  Next drop time counts from the marking        bench ``codel``; reference
   mark after a late dequeue      served at 30,000: Linux's next time               dequeue's time; stated in the interface       model self-test
                                  12,896 is already past                            specification
5  Asynchronous reset changes     ``rst_n`` falls just before an edge and  serious  Enqueue and dequeue handshakes from flip-     bench ``reset_core``
   handshakes that neighbours     changes ``enq_ready`` inside the                  flops on the synchronised reset, lowered
   sample                         neighbour's setup window                          before the logic behind them enters reset;
                                                                                    direct gating kept on AXI only
== ============================== ======================================== ======== ============================================ ==============================

Floorplan and clock review
--------------------------

The taller slice and the top's clock trunk were reviewed in the same way,
from the requirements and the plan alone.

== ============================== ======================================== ======== ============================================ ==============================
#  finding                        failing case                             severity fix                                          covered by
== ============================== ======================================== ======== ============================================ ==============================
1  Slice area does not fit the    16,799 um2 of cells plus 6,554 of        minor    The 16,799 um2 of the first count included   run S6 (58.3% placed);
   outline at 53%                 macros at 53% needs 44,062 um2, the               the macros; the current synthesis gives      ``scripts/check_floorplan.tcl``
                                  outline is 28,861 um2                             8,325 um2 of cells; Sizing table corrected
2  Trunk budget breaks the        958 um of trunk at 0.573 ps/um is 549    serious  Not fixed: the trunk is set by the outline   runs T4 and the clock
   590 ps insertion limit         ps; with 210 ps in the slice the                  and the corner pin. Measured figures are in  insertion check; open in the
                                  insertion is 797 ps derated                       the plan's clock budget; the miss is open    README and signoff/pending
3  Skew budget leaves out the     Slice 0 to slice 7: 80 ps nominal plus   moderate The skew check applies both derates to the   clock insertion check
   early derate                   2 x 5% x 332 ps unshared = 113 ps                 whole tree; stated in the clock budget
4  Scan pins counted for 20       26 chains need 52 scan pins, plus four   minor    Pin tables corrected (56 a slice, east edge  ``scripts/check_floorplan.tcl``
   chains                         controls: 56, not 45                              208, west edge 327)                          (pin order), run S6
5  Worst spine cut is north of    Responses of rows 1 to 3 (318) cross     minor    Cut moved to row 0 in the plan: 1,642 wires, run T4 global route (no
   row 0, not row 1               with every other bus: 1,642 wires                 70% of 2,333 tracks                          overflow)
6  Top width does not add up      2 x 149.5 + 64 + 19.5 = 382.5, not       minor    Edge margins of 2 x 5 um listed; ratio       ``floorplan:`` line of the top
                                  392.9; 39 periods are row plus channel            1:2.13 and the strap period statement        floorplan log
                                                                                    corrected
7  Strap period is off the M6     5.2 / 0.064 = 81.25 tracks               minor    None: the straps are wide supply shapes that ``signoff`` grid and routing
   track grid                                                                       the router treats as obstructions, and the   checks (not yet run on the
                                                                                    top lands its vias on them by location       routed levels)
== ============================== ======================================== ======== ============================================ ==============================

Head bank and ring index review
-------------------------------

The head bank rule (place bit 0 XOR queue bit 0) and the ring index after a
geometry write were reviewed in the same way, from the requirements, the plan
and the interface alone. The reviewer's throughput figures come from a cycle
model of the plan's rules, and the failing case of finding 1 was then run on
the RTL with a bench probe outside the committed runs.

== ============================== ======================================== ======== ============================================ ==============================
#  finding                        failing case                             severity fix                                          covered by
== ============================== ======================================== ======== ============================================ ==============================
1  No bank map keeps one slice at Queues dequeued and enqueued in turn,    serious  A pair bit for each two head places, chosen  bench ``single_slice``;
   full rate from every start     four entries each, odd queues' heads one          when a free cut-through entry drains (the     longer runs open, see the
                                  place ahead: every access of a round              plan, Head and tail banks)                    pair-bit head bank review
                                  uses one bank, 718 to 768 enqueues per
                                  1,000 cycles on the RTL; random head
                                  pointers 951 to 997
2  Geometry procedure lets a      Queues drained, then enqueues until the  moderate The interface's procedure clears             interface, Register map
   spill start after idle         port closes; a tail spills after                  ``CTRL.enable`` before the drain
                                  ``STATUS.idle`` was read and lands under
                                  the new RING_LOG
3  Drain order of the two head    A slow slice's refill beat waits for a   moderate None: the two buffers take turns at a free   open, not measured
   buffers unstated               free bank, holds both credits, and its            bank; a beat whose slice has no credit can
                                  next beat blocks the north band FIFO for          hold the north band's two-beat FIFO, and the
                                  every slice                                       other slices' beats behind it, for a round
4  Cut-through visibility not     An enqueue that finds the write buffer   minor    None: the interface's row states the          bench ``latency``
   visible at the ports           full goes to the tail, so a dequeue two           cut-through condition; the bench checks
                                  cycles later may be answered empty                visibility only where it holds
== ============================== ======================================== ======== ============================================ ==============================

Notes
-----

1. Count saturation needs 65,535 marks of one queue, which a short bench run
   cannot reach. The saturation rule is checked in the reference model's
   self-test only.

Pair-bit head bank review
-------------------------

The pair bits that replaced the fixed head bank map were reviewed from the
requirements, the plan and the interface alone. The reviewer worked the cases
through a cycle model of the plan's rules for one slice, without spill or
refill, and the failing cases of findings 1 and 2 were then run on the RTL as
bench run ``single_slice_long``.

== ============================== ======================================== ======== ============================================ ==============================
#  finding                        failing case                             severity fix                                          covered by
== ============================== ======================================== ======== ============================================ ==============================
1  A write cycle that the buffer  Heads at place 0, three entries a        serious  None found: at one enqueue and one dequeue a  open (README and
   cannot use is lost for good    queue, enqueues 32 queues ahead of the            cycle every bank cycle is used, so each lost  signoff/pending); bench
                                  dequeues: at round ends a fixed write             cycle leaves the buffer one entry deeper,     ``single_slice_long``
                                  meets a read of its own bank; the buffer          and only empty dequeues or buffer hits give
                                  overflows after about 1,450 cycles in             one back; the plan states the limit
                                  the model, 992.7 enqueues per 1,000
                                  cycles over 20,000 cycles on the RTL
2  At seven entries every write   Odd heads one place ahead, seven entries  serious  None: with eight live entries every place of  open; bench
   is fixed                       a queue, enqueues two queues ahead: 48            a queue is taken, so no map leaves a choice,  ``single_slice_long``
                                  of 64 writes of a round need bank 0               and the pair bits stay as the fill left them;
                                  against 32 cycles that leave it free;             the plan states the limit
                                  977.5 enqueues per 1,000 cycles and 31
                                  empty answers on the RTL
3  The one-slice runs are too     Findings 1 and 2 pass the 1,000-cycle    moderate ``single_slice_long`` turns for 20,000        ``make bench-rate``
   short to see findings 1 and 2  windows of ``single_slice``, because the          cycles, with offsets and a fill of seven,
                                  tail window takes the overflow for a              and counts empty answers
                                  while
4  A free entry can drain in the  A cut-through lands in an empty head;    moderate None needed: a buffer hit takes its entry   bench ``single_slice``
   cycle of its own buffer hit    the dequeue at the earliest cycle holds           in S0, at the edge at which the drain writes  (the head window's shadow
                                  a stale bank and the entry drains into            the macro, and the plan now says so           assertion)
                                  the other one
== ============================== ======================================== ======== ============================================ ==============================

The reviewer found no overwrite of a partner and no read from the wrong bank
in 600 random runs of 5,000 cycles and about 1,300 structured runs of 20,000
cycles of the model, including cut-through, moves, buffer hits, wrap-around,
a full head with a dequeue and a cut-through of the same queue in one cycle,
and a drain in the cycle of its partner's insertion. Spill and refill, the
drain order of the two buffers and the timing of the pair-bit lookup were not
reviewed.
