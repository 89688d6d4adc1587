# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T9](runs/top_t9_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at ee1b214 (see the
plan's RTL freeze section); the one change since, cb902e8, makes the slice's
simulation checks wait for a first reset and leaves the netlist
byte-identical.

The slice (`tqm_slice`, run S11: flow of commit f74beed, rebuilt from
synthesis) is signed off: `signoff run signoff/tqm_slice.toml -j 6` at
commit 7ffe06a ended `SIGNOFF PASS tqm_slice` (28 checks pass, 6 not
applicable). Setup is +5.6 ps at SS and hold +1.2 ps at FF, no pin is over
the slew limit (worst 303 ps), the static drop is 0.40% against 0.5%, and
routing and DRC have no marker. Its figures are in `runs/signoff.csv` (from
the run before, on the same databases, with `--record`).

The top (`parma_tqm`, run T9) was rebuilt from synthesis on S11's views
and taken to GDS with the flow of commit f74beed: detailed routing ended
with no violations (45 min on 10 threads), and after the routed ECO setup
reads -11.1 ps at SS on 4 endpoints in the north band and 22 hold endpoints
stay under the ECO's 2 ps margin, on the ECO's own extraction; 552 pins are
over 300 ps of slew. Threshold-voltage swaps alone do not close it. An
ECO that adds and resizes cells on the routed top (run T10, scripts at
commit 0b7cda4) routed with no violations but read setup -150.9 ps at SS
and about 85 slew pins on its own extraction, because it judged its new
repeaters on nets without parasitics; it is not in the flow, and the top's
final database is T9's again. A
sign-off run of T9 without drc and mutants read setup -12.0 ps at SS on 3
endpoints and hold -2.9 ps at FF on 5, and was stopped before its
electrical, ir, clocks, routing and levels checks reported. A second sign-off run of T9 (`--only` slack, clocks, electrical, ir,
routing, antenna, parasitics, sdc, constrained, exceptions and levels, at
commit 425f0b1, out `build/signoff/parma_tqm_t9b`) read the same slack,
clock pin slew 137.6 ps at TT on 2 pins (60 ps), 50 slew pins and 1
capacitance pin at SS, and passed routing, ir, levels, parasitics, sdc,
constrained and exceptions (the port-register skew items of clocks pass
too). DRC, record and the clock insertion check have not run on T9. The last top sign-off with figures
is T7 (S9's views): setup met, hold -16.9 ps at FF on 65 endpoints, 292
slew pins.

Flat timing (CRPR on) has run in all four sessions on T9 with S11 (checkout at c7988e8)
(`make check-flat-timing`, 15 to 19 minutes and about 31 GB each; see
`runs/runs.rst`, flat timing of T9): func SS setup -4.9 ps on the AXI read
data path that T9's sign-off also read, hold -13.7 ps (func FF) and -9.9 ps
(shift FF) from `deq_req_qid[0]` into the dequeue port, a port budget counted
from the flat mean clock arrival, whose reference register lies in a slice.
Every slice pin has positive slack in all eight contexts. The clock
insertion check has not run on routed data. `make signoff` has not run in one
go from a clean checkout: each level's stages were built by the committed
scripts in the working checkout, and the sign-off runs were started there one
at a time for memory.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T7 sign-off at 2c59d10 |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T7 sign-off at 2c59d10 |
| enqueues per 1,000 cycles, one slice | (1,000) | 1,000 | bench `single_slice`, T7 sign-off at 2c59d10 |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, T7 sign-off at 2c59d10 |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, T7 sign-off at 2c59d10 |
| mutants caught, top draw, all / control | 85% / 70% | 28 of 30 / 19 of 20 (survivors 19, 27 and 90, see `runs/runs.rst`, mutants) | mutants check at 42c6572 |
| mutants caught, slice draw | 85% / 70% | 93% / 95%, survivors 0, 2 and 92 | S11 sign-off at 7ffe06a |
| line and branch coverage | 90% / 90% | top 100% / 99.2%, slice 99.6% / 98.1% | CI 2c59d10; S11 sign-off |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.6 ps at SS) | S11 sign-off |
| slice hold, routed | 0 | met (+1.2 ps at FF) | S11 sign-off |
| top setup and hold, routed | 0 | setup -12.0 ps at SS (3 endpoints), hold -2.9 ps at FF (5 endpoints) | T9 sign-off run, slack check |
| top routing and DRC | 0 | detailed routing ends with no violations; DRC not run at sign-off | T9 |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, 59% placed, 62% after global route | S11 |
| top outline | about 1:2 | 392.7 x 836.5 um (1:2.13) | T7 |
| slice logic cells | 72,000 at most | 70,968 | S11 sign-off |
| SLVT share | 28% | slice 21.5%, top 18.5% (final) | S11, T9 |
| scan chains | 500 flip-flops | slice 26 chains (at most 427), top 20 (at most 479), shift passes on both final databases | S11, T9 |
| slice clock | plan 210 ps, 50 ps skew | clocks check passes (skew 26.5 ps) | S11 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | 745 ps and 123 ps after the clock trees, estimated parasitics (fails); not run routed | ca9bd45 |
| flat setup and hold | 0 | func SS setup -4.9 ps; func FF hold -13.7 ps and shift FF -9.9 ps, on top port paths counted from the flat mean; every slice pin positive (hold +4.5 ps at least) | flat timing check, all four sessions, T9 with S11, checkout at c7988e8 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40%, top passes | S11, T7 sign-off |
| slice power, workload | | 68.2 mW | S11 sign-off |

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
| `make slice-views` | the slice's abstract, timing views at SS, TT and FF (one session each), netlist and SPEF |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks (`SIGNOFF_CHECKS` in `flow/checks.mk`) |
| `make check-four-state`, `check-scan-shift-slice`, `check-scan-shift-top`, `check-slvt-slice`, `check-slvt-top`, `check-flat-timing`, `check-clock-insertion` | the project's own checks on the final databases |

A build needs about 28 GB of memory for the slice's detailed routing and 41 GB
for the top's (runs S9 and T7), and a flat timing session with CRPR over 27
GB, so nothing large may run beside them. A sign-off run takes 11 to 17 GB,
and CI peaks near 40 GB. Detailed
routing repeats exactly only at the same thread count; the runs in `runs/`
name theirs.
