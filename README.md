# Parma-TQM

Parma-TQM is the transmit queue manager of one DPU host interface: 512 FIFO
queues of 96-bit descriptors, enqueued by descriptor fetch and dequeued by the
transmit scheduler at up to one each per cycle, with CoDel drop marking on
every dequeue. Each queue keeps 16 entries on chip and spills the rest to an
overflow ring in host memory over a 512-bit AXI4 port. The block is eight
hardened 64-queue slices (`tqm_slice`) around a spine, in ASAP7 at 800 MHz.

![Routed top, run T13](runs/top_t13_routed.png)

The specification is in `doc/interface.rst` (ports, registers, drop marking,
ordering) and `doc/plan.rst` (design, floorplan, clocking, budgets). The design
reviews are in `doc/design_review.rst`, and the run records in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at ee1b214 (see the
plan's RTL freeze section); the one change since, cb902e8, makes the slice's
simulation checks wait for a first reset and leaves the netlist
byte-identical.

The build folder was lost with a restart of the machine, and `make` is
rebuilding both levels from synthesis in an empty one (see `runs/runs.rst`,
S12 and T15). The slice (`tqm_slice`, run S12: `make slice-gds slice-views
THREADS=12`, flow of commit 02256c8 with the views' slew limit of bd4f94f) is
signed off: `signoff run signoff/tqm_slice.toml -j 6 --record` at commit
b50eee0 ended `SIGNOFF PASS tqm_slice` (27 checks pass, 7 not applicable).
Setup is +5.4 ps at SS and hold +1.8 ps at FF, no pin is over the slew limit
(worst 299.4 ps), the static drop is 0.40% against 0.5%, and routing and
DRC have no marker. Its figures are in `runs/signoff.csv`. S11, signed off
before with the same flow, differed from S12 only from global route on.

The top (`parma_tqm`) is being rebuilt as run T15 on S12's views, whose
pins now carry the kit's 320 ps slew limit: T14's scan inputs of the
slices read up to 1.06 ns at SS, which no check saw, because the views had
no limit. T15 routed without overflow or violation, and its ECO reads setup
+5.6 ps and hold -2.9 ps at its own extraction with 37 pins over 300 ps
(T9's ECO: -11.1 ps and 552 pins); its first patch round ran. The detailed
route of that round stopped twice on a pin without access point (DRT-1231,
a station register's scan enable), and the stage's retry does not work (it
reads the pin from a log not yet written); so T15 has no route after its
patch, and the top has no final database now (see `runs/runs.rst`, T15).

The top's last sign-off figures are T13's, whose databases were lost with
the build folder: T9's routed database (rebuilt
from synthesis on S11's views with the flow of commit f74beed) with T11's
threshold-voltage ECO (commit c0de38b), the first patch round and its route
as in T12 (commit 1c73c90), and a second patch round with its final route
(commits 7e855b0 and c2e293a, `make top-gds THREADS=12`): 65 drivers sized up,
6 buffers placed halfway to a net's slow loads and beside the slices, and 113
delay cells at FF hold endpoints under 5 ps; 10,355 nets routed again among
the kept wires to no violation, and the supply vias replaced as before (see
`runs/runs.rst`, T13). Its sign-off run (`signoff run signoff/parma_tqm.toml
-j 14 --only` every check but routing and the RTL-level ones, commit c2e293a,
out `build/signoff/parma_tqm_t13`) reads setup met at SS, TT and FF in both
modes (+2.9 ps at SS, the north band head gate's enable from `axi_rvalid`)
and hold met (+3.8 ps at FF). Open: 4 pins over the 320 ps slew limit at SS
(none at TT or FF, none over capacitance; worst a station gate output at
356.6 ps). LVS, clocks (clock pin slew and port skew) and DRC pass (no
marker under a judged rule on the 672 windows drawn; 728,673 stock markers
in 18 rules that stock blocks also break), and so do IR (0.66% on VDD, 0.59%
on VSS, against 2.5%), power, placement, grid, crossings and gate-level
simulation. T14 is T13 with a last ECO stage of cell swaps without new wires
(commit 02256c8): in the stage's own extraction the four slew pins read 224
to 262 ps. T14's sign-off run (`--record`) was stopped by the machine's
restart after 14 checks had passed (lock, size, equiv, design, structure,
rtl, crossings, gatesim, coverage, mutants, power, lvs, grid, placement);
its slack, electrical, DRC, routing, IR and clocks did not report.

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
run on T13, whose patch put a delay cell at that endpoint (T13's sign-off
reads hold +3.8 ps at FF at its worst endpoint).
`make signoff` has not run in one go from a clean checkout. The present
rebuild starts from an empty build folder with the committed scripts, one
make target at a time for memory (the slice through its sign-off, then the
top); the top level and the project's own checks on it are still to come.

| target | limit | measured | run, commit |
|---|---|---|---|
| enqueues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T12 sign-off at 1c73c90 |
| dequeues per 1,000 cycles, workload | 1,000 | 1,000 | bench `workload`, T12 sign-off at 1c73c90 |
| enqueues per 1,000 cycles, one slice | (1,000) | 1,000 | bench `single_slice`, T12 sign-off at 1c73c90 |
| refill entries per 1,000 cycles | 40 x 16 = 640 | 640 | bench `refill`, T12 sign-off at 1c73c90 |
| dequeue latency without contention | 10 cycles | 7 | bench `latency`, T12 sign-off at 1c73c90 |
| mutants caught, top draw, all / control | 85% / 70% | 28 of 30 / 19 of 20 (survivors 19, 27 and 90, see `runs/runs.rst`, mutants) | mutants check at 42c6572 |
| mutants caught, slice draw | 85% / 70% | 93% / 95%, survivors 0, 2 and 92 | S12 sign-off at b50eee0 |
| line and branch coverage | 90% / 90% | top 100% / 99.2%, slice 99.6% / 98.1% | CI 2c59d10; S12 sign-off |
| slice setup, routed, SS / TT / FF | 0 | met at all three (+5.4 ps at SS) | S12 sign-off |
| slice hold, routed | 0 | met (+1.8 ps at FF) | S12 sign-off |
| top setup and hold, routed | 0 | met at SS, TT and FF, func and shift: setup +2.9 ps at SS, hold +3.8 ps at FF | T13 sign-off at c2e293a |
| top routing and DRC | 0 | DRC no judged marker on 672 of 3,360 windows, LVS passes (T13); routing check passes (T12; not run on T13) | T13 sign-off at c2e293a; T12 sign-off at 1c73c90 |
| slice outline, utilization | 53% at start | 149.5 x 193.05 um, 59% placed, 62% after global route | S11, S12 |
| top outline | about 1:2 | 392.7 x 836.5 um (1:2.13) | T7 |
| slice logic cells | 72,000 at most | 70,968 | S12 sign-off |
| SLVT share | 28% | slice 21.5%, top 18.4% (final) | S12 (`make check-slvt-slice`), T14 (`make check-slvt-top`) |
| scan chains | 500 flip-flops | slice 26 chains (at most 427), top 20 (at most 479), shift passes on both final databases | S12, T14 (`make check-scan-shift-slice`, `check-scan-shift-top`) |
| slice clock | plan 210 ps, 50 ps skew | clocks check passes (skew 33.5 ps) | S12 sign-off |
| clock insertion and skew through both levels | 590 ps, 100 ps | 878.9 ps and 130.4 ps routed (fails; the trunk alone reaches the slice clock pins at 565 to 601 ps against 357 ps budgeted) | clock insertion check on T9 with S11, checkout at cb94c43 |
| flat setup and hold | 0 | T9: func SS setup -4.9 ps; func FF hold -13.7 ps and shift FF -9.9 ps, on top port paths counted from the flat mean; every slice pin positive (hold +4.5 ps at least). T11: func SS setup +5.6 ps, hold +5.0 ps (passes; FF sessions not run). T12: func FF hold -16.2 ps (`skid[297]` into `axi_araddr[18]`/SI; other sessions not run) | flat timing check, all four sessions, T9 with S11, checkout at c7988e8; func SS session on T11 at b07cc52; func FF session on T12 at ec52b24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.40%, top 0.66% | S12, T13 sign-off |
| slice power, workload | | 68.2 mW | S12 sign-off |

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
| `make top-patch`, `top-route`, `top-patch2`, `top-route2`, `top-final` | the top's patch after its ECO: first round (new and resized cells, global route of their nets), its detailed route with fill and the supply-via replacement (`6_6_route`), the second round on that route's extraction, its route with the vias replaced again (`6_8_route`), and the last swaps of slow drivers for cells of the same outline, without new wires (`6_final`) |
| `make slice-views` | the slice's abstract, timing views at SS, TT and FF (one session each, every pin with the kit's 320 ps slew limit), netlist and SPEF |
| `make signoff` | both levels to GDS, `signoff run` on each level, then the project's own checks (`SIGNOFF_CHECKS` in `flow/checks.mk`) |
| `make check-four-state`, `check-scan-shift-slice`, `check-scan-shift-top`, `check-slvt-slice`, `check-slvt-top`, `check-flat-timing`, `check-clock-insertion` | the project's own checks on the final databases |

A build needs about 28 GB of memory for the slice's detailed routing and 41 to 43 GB
for the top's (runs S9, T7 and T13), and a flat timing session with CRPR over 27
GB, so nothing large may run beside them. A sign-off run takes 11 to 17 GB,
and CI peaks near 40 GB. Detailed
routing repeats exactly only at the same thread count; the runs in `runs/`
name theirs.
