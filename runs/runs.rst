Runs
====

One row for each run of the flow that decided something. Slacks are at SS
with 5% OCV and 27 ps of setup uncertainty. Up to placement they use ideal
clocks and wires estimated from placement, and hold is read before the clock
tree. From the clock tree on, clocks are propagated, hold is repaired at SS
and FF together, and wires are estimated from placement or from the global
route. Areas are the flow's cell areas with taps and macros. No run has
reached the GDS before the second layout's third detailed route, whose
sign-off run is in ``second_layout.rst``; the third layout's is in
``signoff.rst`` and the sixth layout's in ``sixth_layout.rst``.

=============================  ==================  ==========  ========  =========  ========  =====  ==========
run                            stage reached       WNS (ps)    TNS (ps)  hold (ps)  overflow  DRC    area (um2)
=============================  ==================  ==========  ========  =========  ========  =====  ==========
first synthesis                synthesis           not timed   --        --         --        --     10,919
placement 1                    global route        -28         -803      +11        0         --     18,155
placement 2                    global route        +21         0         +10        0         --     18,247
placement 3                    global route        +21         0         +10        0         --     18,247
layout 1, clock tree           clock tree          +2.7        0         +6.3       --        --     19,250
layout 1, global route         detailed route      -1.3        -1.3      +15.0      0         --     19,317
layout 2, clock tree           clock tree          +6.9        --        -31.1      --        --     --
layout 2, global route         global route        --          --        --         6 (M6)    --     --
layout 2, stock global route   detailed route      +10.3       --        +15.0      0         98 *   18,822
layout 2, routed                sign-off            -22.7       -785      -11.8 *    0         40     --
layout 3, global route         detailed route      +25.4       0         +15.0      0         --     --
layout 3, routed               sign-off            -9.8        -18.2     -3.0       0         1      --
layout 3, setup ECO            sign-off            -3.1        -3.1      -3.0       0         1      --
layout 3, second ECO           sign-off            +6.3        0         +1.1       0         1      --
layout 3, routing ECO          sign-off            +6.4        0         +1.2       0         0      --
layout 3, buffers at drivers   ECO detailed route  --          --        --         --        62     --
layout 3, buffers near pins    ECO detailed route  --          --        --         --        22     --
layout 4, clock tree           clock tree          +25.1       0         +14.2      --        --     --
layout 4, global route         detailed route      +25.0       0         +20.0      0         --     --
layout 4, routed and ECO       sign-off            +7.1        0         +3.7       0         0      --
layout 5, clock tree           clock tree          +25.1       0         +14.2      --        --     --
layout 5, global route         detailed route      +25.2       0         +20.0      0         --     --
layout 5, routed               ECO                 -1.9        -1.9      -3.7       0         0      --
layout 5, ECO                  routing ECO         +6.1        0         -3.8       0         0      --
layout 6, clock tree           clock tree          +24.3       0         +14.2      --        --     --
layout 6, global route         detailed route      +22.3       0         +16.6      0         --     --
layout 6, routed               ECO                 +1.0        0         +9.0       0         3      --
layout 6, ECO                  routing ECO         +5.1        0         +9.0       0         3      --
layout 6, sign-off             sign-off            +5.2        0         +8.9       0         0      --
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

Layout 1 is the run of ``clock_tree.rst`` and ``first_layout.rst``, on
commit "Add make signoff and the clock tree record", from a fresh synthesis
after the change to the answer register. Its detailed routing had not
converged when it was stopped (``first_layout.rst``).

Layout 2 is the run of ``second_layout.rst``, on commit "Give global routing
60 congestion rounds", rebuilt from synthesis on a new machine. It orders the
scan chains by clock arrival and clocks the stream port registers at the
mean arrival after the tree, which cut the hold buffers from 9,047 to 2,214,
and gives global routing half of M2 and 65% of M3. Its tree's hold repair
stopped with eleven endpoints open (-31.1 ps), and its global route ended with
six overflowing M6 edges over a branch-metric SRAM, so it has no global-route
timing or area. A global route of the same tree at the platform's layer
capacity routed without overflow and met both repair margins; its detailed
routing is recorded in ``second_layout.rst``. The DRC figure marked * is the
detailed router's own count after its sixth pass (iteration 5), not
sign-off's: the router had not finished when the run was stopped.

The row "layout 2, routed" is the third detailed route of the same global
route, which the flow now ends after seven passes, and its sign-off run
(``signoff.rst``, commit "Keep the notch's system obstructions through the
final report"). Its slacks are sign-off's with extracted parasitics; the hold
figure marked * is ``func`` at FF, and hold in ``shift`` is -407 ps. Its DRC
column is the router's own count after the seventh pass; sign-off's checker
finds 28 markers and 6 shorts, and its DRC deck two rules broken at the
supply grid's stacked vias.

Layout 3 is the run of ``third_layout.rst``: ``make signoff`` on a clean
clone of commit "Buffer each scan input at its port, repair slew with a
margin, raise the setup margin", from synthesis to the sign-off verdict in
four hours. The supply grid reaches M8 through M7 straps, global routing has
less M2 and M3, short gated clock nets lose the wide-wire rule, and the
margins for setup and slew are larger. Its "routed" row is sign-off's
(``signoff.rst``): hold is at FF in ``func`` and ``shift``, and DRC is the
router's own count. The "setup ECO" row is the same layout after the
threshold swaps of ``make eco`` (``third_layout.rst``), signed off again,
and the "second ECO" row the same layout after the ECO that reads the
extraction again after each round of setup swaps and swaps the SRAMs' own
clock buffers to SLVT for hold. The "routing ECO" row adds the ECO's
detailed route, which repaired the flow router's last violation in place;
its sign-off run passed (SIGNOFF PASS, ``signoff.rst``).
``layout.png`` is now the database of that run. The two rows after it are
trials of hold buffers in the routing ECO, stopped with the detailed
router's violations that the DRC column gives (``third_layout.rst``).


Layout 4 is the run of ``fourth_layout.rst``, on commit "Clock the
branch-metric and forward-metric SRAMs 20 ps ahead of the registers that
write them, size the clock gates, and repair hold to 20 ps at global
route", restarted from layout 3's placement in the working tree. Its clock
gates are sized by their registers, its SRAMs are clocked from the tree
point nearest their write registers' median arrival, and its global route
repairs hold to 20 ps.
The row "layout 4, routed and ECO" is ``make signoff`` of that commit from a
clean clone (``fourth_layout.rst``): 19 threshold swaps in the ECO, setup and
hold as sign-off read them, hold at FF in ``func`` and ``shift``, and the
router's own count. Its sign-off run failed on port skew at the register
behind ``scan_out[1]`` and left ``rebuilt`` open.

Layout 5 is ``make signoff`` of commit "End each scan chain on a flop
clocked near the mean arrival, and repair scan hops across clock gates or
units to 10 ps more hold at global route" from a clean clone
(``fifth_layout.rst``). Its "routed" and "ECO" rows are the flow's
extraction, read by the ECO before and after its swaps, not sign-off's; the
routing ECO then added six hold buffers at an SRAM's write data and its
detailed route left no violation.

Layout 6 is ``make layout`` of commit "Clock each SRAM from a tree net near
it through a chain of buffers at most 40 um apart" (``e7a17d5``) in the clone
of layout 5, from its placement (``sixth_layout.rst``). Its "global route"
hold is the repair's own figure on the estimate, with 18 ps of hold
uncertainty on the SRAMs' clock pins and on the scan hops across gates or
units; its "routed" and "ECO" rows are the flow's extraction, read by the
ECO before and after its one swap, with the detailed router's count of
violations, which the routing ECO's detailed route then works on.
The row "layout 6, sign-off" is ``make signoff`` of commit ``97e4b9b`` in
the same clone (no layout stage ran again): SIGNOFF PASS with setup and hold
as sign-off read them, hold at FF in ``func`` and ``shift``, and no marker
in routing or DRC after the routing ECO. Its figures are in
``runs/signoff.csv`` and ``sixth_layout.rst``.
