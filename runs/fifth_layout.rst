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

Detailed route and ECO
----------------------

The router's six passes on 14 threads left 31,997, 5,393, 4,488, 224, 11
and 0 violations: no violation, in 2 h 23 min (the fourth layout's took 51
minutes). For part of that time a make ci of the same commit ran beside it
on 3 threads at low priority, and this layout has 434 more hold buffers; how
much each cost was not measured. Wire length 662.0 mm.

The flow's extraction of the routed database, before the ECO: setup -1.9
ps at SS (two endpoints in u_bmu; -22.3 ps in the fourth layout) and hold
-3.7 ps at FF at ``u_alpha_store/bank[1].u_ram/ram/wdata_in[56]``, with 55
and 13 at -2.1 and -1.5 ps. The ECO swapped 4 cells to SLVT for setup (+6.1
ps) and the clock buffer of ``u_bm_store/bank[2]``, which left hold at -3.8
ps: its hold step took only clock buffers with a single load, and the
register files' read and write clock pins share one net, so the buffer of
``u_alpha_store/bank[1]`` was skipped.

Two changes follow from this, made after the run had passed that stage
(commits "Let the ECO swap the clock buffer of a register-file SRAM, whose
read and write clock pins share one net" and "Repair the SRAMs' inputs to
10 ps more hold at global route, as the scan hops across gates"):

- the ECO's hold step takes a buffer whose loads are all clock pins of one
  SRAM. Run in a scratch folder on this layout's routed database and
  extraction, it swapped that buffer too (6 swaps): hold +2.9 ps at FF, still
  at ``u_alpha_store/bank[1]`` write data, and setup +6.1 ps, both on the
  flow's extraction;
- the global route's repair gives the SRAMs' clock pins the same 10 ps of
  extra hold uncertainty as the scan hops across gates, since these inputs
  lost about 24 ps between that repair's estimate (+20 ps) and the routed
  extraction. Neither change has been through a layout run yet.

The routing ECO (``flow/eco_route.tcl``) then met the six write-data inputs
of ``u_alpha_store/bank[1]`` still under 0 ps (-3.8 to -0.1 ps) with one
hold buffer each beside the SRAM's pins, where setup had 750 ps or more, and
routed the 12 nets again: 16, 2 and 0 violations after the detailed
router's three passes, so no routing violation is left. These are buffers added after detailed routing, which the
closure aims to need none of; with the ECO's clock-buffer swap above they
would not have been asked for.

Sign-off
--------

The sign-off steps of this run were still going when this record was
written. Read so far: the own steps check-layout (with its bad input),
check-scan-final, loop-paths (with its bad input), the ECO checks' bad
inputs and the four-state check passed, and the views were built. Of the
sign-off checks, slack passed (36 of 36 items, hold included, with the
routing ECO's six buffers), and so did placement, design, size, structure,
bench, coverage, grid, equiv, crossings, macros, parasitics, corners,
gatesim, mutants, lvs and power; ``rebuilt`` was open as listed. The
electrical check failed one item: ``scan_out[0]`` meets a flop's output with
no buffer, because chain 0 now ends 13 um from its pin, under the 25 um at
which the chain's hops get a buffer. The hop into each ``scan_out`` is now
buffered whatever its length (commit "Buffer the hop into each scan_out pin
whatever its length"). The clocks check, which judges the port skew that
this layout set out to fix, then passed (16 of 16 items, port skew at every
corner among them), and so did exceptions, constrained, sdc, rtl and ir.
Then drc passed (3 of 3 items, 92 of the die's 459 windows). The run was
stopped there, at the end of a working session, so routing, levels, goals,
faults and record never reported and no report.json or verdict was
written.
