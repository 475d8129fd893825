First placements at SS
======================

``make place`` then ``make timing`` (``flow/timing.tcl``) read the placed
database at SS with the ``func`` and ``shift`` constraints, 5% OCV (10% on
the SRAMs, which have a typical view only), 27 ps of setup uncertainty, ideal
clocks and wires estimated from placement. ``make global-route`` then routed
the placed design once for its congestion. Each state-metric loop of
``u_fwd``, ``u_warmup`` and ``u_bwd`` is its own path group.

The first placement missed setup by 28 ps, all of it in one place::

    max_delay/setup group clk
    u_cfg_regs/g_term[7].term_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1065.08 1093.08  -28.01 (VIOLATED)

The target terms were formed from ``TARGET`` and ``PREDICTOR`` in one cycle:
three 6 x 7 products, their sums and the rounding, about 1.38 ns at SS before
placement. They feed ``bmu`` only once a sector opens, but the project takes no
multicycle exception inside one clock without a proof, so ``cfg_regs`` now
forms them in three registered stages from the value being written. A sector
whose first pair arrives in the cycle after the write still gets the new
terms, because ``bmu`` reads them in ``P + 3``.

=====================================  ============  ============
figure                                 first         second
=====================================  ============  ============
worst setup slack, func (ps)           -28           +21
total negative slack, func (ps)        -803          0
loop ``u_fwd`` (ps)                    +298          +241
loop ``u_warmup`` (ps)                 +169          +256
loop ``u_bwd`` (ps)                    +237          +273
worst setup slack, shift (ps)          +6,091        +6,017
worst hold slack before the tree (ps)  +11           +10
global route overflow                  0             0
global route wire length (um)          731,262       747,467
cells at synthesis                     83,179        84,469
utilization of the L at floorplan      54.2%         54.3%
=====================================  ============  ============

The second placement's worst path now runs into the clamp register of a
``bmu`` lane (``clamped_p4``), the stage that selects the mean shift from the
72 table entries by the pair's contexts, which the unit's own synthesis had
already shown as the most exposed to wires. The loops keep 241 ps or more,
which is the margin that the clock tree's skew and the routed wires must come
out of.

The congestion map of the global route (``runs/congestion.png``) shows no
overflow anywhere, the channels on the SRAMs' pin edges included, where usage
is highest next to the branch-metric macros in the bar. Hold was read before
the clock tree only; it is repaired at SS and FF together after the tree.
Nothing here was routed in detail, and no parasitics were extracted.
