First synthesis: cells by unit
==============================

The first synthesis of the whole design in the flow (``make synth``: Yosys
with the hierarchy kept, LVT and SLVT at SS, no DFFHQx4) counted the cells of
each unit with ``flow/unit_cells.tcl``. The state count is 8, the only value
that both the branch metric and the memory list allow.

=================  ======  =====  ========  ===========
unit               cells   flops  area um2  plan (cells)
=================  ======  =====  ========  ===========
``bmu``            33,735  1,208   3,985.9       22,000
``cfg_regs``        9,640  1,897   1,400.6        3,000
``acs_radix4`` x3  23,976  2,575   3,473.1       12,000
``llr_unit``        7,626    618     982.2        6,000
``bm_store``        4,576    518     566.7        2,500
``nbr_delay``       1,144    120     147.2          700
``window_ctrl``     1,013    220     154.8          800
``alpha_store``     1,001    131     133.7          800
top and APB           468    140      75.0          400
total              83,179  7,427  10,919.3       48,200
=================  ======  =====  ========  ===========

The count is 70% above the planned 49,000 cells, well past the 25% that the
plan allowed for, and inside the specification's ceiling of 98,000. The
difference sits in three places. The 32 weight products of ``bmu`` (8 x 13
bits) alone take about 15,500 cells, and the unit synthesised on its own with
an area script came to 24,233, so the flow's mapping adds about 9,500 more.
The table of ``cfg_regs`` holds 72 x 23 bits in flops with their read-back
multiplexer, which the plan counted at 3,000 cells. The three recursions come
to about 8,000 cells each against 4,000 planned, because each holds 48
candidate differences of 12 bits and 32 candidate sums besides the loop.

The planned size is corrected to this count. The outline follows from the
cell area at 54% utilization: 10,919 um2 of cells, 541 um2 more once the
flops are swapped for their scan twins, and 7,067 um2 of macros give an L
core of 33,354 um2 in a box of 261.8 x 163.6 um with a notch of 104.7 x
81.8 um.
