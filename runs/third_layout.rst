Third layout: supply grid through M7, from a clean checkout
=============================================================

This run is ``make signoff NUM_CORES=14 SIGNOFF_CORES=8`` on a clean clone of
commit "Buffer each scan input at its port, repair slew with a margin, raise
the setup margin", with an empty build folder, started on 2026-12-21 at
03:49. Against the second layout it changes:

- the supply grid (``flow/pdn.tcl``): M7 straps, 0.544 um wide, one per net
  every 5.4 um, join M6 to M8, and the stacked vias from M5 straight to M8
  are gone, with their 1.6 um tall M6 and M7 landings that broke M6.W.2 and
  V7.M7.EN.1;
- global routing gets half of M2 and 65% of M3 (``flow/grt_pre.tcl``);
- the 94 gated clock nets shorter than 40 um lose the tree's wide-wire rule
  (``flow/cts_post.tcl``);
- the llr port registers behind their own clock gate get the gate's clock
  input moved up the buffer chain (``flow/port_clocks.tcl``);
- each ``scan_in`` port drives its chain through a buffer at the port
  (``flow/scan_stitch.tcl``);
- slew is repaired 20% under its limit and setup to a 25 ps margin
  (``flow/config.mk``).

Figures are the flow's own at SS with 5% OCV unless a line says otherwise.
They rest on the SRAMs' typical-only timing views, so they are estimates.

Checks of the grid before the run
---------------------------------

Before the run, the grid was tried on the second layout's databases, in
scratch runs that are not part of the flow:

- the GDS of the floorplan with only the grid, through the flow's KLayout
  deck cut down to its rules from M4 up: the M5-to-M8 stacks gave 2,688
  M6.W.2 markers; the new grid gave none, and only via-array classes that
  sign-off counts as stock (V4.M5.AUX.2 2, V5.M6.AUX.2 8, V6.M7.AUX.2 28,
  V7.M8.AUX.2 147);
- a static drop analysis of the placed design at 60 mW (20% activity at SS,
  the macros at 6 and 3 mW), on each grid: worst VDD drop 6.1 mV with the
  stacks, 6.2 mV with these straps, and 8.3 and 12.0 mV with straps of
  0.288 um every 5.4 and 10.8 um;
- a global route of the second layout's clock-tree database with the new
  grid and less M2 and M3: no overflow, M2 50%, M3 42%, M6 30%, M7 6% used.

Synthesis to global route
-------------------------

=====================  ============  ==========================================
stage                  elapsed       result
=====================  ============  ==========================================
synthesis              6 min 15 s
floorplan and grid     1 min         53.97% of the L (18,001 of 33,354 um2)
global placement       5 min 57 s    eight chains, 853 to 934 clk flops each
clock tree             25 min 56 s   setup +23.6 ps, hold +10.4 ps after
                                     repair; 1,694 hold buffers
global route           19 min 53 s   no overflow after 6 extra rounds; setup
                                     +25.4 ps, hold +15.0 ps; 186 more hold
                                     buffers
=====================  ============  ==========================================

After the tree, ``flow/port_clocks.tcl`` moved the clock gate of
``u_llr_unit/stage_clk[3]`` from ``delaynet_16`` to ``delaynet_20``, which
took its twelve registers from 310.0 to 268.6 ps at the fast corner, and
then gave each of the four stream groups a clock buffer of its own: smp
306.7 to 274.0, nbr 293.3 to 273.7, llr 298.4 to 275.6 and the gated llr
group 268.6 to 270.1 ps, against a mean of 274.4 ps over the 7,385 ``clk``
registers.

Global-route demand after repair:

=====  ========  ==========
layer  demand    used
=====  ========  ==========
M2     234,847   49.9%
M3     308,356   41.1%
M4     273,436   38.7%
M5     164,655   23.5%
M6     171,674   30.7%
M7     29,894    6.0%
=====  ========  ==========

Detailed route
--------------

=========  ==========  ============  =============================
iteration  violations  elapsed       second layout
=========  ==========  ============  =============================
0          32,164      31 min 51 s   44,032 in 41 min 50 s
1          5,703       42 min 57 s   9,628 in 57 min 58 s
2          4,537       27 min 12 s   7,740 in 48 min 25 s
3          197         16 min 35 s   614 in 43 min 6 s
4          21          6 min 32 s    125 in 19 min 59 s
5          1           2 min 19 s    98 in 18 min 47 s
6          1           0 s           40 in 29 min 28 s
=========  ==========  ============  =============================

Detailed routing took 2 h 8 min (26 CPU hours) against 4 h 20 min, with a
peak of 36.3 GB against 39.3 GB. The one violation left is an M4 spacing
between ``net10281`` and a VSS shape at (63.43, 31.33) um.

The first pass left 8,451 M2 end-of-line keep-out violations (11,484 in the
second layout) and 17,291 on M2 in all (23,827). Its wire: M2 122.8 mm, M3
187.9, M4 169.4, M5 92.0, M6 98.4 and M7 17.2 mm, against 151.7, 209.7,
169.4, 74.5, 70.7 and 11.3 mm.

Final stage
-----------

The final report took about 6 minutes and the GDS 21 seconds. The final
report's own drop analysis, with its extraction and vectorless activity
(217 mW), gave a worst static drop of 9.9 mV on VDD (1.56%) and 10.4 mV on
VSS (1.66%) from the M9 straps, against 1.89% and 1.69% on the second
layout's grid. The sign-off run and the own checks are in ``signoff.rst``.

The whole run, from an empty build folder to the verdict, took four hours
on 14 threads (8 for the sign-off run), of which detailed routing took two.

Setup ECO
---------

After the run above, commit "Add the setup ECO on the routed database as a
scripted stage" made ``make eco`` part of ``make layout``, and the clean
clone was brought up to it; the flow's stages were up to date and only the
ECO ran. Timed with the final report's extraction at SS and FF, it found
the sign-off figures again (setup -9.8 ps, hold -3.0 ps, TNS -18.2 ps) and
swapped 16 cells from LVT to SLVT, which took setup to +5.1 ps, the 5 ps
margin met, with hold unchanged.

In that first form the script wrote the database from the session in which
the resizer had run, and sign-off's LVS then found 38 open nets (and its
parasitics check failed on them): the global router, which the resizer
needs in the session, drops the wires of every net on a cell that changes
master. That run was stopped. Commit "Make the ECO's threshold swaps on a
fresh copy of the routed database" splits the script: ``flow/eco.tcl`` writes
the list of swaps, and ``flow/eco_apply.tcl`` makes them on a fresh copy of
the routed database and stops if a net lost its wire. With it the same 16
swaps kept all 89,939 routed nets, and the final report's extraction of the
result matched the routed database's (840,624 wires). ``make eco`` took
11 minutes on 8 threads. Its sign-off is in ``signoff.rst``.

Second ECO: setup timed with the extraction, hold at the SRAM clocks
--------------------------------------------------------------------

The first ECO timed its last setup path at +5.1 ps, and sign-off read -3.1
ps. The flow's own extraction of the ECO's database, read into OpenSTA
with the flow's SDC, also gave -3.12 ps setup and -3.02 ps hold, and so
did sign-off's per-corner SPEF files on the same database: the extractions
agree. The difference came from the resizer, which re-estimates the nets
of each cell that it swaps from the global routes and so put the path
8 ps faster than its extracted wires. ``flow/eco.tcl`` now reads the
extraction again after each round of swaps and repeats with the missing
margin added.

The hold misses were at the write data of branch-metric SRAM bank 1. Its
clock comes from the register tree through a BUFx12 of its own, whose
delay at FF was 64.6 ps into 25 fF; with that buffer swapped to SLVT in a
scratch timing run, the SRAM's clock came 4.7 ps earlier, ``wd_in[58]``
went from -3.0 to +1.6 ps, and the worst hold of the block to +0.04 ps at
bank 0. Its read paths kept over 260 ps of hold slack. The ECO now swaps
the own clock buffer of every SRAM with an input under 5 ps of hold slack
at FF (``ECO_HOLD_MARGIN``), after the setup rounds: the first form made
the swaps before the setup repair, and the repair then stopped with
EST-0104 (inconsistent parasitics state), twice, the second time after a
fresh global-route estimate.

``make signoff NUM_CORES=14 SIGNOFF_CORES=8`` of commit "Swap the SRAM
clock buffers after the setup repair, not before it" in the clean clone
(the flow's stages were up to date, so the ECO, its final report and GDS,
the sign-off run, the own checks and the views ran). The ECO's log:

=========================================  =============================
step                                       worst slack, extraction
=========================================  =============================
before the ECO                             setup -9.8 ps, hold -3.0 ps
setup round 1, margin 5.0 ps               setup -3.1 ps
setup round 2, margin 13.1 ps              setup +6.3 ps
4 SRAM clock buffers LVT to SLVT           hold +1.1 ps, setup +6.3 ps
=========================================  =============================

42 swaps in all (38 for setup, 4 clock buffers), 13,996 of 89,003 logic
cells SLVT (15.73%), no cell moved and no net changed. The worst hold left
is a scan input, ``u_fwd/metrics_q[54]/SI``, at +1.1 ps. Its sign-off is in
``signoff.rst``.

Routing ECO, scratch runs
-------------------------

The M4 spacing violation needs the detailed router again. A script that
adds delay buffers at the endpoints under a hold margin and reroutes their
nets and the nets of the flow router's report was tried on the first
ECO's database, in scratch runs that are not part of the flow. With a
margin of 5 ps it placed 18 BUFx2 at 16 endpoints (the detailed placer
moved them 3.1 um at most, with every other cell locked) and removed the
wires of 35 nets, ``net10281`` among them. Then:

- the detailed router stopped 9 minutes in with DRT-1231 (no access point)
  on ``u_warmup/gamma[271]/SE``, a scan-enable pin on a net that the ECO
  had not touched; with that net's wire removed too it ran on;
- its first pass counted 796 violations, its second 748 at half way, where
  the run was stopped; a run of one pass with the report showed 439, M1
  and M2 spacing between the clock tree's root nets (``clknet_0_*``, which
  carry a double-spacing rule) and the supply rails, mostly at x 40 to
  70 um, y 30 to 50 um, where the table's clock gates stand; the flow's
  own router had left none there;
- with the non-default rule taken off the 124 nets that had it, the first
  pass counted 172 and the second none, in 41 minutes on 10 threads with a
  peak of 32 GB.

That database has not been extracted or signed off.

Routing ECO in the flow
-----------------------

``flow/eco_route.tcl`` became the third step of ``make eco``, after the
swaps of the second ECO (42, the same as before), with a buffer margin of
0 ps: the clock-buffer swaps had left every hold slack at FF above 1 ps, so
no buffer went in, and the step had only the flow router's violation to
repair. Both runs below were ``make signoff NUM_CORES=14`` in the clean
clone, on 14 threads.

Commit "Add the routing ECO step: hold buffers under a margin and the
detailed route again" removed the wire of ``net10281`` (31 pins across the
branch-metric unit) and routed it again from nothing. The global router
gave it guides along one M4 row at y 27.4 to 27.9 um, from x 50.7 to
73.5 um. The detailed router stopped once with DRT-1231 on
``u_warmup/gamma[271]/SE`` as in the scratch runs, and ran on with that
net's wire removed; its passes counted 74, 25, 23, 23 and 23 violations,
all 23 between ``net10281`` and its neighbours on that row. With the wires
of the nine nets that it named removed too, a second detailed route
counted 159, 38, 29, 23, 23 and 23, the same 23. The run was stopped there.

Commit "Repair the flow's routing violations in place in the routing ECO"
keeps the wires of the nets in the flow's report and lets the detailed
router repair them where they lie. After the same DRT-1231 stop and
restart, its passes counted 21, 1, 1, 1 and 0 violations (the last a
stubborn-tile pass), in 27 minutes with a peak of 35 GB; the antenna check
found no violation, and the fillers went back (104,058). The whole step took
50 minutes, from reading the database to writing it. Sign-off of the result
is in ``signoff.rst``.

Hold buffers in the routing ECO
-------------------------------

After the routing ECO, six endpoints held at FF by less than 5 ps in
sign-off's timing: four SRAM write-data inputs and two scan inputs.

==============================================  ========
endpoint                                        hold, FF
==============================================  ========
``u_fwd/metrics_q[54]/SI``                      +1.2 ps
``u_bm_store/bank[1].u_sram/ram/wd_in[58]``     +1.7 ps
``u_bm_store/bank[3].u_sram/ram/wd_in[56]``     +3.0 ps
``u_cfg_regs/g_table[67].entry_q[19]/SI``       +3.1 ps
``u_bm_store/bank[1].u_sram/ram/wd_in[199]``    +3.5 ps
``u_bm_store/bank[0].u_sram/ram/wd_in[63]``     +4.3 ps
==============================================  ========

That is less than the few ps by which a flat top can read a block's hold
worse than the block alone, so the buffer margin of the routing ECO went
from 0 to 5 ps, one BUFx2 at each of the six endpoints. The ECO's steps
also became dependent on their settings, kept in a file that make rewrites
only when they change, so that a new margin redoes the step.

The first run, ``make signoff NUM_CORES=14`` of commit "Buffer the six hold
endpoints under 5 ps in the routing ECO, and redo an ECO step when its
settings change" in the clean clone, placed each buffer beside its net's
driver. The swaps came out as before (42), the six buffers went in, and 12
nets were routed again. The detailed router's passes counted 73, 70, 63,
63, 62, 62 and 62 violations, and a second round stayed at 62 through
every pass:

======================  =====  ===================================================
rule                    count  where
======================  =====  ===================================================
short                   53     M2, M4 and M6, along the SRAM nets' new wires
end-of-line keep-out    9      M2 to M4, on the same nets
======================  =====  ===================================================

Every marker was on the nets of the four SRAM endpoints. Placed beside the
driver, each buffer's output net ran the full length of the old net, up to
82 um, beside that net's own new wire (``wd_in[199]`` of bank 1: driver at
x 53 um, pin at x 123 um; ``wd_in[56]`` of bank 3: 145 and 227 um). The
shorts sit at steps of about 4 um along one M2 track (y 106.6 um) and one
M6 track (y 153.4 um), where the long new wires cross other nets; the
global router's guides for them were not examined. The two scan-input buffers, whose nets are a few um long,
routed clean. The run was stopped after the routing ECO; nothing of it was
signed off.

The second run, ``make signoff NUM_CORES=14`` of commit "Place each hold
buffer 5 um from its endpoint toward the driver, not beside the driver",
kept the same six buffers but placed each one 5 um from its endpoint, on
the line to the driver (bank 3's at x 222.5 um, 5 um from its pin at
x 227.5 um). The buffers' own nets were then a few um long, and the
router's passes counted 87, 30, 24, 23, 23, 22, 22 and 22 violations, and
22 again in the first pass of the second round, where the run was stopped:

==============================================  =====  =================================
net                                             marks  where
==============================================  =====  =================================
``net8306`` (driver of bank 1 ``wd_in[58]``)    10     M2 shorts along y 114.2 um
                                                       with ``u_fwd`` nets
bank 3 ``eco_hold_net`` (to ``wd_in[56]``)      10     M4 end-of-line rules at the
                                                       SRAM pin (227.44, 56.12) um
others                                          2      one each
==============================================  =====  =================================

The input side is the remaining cause: a net that gains a buffer changes
its pins, so its whole wire is removed and routed again, and ``net8306``
(five pins from x 38 to 100 um) came back as a long M2 run through the
forward unit, as in the first run. The bank 3 buffer's net reaches its pin
on M4 in the macro's pin row, where the end-of-line rules of the
neighbouring pins' wires leave no room.

Both runs are stopped trials, and the buffer margin is back at 0 ps, so
the routing ECO adds no buffer and its result is that of the earlier
section. The hold margin of +1.2 ps at FF stays a listed weakness. A
repair that keeps the driver's wire and reroutes only the branch to the
moved pin was not tried.
