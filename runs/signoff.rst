Sign-off of the third layout
============================

The sign-off runs of the third layout are recorded here: the one of
``make signoff`` from the clean checkout, before the setup ECO, one after
that ECO, one after the second ECO, the runs after the routing ECO, and the
release bars on that last database. The figures that these runs wrote to
``runs/signoff.csv`` are those of the third layout; the sign-off of the
sixth layout (``sixth_layout.rst``) has since replaced them there.

Before the ECO
--------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=8`` on a clean clone of commit
"Buffer each scan input at its port, repair slew with a margin, raise the
setup margin", with an empty build folder: the flow from synthesis to the
GDS (``third_layout.rst``), then ``signoff run signoff/tdmr_detector.toml -j 8
--record`` (signoff 1.6d) on the netlist, routed database and GDS in
``build/tdmr_detector/``, then the project's own checks and the hand-off
views. It ran from 03:49 to 07:49 on 2026-12-21; the sign-off run took 29
minutes of it. Timing, power and drop rest on the SRAMs'
typical-only views, so those figures are estimates. The block is one flat
macro, so this timing is already the flat timing.

Verdict::

    SIGNOFF FAIL tdmr_detector (not signed off): 21 passed; failed: lvs, clocks, electrical;
    open: routing, drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

``lvs``, ``clocks`` and ``electrical`` failed on one item each, the same in
each: ``nothing fails under the pending row ...: remove the row``. All their
own items passed, and their rows are gone from ``signoff/pending``. ``lock``
found no locked limits beside the clean clone to compare with, and did not
run. The "open" checks fail on items that the pending list names:

===========  =====================================================================
check        what fails
===========  =====================================================================
routing      one M4 metal-spacing marker, VSS and ``net10281`` at (63.48, 31.34)
             um: the one violation that the detailed router left
drc          M4.S.1, two markers at the same place, in the 92 of 459 windows that
             the deck ran on; 110,298 more markers in 18 rules that stock blocks
             break too are not judged. M6.W.2 and V7.M7.EN.1 are gone.
slack        setup ``func`` SS -9.8 ps (4 of 16,307 endpoints, -18.2 ps in all,
             ``u_warmup/metrics_q[33]`` to ``u_llr_unit/path_sum_q[286]``); hold
             FF -3.0 ps in ``func`` and ``shift`` (2 endpoints,
             ``u_bmu/out_word[58]`` and ``[199]`` to ``wd_in`` of branch-metric
             SRAM bank 1)
===========  =====================================================================

Against the second layout's run (``second_layout.rst``), routing went from
28 markers and 6 shorts to one marker, LVS from 5 shorts to none, DRC from
805 markers in two rules to 2 in one, setup from -22.7 to -9.8 ps, hold in
``func`` from -11.8 to -3.0 ps, hold in ``shift`` from -407 to -3.0 ps, and
the clock and electrical checks pass: port skew, clock slew, data slew and
the port buffer of ``scan_in[0]``.

Figures written to ``runs/signoff.csv``:

=====================  ================
figure                 value
=====================  ================
bench bits a cycle     2
bench latency          268 cycles
cells at synthesis     83,428
die area               42,834 um2
core area              41,920 um2 (the checker's, the core's bounding box)
cell area              11,578 um2 (no fill, decap or tap)
wire length            685 mm
power (estimate)       81.4 mW
setup slack            -9.8 ps (func, SS)
hold slack             -3.0 ps (FF)
timed endpoints        32,737
exceptions             12, on 5,629 endpoints
=====================  ================

Causes
~~~~~~

Routing and DRC. The router's sixth and seventh passes each ended with one
violation, and its final report names this one: a signal wire on M4 too
close to a VSS shape on M4.

Setup. Three endpoints are ``u_llr_unit/path_sum_q`` registers and one a
branch-metric clamp register (``u_bmu``); the flow
met its 25 ps setup margin at global route (+25.4 ps) and routing took
35 ps of it on these paths.

Hold. The branch-metric SRAM of bank 1 is clocked through a buffer of its
own from the register tree (``flow/cts_post.tcl``), 160 ps after the
launching flops of ``u_bmu/out_word``, and its timing view asks 50 ps of hold
at every corner. The path holds seven hold buffers (BUFx2, LVT) and misses
by 3.0 ps.

The project's own checks on the same database: the scan shift simulation of
the final netlist passed (7,466 flops in 8 chains); the SLVT share is 15.64%
(13,954 of 89,220 logic cells); the pin and floorplan checks passed; the
loop-path report passed (forward +207.2 ps, warm-up +71.6 ps, backward
+170.7 ps at SS with OCV, no exception); the SLVT, pin, port-clock and
loop-path checks each rejected their bad copy of this database. The
port-register report reads the stream port registers (smp, nbr, llr) from
460.2 to 476.7 ps at SS, a spread of 16.5 ps, and from 285.6 to 308.3 ps at
FF, 22.7 ps, against the specification's 30 ps. The four-state reset check
passed, and ``make views`` wrote the LEF, Liberty at SS and FF, netlist,
SPEF, GDS and SDC, with the LEF check passing. ``make signoff`` ended with
"7 passed, 1 failed", the failed step being the sign-off run.

After the setup ECO
-------------------

``make layout`` of commit "Make the ECO's threshold swaps on a fresh copy of
the routed database" in the same clean clone (only the ECO and its final
report ran, ``third_layout.rst``), then ``make signoff-run SIGNOFF_CORES=8``
(signoff 1.6d), 34 minutes. Every check that is not listed below passed,
LVS and parasitics among them; no pending row is left without a failure.
The figures written to ``runs/signoff.csv`` are those of the table above
but setup slack -3.1 ps and power 81.4 mW. The own checks ran again on the ECO's database
beside it (``check-scan-final``, ``check-layout``, ``loop-paths``): all
passed, with an SLVT share of 15.66% (13,970 of 89,220 logic cells) and the
loop slacks unchanged. The views were not written again.

Verdict::

    SIGNOFF OPEN tdmr_detector (not signed off): 24 passed; open: routing, drc, slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============  =====================================================================
check          what fails
=============  =====================================================================
slack          setup ``func`` SS -3.1 ps on 1 endpoint (``u_warmup/metrics_q[33]``
               to ``u_llr_unit/path_sum_q[286]``); hold FF -3.0 ps in ``func`` and
               ``shift``, as before the ECO
routing        the same M4 spacing marker
drc            the same two M4.S.1 markers
=============  =====================================================================

The ECO timed that setup path at +5.1 ps. This run's record first put the
difference down to sign-off's extraction; the second ECO's timing runs
(``third_layout.rst``) showed that the flow's extraction of the ECO's
database and sign-off's SPEF files both give -3.1 ps, and that the ECO's
figure came from the resizer's own estimate of the swapped cells' nets.

After the second ECO
--------------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=8`` of commit "Swap the SRAM clock
buffers after the setup repair, not before it" in the same clean clone: the
flow's stages were up to date, so the ECO (setup rounds timed with the
extraction, then the SRAM clock buffers, ``third_layout.rst``), its final
report and GDS ran, then ``signoff run signoff/tdmr_detector.toml -j 8
--record`` (signoff 1.6d, 35 minutes), the own checks and the views. Its
figures are in ``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL tdmr_detector (not signed off): 24 passed; failed: slack; open: routing, drc;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``slack`` passed all 36 of its own items, setup and hold in ``func`` and
``shift`` at SS and FF; it failed only on ``nothing fails under the pending
row tdmr_detector:slack: remove the row``, and the row is gone. ``lock``
found no locked limits beside the clean clone; ``signoff lock`` in the
working tree passes.

=============  =====================================================================
check          result
=============  =====================================================================
slack          setup +6.3 ps (func, SS), hold +1.1 ps (FF, func and shift), from
               -3.1 and -3.0 ps after the first ECO
routing        the same M4 spacing marker, ``net10281`` and VSS at (63.48, 31.34) um
drc            the same two M4.S.1 markers; 110,298 markers in 18 rules that stock
               blocks break too are not judged
=============  =====================================================================

Every other check passed, LVS, parasitics, clocks and electrical among
them. The power estimate is 81.5 mW (81.4 mW before). The routing check
notes that nets with a non-default rule were held to the LEF's spacing.

The own checks on the same database: the scan shift simulation of the
final netlist passed in all eight chains; the SLVT share is 15.69% (13,996
of 89,220 logic cells); the pin check passed; the port-register report
reads the stream port registers from 460.2 to 476.7 ps at SS, as before;
the loop-path report passed with the same slacks (+207.2, +71.6 and
+170.7 ps); the SLVT, pin, port-clock and loop-path checks each rejected
their bad copy of this database.
The ECO check stopped its resizing copy (FLW-1004), the four-state reset
check passed, and ``make views`` wrote the LEF, Liberty at SS and FF,
netlist, SPEF, GDS and SDC of the ECO's database, with the LEF check
passing. ``make signoff`` ended with "8 passed, 1 failed", the failed step
being the sign-off run, on the pending row named above. The run took 1 h
24 min, from 13:05 to 14:29, from the ECO to the last view.

After the routing ECO
---------------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` in the same clean clone,
with the locked limits beside it. The flow's stages and the swaps of the
second ECO were up to date. At commit "Repair the flow's routing
violations in place in the routing ECO" the routing ECO
(``third_layout.rst``, 50 minutes) and the final report and GDS ran; the
sign-off run that followed was stopped in its first minutes, to take the
routing and DRC rows off the pending list, and ``make signoff`` ran again
at commit "Describe the routing ECO in the specification and take the
routing rows off the pending list", which found the layout up to date and
ran ``signoff run signoff/tdmr_detector.toml -j 14 --record`` (signoff
1.6d, 17 minutes), the own checks and the views, 39 minutes in all. Its
figures are in ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS tdmr_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

=============  =====================================================================
check          result
=============  =====================================================================
slack          setup +6.4 ps (func, SS, ``u_warmup/metrics_q[33]`` to
               ``u_llr_unit/path_sum_q[286]``), hold +1.2 ps (FF, func and shift,
               ``u_bmu/out_word[210]`` to ``u_fwd/metrics_q[54]/SI``)
routing        0 violations, 0 shorts, 0 of 89,969 signal nets open; wire length
               684,969 um
drc            0 markers judged (92 of 459 windows); 110,300 markers in 18 rules
               that stock blocks break too are not judged
lock           both items passed: the project's copies equal the locked limits
=============  =====================================================================

Every other check passed as after the second ECO, LVS, parasitics, clocks
and electrical among them. The power estimate is 81.5 mW.

The own checks on the same database: the scan shift simulation of the
final netlist passed in all eight chains (7,466 flops, 933 or 934 a
chain); the SLVT share is 15.69% (13,996 of 89,220 logic cells); the pin
check passed; the port-register report reads the stream port registers
from 460.2 to 476.7 ps at SS; the loop-path report passed with +207.2,
+71.6 and +170.7 ps; the SLVT, pin, port-clock and loop-path checks each
rejected their bad copy. The ECO check stopped its resizing copy
(FLW-1004), the four-state reset check passed, and ``make views`` wrote
the LEF, Liberty at SS and FF, netlist, SPEF, GDS and SDC of this database,
with the LEF check passing.

``make signoff`` ended with "9 passed, 1 failed": ``make eco-route-test``
failed. At its 100 ps margin the first hold endpoint in name order was the
output port ``apb_prdata[0]``, and the buffer step stopped on it
(FLW-1024) before it reached a register's setup guard (FLW-1025), so the
test saw the wrong error. Commit "Judge every hold endpoint of the buffer
step before stopping" makes the step judge every endpoint and stop first on
those whose setup cannot pay for their buffers; ``make eco-route-test`` of
that commit in the same clone then passed, the step naming 1,113 endpoints
with too little setup slack. That commit changes the routing ECO script, so
a ``make signoff`` of it runs the routing ECO again.

That run followed: ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` of commit
"Record the sign-off after the routing ECO: SIGNOFF PASS" in the same clean
clone, 1 h 53 min from the routing ECO to the last view. The routing ECO
repeated the earlier run pass for pass (the same DRT-1231 restart, then 21,
1, 1, 1 and 0 violations), the sign-off run ended in the same verdict,
SIGNOFF PASS with 28 checks passed, and wrote the same figures to
``runs/signoff.csv``; ``make signoff`` ended with "10 passed, 0 failed",
``make eco-route-test`` stopping the 100 ps margin on its setup guard
(FLW-1025). The own checks' figures are those above.

The layout was built again from the same inputs in ``make signoff
NUM_CORES=14 SIGNOFF_CORES=14`` of commit "Set the hold buffer margin back
to 0: both placements of the six buffers left routing violations" in the
same clean clone, 1 h 48 min. The routing ECO's settings file was new, so
the routing ECO ran again, with no buffer: the same DRT-1231 restart, then
21, 1, 1, 1 and 0 violations, as before. The sign-off run ended in SIGNOFF
PASS with 28 checks passed and wrote ``runs/signoff.csv`` unchanged, and
``make signoff`` ended with "10 passed, 0 failed". The loop-path report of
this run is ``runs/loop_paths.txt``.

Release bars
------------

``signoff run signoff/tdmr_detector.toml -j 14 --release --out
build/signoff_release`` (signoff 1.6d) in the same clean clone at commit
"Record the whole make signoff of the fixed routing ECO: SIGNOFF PASS, 10 of
10 steps", on the database, GDS and netlists of the ``make signoff`` of
commit "Record the sign-off after the routing ECO: SIGNOFF PASS", 25
minutes.
At a release an open item fails, and the record check compares the run's
figures with ``runs/signoff.csv`` instead of writing them.

Verdict::

    SIGNOFF PASS tdmr_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

Every check passed with the items and figures of that run. ``record``
passed all 17 of its items, each figure within 2% of the file (a slack
within 2% of the period). ``drc`` again ran on 92 of the 459 windows that
it draws, with 110,300 markers in the 18 rules that stock blocks break too,
not judged. ``mutants`` left the same three control survivors
(``mutants.rst``).
