# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T6](runs/top_t6_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not signed off**. Both levels are routed and have a GDS, and
the RTL is frozen at ee1b214 (see the plan's RTL freeze section). The slice
(`tqm_slice`, run S9, flow of commit 2c7ecf5 with the ECO of the last flow
commit) meets setup at every corner after the threshold-voltage ECO and misses
hold by 1.4 ps on a scan input; its whole sign-off run was stopped twice when
memory ran out beside the top's, so its IR drop and clock slew are not yet
measured on S9. The top (`parma_tqm`, run T6) was built on the views of the
earlier routed slice S8. Its sign-off run covered every check but routing and
DRC before the kernel stopped it for memory, and it misses setup by 31.1 ps on
AXI read data and hold by 24.1 ps at FF. Flat timing on the routed data ran at
SS only, without CRPR (func setup -187.7 ps, hold -88.8 ps); its FF sessions
ran out of their 24 GB. The clock insertion check has not run on the routed
data. `make signoff` has not yet
run from a clean checkout at both levels in one go: the stages of S9 and T6
were built by the committed scripts in the working checkout.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, 3911d2f |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, 3911d2f |
| enqueues per 1,000 cycles, one slice | (1,000) | 1,000 | bench `single_slice`, 3911d2f |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, 3911d2f |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, 3911d2f |
| mutants caught, top draw, all / control | 85% / 70% | 27 of 30 / 18 of 20 | CI, 3911d2f |
| mutants caught, slice draw | 85% / 70% | 27 of 30 / 18 of 20 | `--only mutants`, 134e544 |
| line and branch coverage | 90% / 90% | top 100% / 99.1%, slice 99.6% / 98.0% | CI; 134e544 |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.2 ps at SS in the flow's extraction) | S9 sign-off |
| slice hold, routed | 0 | -1.4 ps at FF, scan input, 2 endpoints | S9 sign-off |
| top setup and hold, routed | 0 | setup -31.1 ps at SS (372 endpoints), hold -24.1 ps at FF (280) | T6 sign-off |
| top routing and DRC | 0 | not read: the sign-off run was stopped before them | T6 |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, about 61% routed | S8, S9 |
| top outline | about 1:2 | 392.7 x 836.5 um (1:2.13) | T6 |
| slice logic cells | 72,000 at most | 70,968 | S8, S9 (one netlist) |
| SLVT share | 28% | slice 21.8%, top 19.9% (final) | S9, T6 |
| scan chains | 500 flip-flops | slice 26 chains (at most 427), top 20 (at most 479), shift passes on both final databases | S9, T6 |
| slice clock, SS | plan 210 ps, 50 ps skew | 248 ps derated, 59 ps skew | S8 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | 745 ps and 123 ps after the clock trees, estimated parasitics (fails); not run routed | ca9bd45 |
| flat setup and hold | 0 | func SS setup -187.7 ps, hold -88.8 ps; shift SS hold -69.3 ps; no CRPR; FF not run (out of memory) | flat timing check, T6 with S8 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.96% (S8, fails), S9 not measured; top passes | S8, T6 sign-off |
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
