TDMR soft detector interface
============================

``tdmr_detector`` has two stream inputs and one stream output on the core
clock ``clk``, an APB completer on ``pclk``, and scan ports. The function
behind them is in the specification (``doc/specification.rst``).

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
output comes straight from one.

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

``BUSY`` is set while a sector is open or any accepted pair is still in
``bmu``. While it is set, writes to ``SECTOR_WINDOWS``, ``NBR_OFFSET``,
``NBR_THRESHOLD``, ``TARGET``, ``PREDICTOR`` and ``TABLE`` complete with
``apb_pslverr`` and change nothing. A write of ``SECTOR_WINDOWS`` outside 1 to
512 also completes with ``apb_pslverr`` and changes nothing. ``ACTIVE`` is set
while any job of any window is still to run, so it falls after the last LLR
has left.
