# TDMR soft detector

`tdmr_detector` is the two-dimensional magnetic-recording soft detector of a
shingled-drive read channel: a radix-4 max-log-MAP (BCJR) detector on an
8-state trellis with a noise-predictive branch metric that takes the soft
values of both adjacent tracks into account. It takes two equalized samples a
cycle and sends two 6-bit LLRs a cycle to the LDPC decoder, at 900 MHz on
ASAP7, as one flat hard macro with seven SRAMs for an L-shaped slot.

Release 1.0 is commit `3e230eb`, tagged `v1.0`, with its release notes in
[doc/release_notes.rst](doc/release_notes.rst). `make signoff` of that
commit ended in SIGNOFF PASS with the figures below, and `signoff run
--release` passed on the same database (31 checks passed). The signed-off
database is the sixth layout, first signed off by `make signoff` of commit
`97e4b9b`, which ended in SIGNOFF PASS (30 checks passed;
frozen, antenna, levels and record had nothing to judge), the die-area goal
among them, with the project's own checks and the hand-off views passing
beside it ("10 passed, 0 failed"), and `signoff run --release` passed on the
same database (31 checks passed, record and the release faults among them;
[runs/sixth_layout.rst](runs/sixth_layout.rst)). The RTL is
frozen. The layout is `make layout` of commit `e7a17d5`, which clocks each
SRAM from a tree net near it through buffers at most 40 um apart, built in a
clone that had run the stages up to placement at commit `139a81c`; a stage
runs again when its inputs' content changes, and none of theirs had. The
ECO of `make eco` then swapped one cell's threshold voltage for setup, and
the detailed router, run again on the whole design, cleared the three
violations that the flow's router left. No buffer was added after detailed
routing. The commits after `97e4b9b` change records, documents, report
scripts and `views/loop_paths.txt`, and no input of the layout.

`make signoff` of commit `95de3ff` built the sixth layout again in a fresh
clone from an empty build folder (the layout's stages ran at `bb53d89`, whose
stage inputs are those of `95de3ff`) and ended in SIGNOFF PASS (30 checks
passed; frozen, antenna, levels and record had nothing to judge) with the
project's own steps passing ("10 passed, 0 failed"). Its final netlist, LEF, Liberty views,
resolved constraints and SLVT report equal release 1.0's byte for byte, its
SPEF differs only in its date line, and every figure in `runs/signoff.csv`
is unchanged ([runs/sixth_layout.rst](runs/sixth_layout.rst)). Since 1.0 the
loop-path report also holds the paths from the warm-up recursion's
state-metric registers into the backward recursion's, which the backward
recursion loads at the start of a window, as a fourth group.

`make signoff` of commit `6667a7f`, whose bench runs `core_reset` a second
time with `clk` at 0.5 ns (so `pclk` at one eighth of `clk`), built the
layout a third time from an empty build folder, all stages on 14 threads,
and ended in SIGNOFF PASS (30 checks passed; frozen, antenna, levels and
record had nothing to judge) with the project's steps passing ("10 passed,
0 failed"), release 1.0's netlist and every figure in `runs/signoff.csv`
unchanged ([runs/sixth_layout.rst](runs/sixth_layout.rst)).

![Routed layout of the sixth layout, clock nets drawn](runs/layout.png)

## Targets and results

Figures come from `make signoff` of commit `97e4b9b` on the sixth layout
([runs/sixth_layout.rst](runs/sixth_layout.rst), [runs/signoff.csv](runs/signoff.csv)),
except where a row names another run. Rows marked "flow" are the flow's own
extraction of the same layout, read by the ECO. Timing, power and drop rest
on the SRAMs' typical-only timing views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bits a cycle | 2.0 | bench `test=workload` in sign-off |
| latency, gap-free | at most 280 cycles | 268 | bench `test=workload` in sign-off |
| bench runs against the model | all pass | 12 of 12, and on both netlists, at `make signoff` of `6667a7f`; 11 of 11 at `97e4b9b`, before the second `core_reset` run | sign-off `bench` and `gatesim`, [runs/sixth_layout.rst](runs/sixth_layout.rst) |
| design review cases and one more fault planted | each caught | 16 of 16 at `make signoff` of `6667a7f`, 5 more at a release | sign-off `faults`, [runs/mutants.rst](runs/mutants.rst) |
| mutants caught, all / control | 85% / 70% | 100% / 85% | sign-off `mutants`, [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines / branches | 90% / 90% | 99.6% / 99.1% | sign-off `coverage` |
| cells at synthesis | requirements about 49,000; sign-off's size bar 147,000 (1.5 times 98,000) | 83,428 | sign-off `size` |
| utilization of the L at the floorplan | 54% | 53.97% | `make floorplan` |
| die area (bounding box) | at most 42,835 um2 | 42,834 um2 (261.792 x 163.620 um) | sign-off `goals` |
| scan | 8 chains, balanced | 8 chains of 933 or 934 flops; 7,466 flops flushed in simulation of the final netlist | `make check-scan-final` in `make signoff` |
| skew among the stream port registers | 30 ps | 23.5 ps at SS (404 to 427 ps), 27.7 ps at FF, flow; sign-off's port skew over all 79 port registers: 32.5 ps at SS, under its 55.6 ps | `make check-layout`, sign-off `clocks` |
| setup at SS, func | 0 ps | +5.2 ps after the ECO's one swap; +1.0 ps before it, flow; +22.3 ps at global route | sign-off `slack`, [runs/sixth_layout.rst](runs/sixth_layout.rst) |
| hold, every corner and mode | 0 ps (+5 ps aimed at) | +8.9 ps at FF in func and shift, no buffer after detailed routing | sign-off `slack` |
| clock insertion delay at SS | about 300 ps | mean 428.0 ps over the port registers; gated flops 413 to 499 ps, flow | sign-off `clocks`, [runs/clock_latency.txt](runs/clock_latency.txt) |
| SLVT share of cells | at most 35% | 15.61% of the final netlist's logic cells | `make check-layout`, [views/slvt_share.txt](views/slvt_share.txt) |
| global route overflow | 0 | 0 | [runs/sixth_layout.rst](runs/sixth_layout.rst) |
| hold buffers | no target | 1,948 after the tree, 3,733 more at global route | [runs/sixth_layout.rst](runs/sixth_layout.rst) |
| state-metric paths at SS: loops (forward, warm-up, backward); warm-up into backward | 0 ps, no exception | +217.1, +78.0, +162.8 ps; +65.5 ps; each group 3,872 register pairs timed at the next edge, no exception on a state-metric path; routed, flow, `make signoff` of `95de3ff` | `make loop-paths`, [views/loop_paths.txt](views/loop_paths.txt) |
| detailed routing | no violation | none after the ECO's detailed route; the flow's router left 3 after six passes (2 h 39 min on 14 threads, peak 37.9 GB) | sign-off `routing` |
| DRC | no marker | none judged (92 of 459 windows checked) | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| static drop | at most 3% | 0.61% VDD, 0.64% VSS; 1.41% and 1.47% in the flow's vectorless analysis at 215 mW | sign-off `ir`, [runs/sixth_layout.rst](runs/sixth_layout.rst) |
| power, sign-off workload (estimate) | -- | 81.2 mW | sign-off `power` |

## What is closed and what is open

Closed: the specification and interface description, the review of the plan
([doc/design_review.rst](doc/design_review.rst)), the bit-exact model, every
RTL unit at full size, the testbench with its twelve runs, mutants and
coverage, the design review's cases and one more fault planted as faults
that the bench must catch, the four-state reset check, constraints for `func` and `shift`, RTL
freeze (see the specification), scan stitching with its shift simulation on
the final netlist, the clock tree with the stream port registers within
30 ps of each other and the SRAMs clocked through short chains from nearby
tree nets, global routing without overflow, a supply grid whose vias each
join two neighbouring layers, hold at FF of at least +5 ps in `func` and
`shift` with no buffer after detailed routing, the loop-path report on the
routed design, the own checks of the final database (SLVT share, pins,
port-register clocks) with their bad inputs, the hand-off views in `views/`
held to the build by sign-off's `rebuilt`, the scripted ECO on the routed
database, the integration notes ([doc/integration.rst](doc/integration.rst)),
the floorplan report by unit ([runs/units.png](runs/units.png)), and
sign-off: every check passes, the die-area goal among them, and
`signoff/pending` holds no row.

Open, and not failures of any check:

- the clock insertion delay is about 428 ps at SS at the port registers,
  against about 300 ps planned; the specification's clock-tree table states
  the measured figure and its cause (the levels down to the clock gates),
  and a shorter tree has not been tried;
- setup at SS closes by 5.2 ps only after one threshold swap in the ECO; the
  floorplan and placement were not changed for the worst paths of the
  earlier layouts, which crossed units placed about 120 um apart
  ([runs/units.txt](runs/units.txt)); of the state-metric groups, the paths
  from the warm-up recursion into the backward one keep the least margin
  (+65.5 ps), and the warm-up's own loop the next (+78.0 ps);
- the two rebuilds from an empty folder (the first with placement and the
  clock tree on 8 threads, the second with every stage on 14, as release 1.0
  ran them) give GDS files of release 1.0's size but another SHA-256, and
  since GDS records carry the time they were written, the rest of the
  difference was not read;
- the DRC deck ran on 92 of the die's 459 windows, as sign-off draws them;
- sign-off's RTL match rests on 20,000 random cycles for 5 of its 24,071
  compare points, not on a proof;
- three control mutants survive the bench ([runs/mutants.rst](runs/mutants.rst));
- every timing, power and drop figure rests on the SRAMs' typical-only
  views, so they are estimates;
- the Liberty models' setup, hold and insertion figures carry no OCV, and
  each output has one clock-to-output table, so a top that times the block
  through them sees the stream inputs 18 to 42 ps easier at SS than the
  block itself (`make views-compare`, [doc/integration.rst](doc/integration.rst));
- the GDS holds the two SRAM masters as empty cells, because the kit has no
  layout for them.

## Using it

The tools the project needs are on the build machine: `signoff` (the sign-off
command, which judges the design), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with mutants and coverage, the four-state reset check, the LEF check's bad input, the bad inputs of the sign-off step runner and of the release notes, the flow through global placement with the own floorplan check, the scan shift simulation and their bad inputs, and the early sign-off run (20 to 31 minutes on 4 or 5 threads on a clean clone, beside a flow run; it ends with a line `N passed, N failed`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | the flow's stages, each saving its database |
| `make layout` | the flow to GDS, the ECO (`make eco`), and the files that sign-off reads in `build/tdmr_detector/` |
| `make eco` | the ECO on the routed database (`flow/eco.tcl`, `flow/eco_apply.tcl`): threshold swaps for setup, and of the SRAMs' own clock buffers for hold, then the flow's final report and GDS of the result, in the flow variant `eco` |
| `make signoff` | `make layout`, then the hand-off views, and then side by side `signoff run` with `--record`, the own checks of the final database and netlist, the loop-path report, the ECO checks' bad inputs and the four-state check, each into its own log under `build/flow/signoff_steps/` (`flow/signoff_steps.sh`; for the sixth layout from an empty build folder, 4 h 50 min for `make layout` with detailed routing 1 h 37 min of it on 14 threads, or 2 h 44 min with 64 min of detailed routing on another machine of the same kind, and 24 to 26 minutes for the views and the steps) |
| `make release-run`, `make release-notes` | `signoff run --release` on the database that `make signoff` built; `doc/release_notes.rst` from `flow/release_notes.in.rst`, both runs' reports, the views' sizes and SHA-256, `signoff/pending` and the README's table and open items |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC, and headed copies of the committed ones in `build/views/release/` |
| `make four-state` | the four-state reset check in Icarus |
| `make views-commit`, `make views-compare` | copy the release views into `views/`; compare the Liberty models with the block's own timing at SS and FF |
| `make floorplan-report` | the placement picture and cell table by unit, and the branch-metric word's routed wires, of the final database |
| `make clock-latency` | the clock arrival at SS by sink group (ungated flops, clock gates, gated flops by unit and by gate, SRAM clock pins) |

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
