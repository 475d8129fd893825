TDMR soft detector specification
================================

The TDMR soft detector (``tdmr_detector``) is the only detector of the drive's
read channel. It takes two equalized samples a cycle together with soft values
of both adjacent, already decoded tracks, computes a noise-predictive branch
metric for every branch of an 8-state trellis, and runs a radix-4 max-log-MAP
(BCJR) detection over windows of 128 bits. It sends two 6-bit LLRs a cycle to
the LDPC decoder, in reverse order within each window. It is one flat ASAP7
hard macro for an L-shaped slot, clocked at 900 MHz (1,111 ps), so its
throughput of two bits a cycle covers the 1.8 Gb/s peak channel rate.

This document is the block's plan as well as its specification. The port and
register tables, and the outcome wherever two requests meet, are in the
interface description ("TDMR soft detector interface"). The Python model in
``model/`` follows this document, not the RTL.

Notation
--------

``sat(v, lo, hi)`` clamps ``v`` to ``[lo, hi]``. ``rnd(z / 2^n)`` divides by a
power of two and rounds to nearest, with ties away from zero:
``sign(z) * floor((|z| + 2^(n-1)) / 2^n)``. Every product below is rounded and
then saturated to the width given. All other operations are exact within the
widths stated. A bit ``b`` maps to the level ``a = 2b - 1``.

Data flow
---------

A sample pair enters on ``smp_*``, a neighbor beat on ``nbr_*``. The pair's
neighbor beat is read from the delay line in ``nbr_delay``, which turns it into
four contexts. ``bmu`` computes 32 branch metrics for the pair (16 for each of
its two bits) and writes them as one 256-bit word to a branch-metric SRAM,
while the forward recursion consumes the same word and stores its state
metrics in ``alpha_store``. Once a window is complete, the warm-up recursion
runs backward over it to give the starting metrics of the window before it,
and the backward recursion then runs over that window, reading its branch
metrics and forward metrics again, while ``llr_unit`` forms the LLRs.

Sectors and windows
-------------------

A sector is ``SECTOR_WINDOWS`` windows (1 to 512) of 64 pairs. A pair on
``smp_*`` with ``smp_start`` high opens a sector. The sector is complete once
it has received ``64 * SECTOR_WINDOWS`` pairs. The value of
``SECTOR_WINDOWS`` is taken when the sector opens.

Pairs are handled as follows (``RUN`` is bit 0 of ``CONTROL``):

==============================  =========================================================
case                            outcome
==============================  =========================================================
``RUN`` = 0                     the pair is dropped, with no flag
``smp_start``, no open sector   a new sector opens with this pair
``smp_start``, sector open      early start: the open sector ends at its last complete
                                window, its partial window is dropped, ``EARLY_START``
                                is set, and a new sector opens with this pair
no ``smp_start``, sector open   the pair is accepted as the sector's next pair
no ``smp_start``, none open     the pair is dropped and ``STRAY_PAIR`` is set
==============================  =========================================================

Clearing ``RUN`` while a sector is open ends it at its last complete window,
drops its partial window and sets no flag. A sector that ends with no
complete window gives no output. A sector that ends early still emits the
LLRs of all its complete windows, and its last complete window is decoded as
the sector's last window.

Windows are numbered in arrival order across sectors. Window ``n`` uses
branch-metric SRAM ``n mod 4`` and forward-metric slot ``n mod 4``, whatever
its index within its sector. A dropped partial window does not advance the
number, so the next sector's first window reuses its SRAM and slot.

Branch metrics
--------------

Inputs
~~~~~~

Each pair holds the earlier sample ``x0`` (``smp_data[6:0]``) and the later
sample ``x1`` (``smp_data[13:7]``), both 7-bit two's complement. The later
sample of the sector's previous pair is ``xp``. At the first pair of a sector
``xp`` is 0.

The configuration gives the target ``g0``, ``g1``, ``g2`` (7-bit two's
complement, in sample units), the predictor ``p`` (6-bit two's complement with
5 fraction bits, so ``p / 32`` lies in ``[-1, 31/32]``) and the 72-entry table.
A table entry holds the weight ``w`` (8-bit unsigned), the bias ``c`` (8-bit
unsigned) and the mean shift ``m`` (7-bit two's complement, in half samples).

Noise prediction
~~~~~~~~~~~~~~~~

All error terms are in half samples. For each bit of the pair the live part is:

* earlier bit: ``q0 = sat(rnd(p * xp / 2^4), -128, 127)`` and ``u0 = 2 * x0 - q0``
* later bit: ``q1 = sat(rnd(p * x0 / 2^4), -128, 127)`` and ``u1 = 2 * x1 - q1``

so ``u`` lies in ``[-255, 254]``. Only ``q`` needs a multiplier in the
datapath.

A branch of one bit is given by four bits ``(c3, c2, c1, c0)``, newest first:
``(b[k], b[k-1], b[k-2], b[k-3])`` for the earlier bit of the pair and
``(b[k+1], b[k], b[k-1], b[k-2])`` for the later one, where ``b[k]`` is the
earlier bit. The target terms depend only on the configuration:

* ``y(c3, c2, c1) = g0 * a(c3) + g1 * a(c2) + g2 * a(c1)``, in ``[-192, 192]``
* ``r(c2, c1, c0) = sat(rnd(p * y(c2, c1, c0) / 2^4), -512, 511)``
* ``t(c3, c2, c1, c0) = 2 * y(c3, c2, c1) - r(c2, c1, c0)``, in ``[-768, 768]``

The 16 values of ``t`` are computed in ``cfg_regs`` in a three-stage pipeline
that starts from the value being written, so they hold their new values from
the second edge after a write of ``TARGET`` or ``PREDICTOR`` (and after
reset). ``bmu`` reads them in ``P + 3``, so a sector whose first pair arrives
in the cycle after the write already uses them. ``bmu`` must never read them
earlier than ``P + 3``.

Table row
~~~~~~~~~

Each bit position has two neighbor values, upper and lower track, 6-bit two's
complement. A neighbor value ``v`` has the context

======================================  =========
condition                               context
======================================  =========
``|v| < NBR_THRESHOLD``                 0, unreliable
otherwise, ``v >= 0``                   1, positive
otherwise, ``v < 0``                    2, negative
======================================  =========

where ``|v|`` is in ``[0, 32]``. A pair whose neighbor beat is missing
(see "Neighbor alignment") has context 0 for all four values. The table row
of a branch is ``8 * (3 * ctx_upper + ctx_lower) + 4 * c3 + 2 * c2 + c1``,
with the contexts of the bit's own position.

Metric
~~~~~~

With ``w``, ``c`` and ``m`` from the row:

#. ``v = u - t(c3, c2, c1, c0) - m``, in ``[-1087, 1086]``
#. ``d = sat(v, -64, 63)``
#. ``s = d * d``, in ``[0, 4096]``
#. ``metric = sat(rnd(w * s / 2^10) + c, 0, 255)``

The metric is 8-bit unsigned. Smaller is more likely.

Word layout
~~~~~~~~~~~

The 256-bit branch-metric word of a pair holds 32 metrics of 8 bits. Metric
``i`` is in bits ``[8i+7:8i]``. Entries 0 to 15 belong to the earlier bit with
``i = 8 * c3 + 4 * c2 + 2 * c1 + c0``, entries 16 to 31 to the later bit with
``i = 16 + 8 * c3 + 4 * c2 + 2 * c1 + c0``.

Trellis and recursions
----------------------

The state before bit ``k`` is ``s = 4 * b[k-1] + 2 * b[k-2] + b[k-3]``. One
radix-4 step takes the pair's bits ``b[k]``, ``b[k+1]`` from ``s`` to
``s' = 4 * b[k+1] + 2 * b[k] + (s >> 2)``. Its branch metric is the sum of the
two bit metrics::

    gamma(s, b[k], b[k+1]) = M[8 * b[k] + s] + M[16 + 8 * b[k+1] + 4 * b[k] + (s >> 1)]

which is 9-bit unsigned. The four predecessors of ``s'`` are the states with
``s >> 2 = s' & 1``, and the four successors of ``s`` are the states with
``s' & 1 = s >> 2``.

Each recursion keeps eight 11-bit state metrics, updated once a cycle modulo
2^11:

* forward: ``A'(s') = min over predecessors s of A(s) + gamma(s, b[k], b[k+1])``
* backward and warm-up: ``B(s) = min over successors s' of B'(s') + gamma(s, b[k], b[k+1])``

A step that starts from equal metrics uses 0 for every state. Two state
metrics never differ by more than 765 (three bits of metric 255), so the
difference of two modulo values, taken as an 11-bit signed number, is exact.
A candidate difference ``(A(s1) - A(s2)) + (gamma1 - gamma2)`` lies within
±1275 and is formed with 12 bits; its sign decides the minimum. Ties may pick
either candidate, because the value is the same.

The forward recursion starts each sector from equal metrics. The warm-up over
window ``n + 1`` starts from equal metrics at pair 63 and runs to pair 0; its
result is the starting backward metric at the end of window ``n``. The
backward recursion over a sector's last window starts from equal metrics.

Stored forward metrics
~~~~~~~~~~~~~~~~~~~~~~

For each pair ``j`` of a window, the forward recursion stores the metrics
before the pair, ``A_j``, as eight 8-bit signed differences to state 0::

    D_j(s) = sat(A_j(s) - A_j(0), -128, 127),   word bits [8s+7:8s]

so bits ``[7:0]`` are always 0. The word goes to address ``j`` of slot
``n mod 4``.

LLRs
----

For pair ``j``, the backward recursion holds ``B_{j+1}``, the metrics after
the pair. With ``Bn(s') = B_{j+1}(s') - B_{j+1}(0)`` (exact, within ±765) each
of the 32 branches has the path sum::

    S(s, b[k], b[k+1]) = D_j(s) + gamma(s, b[k], b[k+1]) + Bn(s')

The LLRs are differences of minima, formed exactly:

* earlier bit: ``L0 = min S over b[k] = 1  -  min S over b[k] = 0``
* later bit: ``L1 = min S over b[k+1] = 1  -  min S over b[k+1] = 0``

and then scaled and saturated to 6 bits, symmetric so that the decoder
can negate every value: ``llr = sat(rnd(L / 2^3), -31, 31)``. A positive LLR
favours bit 0. ``llr_data[5:0]`` carries the earlier bit and
``llr_data[11:6]`` the later one; ``llr_window`` carries the window's index in
its sector. Within a window the pairs leave in descending order, pair 63 first.

Window schedule
---------------

Each window passes through three jobs, each on its own unit:

======================  =======================  ================================================  ==========
job                     unit                     starts                                            length
======================  =======================  ================================================  ==========
write                   ``bmu``, forward         at the window's first pair                        64 pairs
warm-up over ``n``      warm-up recursion        when ``n`` is complete, if ``n - 1`` is in the    64 cycles
                                                 same sector
backward over ``n``     backward, ``llr_unit``   when the warm-up over ``n + 1`` has issued its    64 cycles
                                                 last read; for a sector's last window, at the
                                                 later of the first cycle after its last forward
                                                 write and the first cycle after the backward
                                                 over ``n - 1`` has issued its last read
======================  =======================  ================================================  ==========

A read job takes exactly 64 cycles and never waits for input. Let ``C_n`` be
the cycle in which the last branch-metric word of window ``n`` is written. The
cycles below are those in which SRAM reads are issued:

* warm-up over ``n``: addresses 63 down to 0 in ``C_n + 1`` to ``C_n + 64``
* backward over ``n`` (not last): ``C_{n+1} + 65`` to ``C_{n+1} + 128``
* backward over a last window ``n``: 64 cycles from ``max(C_n + 3, E_{n-1} + 1, X)``,
  where ``E_{n-1}`` is the last read of the backward over ``n - 1`` and ``X``
  is ``P + 1`` of the pair that carries the early start, or the first cycle in
  which ``RUN`` is 0, which is the cycle after the core carries out the write

The forward metric of pair ``j`` is written two cycles after its
branch-metric word, so the last forward write of window ``n`` is in
``C_n + 2``. The backward over a last window therefore never reads an
address in the cycle it is written, nor before.

Memory margins
~~~~~~~~~~~~~~

Window ``n + 4`` starts writing only after window ``n + 3`` is complete, in
``C_{n+3} + 1`` or later, which is at least ``C_{n+1} + 129``. The backward
over window ``n`` issues its last read in ``C_{n+1} + 128`` at the latest. The
last read of window ``n`` therefore comes at least one cycle before the first
write of window ``n + 4`` in the branch-metric SRAM, and at least three cycles
before it in the forward-metric SRAM. No SRAM ever sees a read and a write of
one address in one cycle, and no single-port SRAM sees two accesses in one
cycle. The macro models and ``bm_store`` assert both in every simulation,
and a broken margin would also show in the testbench's LLR comparison.

Latency
-------

Latency is counted from the cycle in which a pair is on ``smp_*`` to the
cycle in which its LLR pair is on ``llr_*``. With no gaps, pair 0 of a window
has its backward read ``255 + D_W`` cycles after it arrives, where ``D_W`` is
the depth from the pins to the branch-metric write. The pipeline adds:

=====================================================  ======
step                                                   cycles
=====================================================  ======
input register and ``bmu`` (``D_W = 1 + BMU_DEPTH``)   6
SRAM read, read register with the slot selector        2
stage before the backward step                         1
``llr_unit`` including the output register             4
total overhead                                         13
=====================================================  ======

so the latency is at most 268 cycles. ``BMU_DEPTH`` may grow to 8 if timing
needs it, which gives 271. For a sector whose own input has no gaps the bound
is 275 cycles, against the ceiling of 280 cycles,
whatever comes before or after it. With gaps the bound becomes
``275 + G``, where ``G`` counts the cycles without an accepted pair of the
sector from the pair's arrival to the arrival of the last pair of the next
window of its sector. For a pair in the sector's last complete window, ``G``
counts up to the cycle in which the sector ended (its last pair, the early
start flag, or the cycle in which ``RUN`` was seen cleared).

Neighbor alignment
------------------

Neighbor beats are written into a delay line of 256 beats in one 128x64
two-port SRAM, two beats of 24 bits to a word, on every ``nbr_valid`` while
``RUN`` is 1. ``nbr_start`` marks a sector's reference beat. Markers wait in
a queue of four, in order, and each sector takes the oldest when it opens. A
marker on ``nbr_*`` in the same cycle as a sector's first pair on ``smp_*`` is
queued first, so that sector can take it. The queue is emptied by a core
reset and while ``RUN`` is 0. A marker that finds the queue full is dropped
and sets ``NBR_ERROR``.

Pair ``j`` of a sector uses beat ``i = NBR_OFFSET + j`` counted from the
sector's marked beat, which is beat 0. Its lead is::

    lead = W - i

where ``W`` is the number of beats on ``nbr_*`` since the marker, the marked
beat included, in cycles before the pair's cycle. The beat is used when
``2 <= lead <= 253``. Otherwise it is missing: it has not arrived (or only
just), or it has been overwritten (or nearly). This window keeps every read
at least one word away from the word being written, so the delay line never
sees a read and a write of one address in one cycle. A missing beat gives
context 0 to all four values of the pair and sets ``NBR_MISSING``.

A sector that opens with an empty queue has no marker; every pair of it is
missing, and ``NBR_ERROR`` is set. Once a sector's lead leaves
``[-1024, 1023]`` in any cycle, every later pair of that sector is missing.
Beats written before a core reset are never used, because every marker is
taken after the reset.

The offset counts beats and the marker travels with the neighbor stream, so
the pairing holds across gaps in either stream and across sectors. The
neighbor stream must lead: the marked beat arrives before the sector's first
pair, and beat ``i`` arrives at least two beats before pair ``j``.

Configuration
-------------

The configuration (``TABLE``, ``TARGET``, ``PREDICTOR``, ``NBR_OFFSET``,
``NBR_THRESHOLD`` and ``SECTOR_WINDOWS``) lives in the core clock domain,
because ``bmu`` reads it every cycle. A write to it while ``BUSY`` is set
completes with ``apb_pslverr`` and changes nothing. ``BUSY`` is set while a
sector is open, while any accepted pair is still in ``bmu``, and in the cycle
in which a sector's first pair is accepted. ``CONTROL`` and ``STATUS`` can be
written at any time. The register map is in the interface description.

Clocks, resets and crossings
----------------------------

``clk`` (900 MHz) runs the whole core. ``pclk`` (250 MHz) runs ``apb_if``
only, and is asynchronous to ``clk``. ``pclk`` must run at between one eighth
of the ``clk`` frequency and the ``clk`` frequency. In the shift mode both run at 100 MHz
from one tester source.

An APB access captures the address, write data and direction in registers
that ``presetn`` does not clear, and raises a request level. ``sync_2ff``
brings the request into the core, which carries out the access with the held
values and raises an acknowledge level, returned through another
``sync_2ff``. ``apb_if`` then ends the transfer and lowers the request, the
core lowers the acknowledge, and ``apb_if`` raises no new request until it has
seen the acknowledge low.

Each reset is asserted asynchronously at the pin and synchronised into its own
domain by ``reset_sync``; inside the domain it acts synchronously, because
the scan flops have no asynchronous reset. The core's internal reset stays
asserted for at least 16 core cycles after ``rst_n`` rises, so ``apb_if``
always sees it through its own synchroniser.

* Core reset alone: the core, its configuration, ``STATUS``, the delay line's
  pointers and the marker queue are cleared, every job is abandoned and
  ``llr_valid`` is low. While ``apb_if`` sees the core in reset it ends any
  transfer with ``apb_pslverr`` and drops its request. After its reset the
  core acts only on a request that it has first seen low, so a request from
  before the reset is never carried out.
* APB reset alone: ``apb_if`` and its request are cleared and ``apb_pready``
  is low from the third ``pclk`` edge after ``presetn`` falls. At the second
  edge it can still rise for one cycle with the answer to the transfer in
  flight. A request that
  the core has already sampled is carried out there, and ``apb_if`` ignores
  its late acknowledge and waits for it to fall. It takes no access for six
  ``pclk`` cycles after its reset, which covers two synchronisers and a core
  cycle while ``clk`` is at least as fast as ``pclk``. An access that the
  requester abandons before its answer is dropped. The core and its streams
  carry on.

``test_mode`` selects the reset pins directly in place of the synchronisers,
so that scan controls the resets.

Clock gating and scan
---------------------

Clock gates are ``ICGx*`` cells behind ``clock_gate``, with the test enable
driven by ``scan_en``. They gate each table entry and each configuration
register, the ``bmu`` pipeline stages, each recursion while it has no job,
the read registers of ``bm_store`` and ``alpha_store``, the neighbor delay line's
registers and the ``llr_unit`` datapath.
Every gate's enable includes the synchronised core reset, so that the
synchronous resets reach gated registers. The valid and window-index
pipelines run on the ungated clock.

Scan uses the kit's ``SDFHx*`` flops in eight chains balanced to within one
flop. The flow swaps each flop for its scan twin after the floorplan and
stitches the chains by placement after global placement, so ``scan_out`` is
tied low in the RTL and joined to the chains in the layout. Once the clock
tree is built, each chain keeps its flops, and its ``clk`` flops are put
in order of clock arrival: grouped by the leaf net that clocks them, latest
first inside a group, and each next group the one that costs least in wire
and in late capture. A bit then moves from a flop clocked later to one
clocked earlier or at the same time everywhere but at the step from one
group to the next, so that shift needs few hold buffers. The flop behind
each ``scan_out`` pin is a port register, held within 5% of the period of
the port registers' mean clock arrival, so each chain ends on the flop
nearest its ``scan_out`` pin among those clocked within 5 ps of the mean
arrival at FF. No chain ends on the first stage of a synchroniser. The
``pclk`` flops are at the head of chain 0 behind a lockup latch
(``DLLx1``, open while ``pclk`` is low). The global route's hold repair
gives the scan hops that cross a clock gate or a unit, and the SRAMs'
inputs, 10 ps more margin than the others, since their clock paths part
near the root and routing moves their skew most.

Units and pipeline
------------------

Cycles are counted from the cycle ``P`` in which a pair is on ``smp_*``. The
stream inputs are registered at the boundary with no logic in front of the
flops, so the pair is in the input register in ``P + 1``.

=================  ==========================================================================
unit               job
=================  ==========================================================================
``apb_if``         APB completer on ``pclk``, request and acknowledge levels to the core
``cfg_regs``       core-side registers, status, the 16 target terms, access handshake
``nbr_delay``      delay line, marker queue, lead, contexts of each pair
``bmu``            32 branch metrics a cycle, one 256-bit word
``window_ctrl``    sector framing, window numbers, job start and end, SRAM addresses, flags
``bm_store``       four ``fakeram7_64x256`` and two 4:1 read selectors
``acs_radix4``     one radix-4 recursion; three instances (forward, warm-up, backward)
``alpha_store``    two ``fakeregfile_128x64``, differences to state 0
``llr_unit``       32 path sums, four minimum trees, scaling to 6 bits, output register
wrappers           ``sram_64x256_sp``, ``sram_128x64_tp``, ``clock_gate``, ``sync_2ff``,
                   ``reset_sync``
=================  ==========================================================================

The units meet at these cycles:

=========================================================  =====================
event                                                      cycle
=========================================================  =====================
pair in the input register, framing decision               ``P + 1``
neighbor read issued                                       ``P + 1`` or ``P + 2``
contexts of the pair registered at ``bmu``                 ``P + 3``
branch-metric word in ``bmu``'s output register (``C``)    ``P + 1 + BMU_DEPTH``
branch-metric write, forward word input                    ``C``
forward step (metrics before the pair, ``A_j``)            ``C + 1``
forward-metric write                                       ``C + 2``
read issued (warm-up or backward), ``R``                   ``R``
word and forward metrics in read registers                 ``R + 2``
recursion step (``B_{j+1}`` and ``gamma_j`` held)          ``R + 3``
LLRs on ``llr_*``                                          ``R + 3 + LLR_DEPTH``
=========================================================  =====================

``BMU_DEPTH`` is 5 (at most 8) and ``LLR_DEPTH`` is 4, both set in
``tdmr_pkg``.
An ``acs_radix4`` takes its word registered in cycle ``X`` and forms the
radix-4 branch metrics and their differences in the stage before the loop,
registered in ``X + 1``; the loop then does one step in ``X + 1``. The unit
shows the metrics before the step (equal metrics, loaded metrics or its
register) and the registered branch metrics in ``X + 1``, and its register
holds the metrics after the step in ``X + 2``. The backward recursion's first
step over a window that is not a sector's last loads the warm-up's register,
which holds the warm-up's result in exactly that cycle. Only that instance is
built with the load path (parameter ``LOAD``), because the load select sits in
front of the loop's subtractors. The other two apply equal metrics after the
subtractors, which keeps the select's fanout out of their loops.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Every unit handles one pair a cycle, so the detector takes two bits a cycle.
At 900 MHz that is 1.8 Gb/s, exactly the channel's peak rate. The streams have
no ready signal. A gap in the input only delays the write jobs, and a read job
always runs at full rate.

State metrics
~~~~~~~~~~~~~

Take two states ``s1`` and ``s2`` at the same step. The best path into ``s1``
passed some state ``u`` two steps (four bits) earlier, and spent at least the
metric of its first bit after ``u``. A path into ``s2`` can leave ``u`` with
the same first bit and then take the three bits that name ``s2``, each at a
metric of at most 255. So ``A(s2) <= A(s1) + 765``, and the spread of the
state metrics never exceeds 765 in any recursion. An 11-bit modulo difference
is exact up to ±1,023, which covers it. A candidate difference adds the
difference of two radix-4 branch metrics, at most 510 either way, so it
reaches ±1,275 and needs 12 bits.

Memories
~~~~~~~~

A window holds its branch-metric SRAM and its forward-metric slot from its
first write in slot ``n`` to the backward job's last read in slot ``n + 3``.
Four windows are therefore live at once, and each store has four places.

=====================  ==========================  ======================================  ===========
store                  one window                  macros                                  area (um2)
=====================  ==========================  ======================================  ===========
branch metrics         64 words of 256 bits        four ``fakeram7_64x256``,                     6,224
                       (32 metrics of 8 bits)      33.25 x 46.8 um, one window each
forward metrics        64 words of 64 bits         two ``fakeregfile_128x64``,                     562
                       (8 states of 8 bits)        8.36 x 33.6 um, two slots each
neighbor delay line    (not per window)            one ``fakeregfile_128x64``, 256 beats           281
                                                   of 24 bits, two to a word
total                                              seven macros                                  7,067
=====================  ==========================  ======================================  ===========

The margins given under "Memory margins" are tightest with no gaps. Window ``n
+ 4`` then writes address 0 of the branch-metric SRAM one cycle after the
backward job over window ``n`` has read it, and writes its first forward
metric three cycles after that read. Gaps only move the writes later.

The delay line holds 256 beats, which at one beat a cycle is 256 cycles of
lead. The lead window of 2 to 253 beats takes a few beats off each end, so
that a read stays at least one word clear of the word being written, both at
the newest end and where the oldest word is about to be replaced.

Schedule latency
~~~~~~~~~~~~~~~~

With no gaps, pair 0 of window ``n`` is written in ``C_n - 63`` and read again
by the backward job in ``C_{n+1} + 128 = C_n + 192``. That is 255 cycles:
three slots of 64 cycles, then 63 steps back down the window. Pair ``j`` is
read after ``255 - 2j`` cycles, so pair 0 sets the latency. The pipeline
outside the loops adds 13 cycles (see "Latency"), which gives 268.

Recursion loop timing
---------------------

The recursions set the clock. Each does one radix-4 step a cycle, and the
latency ceiling leaves no room to pipeline the loop. The four predecessors of
a state share their newest bit, so the eight states fall into two groups of
four that feed the same four successors. The loop compares before it adds: it
forms the six modulo differences of the state metrics within each group (12
subtractors in all), adds the branch-metric differences that the stage before
the loop has formed, and takes the signs. The four candidate sums of every
state are formed in parallel, and a 4:1 select of them gives the new metric.

The budget for the loop at SS (0.63 V, 100 C) is:

=============================================================  ========
item                                                           ps
=============================================================  ========
clock period                                                   1,111
setup uncertainty                                              -27
5% derate on about 800 ps of path and clock                    -40
clock-to-output and setup                                      -90
state difference plus branch difference, sign (one carry-save  -400
stage and a 12-bit carry)
select decode and 4:1 selection of the candidate sums          -150
fanout to 12 subtractors and candidate adders, wire            -120
margin                                                         about 280
=============================================================  ========

This is a budget, not a measured figure. Once the first synthesis has run, it
is replaced by the worst path of the state-metric group at SS with OCV.

The backward recursion's first step over a window that is not a sector's last
starts from the warm-up recursion's state register (``load_metrics``) and
takes it through the same subtractors, compare and select as its own loop, so
the paths from the warm-up's state-metric registers into the backward's have
the same depth plus the wire between the two units. They start and end on
state-metric registers, and form a fourth group beside the three loops, held
to the same rule: it closes at SS with OCV, with no exception on it. In the
sixth layout (``make signoff`` of ``95de3ff``, ``runs/loop_paths.txt``) the
forward, warm-up and backward loops close at +217.1, +78.0 and +162.8 ps at
SS with OCV, and the warm-up into the backward at +65.5 ps, the least of the
four, over the wire between the two units.

Floorplan
---------

Outline
~~~~~~~

The block is an L. Its bounding box is 1.6 wide to 1 high, and the top-right
corner, 40% of the width and 50% of the height, is a notch that belongs to the
timing-recovery block. The size follows from a starting utilization of 54%,
counted as standard cells plus macros over the core area of the L. The notch
takes 20% of the box, so with the cell area ``A_cells`` and the macro area
``A_macros`` in um2::

    A_L = (A_cells + A_macros) / 0.54
    H   = sqrt(A_L / (0.8 * 1.6))
    W   = 1.6 * H,   notch 0.4 * W by 0.5 * H

The first estimate took 49,000 cells at about 0.15 um2 each. Synthesis gave
84,469 cells, so the outline was sized again from the synthesised cell area
with the scan flops, and it is this one that RTL freeze fixes:

===========================  ===================  ============================
quantity                     first estimate       synthesis (84,469 cells)
===========================  ===================  ============================
macro area                   7,067 um2            7,067 um2
core area of the L           26,790 um2           33,354 um2
bounding box                 231.5 x 144.7 um     261.792 x 163.620 um
notch                        92.6 x 72.3 um       104.706 x 81.810 um
===========================  ===================  ============================

The box's sides are rounded to the placement grid, and the core keeps
1.08 um inside every edge of the L, the notch's edges included.

The die is drawn as the L itself, with six vertices. If a tool cannot take the
polygon, the die is the bounding box with the notch blocked, and the hand-off
LEF still shows the L. The notch is covered by hard placement and routing
blockages on every layer, and no cell, wire, strap, pin or fill enters it.

Macros and units
~~~~~~~~~~~~~~~~

The data flow runs west to east along the lower bar. ``bmu`` fills the west
part of the bar and of the arm, with the table registers beside its metric
lanes. ``nbr_delay`` and its macro sit near the south-west corner, where
``nbr_*`` enter. The four branch-metric SRAMs sit around the inside corner of
the notch, BM0 and BM1 in the arm against the notch's left edge and BM2 and
BM3 in the bar under its lower edge. The three recursions, ``alpha_store`` and
the read selectors fill the region just below and left of the inside corner,
so that the 256-bit words to and from the four macros stay short.
``llr_unit`` sits at the lower east end of the bar, next to the ``llr_*``
pins.

::

                       no pins
      +----------------------------------------+
      |  bmu         ch BM0    ch BM1          |  notch: timing recovery,
      |  (arm)                                 |  blocked on every layer
      |                                        +--------------------------+
  W   |  bmu, table    forward, warm-up,         ch BM2     ch BM3        |  E
  clk |                backward, alpha_store                              | llr_*
  smp |  nbr_delay     read selectors            llr_unit                 |
      +-------------------------------------------------------------------+
         nbr_*            apb_*, pclk, presetn          scan_*

     ch: channel of 25 um in front of the macro's west pin edge

Every SRAM has its pins on the west edge (orientation R0 or MX). A 64x256
macro has 521 signal pins along one M4 edge of 46.8 um, and the macros block
M1 to M4. In front of every SRAM pin edge lies a channel about 25 um wide that
holds only that macro's read registers and hold buffers, kept free of other
cells by soft blockages. So BM1 stands 25 um east of BM0, and BM3 25 um east
of BM2, and the pins escape within the channel rather than over the
neighbouring macro.

Where the units landed
~~~~~~~~~~~~~~~~~~~~~~

The figures come from the routed database after the ECO of the sixth layout,
signed off by ``make signoff`` of commit ``97e4b9b``, drawn and measured by
``make floorplan-report`` (``runs/units.png``, ``runs/units.txt`` and
``runs/bm_word_wires.txt``). The seven macros are placed exactly as the floorplan intends. The same is true for
the units that follow their pins: ``bmu`` with its table registers in the west,
``nbr_delay`` in the south-west corner, ``apb_if`` in the middle of the south
edge and ``llr_unit`` at the east end of the bar. The recursions do not gather
at the inside corner of the notch. The warm-up recursion is placed under BM0
and BM1, close to the plan. The backward recursion went to the south edge under
BM2, beside ``llr_unit``, and the forward recursion went to the north-west end
of the arm, beside ``bmu``. In the RTL the forward recursion takes the
branch-metric word from ``bmu`` before it is stored, and the LLR unit takes its
gammas from the backward recursion. No SRAM read data reaches either of them,
so nothing pulls them toward the macros. The two read selectors of ``bm_store``
are placed with their consumers. The ``wu_word`` registers sit inside the
warm-up recursion and the ``bw_word`` registers beside the backward recursion,
so every SRAM word must cross the core to reach the farther register bank. The
longest routed path from an SRAM pin to its selector register is 341 um (BM0 to
``bw_word``) and 261 um (BM3 to ``wu_word``), against 67 um from BM1 to
``wu_word``. From the registers the word then reaches its recursion within
80 um. For example, a bit from BM3 to the backward recursion runs 271 um of
routed wire, although its SRAM pin and its first cell in ``u_bwd`` are only
53 um apart. The ranges below hold the middle 80% of each unit's cell centres
(10th to 90th percentile), in um from the die's south-west corner. The inside
corner of the notch is at (157.1, 81.8) and the core's corner is at
(156.0, 80.7).

=====================  ===========================  ==================================  ====================================
instance               plan                         placed                              against the plan
=====================  ===========================  ==================================  ====================================
``u_bmu``              west part of the bar and     x 9.3 to 106.7, y 19.8 to 99.8      as planned
                       the arm
``u_cfg_regs``         table registers beside the   x 41.4 to 78.2, y 7.4 to 63.3       as planned, in the south-west of
                       metric lanes of ``bmu``                                          ``u_bmu``
``u_nbr_delay``        south-west corner, at the    macro at (21.1, 1.1), cells         as planned
                       ``nbr_*`` pins               x 31.9 to 47.0, y 4.5 to 15.5
BM0, BM1               arm, against the notch's     origins (64.5, 115.7) and           as planned, BM1 east edge at the
                       west edge                    (122.7, 115.7)                      core's corner
BM2, BM3               bar, under the notch's       origins (169.2, 33.9) and           as planned, tops at the corner
                       south edge                   (227.4, 33.9)                       level, BM3 flush with the east edge
``u_warmup``           below and left of the        x 91.3 to 148.3, y 84.9 to 105.2    close, under BM0 and BM1
                       inside corner
``u_bwd``              below and left of the        x 127.3 to 214.7, y 10.7 to 28.8    moved to the south edge under BM2,
                       inside corner                                                    50 to 70 um below the corner
``u_fwd``              below and left of the        x 9.0 to 56.0, y 101.1 to 133.0     moved to the north-west end of the
                       inside corner                                                    arm, 100 to 150 um west of the corner
``u_alpha_store``      below and left of the        macros at (102.4, 47.1) and         macros as planned, cells spread
                       inside corner                (130.8, 47.1), cells x 33.9 to      west toward ``u_fwd``
                                                    155.5, y 26.9 to 96.3
read selectors         below and left of the        ``wu_word`` x 96.3 to 143.9,        each placed with its recursion
(``u_bm_store``)       inside corner                y 87.3 to 110.3, ``bw_word``
                                                    x 124.9 to 193.8, y 29.3 to 39.3
``u_llr_unit``         east end of the bar, at the  x 160.6 to 234.4, y 4.2 to 20.4     as planned
                       ``llr_*`` pins
``u_apb_if``           middle of the south edge,    x 78.6 to 127.8, y 1.5 to 5.5       as planned
                       at the ``apb_*`` pins
``u_window_ctrl``      not placed by the plan       x 86.2 to 154.9, y 10.7 to 75.2     between the recursions
=====================  ===========================  ==================================  ====================================

Pins
~~~~

======  ==============================================================  =====
edge    ports                                                           pins
======  ==============================================================  =====
west    ``clk``, ``rst_n``, ``smp_*``                                   18
south   ``nbr_*`` at the west end, ``pclk``, ``presetn``, ``apb_*``     127
        in the middle, ``scan_en``, ``test_mode``, ``scan_*`` east
east    ``llr_*``, on the lower bar                                     22
======  ==============================================================  =====

No pin goes on the two notch edges or on the arm's north edge. The supply
pins are the M9 straps (see "Power grid").

Clocking
--------

``clk`` enters on the west edge. A root buffer near the pin drives a trunk to
the middle of the lower bar, and the tree spreads from there to the 7,385
``clk`` flops, the 101 clock gates and the ten clock pins of the seven macros.
The trunk's root and end are found from the ``clk`` pin and the die outline.
The clock gates are sized by the registers they clock (ICGx4 above 64
registers, ICGx2 below) before the tree is built. The SRAM clock pins are
taken off the net before clock tree synthesis and joined to the register
tree afterwards, each through a clock buffer of its own. The branch-metric
and forward-metric SRAMs are clocked 20 ps ahead of the median register
driving their inputs. Each is fed from a net of the ungated tree near it
(within 40 um where one is early enough, else the nearest one that is)
through a chain of buffers no more than 40 um apart, which also makes up
the delay that the target asks for. A long clock wire to an SRAM is routed
on lower layers than the M5 that the estimate assumes: in the fifth layout,
an SRAM fed over 177 um came out 96 ps later against a launching register,
routed and extracted at FF, than the placement's estimate put it. The SRAM's
50 ps hold on its write data is then met with few buffers, and its write
paths keep their setup margin. The neighbor-delay
SRAM, whose write paths have less setup slack, hangs from the nearest
register leaf. Clock wires are estimated on M5, and every clock buffer is
LVT. The tree builder balances each branch to the latest one, which leaves the stream port
registers later than the mean arrival that the port budgets count from. Once
the tree is built, each group of ``smp``, ``nbr`` and ``llr`` registers that
shares a clock gate therefore gets a clock buffer of its own, fed from the
point of its branch that brings the group nearest to the mean.

=========================================  ==============================
clock tree target                          value
=========================================  ==============================
skew among the port registers              30 ps
insertion delay, pin to register           about 300 ps planned; about
                                           430 ps measured at SS (below)
=========================================  ==============================

The insertion delay that the layouts reach is above the plan's. In the
sixth layout's sign-off run (``make signoff`` of commit ``97e4b9b``,
``runs/sixth_layout.rst``) the 79 port registers had a mean clock arrival of
428.0 ps at SS and 266.7 ps at FF. On its final database with the flow's
extraction at SS (``make clock-latency``, ``runs/clock_latency.txt``), the
6,969 gated flops came at a median of 460 ps (413 to 499), the 101
clock-gate pins at 354 ps, the 416 ungated flops at 495 ps (432 to 529) and
the branch-metric and forward-metric SRAMs at 414 to 448 ps. The gated
flops set the latency that the tree builder balances to, and the cause is
the tree's structure: the trunk (about 100 ps), three or four levels down to
the 101 clock gates, the gate, and two or three levels below it. Earlier
trials showed that with no delay buffers at all the gated flops still come at
434 ps; the 29 delay buffers only bring the ungated flops up to the gated
ones. About 300 ps needs fewer levels on the way to the gates (the gates fed
from the upper levels of the tree, a trunk of two larger buffers), not only
larger buffers; BUFx16f as the tree's root and tree buffer is worth about
30 ps. The port budgets count from the measured mean
arrival, so the longer insertion delay costs the block no port budget, but
it widens the variation on every interface path and the gap between the two
clocks behind the shift exception.

``pclk`` enters on the south edge and has a small tree of its own for
``apb_if`` and its synchronisers. The two clocks are asynchronous in ``func``,
so their trees are not balanced against each other.

In ``shift`` both clock ports run at 100 MHz from one tester source, in
phase. The ``pclk`` flops sit at the head of one chain behind a lockup latch,
so the chain tolerates the skew between the two trees. Shift loads every
scan flop from its scan input and opens every clock gate, so the paths from
the ``pclk`` registers to the D inputs of ``clk`` flops and to the enables of
the clock gates carry nothing that shift captures; ``shift.sdc`` leaves their
hold unchecked, and the tester holds both resets high through shift.

The clock tree builder gives its wide-wire rule (double width and spacing)
to the top net of each tree. The nets from the clock gates to their first
buffers that span less than 40 um take the default rule again, since they
are short and lie in the densest logic; the shared trunk keeps the wide
rule.

The macros' Liberty views are typical only (0.7 V, 25 C), so every timing
figure through a macro is an estimate, and the flow times them with a 10%
derate.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The standard-cell rows
have M1 and M2 rails, which M5, M6 and M7 straps join to an M8 and M9 mesh.
Each via joins two neighbouring layers: the kit allows M6 and M7 shapes at
most 0.544 um wide, so a stack from M5 straight to M8 cannot take the M8
strap's width. The M9 straps are the block's supply pins for ``VDD`` and
``VSS``. The SRAMs bring
their supplies out as M4 stripes across the whole macro, which M5 straps over
each macro pick up.

The macros have no power model, so their power is an estimate:

=======================  =====  =========  ==========  ==========
macro                    count  each (mW)  total (mW)  area (um2)
=======================  =====  =========  ==========  ==========
``fakeram7_64x256``      4      6          24          6,224
``fakeregfile_128x64``   3      3          9           843
total                    7                 33          7,067
=======================  =====  =========  ==========  ==========

That is about 4.7 mW per 1,000 um2 under the macros, so the straps over the
branch-metric SRAMs are denser than over the logic. The logic's power comes
from the power check on the workload run.

The limit is 3% static drop per rail. The drop of the block's grid and that of
the SoC grid that feeds the M9 pins add up, so the block's own grid is
designed to use at most half of the limit (1.5%), and the SoC keeps the rest.
The integration notes quote the measured figure. Because the macro power is
estimated, so is the macro part of that figure.

Verification
------------

The reference model (``model/``) implements this document bit for bit. The
top-level testbench is self-checking and works at the ports. It compares
every LLR pair and its window index with the model, checks the latency of
every pair against the bound in "Latency", and asserts that no SRAM sees a
read and a write of one address in one cycle, and no single-port SRAM two
accesses. Its runs are:

==================  ================================================================
run                 stimulus
==================  ================================================================
``workload``        sustained gap-free sectors over many windows, which measure bits
                    per cycle and latency and give the activity for the power check
``gaps``            gaps within sectors, and gaps of 0, 1, 40, 63, 64 and 127 cycles
                    between sectors
``sectors``         back-to-back sectors of 1, 3 and 5 windows, early start flags,
                    stray pairs
``neighbor``        gaps in both streams that differ, markers, a full and an empty
                    marker queue, leads at and beyond both ends of the window
``reset_neighbor``  a sector right after a core reset, with an offset larger than
                    the beats received
``extreme``         samples, configuration and neighbor values at their limits,
                    every saturation point
``run``             ``RUN`` cleared in mid-sector and in mid-window, pairs while
                    ``RUN`` is 0
``config``          writes while ``BUSY`` and in a sector's first cycle, values out
                    of range, unlisted addresses, reset values read back
``core_reset``      core reset pulses at each phase of an APB write and in
                    mid-traffic, an access in the first cycle after the reset ends;
                    with ``pclk`` at 3.6 and at 8 ``clk`` cycles
``apb_reset``       APB reset at each phase of a write and in mid-traffic, an access
                    in the first cycle after the reset ends
==================  ================================================================

Sign-off is ``signoff run signoff/tdmr_detector.toml``, in ``func`` and
``shift``. It runs the testbench on the RTL and on the netlists, coverage,
mutants, equivalence, the clock-domain crossings, setup and hold at SS and FF
with extracted parasitics and 5% OCV, the port budgets and the skew at the
port registers, slew, capacitance and fanout, the layout and power grid,
static IR drop, DRC and LVS. The workload run's throughput and latency are
held to 2 bits a cycle and 280 cycles.

The project's own scripts cover the rest:

==================================  ============================================================
script                              checks
==================================  ============================================================
scan shift simulation               a pattern through each of the eight chains, and their
                                    lengths
four-state reset simulation         no control output (``llr_valid``, ``apb_pready``,
(Icarus)                            ``apb_pslverr``) is unknown after reset
state-metric path report            every path from a state-metric register to a state-metric
                                    register, in a group of its own (each recursion, and the
                                    warm-up into the backward), closes at SS with OCV; every
                                    register pair joined in the netlist is timed against the
                                    next edge, and no exception names a recursion
SLVT share                          at most 35% of the cells of the final netlist
floorplan and scan check            utilization of the L, keep-outs, pin sides, macro
                                    orientation, chains, routing layers
pin check                           one pin for each port, the pin count of each edge and the
                                    order along the south edge, on the final database
clock tree report                   insertion delay and skew at the port registers at SS and
                                    FF, reported only, because sign-off's clock check judges
                                    them
ECO check                           the ECO's threshold swaps move, add and resize no cell and
                                    change no net's pins; its buffer step stops where an
                                    endpoint's setup slack cannot pay for the buffers that its
                                    hold asks for
==================================  ============================================================

Timing misses left after routing are repaired by an ECO on the routed
database (``flow/eco.tcl``, ``make eco``), timed with the final stage's
extracted wires at SS and FF. Cells on the failing setup paths swap to
their twin of the other threshold voltage, which has the same footprint and
pins, so the routing stays as it is; after each round of swaps the
extraction is read again, and the next round's margin grows by what is
missing. Then each SRAM with an input under 5 ps of hold slack at FF gets
its own clock buffer (the one that drives only its clock pin) swapped from
LVT to SLVT, which brings its clock a few ps earlier: its inputs gain that
much hold slack and lose as much of their hundreds of ps of setup slack.
The swaps are made on a fresh copy of the routed database
(``flow/eco_apply.tcl``).

A routing step follows (``flow/eco_route.tcl``). Endpoints still under a
buffer margin of hold slack at FF (0 ps, so only a hold miss) get delay
buffers beside their net's driver, placed with every other cell locked. The
wires of the nets that changed are removed and the global router routes
them within the existing routes. The detailed router then routes them and
repairs the violations that the flow's router left, on the nets' wires as
they lie, with the clock nets' non-default rule lifted for the step and
restored after it. Where it still reports violations it runs again once.
The fillers then go back.
The flow's final report extracts the result again and streams its GDS, and
sign-off reads that.

The block is one flat macro, so its sign-off timing is already the flat
timing, and no separate flat run is needed. Results are recorded in
``runs/``.

RTL freeze
----------

The RTL is frozen from the commit "Keep the APB answer through a core
reset". That change came from a failing read sweep across a core reset, and
the routed timing has asked for none so far. The outline of the "Floorplan"
section, sized for 54% from the synthesised cells, is fixed with it.

From here on an RTL change needs a reason from a timing report, a review
finding or a failing test, and the record of the run that shows it goes in
``runs/``. CI runs the testbench with its mutants on every change, and holds
coverage at 90% of lines and of branches.
