TDMR soft detector design review
================================

The architecture plan was reviewed against the requirements before design
work started. The review worked concrete cases through the plan step by step,
recomputed its budgets, and kept only faults that it could show with a failing
case. The budgets that held on recomputation needed no change: the area and
outline, the macro sizes, the pin counts per edge, the ACS loop at about
775 ps against 1,084 ps, the metric ranges of 765 and 1,275, the SRAM
clock-to-output with its derate, and the IR drop inside the block.

R11 to R13 were found later. Each of their fixes changed the architecture, and
the specification carries all of them. The last column names the test or run
that covers each finding. Its results are recorded in ``runs/`` and in the
sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Sector A runs gap-free to its end, and sector B starts 40 cycles into
       the slot in which A drains. The drain slot waited for B's input and
       stretched to 104 cycles, so A's last two windows left 315 to 338
       cycles after arrival, over the 280-cycle ceiling. An early start flag
       in mid-window did the same.
     - serious
     - Each unit runs its own jobs. A read job takes exactly 64 cycles and
       never waits for input, and a new sector starts writing at its first
       pair.
     - ``gaps`` (0 to 127 cycles between sectors) and ``sectors`` (early
       start), with every pair's latency checked
   * - R2
     - ``SECTOR_WINDOWS`` = 5, sectors back to back. Sector B's window 0 went
       to SRAM 0 by its index in the sector while the warm-up still read A's
       window 4 there, and overwrote it and its forward metrics.
     - serious
     - The SRAM and the forward slot follow a window counter that runs across
       sectors.
     - ``sectors``: back-to-back sectors of 1, 3 and 5 windows against the
       model
   * - R3
     - ``NBR_OFFSET`` = 100. The samples pause for one cycle and the neighbor
       stream does not. From then on every pair took the next pair's neighbor
       values, and nothing was flagged.
     - serious
     - A beat is written on each ``nbr_valid`` and read on each accepted
       pair, so the offset counts beats.
     - ``neighbor``: gaps that differ in the two streams, against the model
   * - R4
     - Gap-free stream. The forward recursion wrote pair 0 of window n+4 in
       cycle 265, and the LLR read of window n's pair 0 came in 266, so pair
       0 of every window took a wrong forward metric. The branch-metric SRAM
       had no spare cycle either.
     - serious
     - Reads are issued ahead by the read pipeline's depth. The backward job
       reads the forward metrics with the branch-metric word and carries both
       to ``llr_unit``. The specification states the margins of one and
       three cycles.
     - ``workload`` against the model bit for bit, and the assertion that no
       SRAM sees a read and a write of one address in one cycle
   * - R5
     - ``rst_n`` is held low for 16 cycles at power-up, with no job and no APB
       access. The gated table, ``SECTOR_WINDOWS``, ``STATUS`` and
       ``llr_unit`` pipeline saw no clock edge and stayed unknown, and so did
       ``llr_valid``.
     - serious
     - Every clock gate's enable includes the synchronised core reset. The
       valid and window-index pipelines run on the ungated clock.
     - four-state reset simulation in Icarus, and ``config`` (reset values
       read back after a core reset)
   * - R6
     - A 3-cycle ``rst_n`` pulse during a write to ``TABLE[3]``. ``apb_if``
       answered with ``apb_pslverr``, yet the core wrote the entry when it
       left reset. An APB reset during a write cleared the held address and
       data while the core sampled them, and 0 was written to register 0.
     - serious
     - The core reset is held for 16 core cycles, and the core acts only on a
       request that it has first seen low after its reset. ``presetn`` does
       not clear the held address and data, and ``apb_if`` raises no new
       request before the acknowledge has fallen.
     - ``core_reset`` and ``apb_reset``: a reset at each phase of a write,
       and an access in the first cycle after it ends; ``core_reset`` with
       ``pclk`` at 3.6 and at 8 core cycles
   * - R7
     - Core reset, then ``NBR_OFFSET`` = 200 and a sector 100 cycles later.
       The first pairs took delay-line words written before the reset, stale
       or unknown, and nothing was flagged.
     - moderate
     - Beats written before the last core reset are missing, with contexts 0
       and ``NBR_MISSING``.
     - ``reset_neighbor``
   * - R8
     - The plan said that 16 states would double the branch-metric word to
       512 bits. The metric depends on four bits at any state count, so the
       word stays 256 bits. It is the forward store that doubles, beyond what
       two 128x64 macros hold.
     - moderate
     - ``NUM_STATES`` is 8, the only count that both the metric and the
       memory list allow. The first synthesis counts cells at 8.
     - cell count of the first synthesis, recorded in ``runs/``
   * - R9
     - BM1 faced the back of BM0, and BM3 that of BM2, across 10 um. The 521
       pins on each M4 edge and their hold buffers needed more tracks than
       the gap holds, and pushed wires onto M6 over the neighbouring macro.
     - moderate
     - A channel of about 25 um in front of every SRAM pin edge, kept for
       that macro's read registers and hold buffers by soft blockages.
     - global route of the first placed floorplan, with its congestion map in
       ``runs/``
   * - R10
     - A block at 2.9% static drop passes its 3% limit, yet the SoC grid that
       feeds its M9 pins adds 1.3% to 2.7% on top.
     - moderate
     - The limit stays 3%. The block's own grid is designed for at most half
       of it, and the integration notes give the measured drop.
     - ``signoff`` ir check, quoted in the integration notes
   * - R11
     - ``NBR_OFFSET`` = 10, with the read pointer anchored at the newest beat
       at a sector's first pair. Sector A's samples pause for 5 cycles while
       the beats keep coming. At sector B's first pair the newest beat is 5
       beats further on, so every pair of B took the beat of the pair 5
       positions later, with nothing flagged.
     - serious
     - The track buffer marks each sector's reference beat with
       ``nbr_start``. Markers wait in a queue of four, each sector takes the
       oldest when it opens, and the offset counts from the marked beat.
     - ``neighbor``: a sample gap in one sector, then the next sector
       against the model
   * - R12
     - The sample stream stops 100 pairs into a 32-window sector. The sector
       stays open, ``BUSY`` stays set, and every configuration write is
       refused until a core reset. That reset cleared ``SECTOR_WINDOWS`` to
       0, outside 1 to 512, so a sector opened before software reloaded it
       had no defined length.
     - serious
     - ``CONTROL.RUN``, writable at any time and cleared by reset. Clearing it
       ends the sector at its last complete window. ``SECTOR_WINDOWS`` resets
       to 32.
     - ``run`` (``RUN`` cleared in mid-sector, then a configuration write),
       ``core_reset`` and ``config`` (reset values)
   * - R13
     - A one-window sector. Its backward job started in the cycle after the
       window was complete and read address 63 of its forward-metric slot in
       ``C_n + 1``, one cycle before the forward recursion wrote it, so the
       first LLR pair used a stale forward metric.
     - serious
     - The backward job of a sector's last window starts no earlier than
       ``C_n + 3``, after its last forward write.
     - ``sectors`` (one-window sectors against the model) and the SRAM
       assertion
