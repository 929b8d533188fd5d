=================
Integration notes
=================

The image-path controller carries two instances of the block, one for each stripe of a 1,200-dpi line. These notes
give what the chip around the block must provide and what it can rely on. Figures from a layout name the run that
made them (``runs/``).

Placement of two instances
==========================

Each instance is a hard block of 3202.56 x 1924.02 um. Both take their pixels on the west edge, from the halftoner
that abuts them, and send their pulses from the east edge toward the video interface. The two instances therefore
stand one above the other, in the same orientation, with the halftoner of each stripe on its west side. Their seam
is in the data, not in the layout: each instance is sent the four pixels across the seam as overlap (see Stripes
and overlap below). The block has no pins on its north edge, so the upper instance's clocks, resets and scan ports,
which enter at its south edge beside the west macro column, are reached through the channel between the two.

Pins
====

Signal pins are on Metal3 (west and east edges) and Metal2 (south edge). Within each group the pins are in the
order below, from south to north on the west and east edges and from west to east on the south edge, spread evenly
over the stated span.

============ ================================================================ ==========================================
edge         pins, in order                                                   span
============ ================================================================ ==========================================
west         ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tuser``,               mouth of the channel between macros M0
             ``s_axis_tvalid``, ``s_axis_tready``                             and M1
west         ``reg_ack``, ``reg_addr[0]`` to ``[9]``, ``reg_rdata[0]`` to     mouth of the channel between M2 and M3
             ``[15]``, ``reg_req``, ``reg_wdata[0]`` to ``[15]``, ``reg_we``
east         ``m_vid_data[24]`` to ``[47]``                                   mouth of the channel between K0 and K1
east         ``m_vid_data[0]`` to ``[23]``, ``m_vid_valid``                   mouth of the channel between K2 and K3
south        ``clk_pix``, ``clk_reg``, ``rst_pix_n``, ``rst_reg_n``,           10 to 70 um east of the west macro column
             ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to
             ``[7]``, ``test_mode``
============ ================================================================ ==========================================

The LEF abstract (``make handoff``) gives every pin's exact place.

Clocks
======

* ``clk_pix`` is the pixel clock, 117.5 MHz (8.51 ns), from the chip's clock generator at the block's southwest
  corner. Inside the block a root buffer beside the pin drives a trunk to the die centre. The specification allows
  3.0 ns of insertion delay and 0.6 ns of skew at the slow corner over every sink, macro clock pins included. With
  the slow corner's parasitics as sign-off extracts them, run r19's layouts give 2.874 ns latest and 0.548 ns of
  skew over 7,475 sinks in revision A (2.875 ns and 0.542 ns in revision B step 2), and 1.284 ns and 0.256 ns at the
  fast corner (own check). The layouts of releases 1.0 to 1.1 gave 2.795 ns and 0.611 ns at the slow corner.
* ``clk_reg`` is the register bus clock, 50 MHz, asynchronous to ``clk_pix``. Only the register port's interface
  flops run on it, on a small tree beside the port.
* In scan shift both clocks run at 25 MHz from the tester. In capture, pulse one clock per pattern, never both,
  because the ``clk_pix`` tree is about 2 ns later than the ``clk_reg`` tree.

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
``sg13g2_buf_2`` driver and a 20 fF load. The input pins carry up to about 0.28 pF of wire before the first cell
(``s_axis_tdata[26]``), which the chip's drivers must allow for.

Power
=====

The block's supply pins are vertical ``VDD`` and ``VSS`` straps on TopMetal1, 4.0 um wide at a pitch of 75.6 um,
over the whole block. The chip feeds them from TopMetal2, which the block leaves free. Inside, they reach the
Metal1 rails through via stacks, and Metal5 straps 2 um wide at a 20 um pitch join them to the SRAMs' upright
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. Static IR drop inside the block is 0.056% (0.67 mV) on the sign-off workload at
50.89 mW in revision A and 50.90 mW in revision B (run r19), against the specification's 3% per rail, so
nearly all of that budget is left to the chip's grid above the block.

Timing views
============

``make handoff`` writes the views of both revisions into ``build/handoff/a`` (revision A, from its final database)
and ``build/handoff/b`` (revision B, from step 2 of the B stepping), each with a manifest of sizes and checksums.
``make handoff-views`` writes one revision's.

================================ =====================================================================================
view                             use
================================ =====================================================================================
``eeu.gds``                      the block's layout, top cell ``eeu``
``eeu.lef``                      abstract for placement and routing at the chip; Metal1 to TopMetal1 are obstructed
                                 over the whole outline, TopMetal2 is free
``eeu.v``                        flat netlist without supply pins, fill or decap, for simulation with the kit's models
                                 and for timing with the SPEF
``eeu_pg.v``                     netlist with supply connections, fill and decap included, for LVS
``eeu_slow/typ/fast.spef``       parasitics from the kit's nominal extraction rules; slow and fast scale every
                                 capacitance by 1.12 and 0.88, as sign-off does
``eeu_slow/typ/fast.lib``        timing models in functional mode, one corner each, written in a session of its own
``eeu_func/shift/capture.sdc``   the mode constraints resolved on the final netlist, readable without the project's
                                 scripts
================================ =====================================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAM's fast view is its
1.32 V, -55 C one). The models have no derate, uncertainty or port driver, so every port sees an ideal edge and the
chip adds its own. They were written from the functional constraints without ``set_driving_cell``, because the
model writer counts a port's driver into every arc. Setup and hold are single values at the block's clock pin,
insertion included, so the chip's tree must allow for the block's latency. The resets have only recovery arcs.
Shift and capture at the chip need flat timing with the netlist, SPEF and SDC, since the models cover the
functional mode alone.

Test
====

There is full scan in eight chains of 925 or 926 cells, ``scan_in[n]`` to ``scan_out[n]``, stitched by location.
A lockup latch sits where a chain passes from ``clk_reg`` to ``clk_pix`` flops. The modes are:

======== ======================= ========================================
mode     case analysis           clocks
======== ======================= ========================================
func     scan_en 0, test_mode 0  clk_pix 8.51 ns, clk_reg 20 ns
shift    scan_en 1, test_mode 1  both 40 ns
capture  scan_en 0, test_mode 1  both 40 ns, one pulsed per pattern
======== ======================= ========================================

``test_mode`` takes the reset ports past their synchronisers, so the tester drives the resets directly in both
test modes. The scan ports have 40% of the 40 ns period as their budget outside the block.

Stripes and overlap
===================

For a line split into two stripes, send each stripe the 4 pixels across the seam as overlap: the left stripe's
instance gets ``CONTROL.OVERLAP_RIGHT`` and, after its own pixels, the first 4 pixels of the right stripe; the right
stripe's instance gets ``CONTROL.OVERLAP_LEFT`` and, before its own pixels, the last 4 pixels of the left stripe.
Overlap pixels are not output. The joined output then equals that of the unsplit line. Without overlap, each stripe
edge behaves as a white border, which changes classes within 3 pixels of the seam.

Software sequence
=================

#. After a pixel reset, read ``REVISION`` (0x0001 for revision A, 0x0002 for revision B), then write
   ``LINE_LENGTH``, ``THRESHOLD``, ``THICKEN_1``, ``THICKEN_2``, ``TRAP_LIMIT``, ``TRAP_ENABLE`` and the trim tables.
#. Set ``CONTROL.ENABLE`` with the overlap bits that the stripe needs.
#. Send the page, then two white lines so that the page's last two lines are output.
#. Read ``STATUS`` and clear ``LINE_OVERRUN`` by writing 1 to bit 0. In revision B, bit 1 (``EARLY_START``) flags a
   line start that came before the programmed line length, and is cleared by writing 1 to bit 1.

Configuration other than ``LINE_LENGTH`` and the overlap bits is changed while ``ENABLE`` is 0 or between pages.

Revisions
=========

Both steppings ship and have the same outline, pins, power grid, placement, clock tree and timing views' form.
Revision B differs from revision A in metal and via layers only:

* No plane traps where the centre pixel is a thin K-only line (K ink of class LINE1 or LINE2, C, M and Y not ink),
  which keeps colour halos off small black text.
* ``STATUS.EARLY_START`` exists, and ``REVISION`` reads 0x0002.

Software tells the two apart by ``REVISION`` alone.

The 125 MHz grade
=================

The grade ``eeu_g125`` is revision B's function at a pixel clock of 125 MHz (8.0 ns), laid out anew for the chip of
the faster printer. It drops into the place of the 117.5 MHz grade.

Drop-in rules
-------------

* The outline is 3202.56 x 1924.02 um, as for revisions A and B.
* Every pin keeps its name, direction, use, layer, shape and place, supply straps included. ``make g125-check-pins``
  compares the grade's LEF abstract with revision A's and fails on any difference (``make g125-check-pins-case``
  sees it fail on ``clk_pix`` moved by one track).
* The power straps, their pitch and the free TopMetal2 are revision A's, so the chip's grid above the block stays.
* Registers, ``REVISION`` (0x0002) and latency (10 cycles, 12 for a line's last beat) are revision B's; software
  sees revision B.

What differs for chip timing
----------------------------

* ``clk_pix`` runs at 8.0 ns. The block's port budgets stay in ns: 3.4 ns for the pixel inputs and ``s_axis_tready``,
  4.25 ns for ``m_vid_*``, 9 ns each way on the register port, counted from the mean clock arrival at the block's
  registers, so the halftoner and the wire to the video interface keep the same absolute budgets in a shorter
  period.
* The clock arrives later inside the block. On run r19's layout (slow corner, sign-off's parasitics) the sinks see
  ``clk_pix`` between 2.380 and 2.897 ns (skew 0.517 ns), against 2.327 to 2.874 ns in the 117.5 MHz grade. At the
  fast corner the figures are 1.056 to 1.365 ns. The chip's clock balance must use the grade's own timing models.
* The crossing bounds are one pixel period, 8.0 ns; the reset ports' bound as well. The scan ports have 3.2 ns
  (40% of 8.0 ns) in functional mode; shift and capture stay at 40 ns.
* The timing views are the grade's own: ``make g125-handoff`` writes them into ``build/handoff/g125`` in the same
  form as revision A's, with the grade's mode constraints (``constraints/g125``). Release 1.1's views were written
  from g03's database, which release run r18 rebuilt byte for byte, and read back; their manifest (bytes and
  SHA-256 prefix of each file) is in r18's record. The views of run r19's layouts were written the same way, and their checks of each mode's SDC and of the
  timing models passed; their manifest is in r19's record.
