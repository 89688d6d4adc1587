Runs
====

Each row is one run of the flow. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 35 ps setup uncertainty, ideal clocks and estimated
parasitics unless the stage says otherwise. Hold, overflow and DRC are given
once the run reaches the stage that measures them.

===== ============ ================================ ========= ======== ========== ====== ======== ==== ============== ==============
run   level        RTL                              stage     WNS ps   TNS ns     hold   overflow DRC  cells          outline um
===== ============ ================================ ========= ======== ========== ====== ======== ==== ============== ==============
S1    tqm_slice    68267c5, ORT_DEPTH 32            placement -43.6    -2.9       --     --       --   77.0k          207.4 x 151.2
S2    tqm_slice    working tree of 05:15            global    --       --         --     0        --   --             --
                                                    route
S3    tqm_slice    1ac3e41, ORT_DEPTH 32            placement -86.0    -25.7      --     --       --   86.2k / 88.6k  216.9 x 151.2
S4    tqm_slice    ff493eb (run on the working      placement +0.27    0          -7.3   --       --   79.8k / 83.9k  213.0 x 151.2
                   tree before that commit)
S5    tqm_slice    as S4, flow of 07:30             placement -3.6     -0.009     --     --       --   75.7k          --
                   (fractional-drive cells)
T1    parma_tqm    aa2be27 spine, first netlist     placement n/r      --         --     --       --   30.8k spine    527.9 x 669.9
T2    parma_tqm    as T1, stations kept apart       placement -234     -1.04      --     --       --   30.9k / 39.6k  527.9 x 669.9
S6    tqm_slice    ee1b214, 1:2 floorplan 702aa3e   placement -5.2     -0.009     --     --       --   80.2k placed   149.5 x 193.05
S7    tqm_slice    as S6, flow 29184e9              clock     +2.5     0          +10.1  0        --   --             149.5 x 193.05
                                                    tree,
                                                    global
                                                    route
T3    parma_tqm    ee1b214, 1:2 floorplan 702aa3e   placement -2.0     -0.002     --     --       --   --             392.7 x 836.5
T4    parma_tqm    as T3, trunk and padded trees    clock     -37.8    -0.228     +10.6  --       --   --             392.7 x 836.5
                                                    tree
S8    tqm_slice    as S6, flow 333b446              routed,   -108.7   -7.35      -0.2   0        3    86.0k placed   149.5 x 193.05
                                                    sign-off
T5    parma_tqm    as T3, slice views after the     global    -8.8     -0.016     -22.1  0        --   --             392.7 x 836.5
                   slice's tree                     route
S9    tqm_slice    ee1b214, flow 2c7ecf5 and the    routed,   +5.2     0          -1.4   0        1    87.7k placed   149.5 x 193.05
                   ECO's last commit                ECO
T6    parma_tqm    ee1b214, as S9, slice views of   routed,   -31.1    -4.81      -24.1  0        0    --             392.7 x 836.5
                   S8's final database              sign-off
T7    parma_tqm    ee1b214 (checks reset-gated at   routed,   +8.8     0          -16.9  0        0    --             392.7 x 836.5
                   cb902e8), flow 42cb6bc, S9's     ECO
                   views
S10   tqm_slice    ee1b214 (cb902e8), flow 1bc6da1, routed,   +5.6     0          +2.5   0        1    75.7k / 88.6k  149.5 x 193.05
                   ECO of fe9a452                   ECO,
                                                    sign-off
T8    parma_tqm    ee1b214 (cb902e8), flow          global    -38.3    -1.08      -8.8   0        --   --             392.7 x 836.5
                   ed41907, S10's views             route
                                                    (detailed
                                                    route
                                                    stopped)
S11   tqm_slice    ee1b214 (cb902e8), flow f74beed  routed,   +5.6     0          +1.2   0        0    75.7k / 89.6k  149.5 x 193.05
                                                    ECO,
                                                    sign-off
===== ============ ================================ ========= ======== ========== ====== ======== ==== ============== ==============

Cells are given as synthesised / placed; n/r means the figure was not
recorded. Records of the runs that decided
something follow.

S1 and S3: the first slices
---------------------------

S1 placed the first complete slice RTL at 56.8% utilization with 12.2% SLVT
cells, 43.6 ps short. S3 placed the slice after the write buffer grew to eight
places and one select per event was introduced in the queue state, and lost
another 42 ps. The worst paths of S3, from the placement report:

* ``ring_full`` (-86 ps): the spill nominee selects one queue's ring counters
  out of 64, adds and compares with the capacity, and decodes the result back
  into all 64 bits, about 35 stages.
* The occupancy counters (-50 to -70 ps, about 1,000 endpoints): a queue
  number selects that queue's state, adds or subtracts one on 13 bits, and
  writes it back to all 64 queues.
* S1 (-66 ps): head SRAM output (240 ps with the typical-only derate), sojourn
  subtraction, compare with TARGET, drop decision and state write-back.
* The round-robin nominators, whose request vector was unregistered and whose
  isolate is a 64-bit ripple chain.

A scratch global route of the slice between S1 and S3 (S2) had no overflow,
at 38% usage (M2 52%, M3 54%, M4 35%, M5 and M6 22%). The RTL changes that the
paths call for were made next; see the following runs.

.. image:: slice_s3_placed.png
   :width: 400

S4 and S5: timing closed in the RTL
-----------------------------------

The paths of S3 were fixed in the RTL, each by the change its path called for:
``ring_full`` is set one cycle after its claim, with the pending result
standing in wherever the bit is read; every queue steps its own counters from
one-hot event selects instead of a shared adder writing back to 64 queues; S0
registers the time terms and S2 writes the CoDel state, with two forwarding
registers; the round-robin nominators take a registered request vector and a
two-level find-first; the control law gained a stage. S4 placed with no
violating endpoint, on the same flow scripts as S3.

============================ ========== ==========
figure                       S3         S4
============================ ========== ==========
placed WNS                   -86.0 ps   +0.27 ps
placed TNS                   -25.7 ns   0
violating endpoints          1,335      0
flip-flops                   10,503     11,096
synthesised cells            86,187     79,791
design area                  18,313 um2 18,076 um2
============================ ========== ==========

The worst path left runs from the registered one-hot dequeue queue through
the read-pointer select and the write-buffer compare into the S1 capture
register. Only 159 endpoints have less than 30 ps. S5, with fractional-drive
cells allowed in synthesis and repair, came out 3.6 ps short on that one path
with 4,000 fewer cells. Hold at placement is -7.3 ps on the input registers,
which the repair after the clock tree has to fix. S4's RTL was in the working
tree when it ran and was committed unchanged as the slice timing commit.

T1 and T2: the first top
------------------------

T1 missed (its figures were not kept) because flat synthesis merged the four pair stations'
identical read-broadcast registers into one flip-flop that drove all eight
slices over up to 870 ps of wire. T2 keeps each station module apart in the
top's synthesis, and the only paths left failing (-174 to -234 ps) run from
``rst_n`` at the southwest corner to the AXI valid and ready gates on the north
edge, about 800 um away, against a bound of one period less the AXI budget.
The specification was changed so that these outputs fall before the second
edge after ``rst_n`` falls, and the bound follows. T2 used slice views written
from the placed slice before its clock tree, so slice outputs are not timed
correctly at the top yet.

.. image:: top_t2_placed.png
   :width: 300

S6 and T3: the 1:2 floorplan
----------------------------

With the slice at its synthesised size, the 151.2 um pair rows gave a top of
528 x 670 um, far from the 1:2 rectangle that the floorplan asks for. The slice
is now 193.05 um tall, with its four SRAMs stacked two high in two columns
flush with the core's south and north edges, and its width follows the cell
area at 53%. The pair rows are 202.8 um apart (39 supply strap periods), so the
top is 392.7 x 836.5 um (1:2.1).

T3 also carries the north band's registered copy of the ring geometry (commit
ee1b214). T2's worst path ran from the ``ring_log`` register in the south band
through the capacity check back into itself, because the placer had pulled the
register toward its loads at the AXI address logic 650 um away. With one load
per bit in each band the path is gone.

============================ ============== ==============
figure                       S4 / T2        S6 / T3
============================ ============== ==============
slice outline                213.0 x 151.2  149.5 x 193.05
slice placed WNS             +0.27 ps       -5.2 ps
top outline                  527.9 x 669.9  392.7 x 836.5
top placed WNS               -234 ps (T2)   -2.0 ps
============================ ============== ==============

S6's worst path is inside the control law (a flip-flop with six loads driving
a NOR2xp33), which the repair after the clock tree fixed (S7). T3's worst path
is ``axi_arready`` into the read counter. Both placements used timing views of
the slice written before its clock tree.

.. image:: slice_s6_placed.png
   :width: 300

.. image:: top_t3_placed.png
   :width: 200

S7 and T4: clock trees
----------------------

The stock tree builder put the slice's 12 SRAM clock pins and 17 clock gates on
a macro tree of their own and then delayed the register tree by eight buffers
(125 ps) to match it, for 141 to 373 ps of insertion. The SRAM clock pins are
now taken off before the tree is built and connected to the nearest leaf
buffer of the register tree afterwards. The tree then measures 250 to 296 ps
from the clock pin at SS without derate (mean 262 ps) and 46 ps of skew,
against the plan's 210 ps and 50 ps. Two delay buffers (35 ps) at the root of
the register tree still balance it against the clock gates' trees. Repair at
SS and FF then met setup (+2.5 ps) and hold (+10.1 ps) with 4,512 hold buffers,
most of them on SRAM inputs, at 61% utilization. Global routing on M2 to M6
finished without overflow.

The top's trunk runs from the clock pin at the southwest corner along the
south band to the spine, up its centre to mid-height and then as an H to the
four station taps, one BUFx16f every 100 um or less. The eight slice clock pins
arrive within 2 ps of each other, at 451 ps with the 5% late derate on an M7
wire estimate. Each tap also drives a pad buffer and a local tree for the
station's own flip-flops, and every tree, each clock gate's included, is
padded until its registers arrive at the slice pins' arrival plus 240 ps, the
slice's own latency. The station trees came out at 672 to 678 ps against a
target of 692 ps. The clock gates' trees are 674 to 742 ps, and padding can
only delay them, so the top's registers spread over about 70 ps.

T4 misses setup by 37.8 ps on the AXI read data inputs into the north band.
Hold repair at FF put three HB4xp67 delay cells (about 120 ps each at SS) on
each input, because the inputs have a minimum delay of zero from the mean
register arrival, and the 5% derate on a 700 ps clock takes about 70 ps of
hold margin. The capturing registers are also 95 ps earlier than the mean.

======================================== ==================
figure                                   T4
======================================== ==================
slice clock pins, SS, late derate        448.8 to 453.2 ps
station trees, mean arrival              672.0 to 678.2 ps
clock gate trees, mean arrival           674.4 to 741.7 ps
setup WNS / TNS                          -37.8 ps / -228 ps
hold WNS at FF                           +10.6 ps
hold buffers                             673
======================================== ==================

The insertion through both levels is about 451 + 257 = 708 ps with the slice's
own tree from its timing view, against the limit of 590 ps. The trunk alone
is about 900 um to the north pair, and each 100 um repeater stage costs 33 to
40 ps at SS on the estimate.

S8 and T5: the slice routed and signed off, the top globally routed
-------------------------------------------------------------------

S8 took S7 through detailed routing (1 h 37 min on 6 threads, 27 GB, one
router marker left), fill and GDS, and then through a whole sign-off run of the
slice (``signoff run signoff/tqm_slice.toml``, 28 min on 8 threads). The flow's
figures at the clock tree were about 110 ps too good: sign-off's extraction
gives -108.7 ps of setup at SS on 528 endpoints, where the flow's placement
estimate gave +2.5 ps. The worst path runs from a queue-state register through
about 25 gates into ``u_state.tail_claim_ptr[2][59]``. TT (+253 ps) and FF
(+413 ps) meet setup, and hold misses by 0.2 ps on one scan input.

======================== ===================================== =========================
check                    result                                cause or next step
======================== ===================================== =========================
design, bench, coverage  pass (96.8% lines, 93.1% branches)
size, placement, grid    pass (60.8% utilization)
macros, equiv, lvs, drc  pass (0 DRC violations)
gatesim, crossings       pass
power                    pass, 68.2 mW (54.9 mW in the macros)
structure                two tag bits constant and two unread   allowed since, with reason
mutants                  14 of 30, 10 of 20 (slice draw)        better slice-level tests
rtl                      3,187 of 7,492 registers differ        not found; equiv passes
routing                  3 M1 spacing markers                   ECO
ir                       0.96% against 0.5%                     denser M5/M6 straps
slack                    setup -108.7 ps, hold -0.2 ps          repair on extracted RC
clocks                   TT slew 98.6 ps on 84 pins (60 ps)     larger leaf buffers
electrical               ``scan_en`` unbuffered (443 ns slew),  fixed in placement
                         18 ports without a buffer              (627eaed), not yet routed
======================== ===================================== =========================

The scan enable was left unbuffered because functional mode holds it by case
analysis, which hides its net from ``repair_design``. The placement stage now
lifts the case analysis during repair and puts a BUFx2 at every port. Tried on
S6's global placement, ``scan_en`` then drives 20 buffers and the placed WNS is
unchanged at -5.2 ps. That placement has not been routed yet.

The slice's clock insertion at sign-off is 248 ps at SS with the derate, skew
59 ps and port register skew 19 ps.

T5 took T4 through global routing (no overflow, 22% usage, M3 the fullest at
37%) and repair on global-route parasitics: setup -8.8 ps and hold -22.1 ps
left. Its detailed routing needed 33 GB at 6 threads and was stopped three
times when memory ran out beside other runs, so the top has no routed
database, GDS or sign-off run yet. The flow's own multi-corner report
(``flow/report.tcl``) disagreed with sign-off on S8 by 300 ps of setup, so its
figures after routing are not quoted here.

.. image:: slice_s8_routed.png
   :width: 300

S9: the slice with its own macro clock buffers, denser macro straps and the ECO
-------------------------------------------------------------------------------

S9 rebuilt the slice from the power grid with four changes: a BUFx2 at every
port and a buffer tree on ``scan_en`` (placement), a clock buffer of its own
for each SRAM and register file, M5 straps at 2.7 um over the macros, and the
threshold-voltage ECO on the routed database. Detailed routing took 1 h 10 min
on 7 threads (27.6 GB) and left one M1 spacing marker, between the same two
nets as in S8 (``_057912_`` and ``_057916_``).

The routed estimate was again optimistic. Global route ended at -54.0 ps, and
the wires extracted by the ECO stage gave -90.7 ps at SS on 424 endpoints,
through the same queue-state path as S8. Swapping 201 cells to a faster
threshold voltage, with every wire kept, met setup:

=========================== ================== ==================
figure, SS unless named     before the ECO     after the ECO
=========================== ================== ==================
setup WNS                   -90.7 ps           +5.2 ps
setup TNS                   -5.10 ns           0
hold WNS at FF              -0.8 ps            -0.8 ps
cells swapped               --                 201
=========================== ================== ==================

The hold miss is an SRAM write-data pin (``u_head.g_bank[1]``, ``wd_in[71]``),
which the fakeram view asks to hold about 50 ps. The SLVT share is 21.8% and
the scan shift check passes on the final database (26 chains, at most 427
flip-flops).

The ECO first ran in one session. Its repair removed the wires of the 616
nets on swapped cells, which sign-off's LVS found as opens, and writing the
database after extraction lost the router's patch wires, which gave about
11,000 spacing markers. The stage now finds the swaps in one session and makes
them in a second, checks that every routed net keeps its wires (it stopped
S9 at 616 lost nets and T6 at 736 before the split), and writes the database
before extracting.

Sign-off of S9 (``signoff run signoff/tqm_slice.toml``, 4 to 6 threads) did not
finish: the first run was stopped when its routing results showed the lost
patches, and the second was stopped when memory ran short beside the top's
run. The checks that finished on the final database:

======================== ========================================================
check                    result
======================== ========================================================
design, size, structure  pass
placement, grid, macros  pass
equiv, crossings, lvs    pass (second run; the first run's LVS missed 18 M2 wires
                         of the database in the GDS)
bench, gatesim           pass (four slice runs)
coverage, corners        pass
parasitics, power        pass
slack                    setup met at SS, TT and FF; hold -1.4 ps at FF from
                         ``scan_in[0]``, 2 endpoints
electrical               a TIELO cell drives 123 loads (5.0 ns slew); 99 more
                         pins over 0.32 ns at SS, by up to 65 ps
not run                  mutants (measured alone: 27 of 30, 18 of 20), rtl, ir,
                         clocks, drc, routing, sdc, constrained, exceptions
======================== ========================================================

.. image:: slice_s9_routed.png
   :width: 300

A whole sign-off run of S9 followed (``make signoff-slice THREADS=6`` in the
working checkout at commit 42cb6bc, 32 min 42 s; the local edits made while it
ran touched only the plan and the flat timing script). Every slice stage read
as unchanged. Two stage records had been renewed without a rerun: synthesis,
since the new RTL differs only in code that synthesis leaves out and its
netlist, resynthesised in a scratch folder, is byte-identical to S9's; and
global placement, since the new chain-end rule gives the slice the same chain
order as before (S9's crossings pass, so no slice chain ends on two first
stages). Twenty checks pass (lvs and clocks failed only on their stale pending rows,
which are now removed):

======================== ========================================================
check                    result
======================== ========================================================
passing                  placement, size, structure, grid, design, lvs, equiv,
                         crossings, bench, coverage, macros, parasitics,
                         corners, gatesim, power, drc (60 of 300 windows),
                         mutants, exceptions, constrained, clocks, sdc
slack                    setup met at SS, TT and FF (+5.2 ps); hold -1.4 ps at
                         FF from ``scan_in[0]``, 2 endpoints
electrical               101 pins over 0.32 ns at SS, the worst 5.0 ns (one
                         TIELO, 123 loads)
ir                       0.67% on VDD and VSS against 0.5%, at the register
                         files
routing                  one M1 spacing marker (``_057912_``, ``_057916_``)
rtl                      3,187 of 7,492 registers unpaired by their names
record                   no row in ``runs/signoff.csv`` (written by the repeat)
======================== ========================================================

The run was repeated with ``--record`` (``signoff run signoff/tqm_slice.toml
--record -j 4``, 45 min 19 s), which wrote the slice's 17 figures to
``runs/signoff.csv``; it gave the same results, with record failing only on its
then stale pending row.

The project's own slice checks on the same database: four-state reset passes
(74 cycles to ``deq_req_ready``), SLVT 21.8% (19,122 of 87,739 cells), scan
shift passes on all 26 chains (at most 427 flip-flops).

T6: the top routed on S8's slice views
--------------------------------------

T6 took the top from its floorplan to GDS on the views written from S8's
final database (one session a corner), so its slice views are those of the
flow of commit 333b446, not S9's. Three changes to the top's clock came from
the first tries: the spine's clock gates are fed from their station's root,
the constraints are read again after padding, and hold repair at global route
runs on the placement estimate (on global-route parasitics each buffer ran the
router over the whole die, and the repair had not finished a pass after 40
minutes). Barring the HB delay cells at the top was tried and dropped: the AXI
inputs then needed over 7,000 plain buffers.

Detailed routing took 1 h 16 min on 6 threads with a peak of 40 GB and ended
with no violations after five passes. The ECO swapped 362 cells:

=========================== ================== ==================
figure, SS unless named     before the ECO     after the ECO
=========================== ================== ==================
setup WNS                   -134.4 ps          -5.4 ps
setup TNS                   -1.07 ns           -14 ps
hold WNS at FF              -24.1 ps           -24.1 ps
=========================== ================== ==================

The setup misses left are AXI read data into the north band, behind three
HB4 hold cells each. Sign-off (``signoff run signoff/parma_tqm.toml``, 8
threads) reads them as -31.1 ps on 372 endpoints, since it chooses its own
reference register for the port budgets. The run was stopped by the kernel
after 75 minutes, when flat timing was started beside it, so routing and DRC
were not read and it wrote no report:

======================== ========================================================
check                    result
======================== ========================================================
size, design, equiv      pass (slice cells not counted)
structure                pass, with the aligned burst address bits, the ignored
                         APB address bits and bit 0 of the AXI responses allowed
bench, coverage, mutants pass
placement, rtl, lvs      pass
grid, macros, corners    pass
parasitics, power, ir    pass
constrained, sdc         pass
gatesim                  fails: an assertion of ``tqm_head_window`` fires in the
                         first cycle from random starts, before the slice's
                         reset has acted
crossings                94 crossings of the APB bridge and of constant slice
                         outputs have no entry, and scan chain 19 ends on the
                         core reset synchroniser's first stage
slack                    setup -31.1 ps at SS (372 endpoints), hold -24.1 ps at
                         FF (280 endpoints, slice write data into the stations)
clocks                   port register skew 68.1 ps on one register (62.5 ps),
                         clock pin slew 106.6 ps at TT on 6 pins (60 ps)
electrical               2,290 pins over 0.32 ns at SS, the worst 11.2 ns in
                         station 0; 21 outputs over 23 fF
routing, drc             not read
======================== ========================================================

Flat timing (``make check-flat-timing`` with ``FLAT_CRPR=0``, both netlists
and both SPEF files, one slice SPEF for all eight copies) gave func setup
-187.7 ps and hold -88.8 ps at SS and shift hold -69.3 ps at SS. Without CRPR
the common part of the clock trees is counted twice, so these are pessimistic.
The FF sessions stopped at their 24 GB memory limit, and a session with CRPR
had needed 22 GB before the kernel stopped it beside a sign-off run. Those inputs need hold delay because their registers are
clocked later than the register that the port budgets count from, and an
HB4 costs about three times at SS what it gives at FF.

.. image:: top_t6_routed.png
   :width: 300

T7: the top on S9's slice views
-------------------------------

T7 rebuilt the top from synthesis on the views written from S9's final
database (one session a corner), with the flow of commit 42cb6bc. The
netlist is byte-identical to T6's (the RTL change of cb902e8 is in code that
synthesis leaves out). The changes against T6 came from its sign-off results:

- one tie cell for each constant input (664 TIELO and 5 TIEHI cells in
  place of one TIELO with 641 loads);
- the spine's 17 clock gates fed from their station's tap rather than behind
  the station root's pad buffer, so that the large gated trees reach the
  padding target from below (at the tree stage every tree came within 32 ps
  below the 687.7 ps target; in T6 seven gated trees were 19 to 67 ps above it);
- the padding target from S9's slice register latency, 256 ps for 240;
- a scan chain moves its last flop that is no synchroniser first stage to the
  end (chain 19 of T6 ended on one).

=========================== ================== ==================
stage                       setup WNS, SS      hold WNS
=========================== ================== ==================
detailed placement          +1.6 ps            --
clock tree (estimate)       +0.6 ps            -6.8 ps
global route                -31.8 ps           -15.4 ps
extracted, before the ECO   -31.1 ps           -16.9 ps at FF
after the ECO (18 swaps)    +8.8 ps            -16.9 ps at FF
=========================== ================== ==================

Global route had no overflow (M3 the fullest at 38.8%). Detailed routing took
1 h 11 min on 6 threads with a peak of 41.1 GB and ended with no violations
(1,912,533 um of wire). The top holds 7,641 HB4 delay cells, most of them
inserted by the hold repair after the tree on the placement estimate (T6:
8,597); on the routed wires some are longer than needed, for example
``axi_rdata[452]`` keeps 38 ps of hold slack at FF at global route while its
setup missed by 25 ps there. The SLVT share is 20.3% (11,246 of 55,354 cells)
and the scan shift check passes on 20 chains (at most 479 flip-flops).

.. image:: top_t7_routed.png
   :width: 300

Sign-off of T7 (``signoff run signoff/parma_tqm.toml --record -j 8`` in the
working checkout at commit 2c59d10, about 90 minutes, alone on the machine):

======================== ========================================================
check                    result
======================== ========================================================
lock, size, structure,   pass
design, equiv, bench,
rtl, placement,
coverage, grid, lvs,
macros, parasitics,
corners, power,
constrained, exceptions,
sdc, ir, goals
mutants                  pass; its proof of survivors was stopped by the kernel
                         (signal 9 at 15.4 GB), which the check notes
gatesim, crossings       every item passes; the checks failed only because
                         their pending rows of T6 were still listed
slack                    open: setup met at SS, TT and FF; hold -16.9 ps at FF
                         on 65 endpoints and -6.0 ps at TT on 3 (slice outputs
                         such as ``enq_credit`` into station registers)
electrical               open: 292 pins over the 0.32 ns slew limit at SS, the
                         worst 0.72 ns at ``wire7082/A``; 11 outputs over
                         23 fF, the worst 29.2 fF in station 3
clocks                   open: clock pin slew 174.9 ps at TT on 3 of 9,175
                         pins, the worst
                         ``u_spine.u_registers.u_request_sync.first_stage``;
                         port register skew passes
levels                   open: the slice's whole run does not pass
routing, drc, record     failed or open, not read: the run's output was lost
                         with the build folder before these results were
                         read, so they are not known
======================== ========================================================

The bench figures of this run (1,000 enqueues and dequeues per 1,000 cycles,
640 refill entries, latency 7) and its figures in ``runs/signoff.csv`` come
from ``--record``.

S10: the slice with a tie cell for each load and denser macro straps
--------------------------------------------------------------------

The build folder of S9 and T7 was lost when the machine was replaced, so the
slice was rebuilt from synthesis in an empty build folder with the flow of
commit 1bc6da1, which answers three of S9's sign-off misses: one tie cell for
each constant load (electrical), M5 straps at 1.35 um over the macros (ir),
20% slew and 10% capacitance margin in the repair after global route
(electrical), and hold mended by slower threshold voltages in the routed ECO
(slack). Synthesis on this machine's tools gave 75,714 cells, 8 more than
S9's netlist from the same RTL. Its registers of unpacked arrays are named
in groups (``u_state.being_read[0]`` to ``[7]``, each ``[0]`` to ``[15]``),
where S9's rtl check named ``u_state.being_read[0][126]``; the rtl check has
not run on S10.

=========================== ================== ==================
stage                       setup WNS, SS      hold WNS
=========================== ================== ==================
floorplan                   --                 --
detailed placement          -7.0 ps            --
clock tree (estimate)       +3.4 ps            +10.0 ps
global route, before repair -452.9 ps          -41.8 ps
global route, after repair  -84.4 ps           -1.3 ps
=========================== ================== ==================

The floorplan put 256 TIEHI and 148 TIELO cells, one for each load, and
placement ran at 59% utilization (62% after the repairs at global route).
Global route had no overflow (M3 the fullest at 63.6%). Its repair brought
setup to -0.013 ps on the router's parasitics, but after the hold buffers,
the legalisation and the incremental route the stage ended at -84.4 ps (TNS
-0.758 ns): the worst path ends at ``wd_in[97]`` of ``u_head.g_bank[0]``,
driven by a BUFx8 placed about 100 um from the pin (53 fF, 238 ps of wire).
S9 ended this stage at -54.0 ps. The cause, repair before legalisation with
the router stopped, is the same in both and is not yet changed.

Detailed routing took 2 h 26 min on 8 threads (peak 29.0 GB, 759,598 um of
wire), against 1 h 10 min on 7 threads for S9: its first iteration left
33,175 violations, and it ended with one M1 spacing marker, between nets
``_031856_`` and ``_045849_`` at (67.59, 40.44) um, the same kind of marker
as in S8 and S9.

The ECO's first session read the extracted wires as setup -49.1 ps at SS
(TNS -1.42 ns, 233 endpoints, the same SRAM write-data pin) and hold -0.9 ps
at FF (a scan input of ``u_dequeue.s1_now_less_target[30]``). Swapping 108
cells to a faster threshold voltage gave +5.6 ps on the repair's own
parasitics. The new hold step then stopped with 'invalid command name NULL':
it looked cells up by the timer's name, which escapes brackets differently
from the database; it now takes the database's object from the timer's pin.

With that fix the hold step ran and found nothing to swap: the path runs
from ``target[28]``'s output straight into the scan input of
``u_dequeue.s1_now_less_target[30]``, with no cell between, and the step
left flip-flops alone. A sign-off run of slack and electrical on that final
database (``signoff run signoff/tqm_slice.toml --only slack,electrical``)
read setup +5.6 ps and hold -0.9 ps at FF on 2 endpoints, and 40 pins over
the 320 ps slew limit at SS (worst 428 ps, the loads of
``u_dequeue.u_law.s3_product[34]``'s output) and 48 at FF (worst 363 ps, on
the 94 loads of the LVT buffer ``place20247``). The ECO of commit fe9a452
lets the hold step slow the launching flip-flop as well, where the hold and
setup slack at its inputs keep their margins, and adds a slew step ahead of
it that gives the driver of each pin over 300 ps the next faster threshold
voltage where its loads' slew falls. It swapped 108 cells for setup, 12 for
slew and 2 for hold; 155 pins stayed over 300 ps on the ECO's own
extraction.

Sign-off of S10 (``make signoff-slice THREADS=4``, working checkout at
commit fe9a452 with the pending rows of this run, 81 min beside the top's
placement and routing):

======================== ========================================================
check                    result
======================== ========================================================
lock, size, structure,   pass
placement, design, grid,
equiv, crossings, lvs,
parasitics, corners,
bench,
coverage, power, macros,
gatesim, exceptions,
constrained, clocks,
sdc, drc, mutants,
record
slack                    pass: setup +5.6 ps, hold +2.5 ps
electrical               open: 36 pins over the slew limit at SS (worst 383 ps,
                         the same flip-flop output), 32 at TT and 47 at FF
                         (worst 360 ps, the 94 loads of ``place20247``, now
                         SLVT): these slews come from the wires, and a faster
                         driver barely moves them
ir                       open: 0.70% on VDD and 0.85% on VSS against 0.5%, the
                         worst at the clock buffers ``clkbuf_macro_6_clk_regs``
                         and ``clkbuf_5_5__f_clk_regs`` near x = 57 um; S9
                         read 0.67% at the register files with straps at
                         2.7 um, so the denser straps over the macros moved
                         the worst point to the logic between them
routing                  open: the one M1 marker of detailed routing, where the
                         outputs of an MAJIxp5 and a NAND5xp2 meet at the
                         cells' common edge
rtl                      open: 3,300 of 7,485 registers, 10 of 671 outputs and
                         174 of 1,132 macro inputs differ, from the register
                         names of the queue state's arrays
levels, goals, faults,   not applicable (no hardened block inside, no bounded
frozen, antenna, rebuilt goal, no fault listed, nothing frozen, no antenna
                         rules in the kit, no rebuilt view)
======================== ========================================================

.. image:: slice_s10_routed.png
   :width: 300

The mutants check's survivors were 0 (``reset_n`` stuck at 1 in the spill
engine's ``index_update``), 2 (``!reading_two[q]`` stuck at 1 in
``refill_eligible``) and 23 (bit 30 of the claim view's OR); the check
passes with them. The SLVT share of the final database is 21.4% (18,972 of
88,608 cells, ``make check-slvt-slice``), and the scan shift check passes on
its 26 chains, the longest 427 flip-flops (``make check-scan-shift-slice``).
The figures of ``runs/signoff.csv``
are still S9's: this run was not repeated with ``--record``.

The rtl check's register names. Synthesis maps each of the queue state's
arrays (``logic [1:0] being_read [64]`` and nine more) as a memory, merges F
of its words into one and names each flip-flop after the merged word:
``u_state.being_read[w][j]`` holds bit ``j % 2`` of element
``w * 8 + j / 2``. ``scripts/rename_registers.py`` gives them their RTL
names back (3,648 flip-flops of 10 arrays on S10's netlist). On S10's
synthesised netlist renamed so and read into a database of its own, the rtl
check passes (``signoff run --only rtl`` with a configuration whose synth and
odb files point at that netlist, 41 min): every register pairs, and one of
35,139 compare points, ``u_dequeue.u_law.s5_part_high[14]``, rests on
20,000 random cycles. The slice's synthesis step now runs the script
(``flow/flow.mk``): run from an empty build folder, that step gave S10's
netlist renamed so, identical but for the source paths in its attributes.
S10 itself, built before, keeps the merged names.

The M1 marker was tried once by hand: the two nets' wires destroyed and
detailed routing run again on the ECO database (4 threads). The router's
first iteration went over the whole die again (25 GB, 35 violations at 30%
after 14 minutes) and was stopped there, so that repair is as costly as a
new detailed route and was not pursued in this run.

A trial of S10's global route from its clock-tree database, with a fanout
limit of 24 for the repair (neither Liberty nor the SDC limits fanout, and
one buffer of S10 drives 94 loads) and a second setup repair after the
incremental route, routed in 4 minutes without overflow (setup -452.9 ps
before repair, as in S10), but its slew repair had not reported after
40 minutes on 8 threads and was stopped; it decided nothing.

T8: the top on S10's views
--------------------------

T8 rebuilt the top from floorplan on the views written from S10's final
database after its second ECO (one session a corner), from the netlist
synthesised at the start of S10 (same RTL as T7), with the flow of commit
ed41907 and the ECO of fe9a452. The one change in the top's own flow is a
second hold repair at the end of global route, on the router's parasitics
with the router following each new cell (``flow/top_groute.tcl``), because
T7's hold repair on the placement estimate had left 65 endpoints to fail at
sign-off. The floorplan put 664 TIELO and 5 TIEHI cells, one for each load,
as in T7.

================================ ================== ==================
stage                            setup WNS, SS      hold WNS
================================ ================== ==================
detailed placement               +3.4 ps            --
clock tree (estimate)            +1.8 ps            -17.7 ps
global route, shared stage       -45.7 ps           -23.0 ps
global route, after hold repair  -38.3 ps (TNS     -8.8 ps
                                 -1.08 ns)
================================ ================== ==================

At the clock tree every tree was padded to within 32 ps below the
687.4 ps target. The hold miss left there, -17.7 ps, runs from the
``axi_awready`` input, whose budget counts from a register clocked at
403.7 ps, into ``u_spine.u_north_band.writes_outstanding[2]`` at 497.8 ps;
the repair on the placement estimate did not mend it. Global routing took
17 minutes without overflow (M3 the fullest at 38.8%). Its shared repair
mended 2,285 slew misses with 454 buffers and 988 resizes, and its hold
repair on the placement estimate added 6 buffers; on the router's
parasitics 454 endpoints then failed hold by up to 23.0 ps (slice outputs
such as ``idle_out`` into the stations). The added repair put in 447 hold
buffers in about five minutes and reached +2.6 ps on its own figures; after
the slew repair of the new nets (62 buffers), legalisation and the
incremental route the stage ended at hold -8.8 ps (``wr_data[261]`` of slice
6 into station 3's write stage) and setup -38.3 ps, against T7's -15.4 ps
and -31.8 ps at the same stage.

Detailed routing (6 threads, ``make top-droute``) ended its first iteration
after 55 minutes with 18,544 violations (peak 38.4 GB). Its second iteration
was at half of the die after 37 minutes with 12,016 violations when it was
stopped, since it could not have finished with its ECO and sign-off inside
the session and the memory was needed for CI; T7's whole detailed route had
taken 1 h 11 min. T8 therefore has no routed database, ECO, GDS or
sign-off. What makes its detailed routing slower than T7's, with the same
floorplan, no global-route overflow and M3 at 38.8% in both, has not been
read: its violation report is written only at the end. Against T7 it has
about 450 more hold buffers in the spine, and the slice abstract of S10.

S11: the slice with a fanout limit and a second setup repair
------------------------------------------------------------

The build folder of S10 and T8 was lost, so the slice was rebuilt from
synthesis with the flow of commit f74beed. Synthesis now gives the queue
state's array registers their RTL names (3,648 flip-flops of 10 arrays),
which answers S10's rtl miss, and four changes aim at S10's other misses.
NAND5xp2, whose output pin lies 9 nm inside its cell edge, is padded by a
site on each side in every legalisation (the routing marker). The core's M5
straps stand 2.7 um apart instead of 5.4 um (the drop at the row ends beside
the register files). The placement repair splits every net above 32 loads
(the 94 loads of one buffer at FF). And global route repairs setup a second
time on its own parasitics, with the router following each change, because
S10 lost 84 ps after its only repair.

Both placement repairs were run from the same global placement and taken
through the clock tree and global route side by side:

=================================== ==================== ====================
stage                               fanout limit 32      no fanout limit
=================================== ==================== ====================
detailed placement                  -7.3 ps (TNS -50 ps) -1.3 ps (TNS -1 ps)
clock tree (estimate), setup / hold -0.30 / +10.1 ps     -0.15 / +10.4 ps
global route, before repair         -180.3 / +2.2 ps     -118.5 / -18.0 ps
global route, after the first       -41.6 / +3.2 ps      -48.6 / -10.2 ps
repair                              (TNS -0.61 ns)       (TNS -0.94 ns)
global route, after the second      +0.19 / +6.9 ps      stopped
repair
=================================== ==================== ====================

The limit put 1,828 buffers on 383 nets and cost 6 ps at placement, which
the repairs at global route more than won back; the run without it was
stopped during its second repair. Global route had no overflow (M3 the
fullest at 65.8%, M5 at 44.9% with the denser straps) and the stage ends at
62% utilization with 89,600 cells. The second repair resized 190 cells and
added 7 buffers and 3 hold buffers, and took the slice from -41.6 ps to
+0.19 ps on the router's parasitics.

Detailed routing took 53 min on 12 threads (peak 30.5 GB, 770,211 um of
wire) and ended with no violations, where S10 took 2 h 26 min on 8 threads
and kept one M1 marker. Its first iteration left 37,774 violations, mostly
end-of-line keep-out on M2 and spacing on M3, and the second 8,454.

The ECO's first session read the extracted wires as setup -48.8 ps at SS
(TNS -5.44 ns, 459 endpoints, the worst at ``u_refill.entry_sequence[1]``)
and hold +3.6 ps. Swapping 154 cells to a faster threshold voltage gave
+5.6 ps on the repair's own parasitics; the slew step found 24 pins over
300 ps and swapped 7 drivers, leaving one, and the hold step found nothing
to do (161 swaps in all).

.. image:: slice_s11_routed.png
   :width: 300

Sign-off of S11 (``signoff run signoff/tqm_slice.toml -j 6 --record``,
working checkout at commit f4b09aa, whose design and flow are those of
f74beed, while the bench's new cases were being committed; 45 min beside the
top's placement and global route) failed only on the pending rows of S10's four misses, each with
``nothing fails under the pending row``:

======================== ========================================================
check                    result
======================== ========================================================
slack                    pass: setup +5.6 ps at SS, hold +1.2 ps at FF (+10.1 ps
                         at TT, +20.8 ps at SS)
electrical               pass: no pin over the slew limit, the worst 303 ps at
                         SS and 279 ps at FF (S10: 36 and 47 pins, up to 383 ps)
ir                       pass: 0.40% (2.79 mV) against 0.5% (S10: 0.85% on VSS)
routing, drc             pass: no marker (S10: one M1 marker); DRC deck on 60
                         of 300 windows, 37,648 markers in the 15 rules that
                         stock blocks break too
rtl                      pass: every register pairs by name; 1 of 35,139
                         compare points (``u_dequeue.u_law.s5_part_high[14]``)
                         rests on 20,000 random cycles
mutants                  pass (90% and 90%): survivors 0, 2, 23, 92 and 98
the other 18 checks      pass; record wrote 17 figures to ``runs/signoff.csv``
======================== ========================================================

The four rows were removed from ``signoff/pending``; the whole run has not
been repeated since, so S11 has no SIGNOFF PASS line yet. The SLVT share of
the final database is 21.5% (19,289 of 89,600 cells) and the scan shift
check passes on its 26 chains, the longest 427 flip-flops.


Mutants: the top draw's survivors
---------------------------------

The top's mutation check (``signoff run signoff/parma_tqm.toml --only
lock,design,bench,mutants -j 4``, commit ee0a999 with the flow of f74beed,
20 min) passed with survivors 14, 19 and 27 in the draw of all signals and
90 and 107 among the control signals. Two bench cases were added for them.
The codel run now checks the resume window of CoDel's third rule to the
exact tick, in four queues of every slice, one tick inside and on the first
tick outside 16 intervals, for both parities of ``drop_next``: it fails on
a copy of the RTL with survivor 14's bit forced. The reorder run now offers
a queue's spill claim at eight successive cycles around the read return
that frees its own ring place (ring capacity 2), and then fills each queue
without a drop: it fails on a copy with survivor 107's term forced, with 4
tail drops more per queue. A second run of the check (-j 3, 22 min) caught
28 of 30 and 19 of 20. Three survivors are left, and no test was found for
them:

* 19 inverts the clock into write-buffer entry 4's clock gate. The entry
  then loads half a cycle early, with the values that the next rising edge
  would give, and only while its valid bit is clear, which every reader
  checks. A copy with the gate inverted in every slice gave the same figures
  as the RTL in all twelve runs. It is a timing fault, which static timing
  would show and a zero-delay simulation cannot.
* 27 is bit 16 of queue 53's view in the refill pick, which the mutated
  netlist shows to be ``being_read[1]`` (the check's note names
  ``reserve_sequence``). That term of the reservation can never decide it:
  ``being_read`` of 2 means all eight head places are taken, and then
  neither free-place condition holds. A copy that printed each time the term
  would have mattered printed nothing in the twelve runs.
* 90 changes the order in which the write buffer and the refill buffer
  drain into bank 1, which the specification leaves free; data and latency
  are unchanged.

The same analysis found the ``!reading_two`` term of refill eligibility
redundant in the same way, which matches the slice draw's survivor 2.

T9: the top on S11's views
--------------------------

T9 rebuilt the top from synthesis (same RTL as T7 and T8) on the views
written from S11's final database, one session a corner, with the top's
flow of commit ed41907 (the detailed route now writes a report after each
iteration).

================================ ================== ==================
stage                            setup WNS, SS      hold WNS
================================ ================== ==================
detailed placement               -1.5 ps            --
clock tree (estimate)            +3.6 ps            -13.9 ps
global route, shared stage       -41.8 ps (TNS      -14.0 ps
                                 -0.59 ns)
global route, after hold repair  -41.8 ps (TNS      -9.9 ps
                                 -0.59 ns)
================================ ================== ==================

Global routing took 10 minutes without overflow (M3 the fullest at 39.1%).
The hold left after the clock tree runs, as in T8, from the AXI inputs into
the north band's ``writes_outstanding`` and ``reads_outstanding``
registers. Unlike T8, the hold repair on the router's parasitics put in no
buffer: it found 395 endpoints at -14.0 ps and stopped with 'Unable to
repair all hold checks within margin' (RSZ-0064), so those endpoints are
left to the routed ECO.

Detailed routing took 45 min on 10 threads (peak 40.9 GB, 1,914,635 um of
wire) and ended with no violations. Its first iteration took 17 min and left
18,207 violations, about as many as T8's first (18,544), which had taken
55 min on 6 threads while S10's sign-off ran beside it; the violations
after each later iteration were 54, 9, 9 and 0.
