# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed slice, run S8](runs/slice_s8_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not signed off**. The slice (`tqm_slice`) is routed, has a GDS
and has had a whole `signoff` run (S8, flow of commit 333b446), which fails on
setup at SS, static IR drop, clock slew, the slice-level mutant draw, the RTL
comparison and an unbuffered scan enable. The top (`parma_tqm`) is placed, has
its clock trunk and is globally routed (T5), but has no routed database, GDS
or sign-off run. The RTL is not frozen.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, 3911d2f |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, 3911d2f |
| enqueues per 1,000 cycles, one slice | (1,000) | 1,000 | bench `single_slice`, 3911d2f |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, 3911d2f |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, 3911d2f |
| mutants caught, top draw, all / control | 85% / 70% | 27 of 30 / 18 of 20 | CI, 3911d2f |
| mutants caught, slice draw | 85% / 70% | 14 of 30 / 10 of 20 (fails) | S8 |
| line and branch coverage | 90% / 90% | top 100% / 99.1%, slice 96.8% / 93.1% | CI, 33d0c90; S8 |
| slice placed WNS at SS | about -60 ps | -5.2 ps | S6, 702aa3e |
| top placed WNS at SS | about -60 ps | -2.0 ps | T3, 702aa3e |
| slice setup and hold, routed, SS and FF | 0 | setup -108.7 ps at SS (TT +253, FF +413), hold -0.2 ps at FF | S8 sign-off |
| top setup and hold | 0 | after global route: setup -8.8 ps, hold -22.1 ps (flow estimate) | T5 |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, 60.8% routed | S8 |
| top outline | about 1:2 | 392.7 x 836.5 um (1:2.13) | T3 |
| slice logic cells | 72,000 at most | 70,968 | S8 |
| spine synthesised cells | 28,000 planned | 30,845 | T2, aa2be27 |
| SLVT share | 28% | slice 22.5%, top 21.5% (placed) | S6, T3 |
| slice clock, SS | plan 210 ps, 50 ps skew | 248 ps derated, 59 ps skew | S8 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | 745 ps and 123 ps after the clock trees, estimated parasitics (fails) | clock insertion check, ca9bd45 |
| flat setup and hold | 0 | not run on routed data | |
| static IR drop | 0.5% slice, 2.5% top | slice 0.96% (fails), top not run | S8 |
| slice power, workload | | 68.2 mW | S8 |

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

A build needs about 28 GB of memory for the slice's detailed routing and 40 GB
for the top's (runs S9 and T6), so nothing large may run beside them. Detailed
routing repeats exactly only at the same thread count; the runs in `runs/`
name theirs.
