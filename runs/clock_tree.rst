Clock tree and SRAM clocks
==========================

This is the first run past placement, on commit "Add scan stitching, the
clock tree hooks and the stages to GDS" with the answer register of
``cfg_regs`` already changed. The clk trunk ends at (128, 41) um, and the tree
builder starts from there with ``BUFx12`` buffers and clock wires estimated
on M5. All figures are at SS from placement estimates, read from
``4_1_cts.log`` and from a latency listing of ``4_cts.odb``.

SRAM clock pins
---------------

The SRAM clock pins are held off the net while the tree is built. The first
hook hung each pin straight on the ungated leaf net whose closest register is
nearest to it. The ungated registers are few (416 of the 7,466 flops), and
none stands close to the branch-metric SRAMs, so BM1 ended 84 um from its net
and its 25 fF pin was clocked at 761 ps against 404 ps for the flop that
drives its write data::

     404.34 source latency u_bmu/out_word[16]$_SDFF_PP1_/CLK ^
    -761.08 target latency u_bm_store/bank[1].u_sram/ram/clk ^
    -379.91 hold skew

Each SRAM now gets a ``BUFx12`` beside its clock pins, fed from that leaf net,
so the long wire carries only a buffer input. The listing after the change:

=============================  ============
clock pins                     latency (ps)
=============================  ============
flops, 10th percentile         499
flops, median                  533
flops, 90th percentile         559
flops, latest                  598
clock gates (``CLK``)          about 200
BM0 to BM3                     621 to 660
forward-metric SRAMs           632 to 649
neighbor SRAM                  632
=============================  ============

The SRAMs are still 90 to 130 ps after the median register. A second run from
the same placement fed the SRAM buffers from the net one level up. Its hold
repair was stopped after 11,194 buffers with the worst hold slack still
below its margin, against 9,047 in all for the leaf feed, so the leaf feed
stays.

Hold repair
-----------

Hold repair after the tree inserted 9,047 buffers (4.6% of cell area), and
global-route repair 606 more. Tracing each hold buffer of ``4_cts.odb`` to
the pin it protects:

======================  =======
protected pin           buffers
======================  =======
scan input (``SI``)     7,984
flop ``D``              191
SRAM inputs             61
others                  996
======================  =======

So the scan chains, not the SRAM clocks, take almost all of them. With
ideal clocks the ``QN`` to ``SI`` hops of the placed design meet hold at FF
by at least 15.2 ps (3,001 scan inputs read), for example::

    29.85   29.85 v nbr_data_q[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.05   29.90 v nbr_data_q[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     8.00    8.00   clock uncertainty
     2.65   10.65   library hold time
            19.25   slack (MET)

The chains are stitched by placement before the tree exists, so neighbours in
a chain often sit on different leaves or behind different clock gates, and
the skew between them (about 60 ps between the 10th and 90th percentile of
the registers) eats that slack and the 15 ps margin. A repair with a 5 ps
margin from the same placement still took 8,242 buffers and left -3.4 ps.
Stitching again after the tree, in the order of the clock leaves, is the next
change to try.

Slack
-----

================================  ========  =========
step                              WNS (ps)  hold (ps)
================================  ========  =========
tree built, before repair         -81       -162
after the tree's repair           +2.7      +6.3
after global-route repair         -1.3      +15.0
================================  ========  =========

Global routing had no overflow, with 96,226 nets, 815 mm of wire and M2 at
44% of its capacity. The worst setup endpoints after global-route repair are
in the ``bmu`` clamp stage (``u_bmu/bit_position[1].lane[7].clamped_p4``).
The clock gates' clock pins are about 330 ps ahead of the registers that
drive their enables (``u_bmu/valid_p4`` at 569 ps against ``u_gate_p5`` at
196 ps), which those enable paths absorb.

State-metric loops
------------------

``flow/loop_paths.tcl`` read ``4_cts.odb`` at SS with wires estimated from
placement (the routed SPEF does not exist yet). Every loop keeps all 88
endpoints timed and meets setup, with +240 ps in the forward recursion,
+73 ps in the warm-up and +221 ps in the backward one. The warm-up loop had
+256 ps when placed. Its worst path now runs through two buffers that the
placement repair put on a metric's fanout (``place7765``, ``place7764``,
150 ps together), and its clock gate ``ICGx1`` drives eight buffers with a
101 ps slew::

     77.33  633.65 v u_warmup/metrics_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     51.58  685.23 ^ u_warmup/_06751_/Y (INVx2_ASAP7_75t_SL)
    102.03  787.27 ^ place7765/Y (BUFx2_ASAP7_75t_L)
     50.64  837.91 ^ place7764/Y (BUFx3_ASAP7_75t_L)
    ...
                    73.18   slack (MET)

