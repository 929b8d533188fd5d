===========================================
r05: first routed database and GDS
===========================================

``make final`` on a clean checkout of commit ce35f13 on 8 threads: 48 minutes from synthesis to GDS, 14.5 of them in
detailed routing. The clock tree is the stock builder's, and this run has neither scan chains nor spare cells (their
hook was committed after it, see r04). ``signoff run --only timing,layout`` and ``--only size,structure,crossings``
were then run on it; the crossings check passed after the entries of the sign-off configuration were added.

.. image:: images/r05_final.png

Flow
====

Global route ended with no overflow. Detailed routing ended with 0 violations; the antenna repair that follows found
8 violations and then none. The flow's own report after global route gave +0.111 ns of setup at the slow corner and
-0.069 ns of hold at the fast one.

Sign-off figures
================

================================= ========================================================================
item                              figure
================================= ========================================================================
setup slack, func, slow           +0.007 ns (typical +2.41 ns, fast +3.27 ns); shift and capture +2.54 ns
hold slack, func and capture      -0.18 ns (slow), -0.20 ns (typical), -0.19 ns (fast), 33 to 65 endpoints
hold slack, shift                 -1.71 ns (slow), request word into the pixel side, 61 endpoints
clk_pix latency, skew             latest sink 3.48 ns, skew 0.88 ns (own script); signoff 2.92 ns, 0.86 ns
port skew                         0.28 ns
clock pin slew, typical           286 ps on 2 pins in the y0 channel (limit 150 ps)
placed cells, cell area           34,099, 811,191 um2; utilization 53.1% with macros
wire length                       2,354 mm on Metal2 to Metal5, nothing on TopMetal1 or TopMetal2
power on the workload             102.5 mW (clock 34.1 mW, sequential 63.7 mW, macros 2.6 mW)
static IR drop                    1.6 mV, 0.13% (limit 3%), fed over every TopMetal1 strap
router markers, antenna           0, clean
================================= ========================================================================

Passed: placement, macros, grid, routing, antenna, power, ir, parasitics, corners, sdc, exceptions, size and
crossings. Failed: structure and constrained (the scan pins that this run left open), slack (hold), electrical and
clocks (slew).

Diagnosis
=========

* The func hold misses are the SRAM ``A_DIN`` pins fed by the write assembly registers of channels c01 and the
  like, whose macro hold time is up to 0.87 ns. Repair at global route left them.

* The shift hold misses come from the open scan enables: with ``scan_en`` not yet on the flops, shift mode times the
  request word (``clk_reg``) into the pixel side (``clk_pix``) as an ordinary path, and the ``clk_pix`` tree is 2 ns
  later. With the chains stitched, those flops capture from their scan inputs in shift.
* Electrical: the tree builder drives the window's gated shift clock from one buffer with 32 sinks (fanout limit 8),
  and one repair net carries 387 fF.
* The stock tree misses both clock limits of the specification, 3.0 ns of insertion to the latest register and
  0.6 ns of skew, as r03 showed: ``make check-clock-tree`` on the final database and the flow's SPEF finds the latest
  sink, an SRAM clock pin in channel c23, 3.48 ns late at the slow corner and 0.88 ns of skew over 7,171 sinks.

Not run
=======

``signoff run --only drc,lvs`` on its GDS: LVS passed (10 of 10 items, 36 minutes; the SRAMs are the kit's black
boxes). DRC with the main and extra rules had not finished when this record was written. Its finished parts (front end,
back end, wells and five of the six extra-rule tiles) show two markers, both ``NW.b1`` (PWell at least 1.8 um wide
between NWells of different nets): at y = 1631 um along the upper edge of SRAM C1 and of SRAM Y1, between the macro's
NWell and the first row of standard cells above it in the c0/c1 and y0/y1 channels. The 1 um keep-out along the
channels is too small where a row's NWell faces the macro; the next run widens it.

gatesim, equiv, rtl, goals, faults and record were not run on r05.
