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

The port and register tables, and the outcome wherever two requests meet, are
in the interface description (``doc/interface.rst``). This document gives the
function bit for bit, the schedule, the timing rules and the physical plan.
The Python model in ``model/`` follows this document, not the RTL.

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

The 16 values of ``t`` are computed in ``cfg_regs`` in the cycle after a write
of ``TARGET`` or ``PREDICTOR`` (and after reset) and held in registers.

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
  is the cycle in which the sector's end becomes known (an early start or a
  cleared ``RUN``)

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
cycle. The testbench asserts both.

Latency
-------

Latency is counted from the cycle in which a pair is on ``smp_*`` to the
cycle in which its LLR pair is on ``llr_*``. With no gaps, pair 0 of a window
has its backward read ``255 + D_W`` cycles after it arrives, where ``D_W`` is
the depth from the pins to the branch-metric write. The pipeline adds:

===================================================  ======
step                                                 cycles
===================================================  ======
input register and ``bmu`` (``D_W``)                 9
SRAM read, read register with the slot selector      2
stage before the backward step                       1
``llr_unit`` including the output register           6
total overhead                                       18
===================================================  ======

so the latency is at most 273 cycles. For a sector whose own input has no
gaps the bound is 275 cycles (the specification's ceiling is 280),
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
a queue of four, in order; each sector takes the oldest when it opens. The
queue is emptied by a core reset and while ``RUN`` is 0; a marker that finds
the queue full is dropped and sets ``NBR_ERROR``.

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
only, and is asynchronous to ``clk``. In the shift mode both run at 100 MHz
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
  is low. A request that the core has already sampled is carried out there,
  and ``apb_if`` ignores its late acknowledge and waits for it to fall. The
  core and its streams carry on.

``test_mode`` selects the reset pins directly in place of the synchronisers,
so that scan controls the resets.

Clock gating and scan
---------------------

Clock gates are ``ICGx*`` cells behind ``clock_gate``, with the test enable
driven by ``scan_en``. They gate each table entry and each configuration
register, each recursion while it has no job, and the ``llr_unit`` datapath.
Every gate's enable includes the synchronised core reset, so that the
synchronous resets reach gated registers. The valid and window-index
pipelines run on the ungated clock.

Scan uses the kit's ``SDFHx*`` flops in eight chains balanced to within one
flop and stitched by placement. The ``pclk`` flops are at the head of one
chain behind a lockup latch. ``scan_out`` is tied low in the RTL.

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

``BMU_DEPTH`` is at most 8 and ``LLR_DEPTH`` is 6, both set in ``tdmr_pkg``.
An ``acs_radix4`` takes its word registered in cycle ``X`` and forms the
radix-4 branch metrics and their differences in the stage before the loop,
registered in ``X + 1``; the loop then does one step in ``X + 1``. The unit
shows the metrics before the step (equal metrics, loaded metrics or its
register) and the registered branch metrics in ``X + 1``, and its register
holds the metrics after the step in ``X + 2``. The backward recursion's first
step over a window that is not a sector's last loads the warm-up's register,
which holds the warm-up's result in exactly that cycle.
