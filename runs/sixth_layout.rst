Sixth layout: SRAM clocks from nearby tree nets through short buffer chains
===========================================================================

The fifth layout (``fifth_layout.rst``) routed with no violation, but six
write-data inputs of ``u_alpha_store/bank[1]`` failed hold at FF by up to
3.8 ps after detailed routing, and the routing ECO met them with six buffers
added after detailed routing. This run changes the clock tree's SRAM clocks
and takes in the changes made after the fifth layout; its synthesis,
floorplan and placement are those of the fourth and fifth layouts.

The cause
---------

The fifth layout's ``flow/cts_post.tcl`` hung each SRAM's clock buffer on the
tree net whose estimated arrival came nearest the SRAM's target (20 ps ahead
of the median register that drives its inputs), among the nets that a first
estimate of 0.5 ps a micron put nearest. The six taps so chosen lay 90 to
250 um from their SRAMs (placement estimate of the fifth layout's clock-tree
database). Those clock wires are estimated on M5 and were routed on M2 to
M6. Read in a scratch folder at FF, the hold path into
``u_alpha_store/bank[1].u_ram/ram/wdata_in[56]`` had the SRAM's ``wclk``
22 ps ahead of its launching register (``u_alpha_store/difference_q[48]``)
on the placement's estimate of the global-route database, and 74 ps behind
it on the routed database with the flow's extraction: the tap net
``clknet_leaf_21_clk_trunk_2`` ran from (236, 10) um to the SRAM's buffer at
(128, 79) um. From the branch point at ``delaybuf_25_clk``, the SRAM's
branch took 186 ps, 63 and 100 ps of it in the two long nets with their
buffers, and the launching register's branch 128 ps. The global route's
repair, timed on estimates, could not see this; more hold margin there
would only have added buffers against an error of that size.

What changed and why
--------------------

- ``flow/sram_clocks.tcl`` (split out of ``flow/cts_post.tcl``) takes each
  branch-metric and forward-metric SRAM's tap among the ungated tree's nets
  within ``SRAM_TAP_RADIUS`` (40 um) of its clock pins: the latest one that a
  first estimate does not put past the target. Where none within the radius
  is early enough, it takes the nearest one of the whole tree that is. The
  SRAM's buffer is reached through a chain of ``BUFx12`` spread evenly from
  the tap's driver, one for each 40 um of distance, and more while each
  brings the measured arrival nearer the target. No clock wire to an SRAM is
  then longer than 40 um. The neighbor-delay SRAM keeps its nearest register
  leaf.
- Made after the fifth layout and first run here: the ECO's hold step may
  swap a clock buffer whose loads are all clock pins of one SRAM (the
  register files' read and write clocks share a net), and the global route's
  repair gives the SRAMs' clock pins the same 10 ps of extra hold
  uncertainty as scan hops across gates or units; the hop into each
  ``scan_out`` pin is always buffered.

Clock tree and global route
---------------------------

``make layout NUM_CORES=14`` of commit "Clock each SRAM from a tree net near
it through a chain of buffers at most 40 um apart" (``e7a17d5``) in the clone
that built the fifth layout (a clean clone of ``139a81c``, pulled to
``e7a17d5``; the stages before the clock tree were not run again, since
their inputs' content had not changed):

- the SRAM clocks: taps 32 to 101 um from the SRAMs, 16 chain buffers in all
  (1, 2, 3, 4, 3 and 3), every SRAM within 10.5 ps of its target on the
  placement's estimate at SS (target 440.5 ps for the alpha-store banks,
  425.6 ps for the branch-metric banks; 417.9 to 436.1 ps reached);
- the chains end on flops 5.0 ps before to 4.8 ps after the mean arrival of
  250.1 ps at FF, 18 to 144 um from their ``scan_out`` pins; 994 leaf
  groups, 657 hops that capture after they launch, 108 long-hop buffers;
- after the tree's repair: setup +24.3 ps, hold +14.2 ps, 1,948 hold
  buffers (2,229 in the fifth layout, counted the same way in its
  database), 37 min for the stage (31 min in the fifth layout; the SRAM
  chains' trials of buffers took about 11 min of estimates when run alone
  on the fifth layout's tree);
- at global route: no overflow (M2 47%, M3 38%); 655 of 7,457 scan hops
  cross a clock gate or a unit, repaired, with the SRAMs' 10 clock pins,
  at 18 ps of hold uncertainty in place of 8; 3,733 hold buffers (3,525 in
  the fifth layout), +1.5% cell area, 5,681 in all (5,754); the repair ended
  at +16.6 ps on the estimate, under its margin of 20 ps (RSZ-0064), at a
  scan input of the backward recursion; setup +22.3 ps on the estimate
  (+25.2 ps in the fifth layout); 42 min of repair, 53 min for the stage.

What the chains cost: 16 ``BUFx12_ASAP7_75t_L`` more on the clock (the six
SRAM buffers of the fifth layout stay), 0.23 um2 each, 3.7 um2 in all; their power has
not been read apart from the block's, since no sign-off power run of this
layout had been made when this record was written.

Detailed route and ECO
----------------------

The router's six passes on 14 threads left 32,305, 5,296, 4,358, 195, 10
and 3 violations in 2 h 39 min (peak 37.9 GB): two shorts and one spacing
marker on M3, each between a signal net and a supply rail. Wire length
655.6 mm (662.0 mm in the fifth layout).

The flow's extraction of the routed database, before the ECO: setup +1.0 ps
at SS and hold +9.0 ps at FF, the worst hold endpoint an SRAM input,
``u_bm_store/bank[1].u_sram/ram/wd_in[60]`` (the fifth layout: -1.9 and
-3.7 ps, at ``u_alpha_store/bank[1]`` write data). The ECO swapped one cell
to SLVT for setup (+5.1 ps after it); no SRAM had an input under its hold
margin of 5 ps, so no clock buffer was swapped, and the routing ECO added
no hold buffer (``FLW-1028``: 0 endpoints). SLVT share 15.65% before and
after.

The routing ECO (``flow/eco_route.tcl``) had no net to route again, since no
buffer went in; the detailed router, run on the whole design with the five
nets of the flow's report keeping their wires, cleared the three markers in
its first round (``FLW-1033``: 0 routing violations).

What this run does not show yet
-------------------------------

``make layout`` took 3 h 1 min from the clock tree on. The flow's final
report of the ECO's result gives 215 mW of vectorless power and a worst
static drop of 9.9 mV on VDD and 10.3 mV on VSS in its own analysis.
``make signoff`` of this layout (the views, the sign-off command's checks and the own steps) has not been run. The
figures above are the flow's extraction as the ECO read it, not sign-off's.
Whether every hold endpoint has at least +5 ps in ``func`` and ``shift``
as sign-off times them, the SRAM chains' power, and the insertion delay by
sink group (``make clock-latency``) are read from that run.
