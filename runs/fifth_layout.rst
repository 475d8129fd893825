Fifth layout: scan chains that end near the mean clock arrival, and more hold margin on scan hops across clock gates and units
===========================================================================================================================

The fourth layout (``fourth_layout.rst``) routed clean but failed sign-off's
port skew at the register behind ``scan_out[1]``, and its worst hold
endpoint, +3.7 ps at FF, was a scan hop across units. This run changes two
hooks of the clock-tree and global-route stages, and nothing before them:
its synthesis, floorplan and placement are those of the fourth layout.

What changed and why
--------------------

- ``flow/scan_restitch.tcl`` ends each chain on the flop nearest its
  ``scan_out`` pin among the flops clocked within 5 ps of the mean arrival
  at FF (never a synchroniser's first stage). Sign-off counts the register
  behind each scan output among the port registers, held within 5% of the
  period (55.6 ps) of their mean at every corner; the fourth layout ended
  chain 2 on the last flop of the arrival order, on a late gated branch of
  the LLR unit, 69.8 ps after the mean at SS.
- ``flow/grt_pre.tcl`` gives the capture flops of scan hops whose two flops
  hang from different clock gates or lie in different units 10 ps more
  hold uncertainty while the global route's repair runs
  (``GRT_CROSS_HOP_HOLD_EXTRA``), and removes it before the stage writes its
  SDC. In the third layout these hops held every scan input under 10 ps at
  FF once routed and extracted, and in the fourth the worst hold endpoint was
  one of them, after a repair to +20 ps. The rest keep the stage's margin of
  20 ps.

Clock tree and global route
---------------------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` of commit "End each scan chain
on a flop clocked near the mean arrival, and repair scan hops across clock
gates or units to 10 ps more hold at global route" (``139a81c``) in a clean
clone, with the fourth layout's placement rebuilt in that clone from the
same committed files before the pull (the stages before the clock tree are
unchanged):

- the chains end on flops clocked 4.7 ps before to 3.6 ps after the mean
  arrival of 253.1 ps at FF on the placement's wire estimate, 13 to 166 um
  from their ``scan_out`` pins; 994 leaf groups, 685 hops that capture after
  they launch, 101 long-hop buffers;
- the smp, nbr and llr register groups moved to 255.0, 255.4 and 257.9 ps at
  FF on buffers of their own;
- after the tree's repair, setup +25.1 ps and hold +14.2 ps with 1,631 hold
  buffers (31 min for the stage);
- at global route: no overflow (M2 48%, M3 39% used); 619 of 7,457 scan
  hops cross a clock gate or a unit and were repaired with 18 ps of hold
  uncertainty in place of 8; 3,525 hold buffers (3,091 in the fourth layout),
  +1.4% cell area, in 34 min of repair (46 min for the stage).

Detailed route
--------------

The router's first passes, on 14 threads: 31,997 violations after the
first, 5,393 after the second and 4,488 after the third, about an hour in
all (the fourth layout's whole detailed route took 51 minutes).
