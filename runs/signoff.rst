First whole sign-off run
========================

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
------

Routing, LVS. The router's last pass left its violations in one patch, and
the sign-off trace finds the same nets. See ``second_layout.rst``.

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
