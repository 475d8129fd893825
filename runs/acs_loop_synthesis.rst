ACS loop at SS before the rest of the RTL
=========================================

``acs_radix4`` was synthesised alone before the other units were written, to
read its loop path at SS (0.63 V, 100 C). Yosys (``read_slang``, ``synth
-flatten``, ``dfflibmap`` without DFFHQx4, ``abc -D 1111`` with the flow's
speed script on the LVT and SLVT SS libraries) and OpenSTA at 1,111 ps with
27 ps of setup uncertainty and a 5% derate, ideal clocks, no wires. The
scripts were scratch scripts and are not part of the flow.

In the first version the init and load select stood in front of the 12
state-metric subtractors in every instance. Its select flop drove 88 AND-OR
gates, and with plain ABC (no buffering) that path had only 28 ps of slack
while the loop itself had 357 ps. Copies of the select flop did not help,
because Yosys merges them. The select now stands behind the subtractors in the
two instances that never load (forward and warm-up) and stays in front only
in the backward instance, which must load the warm-up's metrics. The new
parameter ``LOAD`` chooses the form.

======================================  =============  =============
forward instance, same script           first version  final
======================================  =============  =============
loop slack after synthesis (ps)         490            540
worst slack after synthesis (ps)        455            540
loop slack, one-unit placement (ps)     404            400
======================================  =============  =============

The final forward loop path: clock to output and two fanout buffers 136 ps,
state difference plus the 12-bit candidate difference to its sign 291 ps,
select decode and the 4:1 AND-OR 102 ps, so it arrives at 528 ps against a
required time of 1,068 ps. The backward instance with its load select has
456 ps of loop slack after synthesis, and the warm-up 552 ps. Forming the
branch differences inside the loop instead of registering them cost 8,690
cells against 7,914 and ended 8 ps worse, so the registered differences stay.

The one-unit placement was a quick OpenROAD run at 55% utilization with
random pins and estimated wires, not the project flow. Hold, the FF corner,
the clock tree and wires between units were not looked at here.
