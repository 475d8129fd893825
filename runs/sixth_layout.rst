Sixth layout: SRAM clocks from nearby tree nets through short buffer chains
===========================================================================

The fifth layout (``fifth_layout.rst``) routed with no violation, but six
write-data inputs of ``u_alpha_store/bank[1]`` failed hold at FF by up to
3.8 ps after detailed routing, and the routing ECO met them with six buffers
added after detailed routing. This run changes the clock tree's SRAM clocks
and takes in the changes made after the fifth layout; its synthesis,
floorplan and placement are those of the fourth and fifth layouts.

The cause
---------

The fifth layout's ``flow/cts_post.tcl`` hung each SRAM's clock buffer on the
tree net whose estimated arrival came nearest the SRAM's target (20 ps ahead
of the median register that drives its inputs), among the nets that a first
estimate of 0.5 ps a micron put nearest. The six taps so chosen lay 90 to
250 um from their SRAMs (placement estimate of the fifth layout's clock-tree
database). Those clock wires are estimated on M5 and were routed on M2 to
M6. Read in a scratch folder at FF, the hold path into
``u_alpha_store/bank[1].u_ram/ram/wdata_in[56]`` had the SRAM's ``wclk``
22 ps ahead of its launching register (``u_alpha_store/difference_q[48]``)
on the placement's estimate of the global-route database, and 74 ps behind
it on the routed database with the flow's extraction: the tap net
``clknet_leaf_21_clk_trunk_2`` ran from (236, 10) um to the SRAM's buffer at
(128, 79) um. From the branch point at ``delaybuf_25_clk``, the SRAM's
branch took 186 ps, 63 and 100 ps of it in the two long nets with their
buffers, and the launching register's branch 128 ps. The global route's
repair, timed on estimates, could not see this; more hold margin there
would only have added buffers against an error of that size.

What changed and why
--------------------

- ``flow/sram_clocks.tcl`` (split out of ``flow/cts_post.tcl``) takes each
  branch-metric and forward-metric SRAM's tap among the ungated tree's nets
  within ``SRAM_TAP_RADIUS`` (40 um) of its clock pins: the latest one that a
  first estimate does not put past the target. Where none within the radius
  is early enough, it takes the nearest one of the whole tree that is. The
  SRAM's buffer is reached through a chain of ``BUFx12`` spread evenly from
  the tap's driver, one for each 40 um of distance, and more while each
  brings the measured arrival nearer the target. No clock wire to an SRAM is
  then longer than 40 um. The neighbor-delay SRAM keeps its nearest register
  leaf.
- Made after the fifth layout and first run here: the ECO's hold step may
  swap a clock buffer whose loads are all clock pins of one SRAM (the
  register files' read and write clocks share a net), and the global route's
  repair gives the SRAMs' clock pins the same 10 ps of extra hold
  uncertainty as scan hops across gates or units; the hop into each
  ``scan_out`` pin is always buffered.

Clock tree and global route
---------------------------

``make layout NUM_CORES=14`` of commit "Clock each SRAM from a tree net near
it through a chain of buffers at most 40 um apart" (``e7a17d5``) in the clone
that built the fifth layout (a clean clone of ``139a81c``, pulled to
``e7a17d5``; the stages before the clock tree were not run again, since
their inputs' content had not changed):

- the SRAM clocks: taps 32 to 101 um from the SRAMs, 16 chain buffers in all
  (1, 2, 3, 4, 3 and 3), every SRAM within 10.5 ps of its target on the
  placement's estimate at SS (target 440.5 ps for the alpha-store banks,
  425.6 ps for the branch-metric banks; 417.9 to 436.1 ps reached);
- the chains end on flops 5.0 ps before to 4.8 ps after the mean arrival of
  250.1 ps at FF, 18 to 144 um from their ``scan_out`` pins; 994 leaf
  groups, 657 hops that capture after they launch, 108 long-hop buffers;
- after the tree's repair: setup +24.3 ps, hold +14.2 ps, 1,948 hold
  buffers (2,229 in the fifth layout, counted the same way in its
  database), 37 min for the stage (31 min in the fifth layout; the SRAM
  chains' trials of buffers took about 11 min of estimates when run alone
  on the fifth layout's tree);
- at global route: no overflow (M2 47%, M3 38%); 655 of 7,457 scan hops
  cross a clock gate or a unit, repaired, with the SRAMs' 10 clock pins,
  at 18 ps of hold uncertainty in place of 8; 3,733 hold buffers (3,525 in
  the fifth layout), +1.5% cell area, 5,681 in all (5,754); the repair ended
  at +16.6 ps on the estimate, under its margin of 20 ps (RSZ-0064), at a
  scan input of the backward recursion; setup +22.3 ps on the estimate
  (+25.2 ps in the fifth layout); 42 min of repair, 53 min for the stage.

What the chains cost: 16 ``BUFx12_ASAP7_75t_L`` more on the clock (the six
SRAM buffers of the fifth layout stay), 0.23 um2 each, 3.7 um2 in all; their power has
not been read apart from the block's, since no sign-off power run of this
layout had been made when this record was written.

Detailed route and ECO
----------------------

The router's six passes on 14 threads left 32,305, 5,296, 4,358, 195, 10
and 3 violations in 2 h 39 min (peak 37.9 GB): two shorts and one spacing
marker on M3, each between a signal net and a supply rail. Wire length
655.6 mm (662.0 mm in the fifth layout).

The flow's extraction of the routed database, before the ECO: setup +1.0 ps
at SS and hold +9.0 ps at FF, the worst hold endpoint an SRAM input,
``u_bm_store/bank[1].u_sram/ram/wd_in[60]`` (the fifth layout: -1.9 and
-3.7 ps, at ``u_alpha_store/bank[1]`` write data). The ECO swapped one cell
to SLVT for setup (+5.1 ps after it); no SRAM had an input under its hold
margin of 5 ps, so no clock buffer was swapped, and the routing ECO added
no hold buffer (``FLW-1028``: 0 endpoints). SLVT share 15.65% before and
after.

The routing ECO (``flow/eco_route.tcl``) had no net to route again, since no
buffer went in; the detailed router, run on the whole design with the five
nets of the flow's report keeping their wires, cleared the three markers in
its first round (``FLW-1033``: 0 routing violations).

Sign-off
--------

``make layout`` took 3 h 1 min from the clock tree on. The flow's final
report of the ECO's result gives 215 mW of vectorless power and a worst
static drop of 9.9 mV on VDD and 10.3 mV on VSS in its own analysis.

``make views`` and ``make views-commit`` in the same clone wrote the views
of this database, which commit ``97e4b9b`` put into ``views/``, taking
``rebuilt`` off ``signoff/pending``. ``make signoff NUM_CORES=14
SIGNOFF_CORES=14`` of commit ``97e4b9b`` in the clone then ran from 06:22 to
06:49 on 2026-12-23. No stage of the layout ran again, since no input of
theirs had changed in content; it ran the views, ``signoff run
signoff/tdmr_detector.toml -j 14 --record`` (signoff 1.6d, 26 minutes) and
the project's own steps side by side. Timing, power and drop rest on the
SRAMs' typical-only views, so those figures are estimates.

Verdict::

    SIGNOFF PASS tdmr_detector: 30 passed; not applicable: frozen, antenna, levels, record

and ``10 passed, 0 failed`` for the own steps (views, the own checks of the
final database, the scan shift on the final netlist, the loop-path report,
the bad inputs of the layout, loop, ECO and routing-ECO checks, and the
four-state check). The goal ``die_area_um2`` passed at 42,834 um2 (at most
42,835), and ``rebuilt`` found each committed view equal to the one just
built, the two Liberty views with no entry differing.

=============================  ====================================================================
item                           sign-off's figure
=============================  ====================================================================
setup, ``func``, SS            +5.2 ps, ``u_nbr_delay/ctx[7]`` to
                               ``u_bmu/bit_position[1].lane[7].clamped_p4[5]``
hold, FF, ``func``/``shift``   +8.9 ps in each, ``u_bmu/out_word[60]`` to ``wd_in[60]`` of
                               branch-metric SRAM bank 1
hold, SS, ``func``/``shift``   +25.2 ps, ``scan_in[1]`` to ``u_cfg_regs/g_term[2].term_q[6]/SI``
port skew of ``clk``, SS       32.5 ps (at most 55.6) over the 79 port registers, mean 428.0 ps
port skew of ``clk``, FF       21.2 ps, mean 266.7 ps
clock slew, TT                 56.2 ps at most (limit 60)
data slew, SS                  300.7 ps at most (limit 320)
power (estimate)               81.15 mW on the bench's workload at TT, 33 mW of it the SRAMs'
                               fixed estimates
static drop                    0.61% on VDD (4.29 mV), 0.64% on VSS (4.45 mV)
DRC                            no marker judged, 92 of 459 windows; 109,971 markers in 18 rules
                               that stock blocks break too are not judged
LVS, routing                   clean
mutants, coverage              30 of 30 and 17 of 20 control caught; lines 99.6%, branches 99.1%
planted faults                 15 of 15 caught
=============================  ====================================================================

Against the third layout's signed-off run: hold at FF from +1.2 to +8.9 ps
with no buffer added after detailed routing (the third needed 42 threshold
swaps and left 1.2 ps at a scan input), setup from +6.4 to +5.2 ps with one
swap, wire length from 685 to 656 mm, power from 81.5 to 81.2 mW.

Every hold endpoint at FF has at least +8.9 ps in ``func`` and in
``shift``, as sign-off times them with its own extraction, against the +5 ps
aimed at.

The SRAM chains' power, from the per-instance table of sign-off's power
check (``power/instances.tsv``, the workload at TT): the 16 chain buffers
take 0.116 mW, 0.14% of the block's 81.15 mW; the seven SRAM clock buffers
behind them take 0.147 mW.

Clock arrival by sink group
---------------------------

``make clock-latency`` on this database with the flow's extraction at SS
(``runs/clock_latency.txt``), late arrival with OCV:

=====================  =====  =====  ======  =====
group                  sinks  min    median  max
=====================  =====  =====  ======  =====
ungated flops          416    432.4  494.7   528.8
clock-gate pins        101    231.4  354.4   424.9
gated flops            6,969  412.8  460.0   499.2
SRAM clock pins        10     414.3  429.3   557.3
=====================  =====  =====  ======  =====

The report also lists each of the 101 gates with its clock pin and its
flops: a gate's median flop comes 54 to 196 ps after the gate's pin (110 ps
on average over the gates), the most below ``u_bmu/u_gate_p5`` with 672
flops, whose pin is the earliest of all (231 ps). The gated flops, 94% of
the sinks, set the latency that the tree builder balances the rest to: a clock gate sits 6 to 12 stages from the pin, and the
gated flops come two or three stages below it. The ungated flops (11 to 16
stages, with up to eight delay buffers) are brought up to the latest gated
ones (499 ps) and pass them by up to 30 ps; the tree has 29 delay buffers in
all. The branch-metric and forward-metric
SRAMs come at 414 to 448 ps, on their targets; the neighbor-delay SRAM, on
the nearest register leaf, at 557 ps. The stream port registers arrive at
404 to 427 ps at SS (``make check-layout``), the 79 port registers at a mean
of 428.0 ps in sign-off's clock check.

Release bars
------------

``make release-run SIGNOFF_CORES=9`` in the same clone, with the figures of
the run above in ``runs/signoff.csv``, ran ``signoff run
signoff/tdmr_detector.toml -j 9 --release`` on the same database, GDS and
netlists from 06:51 to 07:34 on 2026-12-23::

    SIGNOFF PASS tdmr_detector: 31 passed; not applicable: frozen, antenna, levels

``record`` passed its 17 items, every figure equal to ``runs/signoff.csv``,
and ``faults`` its 20, the five release faults among them (the long own
checks faulted on the final database: port-register clocks, SLVT share, loop
paths, pins and the scan shift on the final netlist).

The release commit
------------------

Commit ``3e230eb`` records the runs above and changes no input of sign-off.
Pulled into the same clone, ``make signoff NUM_CORES=9 SIGNOFF_CORES=9`` of
it ran from 07:35 to 08:13 on 2026-12-23 (no layout stage ran again) and
ended as before: ``SIGNOFF PASS tdmr_detector: 30 passed; not applicable:
frozen, antenna, levels, record``, "10 passed, 0 failed", and
``runs/signoff.csv`` unchanged. ``make release-run SIGNOFF_CORES=9`` then
ran on that database from 08:13 to 08:49::

    SIGNOFF PASS tdmr_detector: 31 passed; not applicable: frozen, antenna, levels

``make release-notes`` wrote ``doc/release_notes.rst`` from these two runs.

Stages before the clock tree from an empty build folder
-------------------------------------------------------

The clone ran synthesis, the floorplan and placement at commit ``139a81c``.
To see that a build from an empty folder gives the same, ``make place
NUM_CORES=14`` ran in a fresh clone of ``97e4b9b`` with an empty build folder
from 07:07 to 07:29: its ``1_synth.odb``, ``2_floorplan.odb`` and
``3_place.odb`` equal the clone's byte for byte, and its synthesized netlist
differs from the clone's only in the file paths of its ``src`` attributes,
which name the build folder. The stages from the clock tree on ran at
``e7a17d5`` with the inputs that they have at ``97e4b9b``. In the fresh clone,
pulled to ``511a982``, ``make cts`` and then ``make route`` ran on from that
placement (09:06 to 10:34 for the two stages up to global route): its
``4_cts.odb`` equals the clone's byte for byte (its ``4_cts.sdc`` lists the
SRAMs' two derate lines in another order), but its ``5_1_grt.odb`` differs
(96,637,472 bytes against 96,637,460). The difference was not read, and the
run was stopped in detailed routing, so no stage after the clock tree has
been shown to repeat from an empty folder.

The whole build from an empty folder, and the fourth state-metric group
-----------------------------------------------------------------------

A fresh clone of ``bb53d89`` in the same folder as the release clone, with
an empty build folder, ran ``make layout`` on another machine of the same
kind from 21:21 on 2026-12-23 to 02:11 on 2026-12-24. Synthesis, the
floorplan, placement and the clock tree ran on 8 threads (21:21 to 22:31);
global routing started on 8 threads, was stopped after 10 minutes and ran
again from the clock-tree database on 14, as release 1.0's had, with the
rest of the layout (22:43 to 02:11). Its logs give release 1.0's figures
wherever this record has them:

- clock tree: mean arrival 250.1 ps at FF, 994 leaf groups, 657 hops that
  capture after they launch, 108 long-hop buffers, 1,948 hold buffers;
- global route: no overflow, setup +22.3 ps on the estimate, hold repair
  ending at +16.6 ps (RSZ-0064) at a scan input of the backward recursion,
  +1.5% cell area, 56 min for the stage;
- detailed route: 32,305, 5,296, 4,358, 195, 10 and 3 violations in six
  passes, 1 h 37 min on 14 threads (2 h 39 min for release 1.0 on the
  earlier machine), peak 36.5 GB;
- ECO: one threshold swap, worst setup +5.1 ps and hold +9.0 ps on the
  flow's extraction, no hold buffer, 0 routing violations after its
  detailed route.

``make views`` of ``f15a7c5`` wrote the final netlist with the SHA-256 that
the release notes of 1.0 give, and LEF, both Liberty views, both resolved
constraints and the SLVT report equal to those committed in ``views/`` byte
for byte. The SPEF is one byte shorter than 1.0's and its date line names
another day; the GDS has 1.0's size and another SHA-256, and its library and
structure records carry the time they were written. Neither difference was
read further.

Commit ``f15a7c5`` adds to ``flow/loop_paths.tcl`` the group of the paths
from the warm-up recursion's state-metric registers into the backward
recursion's, which loads them at the start of a window that is not a
sector's last, and holds every group to the 3,872 register pairs that the
netlist joins and to no exception. Its view differed from the committed
one, so the sign-off run would have failed ``rebuilt``; that ``make signoff``
was stopped in its steps, the new view was committed (``95de3ff``), and
``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` of ``95de3ff``, pulled into
the clone, ran from 02:24 to 02:48 on 2026-12-24 (no layout stage ran
again)::

    SIGNOFF PASS tdmr_detector: 30 passed; not applicable: frozen, antenna, levels, record

with the project's steps "10 passed, 0 failed" and ``runs/signoff.csv``
unchanged: setup +5.151 ps, hold +8.93 ps, 81.153 mW (estimates on the
SRAMs' typical-only views).

The loop report of that run (``runs/loop_paths.txt``), at SS with the flow's
extraction: 15,488 register pairs joined in the netlist, 6 exceptions read
and none on a state-metric path;

=============================  ===========  =========================================
group                          worst (ps)   worst path
=============================  ===========  =========================================
``loop_u_fwd``                 +217.1       ``metrics_q[33]`` to ``metrics_q[26]``
``loop_u_warmup``              +78.0        ``metrics_q[44]`` to ``metrics_q[15]``
``loop_u_bwd``                 +162.8       ``metrics_q[69]`` to ``metrics_q[19]``
``load_u_warmup_u_bwd``        +65.5        ``u_warmup/metrics_q[13]`` to
                                            ``u_bwd/metrics_q[76]``, 945 ps from the
                                            launch flop's clock pin; the capture
                                            flop's clock arrives 49 ps before the
                                            launch flop's (415 and 464 ps)
=============================  ===========  =========================================

Its bad inputs (``make loop-paths-test``) were all rejected with their
expected lines. The report as it stood at ``bb53d89``, run on the same
database with ``tests/cases/loop_bad/load_false_path.sdc``, passed all three
of its groups and exited 0.

The bench's twelfth run, on a third build from an empty folder
--------------------------------------------------------------

A fresh clone of ``c3ef1a7`` with an empty build folder ran ``make layout
NUM_CORES=14`` on another machine of the same kind from 06:30 to 09:14 on
2026-12-25, every stage on 14 threads: synthesis 4 min, placement 5 min, the
clock tree 17 min, global route 33 min, detailed route 64 min (peak
37,683 MB), the flow's finish and the ECO 40 min. Its ECO's detailed route
left 0 violations. Pulled into the clone, ``make signoff NUM_CORES=14
SIGNOFF_CORES=14`` of ``6667a7f``, whose stage inputs are those of
``c3ef1a7`` and whose bench has the second ``core_reset`` run (``clk`` at
0.5 ns), ran from 09:14 to 09:40 (no layout stage ran again)::

    SIGNOFF PASS tdmr_detector: 30 passed; not applicable: frozen, antenna, levels, record

- ``bench`` passed its 12 runs, ``gatesim`` the 12 runs on both netlists
  (24 items), and ``faults`` its 16 faults, the new
  ``armed_kept_through_core_reset`` among them;
- mutants 30 of 30 and 17 of 20 in control logic, coverage 99.6% of lines
  and 99.1% of branches, as before;
- the project's steps "10 passed, 0 failed", and ``runs/signoff.csv``
  unchanged: setup +5.151 ps, hold +8.93 ps, 81.153 mW (estimates on the
  SRAMs' typical-only views);
- the final netlist has release 1.0's SHA-256, ``rebuilt`` passed (the
  committed views, the loop report among them, equal the built ones), the
  SPEF is 3 bytes shorter than 1.0's and the GDS has 1.0's size and another
  SHA-256; neither difference was read further.
