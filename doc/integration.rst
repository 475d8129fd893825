TDMR soft detector integration notes
====================================

``tdmr_detector`` is one flat ASAP7 hard macro for the L-shaped slot beside
the timing-recovery block. Equalized samples enter on its west edge and the
soft values of the neighbor tracks on its south edge, and the LLRs leave from
its east edge toward the LDPC decoder. The APB completer with its clock and
reset, and the scan ports, are on the south edge. The ports and registers are
specified in the interface description ("TDMR soft detector interface"), and
the function in the specification ("TDMR soft detector specification").

Slot and outline
----------------

The block is an L with a bounding box of 1.6 wide to 1 high. The top-right
corner, 40% of the width and 50% of the height, is a notch for the
timing-recovery block. The outline was sized for 54% utilization from the
cell area of synthesis (scan flops included) and the macros, and is fixed at
RTL freeze:

======================  ====================================================================
item                    value
======================  ====================================================================
bounding box            261.792 x 163.620 um, 42,834 um2
notch                   104.706 x 81.810 um, top right
vertices (um)           (0, 0), (261.792, 0), (261.792, 81.810), (157.086, 81.810),
                        (157.086, 163.620), (0, 163.620)
area of the L           34,268 um2
core area of the L      33,354 um2, 1.08 um inside every edge
======================  ====================================================================

Nothing of the block enters the notch on any layer: no cell, wire, strap, pin
or fill. The LEF shows the L. Note that the kit's technology LEF defines no
overlap layer, so a tool that takes only the LEF's size sees the bounding box.
The SoC floorplan must keep the notch free for the timing-recovery block.

Pins
----

======  ============================================================  =====
edge    ports                                                         pins
======  ============================================================  =====
west    ``clk``, ``rst_n``, ``smp_valid``, ``smp_start``,             18
        ``smp_data``
south   ``nbr_*`` toward the west end, then ``pclk``, ``presetn``     127
        and ``apb_*``, then ``scan_en``, ``test_mode``, ``scan_in``,
        ``scan_out`` toward the east end
east    ``llr_valid``, ``llr_data``, ``llr_window``, on the lower     22
        bar
======  ============================================================  =====

No pin is placed on the two notch edges or on the north edge of the arm. The
supply pins are M9 straps over the whole L. Pin layers and positions are in
the LEF.

Clocks
------

=========  =====  =================  =======  ==========================================
clock      edge   ``func``           shift    relation
=========  =====  =================  =======  ==========================================
``clk``    west   900 MHz, 1.111 ns  100 MHz  core clock of every stream port
``pclk``   south  250 MHz, 4.0 ns    100 MHz  asynchronous to ``clk`` in ``func``, and
                                              from the same tester source, in phase,
                                              in shift
=========  =====  =================  =======  ==========================================

Every crossing between the two clocks lies inside the block and is
synchronised there, so the SoC needs no phase relation between them in
``func``. Their ratio does matter in one place. The core holds its reset for
16 ``clk`` cycles, about four ``pclk`` periods at the planned frequencies, so
that ``apb_if`` always sees it, and a slower ``pclk`` would need a longer
hold.

The block's clock tree aims at 30 ps of skew among the port registers and
about 300 ps of insertion delay from the ``clk`` pin. Both are estimates until
clock tree synthesis, and the Liberty view then carries the measured insertion
delay.

Port budgets
------------

A budget is the SoC's share of the clock period outside the block, counted
from the mean clock arrival at the block's port registers. An input may arrive
at the pin up to its budget after that clock edge. For an output, the budget
is the time that the path from the pin to the receiving flop needs, so the
block delivers the data that much before the next edge. Every stream and APB
port goes straight to or from a flop inside the block.

==================  =====  ==========  ===============  ===========================
ports               edge   clock       budget (func)    source or sink
==================  =====  ==========  ===============  ===========================
``smp_*``           west   ``clk``     400 ps in        equalizer, abutting
``nbr_*``           south  ``clk``     600 ps in        track buffer, across the
                                                        channel
``llr_*``           east   ``clk``     450 ps out       LDPC decoder
``apb_*``           south  ``pclk``    2.0 ns in, out   APB requester
==================  =====  ==========  ===============  ===========================

Timing assumes a ``BUFx2_ASAP7_75t_L`` driving each input and a 10 fF load
on each output. In shift every port has 3.0 ns in and out at 100 MHz.

Both streams carry a valid flag and no ready signal. The equalizer may leave
gaps in the sample stream, but the LDPC decoder must take an LLR pair in every
cycle in which ``llr_valid`` is high. Within a window the LLR pairs leave in
reverse order, each tagged with its window index in ``llr_window``. A pair's
LLRs leave within the latency bound of the specification's "Latency" section,
which is at most 275 cycles for a sector with no gaps.

Resets and software
-------------------

``rst_n`` resets the core and its configuration, and ``presetn`` resets the
APB interface only. Each may be asserted at any time and used alone. Both act
synchronously inside the block, so each clock must run while its reset is
low, for at least the pulse width in the interface description. The core keeps
its own reset for 16 ``clk`` cycles after ``rst_n`` rises, and APB transfers
that meet it complete with ``apb_pslverr``.

At power-up:

#. Start ``clk`` and ``pclk`` with ``rst_n`` and ``presetn`` low, then release
   both, in either order.
#. Read ``STATUS`` until a read completes without ``apb_pslverr``.
#. With ``RUN`` at its reset value of 0, write ``TABLE``, ``TARGET``,
   ``PREDICTOR``, ``NBR_OFFSET``, ``NBR_THRESHOLD`` and ``SECTOR_WINDOWS``,
   and check ``apb_pslverr`` on each write.
#. Set ``RUN``. Start the neighbor and sample streams only after that write
   has completed, because beats, markers and pairs are dropped while ``RUN``
   is 0.

Configuration writes are refused with ``apb_pslverr`` while ``BUSY`` is set.
To reconfigure between sectors, poll ``STATUS`` until ``BUSY`` is 0 and then
write. A sector can open between the read and the write, so software checks
``apb_pslverr`` on every write and repeats a refused write once ``BUSY`` is 0
again. ``CONTROL`` and ``STATUS`` can be written at any time.

If the sample stream stops in mid-sector, the sector stays open and ``BUSY``
stays set. Clearing ``RUN`` ends it at its last complete window. The LLRs of
that window and the ones before it still leave, the partial window is
dropped, and ``BUSY`` falls once the pairs in flight are gone. ``ACTIVE``
falls after the last LLR. Software then reconfigures if it needs to, and sets
``RUN`` again before the next sector. Clearing ``RUN`` also empties the marker
queue, so the track buffer must send the next sector's marker after ``RUN`` is
set again.

The ``STATUS`` flags are sticky and are cleared by writing 1 to them:

=================  ==================================================  =========================================
flag               set when                                            what software does
=================  ==================================================  =========================================
``EARLY_START``    a start flag arrived before the sector was          nothing, because the short sector's
                   complete                                            complete windows were decoded
``STRAY_PAIR``     pairs arrived outside a sector                      check the sample stream's framing
``NBR_MISSING``    a pair's neighbor beat was missing                  check the neighbor stream's lead
``NBR_ERROR``      a marker was dropped, or a sector had no marker     clear ``RUN`` to empty the marker queue,
                                                                       set it again, and restart both streams
                                                                       at a sector boundary
=================  ==================================================  =========================================

After a core reset the configuration is back at its reset values and must be
loaded again. After an APB reset alone the core keeps its configuration, and
the transfer that was in flight may or may not have been carried out, so
software repeats it.

Neighbor stream
---------------

The track buffer sends one beat for each pair of bit positions, in track
order, with the four soft values of both neighbor tracks. It marks the beat
that is the reference of a sector with ``nbr_start``. Pair ``j`` of the
sector uses beat ``NBR_OFFSET + j`` counted from the marked beat, and the
marker keeps the pairing right across gaps in either stream.

The neighbor stream must lead the samples. The marked beat must arrive before
the sector's first pair, and each pair's beat between 2 and 253 beats ahead of
the pair, as the specification's "Neighbor alignment" defines the lead. At
most four markers may wait for their sectors. A pair whose lead falls outside
the window is decoded with unreliable neighbor contexts and sets
``NBR_MISSING``.

A lead near the middle of the window leaves the most room. For example, with
``NBR_OFFSET`` = 0 and the marked beat 128 beats ahead of the sector's first
pair, either stream can fall about 125 beats behind the other before any pair
goes missing.

Scan
----

==============  =====================================================================
port            use
==============  =====================================================================
``scan_en``     shift enable, also the test enable of every clock gate
``test_mode``   takes both resets straight from their pins, so that the tester
                controls them
``scan_in``     eight chain inputs
``scan_out``    eight chain outputs
==============  =====================================================================

The block has two modes, ``func`` and ``shift``. In ``shift`` both clock
ports run at 100 MHz from one tester source, in phase. The 7,466 scan flops
form eight chains of 933 or 934 flops, stitched by placement and then, with
the clock tree built, ordered inside each chain by clock arrival. Chain 0 starts
with the 81 ``pclk`` flops, then a lockup latch that is open while ``pclk``
is low, then ``clk`` flops. The scan flops have only an inverted output, so
each stage inverts: a bit shifted in at ``scan_in[k]`` leaves ``scan_out[k]``
inverted once per flop of the chain. The chain order is written by the flow
with the layout (``scan_chains_cts.txt`` beside the flow's reports).

Power
-----

The supply pins are ``VDD`` and ``VSS`` straps on M9 across the L, the top of
the block's M8 and M9 mesh. M8 and M9 carry only power, and signals stay on
M1 to M7. The macros have no power model, so their power is an estimate of
6 mW for each 64x256 macro and 3 mW for each 128x64 macro, 33 mW in all.

The static IR limit is 3% per rail for the block and the SoC grid together,
because their drops add. The block's own grid is designed to use at most half
of it.

**Not measured yet:** the block's static drop per rail has not been measured.
This paragraph is to be replaced by the figure from the sign-off IR check,
and the SoC grid may then use 3% minus that figure.

Hand-off views
--------------

``make views`` builds these from the final database into ``build/views/``.

==============================  ========================================================================
file                            content
==============================  ========================================================================
``tdmr_detector.gds``           the full layout of the L
``tdmr_detector.lef``           the abstract: the L drawn as two rectangles of obstruction on every
                                layer, the signal pins and the M9 supply pins, nothing in the notch
``tdmr_detector_ss.lib``        boundary timing in ``func`` at SS (0.63 V, 100 C)
``tdmr_detector_ff.lib``        the same at FF (0.77 V, 0 C)
``func.sdc``, ``shift.sdc``     the constraints of each mode as the block is signed off
``*_resolved.sdc``              the same with each port budget written as a number, for timing the
                                netlist without the sign-off command's ``sdc.tcl``
``tdmr_detector.v``             the final netlist, with scan
``tdmr_detector.spef``          parasitics extracted from the final layout
==============================  ========================================================================

The Liberty views are written one corner per session, from the ``func``
constraints with no driving cell on the clock ports, because the top's own
tree drives them. Their arcs keep the block's 5% OCV derate, so a top that
derates the block again counts it twice. Paths through the SRAMs rest on
their typical-only views and are estimates. ``scan_en`` and ``test_mode``
are held in ``func``, so they have no arcs. The model's area is the cell area,
not the area of the L.

The loop-path report (every path from a state-metric register to a
state-metric register, at SS with OCV) is written by ``make signoff`` with the
run records in ``runs/``.
