Second layout: scan order and port clocks after the tree, global-route capacity
=================================================================================

This run rebuilt the design from synthesis on a new machine with an empty
build folder, with ``NUM_CORES=14`` through placement and ``NUM_CORES=12``
from the clock tree on. Synthesis, placement and the clock tree are those of
commit "Clock the stream port registers at the mean arrival; give
legalisation at global route a wider reach"; the last global route is that
of commit "Give global routing 60 congestion rounds", which changes only the
global router's round count. Figures are the
flow's own at SS with 5% OCV unless a line says otherwise. They rest on the
SRAMs' typical-only timing views, so they are estimates.

Synthesis and placement
-----------------------

Synthesis took 6 minutes and placement about 20. The floorplan check read
53.97% utilization of the L (18,001 of 33,354 um2) and the placed design met
setup with +25.8 ps at SS with ideal clocks.

Clock tree
----------

Two hooks now run after the tree is built and before its timing repair.

``flow/scan_restitch.tcl`` keeps each chain's flops and ends and orders its
``clk`` flops by clock leaf and arrival. It found 999 leaf groups in the eight
chains; 667 hops still capture after they launch, by 1,549 ps in all at the
fast corner, and 113 hops over 25 um got a buffer beside the launching flop.
An earlier form of the script, which put the leaf groups in arrival order
alone, was tried on this run's first tree: it left 505 late hops, but
stretched the scan wiring from 13.9 to 62.3 mm with 431 hops over 30 um, whose
slew broke the 320 ps limit, and it put each chain's latest flop first, where
``scan_in`` missed hold by 55 ps. The order above gives 36.1 mm of scan
wiring and 50 hops over 30 um by the same count.

``flow/port_clocks.tcl`` moved the stream port registers to clock buffers of
their own (fast corner, mean of all ``clk`` registers 276.3 ps):

=====  =========  ==============================  ===========  ==========
group  registers  branch                          before (ps)  after (ps)
=====  =========  ==============================  ===========  ==========
smp    16         ungated                         319.7        284.5
nbr    26         ungated                         305.9        281.3
llr    10         ungated                         311.3        277.3
llr    12         ``u_llr_unit/stage_clk[3]``     312.2        303.9
=====  =========  ==============================  ===========  ==========

The last group hangs on the output of its clock gate, which is as early as
its branch reaches, so it stays 28 ps late at the fast corner. With the
project's own port-register report (``flow/check_port_clocks.tcl``, wires
estimated from placement with the platform's resistance) the stream
registers spread from 516.7 to 585.3 ps at SS, 68.6 ps, of which the gated
``llr`` group makes 45 ps; the specification asks for 30 ps. On the first
tree of this run, before the step, the same report read 564.2 to 598.7 ps,
a spread of 34.5 ps, but every group 60 to 90 ps after the mean. The step
brought three groups to the mean and left the gated one behind, so the
spread grew. Both aims need the gated group earlier too, which means moving
the input of its clock gate, ``u_llr_unit/stage_clk[3]``, up the tree; that
moves every register behind the gate, not only the port registers.

==========================================  ============  ===========
after the tree's repair                     first layout  this run
==========================================  ============  ===========
hold buffers in the design                  9,047         2,214
setup WNS (flow, SS)                        +2.7 ps       +6.9 ps
hold WNS (flow, SS and FF)                  +6.3 ps       -31.1 ps
==========================================  ============  ===========

The hold repair after the tree stopped with RSZ-0064 in both of this run's
tree stages, leaving eleven endpoints, most of them address pins of the
neighbor-delay SRAM (-31.1 ps at ``u_nbr_delay/ram/ram/raddr_in[4]``), to the
repair at global route.

Global route
------------

``flow/grt_pre.tcl`` gives global routing half of M2 and 65% of M3, where
the first layout's detailed routing had stalled on M2 end-of-line spacing.
On this run's first tree database a global route alone, without repair,
gave:

=====  =======================  =======================
layer  demand, stock 0.25       demand, M2 0.5, M3 0.35
=====  =======================  =======================
M2     321,344 (45.3%)          250,100 (53.2%)
M3     346,533 (38.6%)          321,204 (42.8%)
M4     260,952 (37.0%)          309,828 (43.9%)
M5     138,219 (19.7%)          181,039 (25.8%)
M6     139,019 (26.1%)          157,717 (29.6%)
M7     22,463 (3.6%)            42,672 (6.8%)
=====  =======================  =======================

Both ended without overflow. The flow's own global-route stage, with the
clock nets on M4 to M7 under their non-default rule, then ran three times:

=======  ===================  =========================================================
attempt  tree                 outcome
=======  ===================  =========================================================
1        without port clocks  30 extra rounds, the rule taken off
                              ``clknet_0_u_bm_store/backward_clk``, 30 more, no
                              overflow; then the stage's own repair stopped after
                              55 minutes, because detailed placement, with its
                              default reach of 27 um, found no site for one repair
                              buffer (DPL-0036 on ``u_bm_store/wire16099``)
2        with port clocks     stopped after the stock 30 rounds with 15 overflowing
                              edges (11 on M6)
3        with port clocks     stopped after 60 rounds with 6 overflowing edges, all
                              on M6
=======  ===================  =========================================================

``flow/grt_pre.tcl`` now gives detailed placement a reach of 60 um, and the
stage 60 rounds. The overflow of attempts 2 and 3 sits in gcells of no M6
capacity at y = 53.0 to 53.6 um over the branch-metric SRAM of bank 2
(x = 169 to 202 um), with one net in each. Reading the database there: the
VDD strap on M8 runs at y = 52.28 to 53.88 um, and the SRAM's macro grid
joins its M5 straps, 1.35 um apart, to it with stacked vias whose M6 and M7
landings are 1.54 um tall. They leave no M6 track across the band. Over an
SRAM, M1 to M4 are the macro's, M5 and M7 run north-south, and M6 is the
only east-west layer, so the nets of bank 3, which stands between bank 2 and
the east edge with the notch above it, cross bank 2 on M6 between those
bands. With less of M2 and M3 for the router, more east-west wiring goes
up to M4 and M6, and the bands over bank 2 then hold the overflow. The
first layout, at the stock 0.25 on every layer, routed globally without
overflow.

A fourth global route of the same clock-tree database ran with the
platform's 0.25 on every layer, in a flow variant of its own, with the
legalisation reach and 60 rounds; commit "Give global routing the
platform's layer capacity again" makes that the flow's setting.

======================================  ==========================================
item                                    result
======================================  ==========================================
overflow                                0 after 6 extra rounds
wire (before the stage's repair)        829 mm, against 923 mm with less M2 and M3
M2 demand                               313,326 of 709,025 (44.2%)
cells (taps, fill and macros left out)  89,941 (96,277 in the first layout)
hold buffers                            2,392
area, cells, taps and macros            18,822 um2 (56.4% of the L's core)
setup WNS after repair (SS)             +10.3 ps (the 10 ps margin met)
hold WNS after repair (SS and FF)       +15.0 ps (the 15 ps margin met)
antenna violations                      0 (check_antennas on the guides)
elapsed, 12 threads                     27 minutes
======================================  ==========================================

``layout.png`` is this globally routed database, drawn by ``make picture``.

Detailed route
--------------

Detailed routing started from that database on 13 threads. Its first pass
over the whole block took 32 minutes (64 on 8 threads in the first layout)
and left 44,032 violations, against 40,931 in the first layout, with a peak
of 32.5 GB::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    485      0    411      0    107      0     35      0
    EOL                  0      0   2339      0    557      0    388      0     55      0     17      0      2
    Metal Spacing       77      0   1006      0   3307      0    863      0    274      0    147      0      7
    Recheck             15      0   5244      0   3478      0   1376      0    197      0    114      0     21
    Short                0      1   3754    133   1091     22   1100     85    417     17    247     19     12
    eolKeepOut           0      0  11484      0   1775      0   2303      0    990      0     51      0      9

So 6,300 fewer cells did not lower the first pass's count: M2 end-of-line
keep-out is still the largest group, as in the first layout. That pass was
stopped in its second iteration.

Detailed route, second attempt
------------------------------

A second attempt ran ``make route NUM_CORES=13`` on the same clock-tree
database, with the flow of commit "Record the second layout's first
detailed-routing pass". The global-route stage ran again, because a comment
in ``flow/grt_pre.tcl`` had changed and the flow reruns a stage when its
hook's content changes; it took 31 minutes and came out as before (0
overflow after 6 extra rounds). Detailed routing then gave, on 13 threads:

=========  ==========  =======================  ============
iteration  violations  largest group            elapsed
=========  ==========  =======================  ============
0          44,032      M2 eolKeepOut (11,484)   55 min
1          9,628       M2 eolKeepOut (2,685)    64 min
2          7,740       M2 eolKeepOut (2,049)    44 min
3          614         M2 eolKeepOut (123)      42 min
4          125         M2 eolKeepOut (21)       24 min
5          98          M2 eolKeepOut (15)       20 min
=========  ==========  =======================  ============

The first pass matched the earlier attempt's count exactly; it took 55
minutes instead of 32 because a 2-thread test of the clock-tree scripts ran
beside it. Peak memory was 38.9 GB. The sixth iteration, the first that
routes within the guides' tiles again, had 67 violations at 70% after 31
minutes when this record was written, and the run was stopped before the
router finished, so there is still no routed database, GDS or sign-off run
from this layout. Four and a half hours of detailed routing, most of it in
the first four iterations, leave no room for the rest of the flow and a
sign-off run in one sitting; the first four passes' time follows
their violation count, and M2 end-of-line keep-out makes a quarter to a
third of it in every pass.

Detailed route, third attempt, and the final stage
--------------------------------------------------

Commit "Stop detailed routing after six passes" ends the router's passes
after the sixth one (the flow's ``DETAILED_ROUTE_END_ITERATION`` of 6, which
the router counts from 0, so seven passes ran). ``make layout NUM_CORES=14``
then went straight to detailed routing from the global route above, with
nothing else running beside it for the first four hours:

=========  ==========  ============
iteration  violations  elapsed
=========  ==========  ============
0          44,032      41 min 50 s
1          9,628       57 min 58 s
2          7,740       48 min 25 s
3          614         43 min 6 s
4          125         19 min 59 s
5          98          18 min 47 s
6          40          29 min 28 s
=========  ==========  ============

Each count matched the second attempt's. Detailed routing took 4 h 20 min in
all (42 CPU hours), with a peak of 39.3 GB. The 40 violations left are 15
M2 end-of-line keep-out, 17 metal spacing, 6 shorts and 2 end-of-line
spacing, and 38 of them lie in one patch at x = 60 to 80 um, y = 40 to
50 um, where the configuration table's clock-gated entries
(``u_cfg_regs/g_table[*].entry_clk``, whose small trees carry the clock's
non-default rule) meet the branch-metric unit's nets. The sixth pass's
report of the second attempt had its 98 in the same patch.

The flow's final report then stopped after 17 seconds: it deletes every
routing obstruction before it writes the DEF, and with the L-shaped die
OpenROAD holds system obstructions over the notch on every layer, which
cannot be deleted (ODB-1111). Commit "Keep the notch's system obstructions
through the final report" leaves those in place (``flow/final_pre.tcl``), and
the final report (5 min 51 s) and the GDS (21 s) then ran through. The final report's own
figures, from its extraction with the platform's rules and vectorless
activity: 216 mW, and a worst static drop of 11.9 mV on VDD (1.89%) and
10.6 mV on VSS (1.69%) from the M9 straps.

Sign-off run
------------

The record below was ``runs/signoff.rst`` until the third layout's run
replaced it.

``signoff run signoff/tdmr_detector.toml -j 8 --record`` (signoff 1.6d) on
the second layout: the synthesised netlist, routed database and GDS that
``make layout`` copies to ``build/tdmr_detector/``, from the flow of commit
"Keep the notch's system obstructions through the final report" (detailed
routing restarted from the global route of ``second_layout.rst``). The run
took 32 minutes. Timing, power and drop rest on the SRAMs' typical-only
views, so those figures are estimates. The block is one flat macro, so this
timing is already the flat timing.

Verdict::

    SIGNOFF FAIL tdmr_detector (not signed off): 6 passed; failed: gatesim, size, equiv, rtl,
    structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
    constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Every check in the "failed" list failed on one item only, the same in each:
``nothing fails under the pending row ...: remove the row``. Their own items
all passed, and the rows, written before the layout existed, are gone from
``signoff/pending``. The "open" checks fail on items that the pending list
names:

===========  =====================================================================
check        what fails
===========  =====================================================================
routing      28 router markers and 6 shorts by the trace, 26 of the markers at
             x = 40 to 80, y = 40 to 50 um (the configuration table's gated
             clocks among the branch-metric unit's nets)
lvs          the same shorts, 5 after joining the two that share VDD
drc          M6.W.2, 666 markers, and V7.M7.EN.1, 139, in 92 of 459 windows;
             76,309 more markers in 17 rules that stock blocks break too are
             not judged
slack        setup func SS -22.7 ps (85 endpoints); hold func FF -11.8 ps (23);
             hold shift -407 ps SS, -314 TT, -265 FF (1,856 endpoints each)
clocks       port skew func 86.4 / 75.4 / 69.0 ps at SS / TT / FF against
             55.6; clock slew at TT 66.9 ps against 60 on 6 pins, func and shift
electrical   data slew over 320 ps on 45 to 52 pins, every mode and corner;
             scan_in[0] meets logic with no buffer
===========  =====================================================================

Figures written to ``runs/signoff.csv``:

=====================  ================
figure                 value
=====================  ================
bench bits a cycle     2
bench latency          268 cycles
cells at synthesis     83,428
die area               42,834 um2
core area              41,920 um2 (the checker's, the core's bounding box)
cell area              11,632 um2 (no fill, decap or tap)
wire length            685 mm
power (estimate)       81.6 mW
setup slack            -22.7 ps (func, SS)
hold slack             -407 ps (shift, SS)
timed endpoints        32,740
exceptions             10, on 3,774 endpoints
=====================  ================

Causes
~~~~~~

Routing, LVS. The router's last pass left its violations in one patch, and
the sign-off trace finds the same nets. See "Detailed route, third attempt" above.

DRC. The markers of both rules stand 2.7 um apart in x on the rows of the
M8 straps, for instance (58.27, 31.48) and (60.97, 31.48) um at the lower
edge of an M8 strap that spans y = 31.48 to 33.08 um. They are the supply
grid's stacked vias from each M5 strap to the M8 strap above it
(``add_pdn_connect -layers {M5 M8}`` in ``flow/pdn.tcl``), whose M6 and M7
landings are as tall as the M8 strap, 1.6 um, where the deck allows M6 640
nm. The flow's router does not check these rules.

Setup and hold in ``func``. Routing took 33 ps from the flow's +10.3 ps
setup margin at global route, and the write data of one branch-metric SRAM
lost its hold margin. No ECO has run on the routed database yet.

Hold in ``shift``. All 1,856 endpoints are the D inputs of ``clk`` registers
and the ENA inputs of ``clk`` clock gates, 1,855 of them fed from the
``pclk`` APB holding registers (``u_apb_if/req_wdata``, ``addr_q``,
``req_write``, ``req``) and one from ``rst_n``. In ``shift`` both clocks are
one tester clock, and the ``pclk`` tree (about 85 ps at SS) is about 470 ps
shorter than the ``clk`` tree, so every ``pclk`` to ``clk`` path misses hold
by that much. The flow repairs hold in ``func`` only, where the two clocks
are asynchronous and these paths carry no hold check. In ``shift``,
``scan_en`` selects every scan flop's SI input and opens every clock gate, so
nothing is captured through these D and ENA inputs; no exception says so yet.

Clocks. The latest port registers are ``u_fwd/step_valid`` at SS (564.5 ps
against a mean of 478.1) and ``u_llr_unit/alpha_q[47]`` at TT and FF; why
their branches are late has not been traced yet. The clock slew misses are
at ``u_alpha_store/write_slot_q``.

The project's own checks on the same database, run beside it: the scan shift
simulation of the final netlist passed (7,466 flops in 8 chains), the SLVT
share is 15.45% (13,900 of 89,941 logic cells), pins and the floorplan check
passed, and the loop-path report passed (forward +211.9 ps, warm-up
+57.9 ps, backward +154.6 ps at SS with OCV, no exception). The SLVT, pin,
port-clock and loop-path checks each rejected their bad copy of this
database. The port-register report reads the stream registers
from 460.2 to 514.2 ps at SS (54.0 ps) and 294.7 to 329.1 ps at FF. The
four-state reset check passed, and ``make views`` wrote the LEF, Liberty at
SS and FF, netlist, SPEF, GDS and SDC, with the LEF check passing.
