First layout: global route, sign-off checks before detailed routing, detailed route
===================================================================================

This run took the design from a fresh synthesis (83,428 cells after the
change to the answer register of ``cfg_regs``) through scan stitching, the
clock tree and global routing, and into detailed routing. The clock tree is
recorded in ``clock_tree.rst``. Figures are at SS with 5% OCV from the flow's
own estimates unless a line says otherwise. They rest on the SRAMs'
typical-only timing views, so they are estimates.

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

Before detailed routing we ran the checks that do not need routed wires on a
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

The router's first pass over the whole block took 64 minutes on 8 threads,
with a peak of 30.6 GB, and left 40,931 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       81      0    913      0   3091      0    720      0    237
    Recheck             16      0   5011      0   3335      0   1494      0    193
    Short                0      1   3386     99    955     20    919     87    391
    eolKeepOut           0      0  11088      0   1533      0   1852      0    920
