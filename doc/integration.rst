TDMR soft detector integration notes
====================================

``tdmr_detector`` is one flat ASAP7 hard macro for the L-shaped slot beside
the timing-recovery block. Equalized samples enter on its west edge and the
soft values of the neighbor tracks on its south edge, and the LLRs leave from
its east edge toward the LDPC decoder. The APB completer with its clock and
reset, and the scan ports, are on the south edge. The ports and registers are
specified in the interface description ("TDMR soft detector interface"), and
the function in the specification ("TDMR soft detector specification").

The block is signed off. Unless a line names another run, the figures here
come from ``make signoff`` of commit ``97e4b9b``, which ended in SIGNOFF PASS
(``runs/sixth_layout.rst``), and from its final database. That run was made
in the clone that had built the sixth layout; no stage of the layout ran
again in it, since no input of theirs had changed in content. ``make
signoff`` of commit ``95de3ff`` built the same layout again from an empty
build folder, and gave the same final netlist, views and sign-off figures.
Figures that run did not record were measured with OpenSTA on that
database, with sign-off's extracted parasitics and ``constraints/func.sdc``,
one corner per session, and the text says so. The SRAMs have typical-only
timing views and no power model, so every timing, power and drop figure in
these notes is an estimate.

Slot and outline
----------------

The block is an L with a bounding box of 1.6 wide to 1 high. The top-right
corner, 40% of the width and 50% of the height, is the notch that belongs to
the timing-recovery block. The outline was sized for 54% utilization at RTL
freeze and does not change.

======================  ====================================================================
item                    value
======================  ====================================================================
bounding box            261.792 x 163.620 um, 42,834 um2
vertices (um)           (0, 0), (261.792, 0), (261.792, 81.810), (157.086, 81.810),
                        (157.086, 163.620), (0, 163.620)
notch                   x 157.086 to 261.792, y 81.810 to 163.620 (104.706 x 81.810 um)
area of the L           34,268 um2
core                    1.08 um inside every edge of the L, notch edges included,
                        33,354 um2
======================  ====================================================================

Nothing of the block enters the notch on any layer: no cell, wire, strap, pin
or fill. The LEF keeps the bounding box as its ``SIZE``, because LEF has no
polygon outline, and draws the L as two obstruction rectangles on every
layer, M1 to M9 included. The lower bar is (0, 0) to (261.792, 81.810) and
the arm (0, 81.810) to (157.086, 163.620). The notch carries no obstruction,
so the timing-recovery block and its wires may use it on every layer. The
whole L is blocked, so no SoC wire crosses the block.

Pins
----

Every signal pin is a single shape on the die edge, 0.192 um deep and
0.024 um wide. Positions below are the centres of the shapes in the LEF
written by ``make views``, measured along the edge from the south-west
corner. A bus occupies one row, bit 0 first, at the pitch given.

West edge, M4, x = 0 (18 pins, y 39.900 to 89.628):

======================  ===  ==================  =========
ports                   dir  y (um)              pitch (um)
======================  ===  ==================  =========
``rst_n``               in   39.900
``clk``                 in   41.868
``smp_valid``           in   73.788
``smp_start``           in   74.844
``smp_data[0:13]``      in   75.900 to 89.628    1.056
======================  ===  ==================  =========

South edge, M5, y = 0 (127 pins, x 36.636 to 193.164):

======================  ===  ==================  =========
ports                   dir  x (um)              pitch (um)
======================  ===  ==================  =========
``nbr_valid``           in   36.636
``nbr_start``           in   37.740
``nbr_data[0:23]``      in   38.844 to 64.236    1.104
``pclk``                in   73.308
``presetn``             in   74.364
``apb_paddr[0:11]``     in   75.420 to 87.036    1.056
``apb_penable``         in   88.092
``apb_prdata[0:31]``    out  89.148 to 121.884   1.056
``apb_pready``          out  122.940
``apb_psel``            in   123.996
``apb_pslverr``         out  125.052
``apb_pwdata[0:31]``    in   126.108 to 158.844  1.056
``apb_pwrite``          in   159.900
``scan_en``             in   172.764
``test_mode``           in   173.964
``scan_in[0:7]``        in   175.164 to 183.564  1.2
``scan_out[0:7]``       out  184.764 to 193.164  1.2
======================  ===  ==================  =========

East edge, M4, x = 261.792, on the lower bar (22 pins, y 3.996 to 29.196):

======================  ===  ==================  =========
ports                   dir  y (um)              pitch (um)
======================  ===  ==================  =========
``llr_valid``           out  3.996
``llr_data[0:11]``      out  5.196 to 18.396     1.2
``llr_window[0:8]``     out  19.596 to 29.196    1.2
======================  ===  ==================  =========

No pin lies on the north edge of the arm or on the two notch edges.
``apb_paddr[1:0]`` and ``apb_pwdata[31:23]`` have pins but drive nothing,
because no register uses those bits. The supply pins are described under
"Power".

Clocks
------

Both clock trees are built inside the block. The SoC brings each clock to its
pin and balances that pin as a sink with the insertion delay below. Each
figure is the mean clock arrival over the clock's registers (SRAMs and clock
gates left out), each register taken midway between its early and late
arrival, which is how sign-off's clock check computes it. The ranges cover
every register of the clock.

=========  =========================  ==================  =========  ============================
clock      ``func``                   ``shift``           registers  insertion delay, SS / FF (ps)
=========  =========================  ==================  =========  ============================
``clk``    900 MHz (1,111 ps)         100 MHz             7,385      mean 428.0 / 266.7, range
                                                                     386.1 to 496.0 / 242.0 to
                                                                     314.7
``pclk``   250 MHz (4,000 ps),        100 MHz, in phase   82 (81     mean 83.8 / 49.1, range 82.1
           asynchronous to ``clk``    with ``clk``        flops and  to 85.2 / 47.5 to 50.5
                                                          the scan
                                                          latch)
=========  =========================  ==================  =========  ============================

The means are those of sign-off's clock check in the run of ``97e4b9b``. The
ranges were measured with OpenSTA as described at the top, and the means of
that measurement agree with sign-off's to 0.1 ps. The registers on the ports
arrive close together, as the same measurement shows:

===========================  ===============  ===============
port registers               SS (ps)          FF (ps)
===========================  ===============  ===============
``smp_*`` (16)               403.7 to 406.8   253.8 to 256.6
``nbr_*`` (26)               416.6 to 419.9   263.2 to 266.8
``llr_*`` (22)               421.5 to 427.2   276.4 to 281.5
``apb_*`` (70)               82.1 to 85.2     47.5 to 50.5
===========================  ===============  ===============

Every crossing between the two clocks lies inside the block and is
synchronised there, so the SoC needs no phase relation between them in
``func``. Their ratio matters in one place. The core holds its reset for 16
``clk`` cycles, about four ``pclk`` periods at the planned frequencies, so
that ``apb_if`` always sees it. ``pclk`` must run at between one eighth of
the ``clk`` frequency and the ``clk`` frequency.

Port budgets
------------

A budget is the SoC's share of the clock period outside the block. It counts
from the mean clock arrival at the block's registers, not from the clock pin.
In ``constraints/func.sdc`` each budget names the register whose clock
arrives nearest to that mean (``at_mean_arrival``), and the budget starts at
the clock edge as it reaches that register. For example, at SS the ``clk``
edge reaches the mean 428.0 ps after the ``clk`` pin. A sample with its
400 ps budget may therefore reach the ``smp_*`` pins up to 828.0 ps after the
edge at the ``clk`` pin, before OCV. If the SoC clocks the equalizer's output
flops at the same moment as the block's registers, the equalizer gets its
full 400 ps from its flop to the pin.

==================  =====  ==========  ===============  ===========================
ports               edge   clock       budget (func)    source or sink
==================  =====  ==========  ===============  ===========================
``smp_*``           west   ``clk``     400 ps in        equalizer, abutting
``nbr_*``           south  ``clk``     600 ps in        track buffer, across the
                                                        channel
``llr_*``           east   ``clk``     450 ps out       LDPC decoder
``apb_*``           south  ``pclk``    2.0 ns in, out   APB requester
``scan_in``,        south  ``clk``     400 ps in,       idle in ``func``
``scan_out``                           450 ps out
==================  =====  ==========  ===============  ===========================

For an input, data may arrive at the pin up to its budget after the edge at
the reference register. For an output, the budget is the time that the path
from the pin to the receiving flop needs, so the block delivers its data that
much before the next edge. Every stream and APB port goes straight to or from
a flop inside the block. Timing assumes a ``BUFx2_ASAP7_75t_L`` driving each
input and a 10 fF load on each output. In ``shift`` every port has 3.0 ns in
and out at 100 MHz, against the same kind of reference. ``rst_n`` and
``presetn`` have no budget. Each reaches only the first stage of its
synchroniser, within 1,111 ps and with no hold check, so the SoC may drive
them from any clock.

Hold at the ports
~~~~~~~~~~~~~~~~~

Every input and output also has a minimum delay of 0 ps against the same
reference register. This is the hold contract the top must keep at every
corner: no input changes before the edge reaches the reference register, and
the block changes no output before it. The table gives the slack that the
block keeps beyond that contract at its own port registers, with the 8 ps
hold uncertainty included, as measured with OpenSTA in the way described at
the top. The top may spend up to this slack, as a minimum input or output
delay down to minus the slack, but the contract is 0 ps.

=====================  ===  ==============  ==============  ======================================
ports                  dir  hold, FF (ps)   hold, SS (ps)   worst path at FF
=====================  ===  ==============  ==============  ======================================
``smp_*``              in   32.2            84.3            ``smp_data[13]`` to ``smp_data_q[13]``
``nbr_*``              in   29.8            88.2            ``nbr_data[12]`` to ``nbr_data_q[12]``
``apb_*`` inputs       in   19.0            40.4            ``apb_paddr[9]`` to
                                                            ``u_apb_if/addr_q[7]``
``scan_in``            in   17.9            25.2            ``scan_in[5]`` to
                                                            ``u_bm_store/wu_word[229]``
``llr_*``              out  59.3            95.2            from ``u_llr_unit/llr_data[1]``
``apb_*`` outputs      out  45.8            94.8            from ``u_apb_if/apb_prdata[31]``
``scan_out``           out  61.6            120.3           to ``scan_out[0]``
=====================  ===  ==============  ==============  ======================================

The scan inputs keep the least slack (17.9 ps at FF). Inside the block, the
worst hold slack is 8.9 ps at FF in both modes, at a write-data input of
branch-metric SRAM bank 1.

Streams
-------

Both streams carry a valid flag and no ready signal. The equalizer may leave
gaps in the sample stream, but the LDPC decoder must take an LLR pair in
every cycle in which ``llr_valid`` is high. Within a window the LLR pairs
leave in reverse order, each tagged with its window index in ``llr_window``.
The specification's "Latency" section bounds a pair's latency at 275 cycles
for a sector with no gaps, under the ceiling of 280. The testbench's
sustained workload measured 268 cycles and 2.0 bits a cycle in sign-off.

The track buffer sends one beat for each pair of bit positions and marks a
sector's reference beat with ``nbr_start``. The neighbor stream must lead the
samples. The marked beat must arrive before the sector's first pair, and each
pair's beat must arrive between 2 and 253 beats ahead of the pair, as the
specification's "Neighbor alignment" section defines the lead. At most four
markers may wait for their sectors. A lead near the middle of the window
leaves the most room. For example, with ``NBR_OFFSET`` = 0 and the marked
beat 128 beats ahead of the sector's first pair, either stream can fall about
125 beats behind the other before any pair goes missing.

Resets
------

``rst_n`` resets the core and its configuration, and ``presetn`` resets the
APB interface only. Each may be asserted at any time and used alone. Each is
taken through a synchroniser and acts synchronously in its own domain, so its
clock must run while it is low. ``rst_n`` must stay low for at least two
``clk`` cycles and ``presetn`` for at least two ``pclk`` cycles. The core
holds its own reset for 16 ``clk`` cycles after ``rst_n`` rises, and APB
transfers that meet it complete with ``apb_pslverr``. The interface
description ("Resets" under "Where requests meet") gives the outcome of a
reset during a transfer or a sector.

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

After a core reset the configuration is back at its reset values and must be
loaded again. After an APB reset alone the core keeps its configuration and
its streams carry on. The transfer that was in flight may or may not have
been carried out, so software repeats it.

APB and registers
-----------------

The completer follows the APB protocol with wait states. It has a 12-bit byte
address, of which bits ``[1:0]`` are ignored, and 32-bit data. It has no
``PPROT`` or ``PSTRB``. A refused transfer ends with ``apb_pslverr`` high
together with ``apb_pready``. The registers lie in the core domain, so every
transfer crosses to the core and back and takes several ``pclk`` cycles. The
count depends on the phase of the two clocks and is not specified, so the
requester must wait for ``apb_pready``. The interface description gives the
fields in "Registers", the handshake in "APB transfers", and the outcome of
every collision in "Where requests meet".

=========  ==================  ======  ====================================================
address    register            access  fields
=========  ==================  ======  ====================================================
``0x000``  ``CONTROL``         RW      ``[0]`` ``RUN``
``0x004``  ``STATUS``          RO/W1C  ``[0]`` ``BUSY``, ``[1]`` ``ACTIVE`` (RO),
                                       ``[8]`` ``EARLY_START``, ``[9]`` ``STRAY_PAIR``,
                                       ``[10]`` ``NBR_MISSING``, ``[11]`` ``NBR_ERROR``
                                       (write 1 to clear)
``0x008``  ``SECTOR_WINDOWS``  RW      ``[9:0]`` windows in a sector, 1 to 512, reset 32
``0x00C``  ``NBR_OFFSET``      RW      ``[7:0]`` beats from the marker to the first pair's
                                       beat
``0x010``  ``NBR_THRESHOLD``   RW      ``[5:0]`` magnitude below which a neighbor value is
                                       unreliable
``0x014``  ``TARGET``          RW      ``[6:0]`` ``g0``, ``[14:8]`` ``g1``, ``[22:16]``
                                       ``g2``, reset 8, 16, 8
``0x018``  ``PREDICTOR``       RW      ``[5:0]`` ``p``
``0x100``  ``TABLE[0..71]``    RW      at ``0x100 + 4 * row``: ``[7:0]`` weight,
                                       ``[15:8]`` bias, ``[22:16]`` mean shift, reset
                                       weight 16
=========  ==================  ======  ====================================================

Fields without a reset value reset to 0. A transfer to an unlisted address
completes with ``apb_pslverr``, and a read of it returns 0. While ``BUSY`` is
set, writes to every register other than ``CONTROL`` and ``STATUS`` are
refused with ``apb_pslverr``. A sector runs with the configuration registers
as they stand when it opens. To change the configuration for the following
sectors as a whole, software clears ``RUN``, polls ``STATUS`` until ``BUSY`` is
0, writes the registers, sets ``RUN``, and restarts both streams at a sector
boundary with the next marker sent after ``RUN`` is set. With ``RUN`` set, a
write is taken only while ``BUSY`` is 0, so a sector can open between two
writes and run with the ones already made.

If the sample stream stops in mid-sector, the sector stays open and ``BUSY``
stays set. Clearing ``RUN`` ends it at its last complete window, and the
LLRs of that window and the ones before it still leave. Clearing ``RUN`` also
empties the marker queue, so the track buffer must send the next sector's
marker after ``RUN`` is set again. The ``STATUS`` flags and what software does
about each are:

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

Scan
----

The block is signed off in two modes, ``func`` and ``shift``. In ``shift``
both clock ports run at 100 MHz from one tester source, in phase, and the
tester holds these pins:

==============  =====  ================================================================
port            shift  use
==============  =====  ================================================================
``scan_en``     1      shift enable, also the test enable of every clock gate
``test_mode``   1      takes both resets straight from their pins
``rst_n``       1      held high through shift, because a reset would clear the chains
``presetn``     1      held high through shift, for the same reason
``scan_in``     data   eight chain inputs
``scan_out``    data   eight chain outputs
==============  =====  ================================================================

In ``func`` both ``scan_en`` and ``test_mode`` must be 0.

The 7,466 scan flops form eight chains. Chains 0 and 1 hold 934 flops and
chains 2 to 7 hold 933. Chain 0 starts with the 81 ``pclk`` flops, then a
lockup latch (``scan_lockup_pclk``, open while ``pclk`` is low), then ``clk``
flops, so it tolerates the skew between the two trees. The chains were
stitched by placement and then ordered by clock arrival once the tree was
built. The flow writes their order as ``scan_chains_cts.txt`` beside its
reports. The scan flops have only an inverted output, so each stage inverts.
A bit shifted in at ``scan_in[k]`` leaves ``scan_out[k]`` after as many
cycles as the chain has flops, inverted once per flop. The scan shift
simulation of the final netlist (``make check-scan-final``) passed through all
eight chains in that run. In sign-off, ``shift`` meets setup at SS with
4,897 ps of slack and hold at FF with 8.9 ps.

Power
-----

The supply pins are M9 straps, 24 for ``VDD`` and 24 for ``VSS``, each
1.6 um wide and running north to south at a pitch of 10.8 um per net. The
``VSS`` straps start at x = 2.28 um and the ``VDD`` straps at x = 7.68 um
(left edges). The straps over the arm (x below 157.086 um, 15 ``VSS`` and
14 ``VDD``) run from y = 1.071 to 162.549 um, and the others from 1.071 to
80.810 um. They are the top of the block's M8 and M9 mesh. M8 and M9 carry
only power, and signals stay on M1 to M7.

==========================================  =================================================
figure (estimate)                           value
==========================================  =================================================
power on the sign-off workload              81.2 mW, the testbench's sustained workload in
                                            ``func`` at TT
static drop, ``VDD``                        0.61% (4.29 mV of 0.7 V), worst at the neighbor
                                            SRAM, (25.3, 18.0) um
static drop, ``VSS``                        0.64% (4.45 mV), worst at forward-metric SRAM
                                            bank 0, (106.6, 63.6) um
static drop, flow's vectorless analysis     1.41% ``VDD``, 1.47% ``VSS`` at 215 mW
==========================================  =================================================

The power and the first two drop figures come from sign-off's power and IR
checks in the run of ``97e4b9b``. The IR check takes each cell's power from
the workload and feeds each net at its 24 M9 pin straps with an ideal supply.
The SRAMs have no power model, and the limits give them 6 mW per 64x256
macro and 3 mW per 128x64 macro as estimates. The last row is the flow's own
analysis at its final report, with its extraction and vectorless activity, on
the sixth layout after the ECO (``runs/sixth_layout.rst``; 9.9 mV and
10.3 mV). The grid is the same in both.

The drop limit is 3% per rail for the block and the SoC grid together,
because their drops add. The specification splits it into 1.5% for each
level. At the sign-off workload the block takes 0.64% of the 3% (on ``VSS``),
which leaves 2.36% for the SoC grid up to the M9 pins. At the flow's
vectorless 215 mW the block takes 1.47% on ``VSS``, just within its half. An
SoC grid that keeps its own drop at the M9 pins within 1.53% covers both
cases.

Hand-off views
--------------

``make views`` builds these from the ECO's final database
(``6_final.odb`` of the flow variant ``eco``) into ``build/views/``. The rules
are in ``flow/views.mk``. The views of the run of ``97e4b9b`` were written
this way, and the LEF check passed on them.

==============================  ======================================================================
file                            content and how it is made
==============================  ======================================================================
``tdmr_detector.gds``           the full layout of the L, a copy of the flow's GDS of the final
                                database, in which ``fakeram7_64x256`` and ``fakeregfile_128x64``
                                are empty cells because the kit has no layout for them
``tdmr_detector.lef``           the abstract, written by OpenROAD's ``write_abstract_lef`` in
                                ``flow/views_lef.tcl`` with every used layer blocked, each
                                bounding-box obstruction then replaced by the two rectangles of the
                                L, and checked by ``flow/views_lef_check.py`` (the L on M1 to M9,
                                pins and obstructions clear of the notch)
``tdmr_detector_ss.lib``        the timing model in ``func`` at SS (0.63 V, 100 C), written by
                                OpenSTA's ``write_timing_model`` in ``flow/views_liberty.tcl`` from
                                the final database with the flow's SPEF
``tdmr_detector_ff.lib``        the same at FF (0.77 V, 0 C), in a session of its own
``tdmr_detector.v``             the final netlist with scan, written by ``flow/views_netlist.tcl``
                                without physical-only cells (fillers, decaps, taps)
``tdmr_detector.spef``          a copy of the flow's extraction of the final database (the kit has
                                one set of extraction rules, so it serves both corners)
``func.sdc``, ``shift.sdc``     copies of ``constraints/``, as the block is signed off, which
                                source the sign-off command's ``sdc.tcl``
``func_resolved.sdc``,          each mode read at SS on the final database with the SPEF and written
``shift_resolved.sdc``          out again by ``flow/views_sdc.tcl``, so every budget is a plain
                                number and ``sdc.tcl`` is not needed
==============================  ======================================================================

The Liberty views are written from a copy of ``func.sdc`` with no driving
cell on the clock ports, because the SoC's own tree drives them. Their setup,
hold and insertion figures carry no OCV, although the constraints that they
are written from derate the block by 5%. The next section shows how far that
moves them from the block's own timing, and the top must apply its own OCV
to them. Paths through the SRAMs rest on their typical-only views and are
estimates.
``scan_en`` and ``test_mode`` are held at 0 in ``func``, so they have no
arcs. The model's area (18,489 um2) is not the area of the L (34,268 um2).
The resolved constraints still name the reference registers chosen at SS
(``u_bwd/branch_difference_q[133]`` for ``clk`` in ``func``,
``u_apb_if/req_wdata[2]`` for ``pclk``), so they serve to time the netlist
with the SPEF, not the Liberty model.

The loop-path report (every path from a state-metric register to a
state-metric register, at SS with OCV) is ``runs/loop_paths.txt``, from
``make signoff`` of ``95de3ff``: the loops of the forward, warm-up and
backward recursions at +217.1, +78.0 and +162.8 ps, and the paths from the
warm-up recursion into the backward one, which it loads at the start of a
window, at +65.5 ps. Each group's 3,872 register pairs are timed at the next
edge, with no exception on them.

Timing model against the block
------------------------------

The SoC times the block through its Liberty views, so one port of each group
is compared with the block's own timing at SS and FF. ``make
views-compare`` (``flow/views_compare.tcl``) reads the model's figures and
times the final database of the run of commit ``97e4b9b`` in OpenSTA,
one corner per session, with sign-off's extracted parasitics of that corner
and ``constraints/func.sdc``. As in the model, setup and hold are counted from
the rising edge at the block's clock pin, with the input launched at that
edge. Clock to output is the arrival at the port after that edge with the
10 fF load of ``func.sdc``. The insertion delay is the earliest and the latest
clock arrival over the sinks of ``clk``, the SRAMs' clock pins included.
Where the model has a rise and a fall figure, the larger is given.

=================  ========================  =======  =======  =======  =======
port               figure (ps)               SS       SS       FF       FF
                                             model    block    model    block
=================  ========================  =======  =======  =======  =======
``smp_data[0]``    setup to ``clk``          -211.5   -193.9   -152.7   -141.6
``smp_data[0]``    hold to ``clk``            252.4    293.6    179.4    203.0
``nbr_data[0]``    setup to ``clk``          -200.3   -180.6   -152.6   -140.2
``nbr_data[0]``    hold to ``clk``            243.8    286.1    178.1    202.8
``apb_pwdata[0]``  setup to ``pclk``           49.2     37.2     20.3     16.1
``apb_pwdata[0]``  hold to ``pclk``            -8.5     20.7     -0.6     13.1
``llr_data[0]``    clock to output, late      564.5    585.1    348.6    363.1
``llr_data[0]``    clock to output, early     564.5    502.9    348.6    317.4
``apb_prdata[0]``  clock to output, late      225.5    231.7    120.6    123.4
``apb_prdata[0]``  clock to output, early     225.5    195.1    120.6    107.0
``clk``            insertion, early           368.1    359.3    232.4    225.9
``clk``            insertion, late            517.2    556.6    316.8    339.5
=================  ========================  =======  =======  =======  =======

The model's setup, hold and insertion figures carry no OCV. On the third
layout's database, the same script run with the model's own constraints and
parasitics and with the derates removed gave exactly the model's figures at
SS. With the derates the stream inputs need more setup and hold time, so a
top that reads the model sees setup and hold at ``smp_*`` and ``nbr_*`` 18 to
42 ps easier at SS than the block itself, and 11 to 25 ps easier at FF. Each
output has a single clock-to-output table, close to the block's late
arrival, and the top uses it for hold as well. It therefore checks hold at the
receivers of ``llr_*`` and ``apb_prdata`` against a figure up to 62 ps later
than the block's early arrival at SS (31 ps at FF). The model leaves out the
driving cell of the clock ports on purpose, because the SoC's tree drives
them, and the block's own figures include it. That cell and the difference
between the flow's extraction, from which the model was written at both
corners, and sign-off's move the figures by up to about 20 ps more in either
direction, as at the APB ports. The late insertion delay is set by the
neighbor-delay SRAM's clock pins, which hang from the nearest register leaf
(557 ps at SS in the flow's extraction, ``runs/clock_latency.txt``). The SRAMs have typical-only timing views, so every figure
in this table is an estimate.

Known weaknesses
----------------

None of these fails a check, but the SoC team should know them:

- Hold at FF is met by 8.9 ps inside the block, at a write-data input of
  branch-metric SRAM bank 1. A flat top can read a block's hold a few ps
  worse than the block alone, so the top should time the block flat once.
- The clock insertion delay at the stream port registers is 404 to 427 ps at
  SS, against about 300 ps planned; the specification's clock-tree table
  gives the measured figure and its cause.
- Setup at SS closes by 5.2 ps after one threshold swap in the ECO, on a
  path from the neighbor-delay unit's context register into a clamp register
  of the branch-metric unit. The placement was not changed for the worst
  paths: the recursions and the LLR unit sit up to about 120 um apart
  (``runs/units.txt``). Of the state-metric groups, the paths from the
  warm-up recursion into the backward one keep the least margin (+65.5 ps
  at SS), and the warm-up's own loop the next (+78.0 ps).
- The DRC deck ran on 92 of the die's 459 windows, as sign-off draws them.
- Sign-off's RTL match rests on 20,000 random cycles for 5 of its 24,071
  compare points, not on a proof.
- Three control mutants survive the testbench (``runs/mutants.rst``).
- Every timing, power and drop figure rests on the SRAMs' typical-only views,
  so they are estimates.
