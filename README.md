# TDMR soft detector

`tdmr_detector` is the two-dimensional magnetic-recording soft detector of a
shingled-drive read channel: a radix-4 max-log-MAP (BCJR) detector on an
8-state trellis with a noise-predictive branch metric that takes the soft
values of both adjacent tracks into account. It takes two equalized samples a
cycle and sends two 6-bit LLRs a cycle to the LDPC decoder, at 900 MHz on
ASAP7, as one flat hard macro with seven SRAMs for an L-shaped slot.

The signed-off database is that of commit `cbc3bfb`: `make signoff` of it
in a clean checkout ended in SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), with the
project's own checks and the hand-off views passing beside it ("10 passed,
0 failed"), and with the same figures as the run of commit `6190c5e` before
it ([runs/signoff.rst](runs/signoff.rst)). The RTL is frozen. That layout is
the third one, run from a clean checkout of commit `abd7f26` through scan,
the clock tree, global and detailed routing to the GDS; the ECO of `make
eco` then swaps 42 cells' threshold voltage for setup and hold and lets the
detailed router repair the one violation that the flow's router left
([runs/third_layout.rst](runs/third_layout.rst)). The release bars
(`signoff run --release`) passed on the same database: SIGNOFF PASS, 29
checks passed, the record check among them.

The commits after `cbc3bfb` change the clock tree to win hold margin where
its causes are. Their fourth layout went through `make signoff` of commit
`ee106bc` from a clean clone and did not pass
([runs/fourth_layout.rst](runs/fourth_layout.rst)): detailed routing left no
violation and the ECO needed 19 threshold swaps (setup +7.1 ps at SS, hold
+3.7 ps at FF), but sign-off's port skew failed at the register behind
`scan_out[1]` (69.8 ps against 55.6 at SS), the scan shift check lacked
models of the sized clock gates (added since, it then passed on that
netlist), and `rebuilt` stayed open. The fifth layout, `make signoff` of
commit `139a81c` in a clean clone, ends each scan chain on a flop clocked
near the mean arrival and repairs scan hops across clock gates or units to
10 ps more hold at global route; it routed with no violation and setup
-1.9 ps before the ECO, but hold at FF was -3.7 ps at an SRAM's write data
on the flow's extraction, which the routing ECO met with six hold buffers
(routed again with no violation); its sign-off had not ended when this was
written, and was stopped after drc passed
([runs/fifth_layout.rst](runs/fifth_layout.rst)). The cause was the SRAMs'
clock taps, 90 to 250 um from the SRAMs on wires that routed much slower
than estimated. The sixth layout, `make layout` of commit `e7a17d5` from the
fifth's placement, clocks each SRAM from a tree net near it through buffers
at most 40 um apart ([runs/sixth_layout.rst](runs/sixth_layout.rst)): routed,
hold at FF was +9.0 ps and setup +1.0 ps on the flow's extraction, the ECO
made one threshold swap (setup +5.1 ps), and the routing ECO added no hold
buffer and cleared the router's last three violations. Its `make signoff`
had not been run when this was written. The signed-off database is still
that of `cbc3bfb`. The commits after it
also add the die area to the locked limits as a goal (42,835 um2 at most;
the outline's 42,833 um2 is unchanged), planted faults for the design
review's cases, committed views in `views/`, a floorplan report by unit
([runs/units.png](runs/units.png)) and rewritten integration notes
([doc/integration.rst](doc/integration.rst)).

![Routed layout of the third layout, clock nets drawn](runs/layout.png)

## Targets and results

Figures come from commit `abd7f26` ("Buffer each scan input at its port,
repair slew with a margin, raise the setup margin"): the third layout and
its sign-off run from a clean checkout, and from commit `6190c5e` for the
rows that the ECO changes (setup, hold, SLVT share, routing, DRC), recorded
in [runs/third_layout.rst](runs/third_layout.rst) and
[runs/signoff.rst](runs/signoff.rst), except where a row names another run.
Timing, power and drop rest on the SRAMs' typical-only timing views, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bits a cycle | 2.0 | bench `test=workload` in sign-off |
| latency, gap-free | at most 280 cycles | 268 | bench `test=workload` in sign-off |
| bench runs against the model | all pass | 10 of 10; 11 of 11 with the APB reset run at 4.0 ns added after `cbc3bfb` | sign-off `bench` |
| design review cases planted as faults | each caught | 15 of 15, 5 more at a release (after `cbc3bfb`) | `signoff run --only faults` |
| mutants caught, all / control | 85% / 70% | 100% / 85% | [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% | [runs/mutants.rst](runs/mutants.rst) |
| cells at synthesis | plan 49,000, ceiling 98,000 | 83,428 | sign-off `size` |
| utilization of the L at the floorplan | 54% | 53.97% | `make floorplan` |
| die area (bounding box) | at most 42,835 um2 | 42,833 um2 (261.792 x 163.620 um) | `make floorplan` |
| scan | 8 chains, balanced | 8 chains of 933 or 934 flops; 7,466 flops flushed in simulation of the final netlist | `make check-scan-final` |
| skew among the stream port registers | 30 ps | 16.5 ps at SS, 22.7 ps at FF on the routed design; sign-off's port skew over all port registers passes | `make check-layout`, sign-off `clocks` |
| setup at SS, func | 0 ps | +6.4 ps after the ECO; -9.8 ps (4 endpoints) before it; +25.4 ps at global route | [runs/signoff.rst](runs/signoff.rst) |
| hold, every corner and mode | 0 ps | +1.2 ps at FF in func and shift after the ECO; -3.0 ps (2 SRAM write-data inputs) before it; shift was -407 ps in the second layout | [runs/signoff.rst](runs/signoff.rst) |
| clock insertion delay at SS | about 300 ps | 460 to 477 ps at the stream port registers; 533 ps median in the first layout | `make check-layout`, [runs/clock_tree.rst](runs/clock_tree.rst) |
| SLVT share of cells | at most 35% | 15.69% of the final netlist's logic cells after the ECO (15.64% before) | `make check-layout` |
| global route overflow | 0 | 0 | [runs/third_layout.rst](runs/third_layout.rst) |
| hold buffers | no target | 1,694 after the tree, 186 more at global route | [runs/third_layout.rst](runs/third_layout.rst) |
| state-metric loops at SS (forward, warm-up, backward) | 0 ps, no exception | +207.2, +71.6, +170.7 ps on the routed design with extracted parasitics | `make loop-paths`, [runs/loop_paths.txt](runs/loop_paths.txt) |
| detailed routing | no violation | none after the ECO's repair (27 min); the flow's router left 1 after seven passes (2 h 8 min on 14 threads, peak 36.3 GB) | [runs/third_layout.rst](runs/third_layout.rst) |
| DRC | no marker | none judged after the ECO (92 of 459 windows checked); 2 markers of M4.S.1 at the router's violation before it | [runs/signoff.rst](runs/signoff.rst) |
| LVS | clean | clean | [runs/signoff.rst](runs/signoff.rst) |
| static drop | at most 3% | passes; 1.56% VDD, 1.66% VSS in the flow's own analysis at 217 mW | [runs/signoff.rst](runs/signoff.rst), [runs/third_layout.rst](runs/third_layout.rst) |
| power, sign-off workload (estimate) | -- | 81.4 mW | [runs/signoff.rst](runs/signoff.rst) |

## What is closed and what is open

Closed: the specification and interface description, the review of the plan
([doc/design_review.rst](doc/design_review.rst)), the bit-exact model, every
RTL unit at full size, the testbench with its eleven runs, mutants and coverage,
the design review's cases planted as faults that the bench must catch,
the four-state reset check, constraints for `func` and `shift`, RTL freeze
(see the specification), scan stitching with its shift simulation on the
final netlist, the clock tree with the stream port registers within 30 ps of
each other, global routing without overflow, a supply grid whose vias each
join two neighbouring layers, a run of `make signoff` from a clean checkout
to a verdict, with its figures in [runs/signoff.csv](runs/signoff.csv), the
loop-path report on the routed design, the own checks of the final database
(SLVT share, pins, port-register clocks) with their bad inputs, and the
hand-off views (`make views`: LEF, Liberty at SS and FF, netlist, SPEF, GDS,
SDC) with the LEF check, the scripted ECO on the routed database (threshold
swaps, then the detailed router's repair), and sign-off: every check
passes, function, equivalence, RTL match, gate-level simulation, structure,
crossings, placement, macros, grid, power, static drop, LVS, DRC, routing,
clocks, electrical, corners, parasitics, constraints and slack among them.

Open: [signoff/pending](signoff/pending) holds one item, `rebuilt`:
`views/` keeps the views of the `cbc3bfb` database, and the changed clock
tree gives other ones, so they are refreshed (`make views-commit`) from the
next `make signoff` that passes. The fourth layout's `make signoff` failed
sign-off's port skew at the register behind `scan_out[1]`, the last flop of
a scan chain on a late gated branch, and its hold of +3.7 ps at FF (a scan
hop across units) misses the +5 ps aimed at. The fifth layout chose each
chain's last flop near the mean arrival and repaired hops across gates and
units with more margin, and then missed hold by 3.7 ps at an SRAM's write
data before its ECO, by 3.8 ps after it. The sixth layout moved the SRAMs'
clock taps near the SRAMs and routed with hold at +9.0 ps at FF and setup at
+5.1 ps after one ECO swap, on the flow's extraction, with no buffer added
after detailed routing; its sign-off is the next step. The fifth layout's
sign-off, read before it was stopped,
passed slack (with the routing ECO's six hold buffers, which the closure
aims to need none of) and clocks, port skew at every corner included, and
failed electrical at `scan_out[0]`, whose chain
now ends 13 um from the pin with no buffer; the hop into each `scan_out`
is now always buffered. Release 1.0 (`make release-run`,
`make release-notes`) waits for a passing run.

Known weaknesses, not failures of any check:

- hold at FF is met by 1.2 ps at a scan input and 1.7 to 4.3 ps at four
  SRAM write-data inputs, less than the few ps by which a flat top can read
  a block's hold worse than the block alone; two trials of delay buffers at
  these six endpoints in the routing ECO left 62 and 22 routing violations
  on the SRAM nets and were stopped
  ([runs/third_layout.rst](runs/third_layout.rst));
- the clock insertion delay is 460 to 477 ps at SS at the stream port
  registers, against about 300 ps in the specification's clock-tree table;
- the DRC deck ran on 92 of the die's 459 windows, as sign-off draws them;
- sign-off's RTL match rests on 20,000 random cycles for 5 of its 24,071
  compare points, not on a proof;
- three control mutants survive the bench ([runs/mutants.rst](runs/mutants.rst));
- every timing, power and drop figure rests on the SRAMs' typical-only
  views, so they are estimates;
- the Liberty models' setup, hold and insertion figures carry no OCV, and
  each output has one clock-to-output table, so a top that times the block
  through them sees the stream inputs 20 to 44 ps easier at SS than the
  block itself (`make views-compare`, [doc/integration.rst](doc/integration.rst));
- the GDS holds the two SRAM masters as empty cells, because the kit has no
  layout for them;
- the worst setup path of the third layout runs from the warm-up recursion
  through the backward recursion's metric select into the LLR unit, across
  units placed about 120 um apart ([runs/units.txt](runs/units.txt)), and
  closes only after the ECO's threshold swaps.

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
| `make signoff` | `make layout`, then the hand-off views, and then side by side `signoff run` with `--record`, the own checks of the final database and netlist, the loop-path report, the ECO checks' bad inputs and the four-state check, each into its own log under `build/flow/signoff_steps/` (`flow/signoff_steps.sh`; about 4 hours on 14 threads from a clean checkout for the third layout, run with the steps one after another) |
| `make release-run`, `make release-notes` | `signoff run --release` on the database that `make signoff` built; `doc/release_notes.rst` from `flow/release_notes.in.rst`, both runs' reports, the views' sizes and SHA-256, `signoff/pending` and the README's table and open items |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC, and headed copies of the committed ones in `build/views/release/` |
| `make four-state` | the four-state reset check in Icarus |
| `make views-commit`, `make views-compare` | copy the release views into `views/`; compare the Liberty models with the block's own timing at SS and FF |
| `make floorplan-report` | the placement picture and cell table by unit, and the branch-metric word's routed wires, of the final database |
| `make clock-latency` | the clock arrival at SS by sink group (ungated flops, clock gates, gated flops by unit, SRAM clock pins) |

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
