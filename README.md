# TDMR soft detector

`tdmr_detector` is the two-dimensional magnetic-recording soft detector of a
shingled-drive read channel: a radix-4 max-log-MAP (BCJR) detector on an
8-state trellis with a noise-predictive branch metric that takes the soft
values of both adjacent tracks into account. It takes two equalized samples a
cycle and sends two 6-bit LLRs a cycle to the LDPC decoder, at 900 MHz on
ASAP7, as one flat hard macro with seven SRAMs for an L-shaped slot.

The design is **not signed off**. The RTL is frozen. The second layout
(commit `dcb13c5`) ran through scan, the clock tree, global and detailed
routing to the GDS, and the whole sign-off ran on it once: **SIGNOFF FAIL**,
with 6 checks open on real failures (routing, DRC, LVS, slack, clocks,
electrical) and every other check passing its own items
([runs/signoff.rst](runs/signoff.rst)). Detailed routing stops after seven
passes with 28 markers left in one crowded patch; the supply grid's stacked
vias from M5 to M8 break two DRC rules; setup misses by 22.7 ps and hold in
`func` by 11.8 ps with no ECO yet, and hold in `shift` misses on the `pclk`
to `clk` paths by up to 407 ps.

![Routed layout of the second layout](runs/layout.png)

## Targets and results

Figures come from commit `dcb13c5` ("Keep the notch's system obstructions
through the final report"): the second layout and its sign-off run, recorded
in [runs/second_layout.rst](runs/second_layout.rst) and
[runs/signoff.rst](runs/signoff.rst), except where a row names another run.
Timing, power and drop rest on the SRAMs' typical-only timing views, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bits a cycle | 2.0 | bench `test=workload` |
| latency, gap-free | at most 280 cycles | 268 | bench `test=workload` |
| bench runs against the model | all pass | 10 of 10 | `signoff --only bench` |
| mutants caught, all / control | 85% / 70% | 100% / 85% | [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% | [runs/mutants.rst](runs/mutants.rst) |
| cells at synthesis | plan 49,000, ceiling 98,000 | 83,428 | [runs/first_layout.rst](runs/first_layout.rst) |
| utilization of the L at the floorplan | 54% | 54.2% | `make floorplan` |
| scan | 8 chains, balanced | 8 chains of 933 or 934 flops; 7,466 flops flushed in simulation of the final netlist | `make check-scan-final` |
| hold buffers after the clock tree | no target | 2,214 (9,047 in the first layout) | [runs/second_layout.rst](runs/second_layout.rst) |
| skew among the stream port registers at SS | 30 ps | 54.0 ps on the routed design (29.8 ps at FF), all of it from the `llr` registers behind one clock gate; sign-off's port skew over all 77 port registers 86.4 ps against 55.6 | `make check-layout`, [runs/signoff.rst](runs/signoff.rst) |
| setup at SS, func | 0 ps | -22.7 ps signed off on the routed design (85 endpoints), with no ECO; +10.3 ps at global route | [runs/signoff.rst](runs/signoff.rst) |
| hold, every corner | 0 ps | func -11.8 ps at FF (23 endpoints, SRAM write data); shift -407 ps at SS on the 1,856 `pclk` to `clk` D and ENA inputs | [runs/signoff.rst](runs/signoff.rst) |
| clock insertion delay at SS, median register | about 300 ps | 533 ps | [runs/clock_tree.rst](runs/clock_tree.rst) |
| SLVT share of cells | at most 35% | 15.45% of the final netlist's logic cells | `make check-layout` |
| global route overflow | 0 | 0 at the platform's layer capacity (both layouts); 6 M6 edges with less M2 and M3 | [runs/second_layout.rst](runs/second_layout.rst) |
| cells and area after global route | -- | 89,941 cells, 18,822 um2 with taps and macros (56.4% of the core) | [runs/second_layout.rst](runs/second_layout.rst) |
| state-metric loops at SS (forward, warm-up, backward) | 0 ps, no exception | +211.9, +57.9, +154.6 ps on the routed design with extracted parasitics | `make loop-paths` |
| detailed routing | no violation | 40 router violations after seven passes (4 h 20 min on 14 threads, peak 39.3 GB); sign-off's checker finds 28 markers and 6 shorts, 26 markers in one patch | [runs/second_layout.rst](runs/second_layout.rst) |
| DRC | no marker | M6.W.2 666 and V7.M7.EN.1 139 markers, all at the supply grid's M5 to M8 stacked vias (92 of 459 windows checked) | [runs/signoff.rst](runs/signoff.rst) |
| LVS | clean | 5 shorts, those of routing | [runs/signoff.rst](runs/signoff.rst) |
| static drop | at most 5% | passes | [runs/signoff.rst](runs/signoff.rst) |
| power, sign-off workload (estimate) | -- | 81.6 mW | [runs/signoff.rst](runs/signoff.rst) |

## What is closed and what is open

Closed: the specification and interface description, the review of the plan
([doc/design_review.rst](doc/design_review.rst)), the bit-exact model, every
RTL unit at full size, the testbench with its ten runs, mutants and coverage,
the four-state reset check, constraints for `func` and `shift`, RTL freeze
(see the specification), scan stitching with its shift simulation on the
final netlist, the clock tree with the stream port registers at the mean
arrival, global routing without overflow, a path from the global route to
the GDS, one whole sign-off run with its figures in
[runs/signoff.csv](runs/signoff.csv), the loop-path report on the routed
design, the own checks of the final database (SLVT share, pins, port-register
clocks) with their bad inputs, and the hand-off views (`make views`: LEF,
Liberty at SS and FF, netlist, SPEF, GDS, SDC) with the LEF check. In that
run, the sign-off checks of function, equivalence, RTL match, gate-level
simulation, structure, crossings, placement, macros, grid, antenna (the kit
has none), power, static drop, corners, parasitics and constraints all passed
their own items.

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- detailed routing: 28 markers and 6 shorts left after seven passes, most of
  them where the configuration table's gated clocks meet the branch-metric
  unit; the run's length (4 h 20 min) is why the flow stops after seven;
- DRC: the supply grid's stacked vias from M5 to M8 have M6 and M7 landings
  1.6 um tall, against 640 nm allowed on M6 (`flow/pdn.tcl`);
- setup (-22.7 ps) and hold in `func` (-11.8 ps): no ECO has run on the
  routed database yet;
- hold in `shift` on the `pclk` to `clk` D and ENA inputs, up to -407 ps;
- clock port skew (86.4 ps against 55.6) and clock slew at TT (66.9 ps
  against 60), and the specification's 30 ps among the stream port registers
  (54.0 ps);
- data slew over 320 ps on about 50 pins in `u_cfg_regs`, and `scan_in[0]`
  without a port buffer;
- a run of `make signoff` from a clean checkout (about six and a half hours,
  so far always restarted from a kept build folder).

## Using it

The tools the project needs are on the build machine: `signoff` (the sign-off
command, which judges the design), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and Python 3 with docutils.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench with mutants and coverage, the four-state reset check, the LEF check's bad input, the flow through global placement with the own floorplan check, the scan shift simulation and their bad inputs, and the early sign-off run (28 minutes on 6 threads on a clean clone, beside a sign-off run; it ends with a line `N passed, N failed`) |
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
