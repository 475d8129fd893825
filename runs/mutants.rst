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
