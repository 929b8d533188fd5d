=================
Integration notes
=================

The image-path controller carries two instances of the block, one for each stripe of a 1,200-dpi line. These notes
give what the chip around the block must provide and what it can rely on.

Clocks
======

* ``clk_pix`` is the pixel clock, 117.5 MHz (8.51 ns), from the chip's clock generator at the block's southwest
  corner. The block's tree is designed for at most 3.0 ns of insertion delay and 0.6 ns of skew at the slow corner.
* ``clk_reg`` is the register bus clock, 50 MHz, asynchronous to ``clk_pix``. Only the register port's interface
  flops run on it.
* In scan shift both clocks run at 25 MHz from the tester. In capture, pulse one clock per pattern, never both.

Resets
======

Both resets are active low, may be asserted at any time without regard to the clocks, and are released inside the
block through reset synchronisers. Each must be held for at least 60 ns (3 ``clk_reg`` periods) with both clocks
running. They may be asserted alone or together. A pixel reset clears the configuration, so software reprograms the
registers and sets ``CONTROL.ENABLE`` after it. A register port reset leaves pixel traffic running.

Port timing
===========

============= ========= ===================================================================
interface     clock     budget outside the block
============= ========= ===================================================================
s_axis_*      clk_pix   3.4 ns for inputs (the halftoner abuts the block), 3.4 ns for tready
m_vid_*       clk_pix   4.25 ns (the video interface is across the die)
reg_*         clk_reg   9 ns each way
============= ========= ===================================================================

Budgets count from the mean clock arrival at the block's registers. Every port is modelled with an
``sg13g2_buf_2`` driver and a 20 fF load.

Stripes and overlap
===================

For a line split into two stripes, send each stripe the 4 pixels across the seam as overlap: the left stripe's
instance gets ``CONTROL.OVERLAP_RIGHT`` and, after its own pixels, the first 4 pixels of the right stripe; the right
stripe's instance gets ``CONTROL.OVERLAP_LEFT`` and, before its own pixels, the last 4 pixels of the left stripe.
Overlap pixels are not output. The joined output then equals that of the unsplit line. Without overlap, each stripe
edge behaves as a white border, which changes classes within 3 pixels of the seam.

Software sequence
=================

#. After a pixel reset, write ``LINE_LENGTH``, ``THRESHOLD``, ``THICKEN_1``, ``THICKEN_2``, ``TRAP_LIMIT``,
   ``TRAP_ENABLE`` and the trim tables.
#. Set ``CONTROL.ENABLE`` with the overlap bits that the stripe needs.
#. Send the page, then two white lines so that the page's last two lines are output.
#. Read ``STATUS`` and clear ``LINE_OVERRUN`` by writing 1.

Configuration other than ``LINE_LENGTH`` and the overlap bits is changed while ``ENABLE`` is 0 or between pages.

Physical
========

The block is a hard macro with its supply pins on TopMetal1. Its signal pins are on Metal2 to Metal5 at the west
(pixel input, register port), east (pixel output) and south (clocks, resets, scan) edges. The chip routes over the
block on TopMetal2 only. The hand-off views are the GDS, LEF, Liberty at the slow, typical and fast corners, the
netlist, SPEF and the SDC of each mode.
