# TDMR soft detector

`tdmr_detector` is the two-dimensional magnetic-recording soft detector of a
shingled-drive read channel: a radix-4 max-log-MAP (BCJR) detector on an
8-state trellis with a noise-predictive branch metric that takes the soft
values of both adjacent tracks into account. It takes two equalized samples a
cycle and sends two 6-bit LLRs a cycle to the LDPC decoder, at 900 MHz on
ASAP7, as one flat hard macro with seven SRAMs for an L-shaped slot.

![Layout after global routing](runs/layout.png)

The design is **not signed off**. The RTL is frozen, the design is placed on
its L-shaped floorplan with scan chains and a clock tree. The first layout
(commit `a52f73f`) routed globally without overflow, and its detailed routing
was stopped before it converged. The second layout orders the scan chains by
clock arrival and clocks the stream port registers at the mean arrival after
the tree, which cut the hold buffers from 9,047 to 2,214. Its global route
with less of M2 and M3 overflowed on M6 over a branch-metric SRAM; at the
platform's layer capacity (commit `fbcc479`) it routed without overflow and
met the flow's setup and hold margins. Its detailed routing came down from
44,032 violations after the first pass to 98 after the sixth, in four and a
half hours on 13 threads, and was stopped before it finished. Detailed
routing, the GDS and the whole sign-off run are still open.

## Targets and results

Figures come from commit `a52f73f` ("Add make signoff and the clock tree
record") with the flow run recorded in [runs/clock_tree.rst](runs/clock_tree.rst)
and [runs/first_layout.rst](runs/first_layout.rst), except where a row names
another run. Layout figures use the flow's own parasitic estimates and rest on
the SRAMs' typical-only timing views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bits a cycle | 2.0 | bench `test=workload` |
| latency, gap-free | at most 280 cycles | 268 | bench `test=workload` |
| bench runs against the model | all pass | 10 of 10 | `signoff --only bench` |
| mutants caught, all / control | 85% / 70% | 100% / 85% | [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% | [runs/mutants.rst](runs/mutants.rst) |
| cells at synthesis | plan 49,000, ceiling 98,000 | 83,428 | [runs/first_layout.rst](runs/first_layout.rst) |
| utilization of the L at the floorplan | 54% | 54.2% | `make floorplan` |
| scan | 8 chains, balanced | 8 chains of 933 or 934 flops, flushed in simulation of the placed netlist | `make check-scan` |
| hold buffers after the clock tree | no target | 2,214 (9,047 in the first layout) | [runs/second_layout.rst](runs/second_layout.rst) |
| skew among the stream port registers at SS | 30 ps | 68.6 ps after the tree, 45 ps of it from one gated `llr` group (34.5 ps before the port registers were moved to the mean, all of them 60 to 90 ps late) | [runs/second_layout.rst](runs/second_layout.rst) |
| setup at SS, func, after global-route repair | 0 ps | +10.3 ps WNS (the 10 ps margin), second layout; -1.3 ps in the first | [runs/second_layout.rst](runs/second_layout.rst) |
| hold, SS and FF together, after global-route repair | 0 ps | +15.0 ps (the repair margin), both layouts | [runs/second_layout.rst](runs/second_layout.rst) |
| clock insertion delay at SS, median register | about 300 ps | 533 ps | [runs/clock_tree.rst](runs/clock_tree.rst) |
| SLVT share of cells | at most 35% | 14.5% after the clock tree | `flow/check_slvt.tcl` on `4_1_cts.odb` |
| global route overflow | 0 | 0 at the platform's layer capacity (both layouts); 6 M6 edges with less M2 and M3 | [runs/second_layout.rst](runs/second_layout.rst) |
| cells and area after global route | -- | 89,941 cells, 18,822 um2 with taps and macros (56.4% of the core) | [runs/second_layout.rst](runs/second_layout.rst) |
| state-metric loops at SS (forward, warm-up, backward) | 0 ps, no exception | +240, +73, +221 ps after the clock tree, from estimated wires; not yet reported on the routed design | [runs/clock_tree.rst](runs/clock_tree.rst) |
| detailed routing | no violation | unfinished: the second layout's router count fell from 44,032 after the first pass to 9,628, 7,740, 614, 125 and 98 after the sixth (4 h 9 min on 13 threads, peak 38.9 GB), and the run was stopped in the seventh | [runs/second_layout.rst](runs/second_layout.rst) |
| DRC, LVS, IR, power, sign-off slack | sign-off | not reached yet | |

## What is closed and what is open

Closed: the specification and interface description, the review of the plan
([doc/design_review.rst](doc/design_review.rst)), the bit-exact model, every
RTL unit at full size, the testbench with its ten runs, mutants and coverage,
the four-state reset check, constraints for `func` and `shift`, RTL freeze
(see the specification), scan stitching with its shift simulation and the
chains' order by clock arrival after the tree, the clock tree with the stream
port registers at the mean arrival, global routing without overflow, the `make layout` and `make signoff` targets, the own
checks of the final database (SLVT share, pins, port-register clocks) with
their bad inputs, and the hand-off view targets with the LEF check.

Open: detailed routing, the GDS and therefore the whole sign-off run, the
loop-path report on the routed design, the hand-off views themselves, and a
run of `make signoff` from a clean checkout. The skew among the stream port
registers is over its 30 ps target after the tree. Before detailed routing,
the sign-off checks that need no routed wires (size, structure, crossings,
placement, macros, equivalence, RTL match, gate-level simulation) passed on
the first layout's globally routed database. The open items stand in
[signoff/pending](signoff/pending).

## Using it

The tools the project needs are on the build machine: `signoff` (the sign-off
command, which judges the design), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and Python 3 with docutils.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with mutants and coverage, the four-state reset check, the LEF check's bad input, the flow through global placement with the own floorplan check, the scan shift simulation and their bad inputs, and the early sign-off run (23 minutes on 6 threads on a clean clone; it ends with a line `N passed, N failed`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | the flow's stages, each saving its database |
| `make layout` | the flow to GDS, and the files that sign-off reads in `build/tdmr_detector/` |
| `make signoff` | `make layout`, then `signoff run` with `--record`, the own checks of the final database and netlist, the loop-path report, the four-state check and the hand-off views |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make four-state` | the four-state reset check in Icarus |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `macros/` holds the project's models of the two SRAM macros |
| `tb/` | the self-checking testbench; `tests/cases/` its generated stimulus and expected outputs |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's configuration and the project's own hooks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records and pictures |
