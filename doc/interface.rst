TDMR soft detector interface
============================

``tdmr_detector`` has two stream inputs and one stream output on the core
clock ``clk``, an APB completer on ``pclk``, and scan ports. The function
behind them is in the specification ("TDMR soft detector specification").

Ports
-----

==================  ===  =====  ======  =====  ================================================
port                dir  width  clock   edge   use
==================  ===  =====  ======  =====  ================================================
``clk``             in   1              west   core clock, 900 MHz
``rst_n``           in   1              west   core reset, active low, asserted asynchronously
``smp_valid``       in   1      clk     west   sample pair valid
``smp_start``       in   1      clk     west   first pair of a sector, read with ``smp_valid``
``smp_data``        in   14     clk     west   earlier sample ``[6:0]``, later ``[13:7]``,
                                               two's complement
``nbr_valid``       in   1      clk     south  neighbor beat valid
``nbr_start``       in   1      clk     south  marker: the sector's reference beat, read with
                                               ``nbr_valid``
``nbr_data``        in   24     clk     south  earlier bit: upper ``[5:0]``, lower ``[11:6]``;
                                               later bit: upper ``[17:12]``, lower ``[23:18]``;
                                               two's complement
``llr_valid``       out  1      clk     east   LLR pair valid
``llr_data``        out  12     clk     east   earlier bit ``[5:0]``, later bit ``[11:6]``,
                                               two's complement in ``[-31, 31]``
``llr_window``      out  9      clk     east   index of the window within its sector
``pclk``            in   1              south  APB clock, 250 MHz, asynchronous to ``clk``
``presetn``         in   1              south  APB reset, active low, asserted asynchronously
``apb_psel``        in   1      pclk    south  APB select
``apb_penable``     in   1      pclk    south  APB enable
``apb_pwrite``      in   1      pclk    south  APB direction, 1 for a write
``apb_paddr``       in   12     pclk    south  byte address; bits ``[1:0]`` are ignored
``apb_pwdata``      in   32     pclk    south  write data
``apb_prdata``      out  32     pclk    south  read data
``apb_pready``      out  1      pclk    south  transfer complete
``apb_pslverr``     out  1      pclk    south  transfer refused, with ``apb_pready``
``scan_en``         in   1              south  scan shift enable, also the clock gates' test
                                               enable
``test_mode``       in   1              south  resets taken from the pins, not the
                                               synchronisers
``scan_in``         in   8      clk     south  scan chain inputs
``scan_out``        out  8      clk     south  scan chain outputs, low in the RTL
==================  ===  =====  ======  =====  ================================================

Every stream and APB input goes straight to a flop, and every stream and APB
output comes straight from one. The flops that hold an APB access's address,
data and direction keep their value through a hold multiplexer in front of
them, which is their only logic.

Registers
---------

All registers are 32 bits wide and lie in the core domain. Fields not listed
read as 0 and ignore writes. A transfer to an address that is not listed
completes with ``apb_pslverr``, and a read of it returns 0.

=========  ==================  ======  ==========================================================
address    register            access  fields
=========  ==================  ======  ==========================================================
``0x000``  ``CONTROL``         RW      ``[0]`` ``RUN``, reset 0
``0x004``  ``STATUS``          RO/W1C  ``[0]`` ``BUSY`` (RO), ``[1]`` ``ACTIVE`` (RO),
                                       ``[8]`` ``EARLY_START``, ``[9]`` ``STRAY_PAIR``,
                                       ``[10]`` ``NBR_MISSING``, ``[11]`` ``NBR_ERROR``
                                       (sticky, write 1 to clear), reset 0
``0x008``  ``SECTOR_WINDOWS``  RW      ``[9:0]`` windows in a sector, 1 to 512, reset 32
``0x00C``  ``NBR_OFFSET``      RW      ``[7:0]`` beats from the marker to the first pair's beat,
                                       reset 0
``0x010``  ``NBR_THRESHOLD``   RW      ``[5:0]`` magnitude below which a neighbor value is
                                       unreliable, reset 0
``0x014``  ``TARGET``          RW      ``[6:0]`` ``g0``, ``[14:8]`` ``g1``, ``[22:16]`` ``g2``,
                                       two's complement, reset 8, 16, 8
``0x018``  ``PREDICTOR``       RW      ``[5:0]`` ``p``, two's complement with 5 fraction bits,
                                       reset 0
``0x100``  ``TABLE[0..71]``    RW      one word each, ``0x100 + 4 * row``: ``[7:0]`` weight,
                                       ``[15:8]`` bias, ``[22:16]`` mean shift (two's
                                       complement, half samples), reset weight 16, bias 0,
                                       mean 0
=========  ==================  ======  ==========================================================

``BUSY`` is set while a sector is open, while any accepted pair is still in
``bmu``, and in the cycle in which a sector's first pair is accepted. While it
is set, writes to ``SECTOR_WINDOWS``, ``NBR_OFFSET``, ``NBR_THRESHOLD``,
``TARGET``, ``PREDICTOR`` and ``TABLE`` complete with ``apb_pslverr`` and
change nothing. A write whose bits ``[9:0]`` hold a value outside 1 to 512
(0 or 513 to 1023) also completes with ``apb_pslverr`` and changes nothing
to ``SECTOR_WINDOWS``; bits ``[31:10]`` are ignored. ``ACTIVE`` is set while any job of
any window is still to run, so it falls after the last LLR has left.
``BUSY`` falls in cycle ``P + 2 + BMU_DEPTH`` (``P + 7``) of the sector's last
accepted pair, or two cycles after the write that clears ``RUN`` if that is
later, and ``ACTIVE`` in the cycle after the last LLR pair. A configuration
write that the core carries out in the cycle in which ``BUSY`` falls is taken
and leaves the ended sector as it was.

APB transfers
-------------

The completer follows the APB protocol with wait states. The registers lie in
the core domain, so every access crosses to the core and back, in this order:

#. ``apb_if`` captures the address, write data and direction in registers that
   ``presetn`` does not clear, and raises a request level.
#. The core sees the request through two flops, carries out the access in one
   ``clk`` cycle with the held values, and raises an acknowledge level with
   the read data and the error flag.
#. ``apb_if`` sees the acknowledge through two flops, drives ``apb_pready``
   high for one ``pclk`` cycle together with ``apb_prdata`` and
   ``apb_pslverr``, and lowers the request.
#. The core sees the request low and lowers the acknowledge. ``apb_if`` raises
   no new request until it has seen the acknowledge low, so the access phase
   of the next transfer may wait for it.

A transfer therefore takes several ``pclk`` cycles. The count depends on the
phase between the two clocks and is not specified, so a requester or
testbench must wait for ``apb_pready``. A write has taken effect in the core
before ``apb_pready`` rises, and a read returns the value that the register
held in the cycle in which the core carried it out. ``apb_pready`` is high
only in the last cycle of a transfer, except after an APB reset: at the second
``pclk`` edge after ``presetn`` falls it can still rise for one cycle with the
answer to the transfer in flight. ``apb_pslverr`` is high only together with
``apb_pready``.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one register,
stream or memory. A cycle named here is a ``clk`` cycle in the core, and
``P`` is the cycle in which a pair is on ``smp_*``, so the pair is accepted or
dropped in ``P + 1``.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration write while ``BUSY`` is set (a sector is open, or pairs
       are still in ``bmu``)
     - Completes with ``apb_pslverr`` and changes nothing.
   * - configuration write carried out in the cycle in which a sector's first
       pair is accepted
     - ``BUSY`` is set in that cycle, so the write is refused as above.
   * - configuration write carried out in the cycle before a sector's first
       pair is accepted
     - Carried out, and the new sector uses the new values, the target terms
       included. The terms hold their new values from the second edge after
       the write, and ``bmu`` reads them in ``P + 3``.
   * - write of ``CONTROL`` or ``STATUS`` during a sector
     - Carried out. ``RUN`` takes its new value in the cycle after the core
       carries out the write.
   * - two APB transfers to one register
     - They never meet, because transfers are carried out one at a time in
       bus order. A read after a write returns the written value, or the old
       one if the write was refused.
   * - APB read in the cycle in which the core changes the register (a
       ``STATUS`` flag set, ``BUSY`` or ``ACTIVE`` changing)
     - Returns the value held in that cycle, before the change.
   * - ``STATUS`` write of 1 to a flag in the cycle in which a new event sets
       the same flag
     - The event wins and the flag stays set. Other flags written with 1 are
       cleared.

Sample stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``smp_start`` in mid-window
     - The open sector ends at its last complete window, its partial window
       is dropped, ``EARLY_START`` is set, and a new sector opens with this
       pair.
   * - ``smp_start`` on the first pair of a window, before the sector is
       complete
     - The same early start with an empty partial window. The sector ends at
       the window before, and ``EARLY_START`` is set.
   * - pairs after a sector is complete and before the next ``smp_start``
     - Dropped, and ``STRAY_PAIR`` is set.
   * - pairs while ``RUN`` is 0, with or without ``smp_start``
     - Dropped, with no flag.
   * - ``RUN`` cleared during a sector
     - The sector ends at its last complete window and its partial window is
       dropped, with no flag. The jobs of its complete windows still run and
       their LLRs leave. ``BUSY`` falls once ``bmu`` is empty, and ``ACTIVE``
       after the last LLR.
   * - ``RUN`` set while the sample stream is in mid-sector
     - Pairs without ``smp_start`` are dropped with ``STRAY_PAIR`` until the
       next ``smp_start``.
   * - ``smp_start`` without ``smp_valid``, ``nbr_start`` without
       ``nbr_valid``
     - Ignored.

Neighbor stream
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a pair whose beat has not arrived (lead below 2) or has been
       overwritten (lead above 253)
     - The beat is missing. All four contexts of the pair are 0, and
       ``NBR_MISSING`` is set. The pair is decoded as usual.
   * - a sector whose lead leaves ``[-1024, 1023]``
     - Every later pair of that sector is missing.
   * - a marker that finds four markers waiting
     - Dropped, and ``NBR_ERROR`` is set. Later sectors still take the
       waiting markers in order, so from then on a sector may take another
       sector's marker or find the queue empty, until ``RUN`` is cleared.
   * - a sector that opens with no marker waiting
     - Every pair of it is missing, and ``NBR_ERROR`` and ``NBR_MISSING`` are
       set. A marker that arrives later waits for the next sector.
   * - a marker on ``nbr_*`` in the same cycle as a sector's first pair on
       ``smp_*``
     - The marker is queued first, and the sector then takes the oldest
       waiting marker, which is this one when the queue was empty. The
       sector stays aligned, although its first pairs are missing because
       their beats have not arrived.
   * - a marker in the cycle in which a sector takes one from a full queue
     - Queued with no flag, because the take frees a place.
   * - beats and markers while ``RUN`` is 0
     - Not written, and the marker is dropped with no flag.

Memories
~~~~~~~~

No SRAM ever sees a read and a write of one address in one cycle, and no
single-port SRAM two accesses in one cycle. The schedule keeps at least one
cycle between the last read of a window and the first write of the window
that reuses its branch-metric SRAM, and three cycles in the forward-metric
SRAM. The lead window keeps every read of the delay line at least one word
clear of the word being written. The macro models return unknown read data if
a read and a write ever meet, and the macro models assert that they never do.

Resets
~~~~~~

Each reset acts synchronously inside its own domain, so its clock must run
while it is asserted. ``rst_n`` must stay low for at least two ``clk`` cycles
and ``presetn`` for at least two ``pclk`` cycles. A shorter pulse is either
missed or taken as a full reset, never in part. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - core reset during an APB transfer
     - While ``apb_if`` sees the core in reset, it ends the transfer with
       ``apb_pslverr`` and drops its request. An access that the core
       carried out just before the reset may instead complete normally, and
       a read then returns the value that the register held before the
       reset. After the
       reset every register holds its reset value, however the transfer
       ended.
   * - APB transfer that starts while ``apb_if`` sees the core in reset
     - Completes with ``apb_pslverr`` without reaching the core. The core's
       reset ends at least 16 ``clk`` cycles after ``rst_n`` rises, and
       ``apb_if`` sees the end a synchroniser's delay later.
   * - APB transfer in the first cycle after the core's reset ends
     - Either refused as above or carried out in full. After its reset the
       core acts only on a request that it has first seen low, so a request
       from before the reset is never carried out.
   * - APB reset during a transfer
     - ``apb_if`` and its request are cleared. The access is carried out in
       full if the core has sampled the request, and otherwise not at all.
       It is never carried out with other values, because ``presetn`` does
       not clear the held address and data. The requester must drop the
       transfer while ``presetn`` is low.
   * - APB transfer in the first cycle after the APB reset ends
     - Carried out normally. ``apb_if`` first waits until it has seen a late
       acknowledge fall, so the transfer may take more cycles than usual.
   * - core reset during a sector
     - Every job is abandoned, and no LLR from before the reset leaves. The
       stream inputs are ignored during the reset, the beats in the delay
       line and the marker queue are discarded, and ``RUN`` is 0 afterwards.
   * - APB reset during a sector
     - The core and its streams carry on.
   * - both resets at once
     - Both outcomes apply.

Outputs during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - output
     - core reset (``rst_n``)
     - APB reset (``presetn``)
   * - ``llr_valid``
     - Low within three ``clk`` cycles of ``rst_n`` falling, and until the
       first LLR of a sector opened after the reset.
     - Not affected.
   * - ``llr_data``, ``llr_window``
     - Meaningful only while ``llr_valid`` is high. They may be unknown after
       reset.
     - Not affected.
   * - ``apb_pready``, ``apb_pslverr``
     - A transfer in flight ends with both high for one cycle, or normally
       if the core carried it out before its reset.
     - Low within three ``pclk`` cycles of ``presetn`` falling, and until the
       first transfer after the reset completes.
   * - ``apb_prdata``
     - Meaningful only while ``apb_pready`` is high at the end of a read
       without ``apb_pslverr``. A read of an unlisted address returns 0.
     - As for a core reset.
   * - ``scan_out``
     - Low in the RTL. After scan insertion it carries the last flop of each
       chain, and it has no meaning outside ``shift``.
     - As for a core reset.

No control output (``llr_valid``, ``apb_pready``, ``apb_pslverr``) is unknown
after either reset, whatever the flops held before it.
