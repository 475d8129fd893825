First layout: global route, sign-off checks before detailed routing, detailed route
===================================================================================

This run took the design from a fresh synthesis (83,428 cells after the
change to the answer register of ``cfg_regs``) through scan stitching, the
clock tree and global routing, and into detailed routing. The clock tree is
recorded in ``clock_tree.rst``. Figures are at SS with 5% OCV from the flow's
own estimates unless a line says otherwise. They rest on the SRAMs'
typical-only timing views, so they are estimates.

The flow scripts are those of commit "Add make signoff and the clock tree
record", with one difference in how the run got there. Its placement stages
read ``constraints/flow.sdc`` while ``scan_en`` still had a 400 ps input
delay. That budget made the tree's repair chase the scan enable of the
``pclk`` flops (-120 ps at ``u_apb_if/addr_q[9]``), so it was set to 0 and
the run restarted from the clock tree, and the tree's and global route's
repairs ran with 0 ps. A build from a clean checkout uses 0 ps from synthesis on.

Global route
------------

=====================================  ====================
item                                   result
=====================================  ====================
cells (taps and macros left out)       96,277
area, cells, taps and macros           19,317 um2 (57.9% of the L's core)
overflow                               0 on every layer
wire                                   815 mm, M2 at 44% of its capacity
setup WNS / TNS after repair           -1.3 ps / -1.3 ps
hold after repair                      +15.0 ps (the margin)
antenna violations                     0 (check_antennas on the guides)
=====================================  ====================

The hold repair after the tree took 9,047 buffers and the repair at global
route 606 more, most of them on the scan inputs (``clock_tree.rst``).

Sign-off checks on the globally routed database
-----------------------------------------------

Before detailed routing, the checks that do not need routed wires ran on a
copy of the configuration whose ``[files]`` point at ``5_1_grt.odb`` and the
fresh synthesis (``signoff run ... --only size,structure,crossings,placement,
macros,grid,equiv,rtl,gatesim -j 2``). This is no sign-off run, and the copy
is not committed.

============  ========================================================================
check         result on ``5_1_grt.odb``
============  ========================================================================
size          passes: 83,428 synthesised cells against 1.5 x 98,000
structure     passes, with the listed lockup latch and 11 listed unread APB inputs
crossings     passes: 4,480 crossings, each under a listed scheme
placement     passes
macros        passes
equiv         passes, compared with ``scan_en`` held at 0
rtl           passes; 10 of 24,071 compare points (``u_bwd.branch_difference_q``
              bits) rest on 20,000 random cycles, not a proof
gatesim       passes on the synthesised and the globally routed netlist
grid          fails: 35,450 supply pins of cells added by the tree and the repairs
              are on no net yet. The final stage runs ``global_connect``, so this is
              expected to clear on ``6_final.odb``, and it is not judged yet.
============  ========================================================================

Each of the first eight also failed only because its row in
``signoff/pending`` had nothing left under it. The rows stay until a whole run
on the routed database shows the same.

Detailed route
--------------

Detailed routing ran on 8 threads and was stopped before it finished. The
first pass over the whole block left 40,931
violations, most of them on M2, and the second pass cut them to 7,730:

=========  =============  ==========  ================
pass       elapsed (min)  violations  peak memory (GB)
=========  =============  ==========  ================
first      64             40,931      30.6
second     84             7,730       34.4
=========  =============  ==========  ================

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       50    144      0   1552      0    221      0     16
    Short                0    416     12    283      2    261      2      5
    eolKeepOut           0   2241      0    378      0    524      0     45

The third pass had covered half the block in 35 minutes when the run was
stopped. So there is no routed database, no GDS and no sign-off run of the
layout yet. The router is converging, but at this pace a full route takes about
four hours on 8 threads. Three changes should shorten it, and each can be
judged before detailed routing:

- Stitch the scan chains again after the tree, in the order of the clock
  leaves, to remove most of the 7,984 hold buffers on scan inputs
  (``clock_tree.rst``), a tenth of all cells.
- Set the global router's layer adjustments in ``PRE_GLOBAL_ROUTE_TCL``. A
  trial that passed them in ``FASTROUTE_TCL`` at global route changed nothing,
  because the flow reads that file only at the floorplan and keeps the
  adjustments in the database.
- Spread the densest region, the west and middle of the lower bar (in the
  first layout's picture, which ``layout.png`` held until the second
  layout), where the cells stand closest.
