Runs
====

One row for each run of the flow that decided something. Slacks are at SS
with 5% OCV and 27 ps of setup uncertainty, ideal clocks, wires estimated from
placement; hold is read before the clock tree. Areas are cell areas from the
flow's own report. No run has been routed in detail yet, so there is no DRC
count.

=============================  ==================  ==========  ========  =========  ========  =====  ==========
run                            stage reached       WNS (ps)    TNS (ps)  hold (ps)  overflow  DRC    area (um2)
=============================  ==================  ==========  ========  =========  ========  =====  ==========
first synthesis                synthesis           not timed   --        --         --        --     10,919
placement 1                    global route        -28         -803      +11        0         --     18,155
placement 2                    global route        +21         0         +10        0         --     18,247
placement 3                    global route        +21         0         +10        0         --     18,247
=============================  ==================  ==========  ========  =========  ========  =====  ==========

Placement 1 ran on the RTL before the target terms were pipelined, and
placement 2 after it. Placement 3 is the flow of commit "Add the flow through
placement and the CI targets". Its floorplan check leaves the few cells that
global placement puts over the notch to detailed placement, which has no row
there and moves them all (the check of the detailed placement passes). It
came out with the same figures as placement 2.
The records are in ``first_synthesis.rst``, ``placement.rst``,
``acs_loop_synthesis.rst`` and ``mutants.rst``. ``placed.png`` is the placed
layout of placement 3 and ``congestion.png`` its global-route congestion.
