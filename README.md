# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T19 (commit dc9f03d, on the slice S13 of 660a0e7)](runs/top_t19_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not closed**. The RTL changed after the last finished layout,
and the top is not laid out on it.

Commit af16b01 mends the one-slice rate for the head states that the bench
drives. The head window's bank of a head place was place bit 0 XOR queue bit
0, so that with each odd queue's head one place ahead, queues of one slice
dequeued in turn used one bank all round and the port fell to 636 to 660
enqueues per 1,000 cycles at even fills. Now a pair bit for each two head
places says which of them is in bank 0, and a cut-through entry whose partner
place is not allocated drains into the bank that the dequeue leaves free and
sets the bit (the plan, Head and tail banks). The bench's twelve runs pass in
the sign-off (`signoff run signoff/parma_tqm.toml --only lock,design,bench` at
af16b01), and `single_slice` now ends with the cases of `single_slice_heads`:
1,000 enqueues per 1,000 cycles with no empty answer from odd and from random
heads at every fill from one to seven entries, and 1,000 in the worst 1,000
cycles of random traffic over one slice. Longer runs from other states still
fall short, and the design review of the change shows why no map of eight
places a queue onto two single-port macros can keep full rate from every
state: the bench run `single_slice_long` (`make bench-rate`, outside the
sign-off's list because it fails) reads 992.7 enqueues per 1,000 cycles over
20,000 cycles with heads at place 0, three entries and the enqueues 32 queues
ahead, and 977.5 with seven entries and the enqueues two queues ahead
(`signoff/pending`, `one_slice_rate`). Synthesis of af16b01 gives 73,930
logic cells against the slice limit of 75,000 (S13 had 71,678).

The slice of the present RTL is signed off. Run S14 (`make slice-gds
slice-views THREADS=11` at af16b01, 2 h 36 min) laid it out from synthesis,
and `signoff run signoff/tqm_slice.toml -j 6 --record` at ed0a1dd (out
`build/signoff/tqm_slice_s14`, 1 h 1 min) ended `SIGNOFF PASS tqm_slice` (27
checks pass, 7 not applicable, figures in `runs/signoff.csv`). Setup is +5.7
ps at SS and hold +2.8 ps at FF, no pin is over a limit, the static drop is
0.40% against 0.5%, and routing and DRC have no marker (see `runs/runs.rst`,
S14). The slice grew with its cells to 153.36 x 193.05 um (S13: 149.5 x
193.05 um), so the top's floorplan has to take a slice 3.9 um wider.

The last finished layout is the top T19 (commit dc9f03d) on the slice S13
(RTL of 660a0e7). Both levels ended `SIGNOFF PASS`, each in one recorded run:
S13 at commit 557e66f (27 checks pass, setup +5.4 ps at SS, hold +0.66 ps at
FF, static drop 0.40%), T19 at dc9f03d (29 checks pass, setup +15.6 ps at
SS, hold +5.3 ps at FF, worst slew 309.8 ps against 320 ps, DRC without a
judged marker on 672 of the die's 3,360 windows, static drop 0.64%). Flat
timing of T19 passes at FF in both modes (func: setup +175.4 ps, hold +0.2 ps
inside slice 0; shift: +5,382.3 ps and +4.5 ps). Flat timing at SS and the
clock insertion check have not run on T19: its databases are rebuilt only
from a checkout of dc9f03d, S13 and T19 from synthesis, which takes most of a
day. On T18 the SS sessions passed (func setup +4.5 ps, hold +19.2 ps; shift
+5,103.6 ps and +17.9 ps), and the clock insertion check read 877.7 ps of
insertion against 590 ps and 187.9 ps of skew against 100 ps, both misses,
because the trunk alone reaches the slice clock pins at 556 to 578 ps where
the plan budgets 357 ps. The rebudget from T18's flat sessions keeps the
slice budgets (`constraints/tqm_slice_budget.csv`, the plan's Slice port
budgets). See `runs/runs.rst` (S13, T17 to T19) for the runs.

`make signoff` has not run in one go from a clean checkout; the levels are
built one make target at a time for memory.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, CI at ed0a1dd |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, CI at ed0a1dd |
| enqueues per 1,000 cycles, one slice | (1,000) | random with four busy queues 1,000 in the worst 1,000 cycles; queues in turn from heads at place 0 (offsets 0, 1, 17 and 32), from odd heads one place ahead and from random heads at fills of one to seven, 1,000 with no empty answer; random over 64 queues 1,000 in the worst 1,000 cycles; longer turns 992.7 (heads at place 0, three entries, offset 32, 20,000 cycles) and 977.5 (odd heads, seven entries, offset 2) (open, `one_slice_rate`) | bench `single_slice` (`signoff --only lock,design,bench` at af16b01); `make bench-rate` at af16b01 |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, CI at ed0a1dd |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, CI at ed0a1dd |
| mutants caught, top draw, all / control | 85% / 70% | 28 of 30 / 18 of 20 (survivors 19, 27, 101 and 107; 101 and 107 in the pair-bit drain select, see `runs/runs.rst`, S14) | CI at ed0a1dd |
| mutants caught, slice draw | 85% / 70% | 90% / 90%, survivors 0, 2, 3, 92 and 106 (3 and 106 in the pair-bit drain select, see `runs/runs.rst`, S14) | S14 sign-off at ed0a1dd |
| line and branch coverage | 90% / 90% | top 100% / 99.2%, slice 99.6% / 98.3% | CI at ed0a1dd; S14 sign-off |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.7 ps at SS) | S14 sign-off |
| slice hold, routed | 0 | met (+2.8 ps at FF) | S14 sign-off |
| top setup and hold, routed | 0 | T19: met at SS, TT and FF in both modes, setup +15.6 ps at SS, hold +5.3 ps at FF | T19 sign-off at dc9f03d |
| top routing and DRC | 0 | T19: routing and LVS pass, DRC no judged marker on 672 of 3,360 windows | T19 sign-off at dc9f03d |
| top clock pins, slew | 60 ps at TT | T19: clocks check passes | T19 sign-off at dc9f03d |
| slice outline, utilization | 53% at start | 153.36 x 193.05 um, 61.8% placed | S14 |
| top outline | about 1:2 | 394.4 x 836.5 um (1:2.12) | T19 |
| slice logic cells | 75,000 at most | 73,930 at af16b01 (S13: 71,678) | `signoff run signoff/tqm_slice.toml --only size` at af16b01 |
| SLVT share | 28% | slice 21.4% (19,879 of 92,835 cells), top 20.2% (12,194 of 60,236 cells) | S14 (`make check-slvt-slice` at ed0a1dd), T19 (`make check-slvt-top` at dc9f03d) |
| scan chains | 500 flip-flops | slice 26 chains (at most 438), top 20 (at most 479), shift passes | S14 (`make check-scan-shift-slice` at ed0a1dd), T19 (`make check-scan-shift-top` at dc9f03d) |
| slice clock | plan 210 ps, 50 ps skew | clocks check passes (skew 41.6 ps) | S14 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | T18 with S13: insertion 877.7 ps, skew 187.9 ps (one register's late arrival less another's early, less CRPR), both fail; the trunk alone reaches the slice clock pins at 556 to 578 ps against 357 ps budgeted | `make check-clock-insertion` at 542f420 |
| flat setup and hold | 0 | T19 with S13: func FF setup +175.4 ps, hold +0.2 ps; shift FF +5,382.3 / +4.5 ps; SS sessions not run on T19 (open; on T18 func SS +4.5 / +19.2 ps, shift SS +5,103.6 / +17.9 ps); every budgeted slice pin positive | flat sessions at dc9f03d (FF); `make check-flat-timing` at 0609c3c (T18, SS) |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40% (S14), top 0.64% on VDD, 0.45% on VSS (T19 on S13) | S14 sign-off; T19 sign-off at dc9f03d |
| slice power, workload | | 68.8 mW (S13: 68.3 mW) | S14 sign-off |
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
| `make bench-rate` | the bench run `single_slice_long`, built with Verilator outside `signoff` (long turns over one slice's queues from states that the design review of the pair bits worked through); it fails on the present design and measures the open one-slice rate item |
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
