# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T19 (on S13, the slice of the present RTL)](runs/top_t19_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

Both levels end in `SIGNOFF PASS` (the slice S13, the top T19), but the
design is **not closed**: flat timing at SS and the clock insertion check
have not run on T19, clock insertion and skew miss their limits on T18, and
the one-slice rate from other head states is open. The RTL was frozen at ee1b214 and changed
since for two failing bench cases (see the plan's RTL freeze section and
`runs/runs.rst`, the ring index and head bank mend). Commit 660a0e7 masks the
ring write and read indices to the ring size on every read, so that a queue's
first burst after a RING_LOG decrease lands in its own ring, and makes the
head bank place bit 0 XOR queue bit 0, so that enqueues and dequeues taking
one slice's queues in turn run at one a cycle from a start in which every
head stands at place 0. The design review of that change left one finding
open, which the bench run `single_slice_heads` (`make bench-heads`, outside
the sign-off's list of bench runs because it fails) measures: with each odd
queue's head one place ahead of the even ones', the same traffic runs at 636
to 660 enqueues per 1,000 cycles at fills of two, four and six entries a
queue, and random traffic over one slice's queues at 988 in its worst 1,000
cycles. No fixed bank map serves every fill and head state. A bank chosen at
each write needs a bank bit for each pair of head places (256 flip-flops a
slice), their write enables and a 256-way select in the dequeue's bank path,
more than the 322 cells left under the slice's limit. So the RTL is
unchanged and the item is open (`signoff/pending`,
`one_slice_rate`; `runs/runs.rst`, one-slice rate from other head states).

The slice (`tqm_slice`) of 660a0e7 is signed off. Run S13 (`make slice-gds
slice-views THREADS=12` at 660a0e7, with the flow of S12) laid it out from
synthesis, and `signoff run signoff/tqm_slice.toml -j 6 --record` at commit
557e66f ended `SIGNOFF PASS tqm_slice` (27 checks pass, 7 not applicable,
figures in `runs/signoff.csv`). Setup is +5.4 ps at SS and hold +0.66 ps at
FF, no pin is over a limit, the static drop is 0.40% against 0.5%, and
routing and DRC have no marker (see `runs/runs.rst`, S13).

The top (`parma_tqm`) is laid out on S13 (run T19). T19 is T18 with its
third patch round, route and last swaps run again at commit dc9f03d (`make
top-gds THREADS=12`), with hold aimed 13 ps higher where flat timing clocks
the spine later than the slice views show: at the endpoints of the
`core_clk` inputs (76 delay cells, T18 had 33) and at the 9,091 registers
clocked through a net that also drives a slice clock pin (3,521 swaps to a
slower threshold voltage). A slice's timing view gives its clock pin the load
of the pin alone, while flat timing sees the slice's clock wiring on the
station's tap net, and so read the enqueue port's `send_qid[2]` clocked
19.7 ps later than timing through the views did on T18 (see the plan, Clock budget, and
`runs/runs.rst`, T19). `signoff run
signoff/parma_tqm.toml -j 8 --record` at dc9f03d (out
`build/signoff/parma_tqm_t19`, alone on the machine, 3 h 7 min) ended `SIGNOFF
PASS parma_tqm`: 29 checks pass and 5 are not applicable (figures in
`runs/signoff.csv`). Setup is +15.6 ps at SS and hold +5.3 ps at FF, the
worst slew is 309.8 ps against 320 ps, DRC finds no judged marker on 672 of
the die's 3,360 windows, and the static drop is 0.64% (see `runs/runs.rst`,
T19).

The five `rst_n` gate paths to the AXI valids and readies read 1,072.2 to
1,134.4 ps at SS in T19's sign-off (839.1 to 901.6 ps at TT), against the
bound of two periods less the 680 ps output budget (1,820 ps), which holds the
interface's third `clk` edge after `rst_n` falls. Flat timing of T19 with S13
passes at FF in both modes (func: setup +175.4 ps, hold +0.2 ps inside slice
0; shift: +5,382.3 ps and +4.5 ps), with every budgeted slice pin positive.
Its two SS sessions have not run on T19, so flat timing stays open; on T18
they passed (func setup +4.5 ps, hold +19.2 ps; shift +5,103.6 ps and
+17.9 ps). The rebudget from T18's flat sessions keeps the slice budgets, and
`constraints/tqm_slice_budget.csv` records them with every port's flat slack
on T18 (see the plan, Slice port budgets). The clock insertion check on T18
(`make check-clock-insertion` at 542f420) reads 877.7 ps of insertion
against 590 ps and 187.9 ps of skew against 100 ps (late less early, less
common-path pessimism), both misses, because the trunk alone reaches the
slice clock pins at 556 to 578 ps where the plan budgets 357 ps
(`signoff/pending`). It has not run on T19, whose last swaps also moved the
north band's head gate from LVT to SLVT.

`make signoff` has not run in one go from a clean checkout; the levels are
built one make target at a time for memory.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, CI at 557e66f |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, CI at 557e66f |
| enqueues per 1,000 cycles, one slice | (1,000) | random with four busy queues 1,000 in the worst 1,000 cycles; queues in turn from every head at place 0, 1,000 at offsets 0, 1, 17 and 32 with no empty answer; from odd heads one place ahead 636 to 660 at even fills, from random heads 970 to 1,000, random over 64 queues 988 (open, `one_slice_rate`) | bench `single_slice`, CI at 058efa3; bench `single_slice_heads` (`make bench-heads` at 542f420) |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, CI at 557e66f |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, CI at 557e66f |
| mutants caught, top draw, all / control | 85% / 70% | 28 of 30 / 19 of 20 (survivors 19, 27 and 90, see `runs/runs.rst`, mutants) | CI at 557e66f; T19 sign-off at dc9f03d |
| mutants caught, slice draw | 85% / 70% | 93% / 95%, survivors 0, 2 and 92 | S13 sign-off at 557e66f |
| line and branch coverage | 90% / 90% | top 100% / 99.2%, slice 99.6% / 98.1% | CI at 557e66f; S13 sign-off |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.4 ps at SS) | S13 sign-off |
| slice hold, routed | 0 | met (+0.66 ps at FF) | S13 sign-off |
| top setup and hold, routed | 0 | T19: met at SS, TT and FF in both modes, setup +15.6 ps at SS, hold +5.3 ps at FF | T19 sign-off at dc9f03d |
| top routing and DRC | 0 | T19: routing and LVS pass, DRC no judged marker on 672 of 3,360 windows | T19 sign-off at dc9f03d |
| top clock pins, slew | 60 ps at TT | T19: clocks check passes | T19 sign-off at dc9f03d |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, 61% placed | S13 |
| top outline | about 1:2 | 394.4 x 836.5 um (1:2.12) | T19 |
| slice logic cells | 72,000 at most | 71,678 | S13 sign-off |
| SLVT share | 28% | slice 21.5%, top 20.2% (12,194 of 60,236 cells) | S13 (`make check-slvt-slice`), T19 (`make check-slvt-top` at dc9f03d) |
| scan chains | 500 flip-flops | slice 26 chains (at most 427), top 20 (at most 479), shift passes | S13 (`make check-scan-shift-slice`), T19 (`make check-scan-shift-top` at dc9f03d) |
| slice clock | plan 210 ps, 50 ps skew | clocks check passes (skew 31.0 ps) | S13 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | T18 with S13: insertion 877.7 ps, skew 187.9 ps (one register's late arrival less another's early, less CRPR), both fail; the trunk alone reaches the slice clock pins at 556 to 578 ps against 357 ps budgeted | `make check-clock-insertion` at 542f420 |
| flat setup and hold | 0 | T19 with S13: func FF setup +175.4 ps, hold +0.2 ps; shift FF +5,382.3 / +4.5 ps; SS sessions not run on T19 (open; on T18 func SS +4.5 / +19.2 ps, shift SS +5,103.6 / +17.9 ps); every budgeted slice pin positive | flat sessions at dc9f03d (FF); `make check-flat-timing` at 0609c3c (T18, SS) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40% (S13), top 0.64% on VDD, 0.45% on VSS (T19) | S13 sign-off; T19 sign-off at dc9f03d |
| slice power, workload | | 68.3 mW | S13 sign-off |
| top power, workload, TT | | 554.9 mW (each slice counted at the 68.3 mW of its own run) | T19 sign-off at dc9f03d |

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
| `make ci` | bench, mutants and coverage through `signoff`, the slice flow through global placement with its floorplan check, `signoff --early` on both levels, then `make script-tests` (the own cases of the clock skew check, the `rst_n` path report and the budget record in `tests/cases`) |
| `make bench`, `make coverage` | the testbench's twelve sign-off runs, and coverage, through `signoff` |
| `make bench-heads` | the bench run `single_slice_heads`, built with Verilator outside `signoff` (queues of one slice in turn from moved heads at fills of one to seven, and random traffic over one slice); it fails on the present design and measures the open one-slice rate item |
| `make model` | the two Murphi models and the reference model's checks (outside CI) |
| `make slice-place`, `make top-place` | the flow through detailed placement |
| `make slice-gds`, `make top-gds` | the flow through clock tree, routing, the timing ECO, fill and GDS |
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: parasitics extracted from the wires, setup repaired by threshold-voltage swaps that keep every wire |
| `make top-patch`, `top-route`, `top-patch2`, `top-route2`, `top-patch3`, `top-route3`, `top-final` | the top's patch after its ECO: first round (new and resized cells, global route of their nets), its detailed route with fill and the supply-via replacement (`6_6_route`), the second round on that route's extraction, its route with the vias replaced again (`6_8_route`), the third round (delay cells and slew buffers, on the second route's extraction read before the SDC, with hold aimed 13 ps higher at the endpoints of the `core_clk` inputs) and its route (`6_10_route`), and the last swaps without new wires (`6_final`): clock gates that miss setup, and their clock drivers, to other threshold voltages, slow drivers for cells of the same outline, then threshold voltages on paths under a setup or hold aim (hold aimed 13 ps higher at registers clocked through a net that drives a slice clock pin), and the clock gates once more. Each route among kept wires first frees pins that a kept wire ends on at a routing grid line, and runs in at most three sessions should the router still stop on a pin without access point |
| `make slice-views` | the slice's abstract, timing views at SS, TT and FF (one session each, every pin with the kit's 320 ps slew limit), netlist and SPEF |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks (`SIGNOFF_CHECKS` in `flow/checks.mk`) |
| `make check-four-state`, `check-scan-shift-slice`, `check-scan-shift-top`, `check-slvt-slice`, `check-slvt-top`, `check-flat-timing`, `check-clock-insertion` | the project's own checks on the final databases; the flat timing's func sessions also write the routed delay of the five `rst_n` gate paths (`build/flat/func_CORNER_reset_axi.csv`) |
| `make budget-record` | the slice budget record (budgets before, from the slice SDC at `BUDGET_BEFORE`, and after, with every slice port's flat slack in the eight copies at SS and FF in both modes) from the flat timing sessions' port tables |

A build needs about 28 GB of memory for the slice's detailed routing and 41 to 43 GB
for the top's (runs S9, T7 and T13), and a flat timing session with CRPR over 27
GB, so nothing large may run beside them. A top sign-off run peaks near 42
GB in its first quarter hour, when two Yosys jobs of 15 to 17 GB run side by
side (T19's run had 45.8 GB in use 25 minutes in, and at most about 31 GB after its first 35 minutes), and CI peaks near 40 GB. A Verilator build beside a top sign-off run
ran the machine out of memory, and the kernel stopped the run. On T17 a flat session beside a top sign-off run ran
the machine out of memory twice: once the kernel stopped the sign-off run,
once the flat session. Detailed
routing repeats exactly only at the same thread count; the runs in `runs/`
name theirs.
