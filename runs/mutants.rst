Mutants and coverage of the first bench
=======================================

``signoff run signoff/tdmr_detector.toml --only mutants,coverage -j 4`` on
the RTL and bench of commit "Drop the two delay-only stages of llr_unit".

The first run caught 27 of 30 mutants drawn over all modules and 13 of 20 in
control logic, both above the bars of 85% and 70%, and left seven survivors.
Four of them sat in the marker queue of ``nbr_delay``:

* the enable term ``!run && !queue_empty`` of the state clock gate stuck at 0,
  so that a queue is not emptied when ``RUN`` is cleared while both streams
  are idle;
* a bit of the third slot's beat count inverted;
* the third slot taking the fourth slot's count without a pop;
* a slot's count reloaded with 1 in every cycle.

No case had sent a marker through the back of a full queue to a sector whose
lead sat on an edge of the usable window, and none had cleared ``RUN`` with a
marker waiting and no beat to clock the flush. Both are now in the generated
cases: two groups of five one-window sectors whose markers pass through every
slot with leads of 254 and 253, and a stale marker left queued across a
``RUN`` clear with both streams idle. The second run caught all four.

=====================  =========  ==========
draw                   first run  second run
=====================  =========  ==========
all modules (30)       27         30
control logic (20)     13         17
=====================  =========  ==========

Three survivors remain, and no test at the ports can catch them, because each
changes nothing that any output can show:

* ``window_ctrl``'s reset of the ``backward_read`` pipeline removed. The
  pipeline shifts in ``bw_rd_valid``, which is low throughout a reset, so it
  is clear after three of the reset's sixteen or more cycles anyway.
* ``pair_first`` made true on a start flag while ``RUN`` is 0. Every user of
  ``pair_first`` also needs ``pair_valid``, which stays low while ``RUN`` is
  0, and the sector length that it loads is loaded again by the next real
  start.
* ``cfg_regs``'s target-term update enable stuck at 1. The terms are then
  recomputed every cycle from the same registers, which changes power only.

Coverage of the same runs: 99.5% of lines (437 of 439) and 99.1% of branches
(209 of 211). Not reached: the branch of ``apb_if`` that restarts its settle
count when the requester abandons a captured access, and the ``test_mode``
bypass of ``reset_sync``, which the bench never raises.

A one-line fault outside the draw
---------------------------------

With the core reset no longer clearing ``armed`` in ``cfg_regs`` (line 73,
``armed <= 1'b0;`` removed), every run of the bench still passed, with
``pclk`` at 4.0 ns and ``clk`` at 1.111 ns or 4.0 ns. ``armed`` then keeps its
value through a reset. It differs from a cleared ``armed`` only when it was
set as the reset began, that is when the request was low just before it, and
the request is high when the core leaves the reset. ``apb_if`` raises a
request at most one ``pclk`` cycle after the last edge at which it still sees
the core out of reset, and drops it one ``pclk`` cycle later, so the request
has fallen at the core within about three ``pclk`` cycles and two core cycles
of the reset. With ``pclk`` at 3.6 core cycles that is about 14 core cycles,
before the core leaves a reset that its stretch holds for more than 16; with
``pclk`` at one eighth of ``clk``, the slowest that the specification allows,
it is up to about 26, and the request can still be high.

The ``core_reset`` run therefore runs a second time with ``clk`` at 0.5 ns
(``+test=core_reset +core_period_ns=0.5`` in ``design.json``). ``signoff run
signoff/tdmr_detector.toml --only design,bench -j 6`` on a copy of the
project with the fault, and with that run added, failed in that run alone,
and the eleven others passed::

    fail run/test=core_reset,core_period_ns=0.5: BENCH FAIL core_reset: 1-cycle core reset 15 cycles into a write of 001f5560 to 21c (pslverr 1): read 001f5560, reset value 00000010

The same command on the unchanged RTL passed all twelve runs. The fault is
planted as ``tests/cases/faults/armed_kept_through_core_reset.patch``, and
``signoff run --only faults -j 4`` caught it by that run.

``make signoff`` of ``6667a7f`` then ran the twelve runs on both netlists
(``gatesim``, 24 items passed) and caught all 16 planted faults, this one
among them (``runs/sixth_layout.rst``).
