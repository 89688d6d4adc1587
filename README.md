# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T15](runs/top_t15_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at ee1b214 (see the
plan's RTL freeze section); the one change since, cb902e8, makes the slice's
simulation checks wait for a first reset and leaves the netlist
byte-identical.

The build folder was lost with a restart of the machine, and `make` rebuilt
both levels from synthesis in an empty one (see `runs/runs.rst`, S12, T15
and T16). The slice (`tqm_slice`, run S12: `make slice-gds slice-views
THREADS=12`, flow of commit 02256c8 with the views' slew limit of bd4f94f) is
signed off: `signoff run signoff/tqm_slice.toml -j 6 --record` at commit
b50eee0 ended `SIGNOFF PASS tqm_slice` (27 checks pass, 7 not applicable).
Setup is +5.4 ps at SS and hold +1.8 ps at FF, no pin is over the slew limit
(worst 299.4 ps), the static drop is 0.40% against 0.5%, and routing and
DRC have no marker. Its figures are in `runs/signoff.csv`. S11, signed off
before with the same flow, differed from S12 only from global route on.

The top (`parma_tqm`) was rebuilt as run T15 on S12's views, whose pins
now carry the kit's 320 ps slew limit (T14's scan inputs of the slices read
up to 1.06 ns at SS, which no check saw while the views had no limit):
`make top-groute THREADS=8`, then `make top-gds THREADS=12` with the flow of
commit f511b50 from the first patch round's route on (see `runs/runs.rst`,
T15). Its routes among kept wires had stopped on pins without access point
(DRT-1231); they now free such pins before routing and retry in a new
session, and both routed to no violation. T15's sign-off run
(`signoff run signoff/parma_tqm.toml -j 14 --record` at commit 0018fbb, out
`build/signoff/parma_tqm_t15`, figures in `runs/signoff.csv`) ends
`SIGNOFF FAIL parma_tqm`: 26 checks pass, among them DRC (no marker under a
judged rule on the 672 windows drawn; 730,877 stock markers in 18 rules
that stock blocks also break), LVS, routing (no open, short or violation),
IR (0.66% on VDD, 0.59% on VSS, against 2.5%), electrical (no pin over a
limit), crossings, gate-level simulation, bench, coverage and mutants
(28 of 30). Open: slack (setup -3.4 ps at SS on six AXI read data inputs
into the north band, hold -1.5 ps at FF on three slice 0 outputs into
station 0) and clocks (one clock pin at 70.1 ps at TT against 60 ps, on a
leaf net the patch leaves alone).

T16 is T15 with the last ECO stage's new timing swaps (commit 69b0eaa,
`make top-gds THREADS=12`): 22 cells to a faster threshold voltage on paths
under 12 ps of setup at SS, 15 to a slower one on paths under 3 ps of hold
at FF, every wire kept; its own extraction reads setup +12.0 ps and hold
+1.5 ps. Its sign-off run (`signoff run signoff/parma_tqm.toml -j 14
--only slack,clocks,electrical,lvs` at commit 04e91a3, out
`build/signoff/parma_tqm_t16`, without `--record`) reads setup met at SS,
TT and FF in both modes (+4.6 ps at SS, `axi_rdata[252]` into
`u_north_band.skid[252]`) and hold met (+1.5 ps at FF, `skid[208]` into
`head[208]`); slack was marked failed only for its pending row, which is now
removed. Electrical and LVS pass. Clocks stays open as on T15 (the same clock pin at 70.1 ps at TT; T16 changed no clock net). The other checks were not
run again on T16: its changes are 38 threshold-voltage swaps of the same
layouts on T15's wires.

T16 is the top's present final database; the top is not signed off while
its clocks item is open and T16 has no whole sign-off run.

Flat timing (CRPR on) has run in all four sessions on T9 with S11 (checkout at c7988e8)
(`make check-flat-timing`, 15 to 19 minutes and about 31 GB each; see
`runs/runs.rst`, flat timing of T9): func SS setup -4.9 ps on the AXI read
data path that T9's sign-off also read, hold -13.7 ps (func FF) and -9.9 ps
(shift FF) from `deq_req_qid[0]` into the dequeue port, a port budget counted
from the flat mean clock arrival, whose reference register lies in a slice.
Every slice pin has positive slack in all eight contexts. On T11 only the
func SS session ran: setup +5.6 ps and hold +5.0 ps, a pass. The clock
insertion check ran on routed data (T9 with S11, flat at SS, func; see
`runs/runs.rst`, clock insertion of T9 with S11, routed) and fails:
insertion 878.9 ps against 590 ps and skew 130.4 ps against 100 ps. The
top's clock trunk brings the clock to the slices' clock pins at 565 to 601
ps, where the plan budgets 357 ps; no ECO can close that, it needs a faster
trunk. On T12 only the func FF flat session ran (checkout at ec52b24):
setup +172.3 ps, hold -16.2 ps at the one endpoint that T12's sign-off reads
at -1.2 ps (`skid[297]` into `axi_araddr[18]`/SI); the clock insertion check
has not run on T12. Neither flat timing nor the clock insertion check has
run on T13 or T15. On T16 with S12 the func FF flat session ran (SPEF
files extracted from T15's and S12's final databases, T16 having changed
no wire; see `runs/runs.rst`, T16): setup +187.4 ps, hold -2.2 ps from
`deq_req_qid[6]` into `u_deq_port.send_valid[4]`, the same kind of port path
counted from the flat mean as T9's misses; every slice pin positive (hold
+23.6 ps at least). The func SS session passes: setup +4.2 ps, hold +19.9 ps, every slice pin positive. Shift FF reads hold -1.0 ps on the same port path (every slice pin positive); shift SS was not run on T16. The clock
insertion check has not run on T13, T15 or T16. `make check-slvt-top` reads
20.7% SLVT on T15 and on T16, and `make check-scan-shift-top` passes on T15
(20 chains, at most 479 flip-flops; not run on T16, whose swaps keep every
connection). `make signoff` has not run in one go from a clean checkout: the
present rebuild started from an empty build folder with the committed
scripts, one make target at a time for memory (the slice through its
sign-off, then the top through its own).

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T15 sign-off at 0018fbb |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T15 sign-off at 0018fbb |
| enqueues per 1,000 cycles, one slice | (1,000) | 1,000 | bench `single_slice`, T15 sign-off at 0018fbb |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, T15 sign-off at 0018fbb |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, T15 sign-off at 0018fbb |
| mutants caught, top draw, all / control | 85% / 70% | 28 of 30 / 19 of 20 (survivors 19, 27 and 90, see `runs/runs.rst`, mutants) | T15 sign-off at 0018fbb |
| mutants caught, slice draw | 85% / 70% | 93% / 95%, survivors 0, 2 and 92 | S12 sign-off at b50eee0 |
| line and branch coverage | 90% / 90% | top 100% / 99.2%, slice 99.6% / 98.1% | CI 2c59d10; S12 sign-off |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.4 ps at SS) | S12 sign-off |
| slice hold, routed | 0 | met (+1.8 ps at FF) | S12 sign-off |
| top setup and hold, routed | 0 | T15: setup -3.4 ps at SS (6 endpoints), hold -1.5 ps at FF (3 endpoints), func and shift; T16: met at SS, TT and FF in both modes, setup +4.6 ps at SS, hold +1.5 ps at FF | T15 sign-off at 0018fbb; T16 sign-off (`--only`) at 04e91a3 |
| top routing and DRC | 0 | DRC no judged marker on 672 of 3,360 windows, LVS passes, routing no open, short or violation | T15 sign-off at 0018fbb |
| top clock pins, slew | 60 ps at TT | T15: 70.1 ps on `g_station[2]/slice_rst_n` (2 of 9,175 pins over); T16: the same | T15 sign-off at 0018fbb; T16 sign-off (`--only`) at 04e91a3 |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, 59% placed, 62% after global route | S11, S12 |
| top outline | about 1:2 | 392.7 x 836.5 um (1:2.13) | T7 |
| slice logic cells | 72,000 at most | 70,968 | S12 sign-off |
| SLVT share | 28% | slice 21.5%, top 20.7% (final) | S12 (`make check-slvt-slice`), T15 and T16 (`make check-slvt-top`) |
| scan chains | 500 flip-flops | slice 26 chains (at most 427), top 20 (at most 479), shift passes | S12, T15 (`make check-scan-shift-slice`, `check-scan-shift-top`) |
| slice clock | plan 210 ps, 50 ps skew | clocks check passes (skew 33.5 ps) | S12 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | 878.9 ps and 130.4 ps routed (fails; the trunk alone reaches the slice clock pins at 565 to 601 ps against 357 ps budgeted) | clock insertion check on T9 with S11, checkout at cb94c43 |
| flat setup and hold | 0 | T16 with S12: func FF setup +187.4 ps, hold -2.2 ps (`deq_req_qid[6]` into `u_deq_port.send_valid[4]`, port path counted from the flat mean), every slice pin positive; func SS setup +4.2 ps, hold +19.9 ps (passes); shift FF hold -1.0 ps on the same port path; shift SS not run. T9: func SS setup -4.9 ps; func FF hold -13.7 ps and shift FF -9.9 ps, on top port paths counted from the flat mean; every slice pin positive (hold +4.5 ps at least). T11: func SS setup +5.6 ps, hold +5.0 ps (passes; FF sessions not run). T12: func FF hold -16.2 ps (`skid[297]` into `axi_araddr[18]`/SI; other sessions not run) | flat timing check, T16 sessions at 04e91a3 (working checkout); all four sessions, T9 with S11, checkout at c7988e8; func SS session on T11 at b07cc52; func FF session on T12 at ec52b24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40%, top 0.66% | S12, T15 sign-off |
| slice power, workload | | 68.2 mW | S12 sign-off |
| top power, workload, TT | | 554.6 mW | T15 sign-off |

Open items, each with its figure, are listed in `signoff/pending`.

## Tools

The project needs the sign-off command `signoff` (it judges every check of the
design; only its SIGNOFF PASS signs off), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog and KLayout (the own checks and the GDS),
and, for `make model`, rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | bench, mutants and coverage through `signoff`, the slice flow through global placement with its floorplan check, and `signoff --early` on both levels |
| `make bench`, `make coverage` | the testbench's twelve runs, and coverage, through `signoff` |
| `make model` | the two Murphi models and the reference model's checks (outside CI) |
| `make slice-place`, `make top-place` | the flow through detailed placement |
| `make slice-gds`, `make top-gds` | the flow through clock tree, routing, the timing ECO, fill and GDS |
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: parasitics extracted from the wires, setup repaired by threshold-voltage swaps that keep every wire |
| `make top-patch`, `top-route`, `top-patch2`, `top-route2`, `top-final` | the top's patch after its ECO: first round (new and resized cells, global route of their nets), its detailed route with fill and the supply-via replacement (`6_6_route`), the second round on that route's extraction, its route with the vias replaced again (`6_8_route`), and the last swaps without new wires (`6_final`): slow drivers for cells of the same outline, then threshold voltages on paths under a setup or hold aim. Each route among kept wires first frees pins that a kept wire ends on at a routing grid line, and runs in at most three sessions should the router still stop on a pin without access point |
| `make slice-views` | the slice's abstract, timing views at SS, TT and FF (one session each, every pin with the kit's 320 ps slew limit), netlist and SPEF |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks (`SIGNOFF_CHECKS` in `flow/checks.mk`) |
| `make check-four-state`, `check-scan-shift-slice`, `check-scan-shift-top`, `check-slvt-slice`, `check-slvt-top`, `check-flat-timing`, `check-clock-insertion` | the project's own checks on the final databases |

A build needs about 28 GB of memory for the slice's detailed routing and 41 to 43 GB
for the top's (runs S9, T7 and T13), and a flat timing session with CRPR over 27
GB, so nothing large may run beside them. A sign-off run takes 11 to 17 GB,
and CI peaks near 40 GB. Detailed
routing repeats exactly only at the same thread count; the runs in `runs/`
name theirs.
