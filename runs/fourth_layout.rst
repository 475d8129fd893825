Fourth layout: SRAM clocks balanced to their registers, sized clock gates
=========================================================================

The third layout met every check, but with 1.2 ps of hold at FF on a scan
input and 1.7 to 4.3 ps on four SRAM write-data inputs, and with the clock
inserted 460 to 477 ps after the ``clk`` pin at the stream port registers,
where the plan has about 300 ps. Before this run we read the third layout's
final database (commit ``cbc3bfb``) for the causes. Each figure below that
comes from it was taken with ``flow/clock_latency.tcl`` or a scratch OpenSTA
session on ``eco/6_final.odb`` and the flow's extraction of it, at SS for
the clock and at FF for hold. They rest on the SRAMs' typical-only views,
so they are estimates.

Where the insertion delay comes from
------------------------------------

``flow/clock_latency.tcl`` walks the ``clk`` tree from the pin and reports
the late clock arrival at SS by sink group. In the third layout:

==========================  ======  ======  ======  ======  =======  =============
group                       sinks   min     median  max     stages   delay buffers
==========================  ======  ======  ======  ======  =======  =============
ungated flops               416     491.5   533.2   569.7   14-18    2-10
clock-gate pins             101     236.5   410.0   476.4   6-15     0-7
gated flops                 6,969   463.6   521.9   579.1   11-18    0-7
SRAM clock pins             10      590.3   610.9   634.3   19       10
==========================  ======  ======  ======  ======  =======  =============

The trunk from the pin to the middle of the lower bar takes 101 ps (three
BUFx16f). Each of the 101 clock gates was an ICGx1 at the end of three
levels of the tree, and drove the first buffers of its own branch at 74 to
140 ps of slew. Its branch then needed two to four more levels, so a gated
flop was clocked 150 to 230 ps after its gate's clock pin. The tree builder
balances every branch to the latest one, so it padded the rest with 40
delay buffers, ten of them in series in front of the 416 ungated flops
(235 ps). The forward recursion's gate sat behind five of them, as the loop
report showed. The SRAMs hung from the nearest ungated leaf and came 90 to
160 ps after the registers that write them.

The insertion delay is set by the gated branches: a flop behind a gate
sees the trunk, three levels, the gate and two to four levels below it.

Hold at the SRAM and scan inputs
--------------------------------

The SRAM views ask 50 ps of hold at every input. With the branch-metric
SRAMs clocked 130 to 160 ps after ``u_bmu/out_word``, each write-data input
needed seven hold buffers, and four of them ended at +1.7 to +4.3 ps.

Every scan input in the third layout, by where its hop's two flops are
clocked (hold slack at FF in ps, extracted):

=======================  =====  =====  ======  =====  =======  =======
hop                      hops   min    median  max    under    under
                                                      10 ps    20 ps
=======================  =====  =====  ======  =====  =======  =======
same leaf                6,445  14.2   21.2    86.6   0        2,584
same gate, other leaf    497    10.9   22.5    85.7   0        172
other gate, same unit    402    8.3    21.8    62.0   1        157
other unit               113    1.2    24.3    78.5   6        36
=======================  =====  =====  ======  =====  =======  =======

The weak hops are those that leave ``u_bmu`` for another unit: five of the
six worst launch from a ``u_bmu`` flop, whose gated branches were the
earliest of the tree (463.6 ps at SS against about 500 ps elsewhere), and
capture in ``u_fwd``, ``u_cfg_regs``, ``u_warmup`` or ``u_bwd``. The chain
order after the tree (``flow/scan_restitch.tcl``) lets a hop capture later
than it launches when that saves wire. The global route's repair had left
each of them at its 15 ps margin, and routing took up to 13.8 ps of it.

Changes in this run
-------------------

- The clock gates are sized by their registers before the tree is built:
  ICGx4 above 64 registers, ICGx2 below (``flow/cts_pre.tcl``).
- The trunk's root and end are found from the ``clk`` pin and the die
  polygon instead of fixed coordinates (``flow/cts_pre.tcl``).
- Each branch-metric and forward-metric SRAM's clock buffer hangs from the
  tree net that clocks it 20 ps ahead of the median register in the fan-in
  of its inputs (``SRAM_CLOCK_LEAD``), measured after the tree, not from
  the nearest leaf (``flow/cts_post.tcl``). The neighbor-delay SRAM keeps
  the nearest leaf, because its write paths had only 77 ps of setup slack.
- The global route's repair works to a hold margin of 20 ps, not 15
  (``GRT_HOLD_SLACK_MARGIN``). A margin of 30 ps put 7,347 endpoints under
  repair and was stopped.

Clock tree
----------

The same report on the clock-tree databases, wires estimated from placement
(M5 for the clock), before and after the change:

==========================  ===============  ===============
group, median (min to max)  third layout     fourth layout
==========================  ===============  ===============
ungated flops               534 (489-575)    489 (459-516)
clock-gate pins             416 (237-470)    379 (238-435)
gated flops                 520 (483-573)    462 (431-524)
SRAM clock pins             618 (595-648)    438 (422-572)
delay buffers               40               29
==========================  ===============  ===============

The SRAMs' clock buffers were hung as follows (``FLW-0966``, placement
estimates at SS; the target is the median launching register less 20 ps):

===========================  ============  ========  ========  ==================================
SRAM                         registers'    target    clocked   tap
                             median (ps)   (ps)      (ps)
===========================  ============  ========  ========  ==================================
``u_bm_store`` bank 0        445.6         425.6     438.1     a delay buffer's net
``u_bm_store`` bank 1        445.6         425.6     424.5     a delay buffer's net
``u_bm_store`` bank 2        445.6         425.6     427.3     a register leaf
``u_bm_store`` bank 3        445.6         425.6     422.0     a register leaf
``u_alpha_store`` bank 0     460.5         440.5     435.9     a register leaf
``u_alpha_store`` bank 1     460.5         440.5     440.1     a register leaf
``u_nbr_delay``              not used      none      575.6     nearest register leaf
===========================  ============  ========  ========  ==================================

Clock tree to global route
--------------------------

The run restarted from the third layout's placement (commit ``cbc3bfb``,
whose synthesis and placement this commit leaves unchanged), on 14 threads.

=============  ========  ===================================================
stage          elapsed   result
=============  ========  ===================================================
clock tree     30 min    setup +25.1 ps, hold +14.2 ps after repair; 1,630
                         hold buffers in 194 s (1,694 in 453 s before)
global route   43 min    no overflow; setup +25.0 ps; hold +20.0 ps after
                         3,091 more hold buffers (+1.2% cell area), whose
                         repair took 33 min
=============  ========  ===================================================

At a hold margin of 20 ps the global route's repair found 3,128 endpoints
to mend, most of them scan inputs of the same-leaf class above, whose
median slack sits near 21 ps. A margin of 30 ps found 7,347 and was
stopped after 80 rounds. The first run of this stage is not in the
elapsed time above.

How far the tree can come down
------------------------------

While the router ran, we tried the tree builder's options in scratch
sessions on this run's placement: ``flow/cts_pre.tcl``, then
``clock_tree_synthesis`` with the options below, then the arrival at every
``clk`` flop at SS with wires estimated from placement. The flow's own
options (first row) give the tree of this run before its SRAM hookup and
repair. None of these is in the flow yet.

=====================================================  ===============  ===============  =======
options added                                          gated flops,     ungated flops,   delay
                                                       median (range)   median, max      buffers
=====================================================  ===============  ===============  =======
none                                                   456 (427-496)    488, max 518      29
``-sink_clustering_size 40 -sink_clustering_max_``     449 (413-493)    472, max 513      30
``diameter 120``
the same, trunk end at the registers' centroid         449 (413-493)    469, max 510      30
(93, 56 um)
the same clusters, ``-tree_buf`` and ``-root_buf``     427 (399-465)    440, max 483      32
BUFx16f
the same, every buffer BUFx16f                         422 (391-452)    455, max 497      32
the same clusters and BUFx16f, ``-no_insertion_``      434 (337-496)    238, max 323      0
``delay``
=====================================================  ===============  ===============  =======

``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing. The
script counted the ``pclk`` registers among the ungated flops, so only the
median and the maximum of that group are given. With ``-no_insertion_delay`` the tree builder pads nothing, and
the gated flops still come at 434 ps: the trunk (about 100 ps), three or
four levels down to the 101 clock gates, the gate and two or three levels
below it. That is the floor of this tree's structure, and the delay buffers
only bring the ungated flops up to it. The specification's 300 ps needs
fewer levels on the way to the gates, for example the gates fed from the
upper levels of the tree and a trunk of two larger buffers, and not only
larger buffers. BUFx16f as the tree's root and tree buffer is worth about
30 ps, and is the first change for the next run.

Routed and signed off
---------------------

``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` of commit "Record the fourth
layout through global route and the causes behind its changes, and say in
the README what the commits after cbc3bfb change" (``ee106bc``) in a clean
clone, from an empty build folder, on a new machine: 2 h 49 min from
synthesis to the last step. The flow's clock tree and global route repeated
the figures above. Stage times on this machine:

==================  ========  ================================================
stage               time      result
==================  ========  ================================================
synthesis           4 min
floorplan, place    6 min
clock tree          15 min
global route        19 min    no overflow
detailed route      51 min    0 violations (46 before the last pass)
final report, GDS   4 min
ECO swaps           5 min     19 threshold swaps (42 in the third layout);
                              setup -22.3 to +7.1 ps on the flow's extraction
routing ECO         33 min
final report, GDS   4 min
sign-off and steps  27 min    "8 passed, 2 failed"
==================  ========  ================================================

The sign-off run ended in SIGNOFF FAIL: 28 checks passed, ``rebuilt`` was
open (its pending row: ``views/`` still holds the third layout's views), and
``clocks`` failed two items of port skew: ``u_llr_unit/alpha_q[47]``, the
last flop of scan chain 2 and so the register behind ``scan_out[1]``, is
clocked at 494.7 ps at SS against a mean of 424.9 ps over the 77 port
registers (69.8 ps, at most 55.6), and 59.9 ps at TT. The chain order after
the tree chooses each chain's last flop, and this one lies on a late gated
branch of the LLR unit; the port skew counts the scan outputs' registers too.
Setup at SS was +7.1 ps and hold +3.7 ps at FF in ``func`` and ``shift``,
both at the scan hop from ``u_llr_unit/path_sum_q[56]`` to
``u_window_ctrl/backward_read[3]/SI``, a hop across units. The SRAM inputs no
longer set the worst hold. The hold target of +5 ps is missed by 1.3 ps.
Power on the sign-off workload was 81.1 mW and the wire length 654.1 mm.

Of the own steps, ``check-scan-final`` failed: its simulation had no model of
the clock gates ``ICGx2`` and ``ICGx4`` that this flow sizes in, and it
stopped rather than skip them. With the models added (commit "Model the
sized clock gates ICGx2 and ICGx4 in the scan shift simulation") it passed
on the same netlist: 8 chains, 7,466 flops shifted. The other eight steps
passed.

What this layout still needs: the register behind each ``scan_out`` pin
taken from the port registers' clock branch (or the chain's last flop chosen
among flops near the mean arrival), the scan hops across units given more
hold margin than the 20 ps of the global route's repair or ordered so that
fewer cross units, and ``views/`` refreshed from the run that passes.
runs/signoff.csv keeps the third layout's passing figures, since this run
did not pass.
