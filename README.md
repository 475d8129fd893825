# TDMR soft detector

`tdmr_detector` is the two-dimensional magnetic-recording soft detector of a
shingled-drive read channel: a radix-4 max-log-MAP (BCJR) detector on an
8-state trellis with a noise-predictive branch metric that takes the soft
values of both adjacent tracks into account. It takes two equalized samples a
cycle and sends two 6-bit LLRs a cycle to the LDPC decoder, at 900 MHz on
ASAP7, as one flat hard macro with seven SRAMs for an L-shaped slot.

![Placed layout](runs/placed.png)

The design is **not signed off**. The RTL, the model and the testbench are
complete and the design is placed on its L-shaped floorplan; clock tree,
routing and the whole sign-off run come next.

## Targets and results

Figures come from commit `fa2a957` ("Add the flow through placement and the CI
targets"); each row names the run that gave it (records in [runs/](runs/)).
Placed figures use ideal clocks and estimated wires, and rest on the SRAMs'
typical-only timing views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bits a cycle | 2.0 | bench `test=workload` |
| latency, gap-free | at most 280 cycles | 268 | bench `test=workload` |
| bench runs against the model | all pass | 10 of 10 | `signoff --only bench` |
| mutants caught, all / control | 85% / 70% | 100% / 85% | [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% | [runs/mutants.rst](runs/mutants.rst) |
| cells at first synthesis | plan 49,000, ceiling 98,000 | 83,179 | [runs/first_synthesis.rst](runs/first_synthesis.rst) |
| utilization of the L at the floorplan | 54% | 54.2% | `make floorplan` |
| setup at SS, placed, func / shift | 0 ps (placement goal -55 ps) | +21 ps / +6,017 ps, no negative slack | [runs/placement.rst](runs/placement.rst) |
| state-metric loops at SS, placed (forward, warm-up, backward) | 0 ps | +241, +256, +273 ps | [runs/placement.rst](runs/placement.rst) |
| global route overflow | 0 | 0 | [runs/placement.rst](runs/placement.rst) |
| clock, routing, DRC, LVS, IR, power | sign-off | not run yet | |

## What is closed and what is open

Closed: the specification and interface description, the review of the plan
([doc/design_review.rst](doc/design_review.rst)), the bit-exact model, every
RTL unit at full size, the testbench with its ten runs, mutants and coverage,
the four-state reset check, constraints for `func` and `shift`, and the flow
through placement with one global route.

Open: scan stitching, clock tree, routing, GDS and the whole sign-off run;
hold at FF; the hand-off views. The cell count is 70% above the plan's
estimate, so the outline grew to fit it at 54%. The open items stand in
[signoff/pending](signoff/pending).

## Using it

The tools the project needs are on the build machine: `signoff` (the sign-off
command, which judges the design), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and Python 3 with docutils.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with mutants and coverage, the four-state reset check, the flow through global placement with the own floorplan check, and the early sign-off run (about 35 minutes on 8 threads; it ends with a line `N passed, N failed`) |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving its database |
| `make global-route` | one global route of the placed design, with its congestion map |
| `make four-state` | the four-state reset check in Icarus |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `macros/` holds our models of the two SRAM macros |
| `tb/` | the self-checking testbench; `tests/cases/` its generated stimulus and expected outputs |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow's configuration and our own hooks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records and pictures |
