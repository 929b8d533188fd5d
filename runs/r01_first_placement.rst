=====================================
r01: first synthesis and placement
=====================================

RTL of commit 8410c4d (trim tables of 32 entries a plane), flow and constraints as committed in 27b5c73, run with
``make place`` on 8 threads. Slack is from the flow's own report after global placement (slow and fast corners,
ideal clocks, placement parasitics) and from an OpenROAD session on ``3_3_place_gp.odb`` with the ``func`` SDC.

Size
====

=========================================================== ===========
item                                                        value
=========================================================== ===========
standard cells after synthesis (``synth_stat.txt``)         20,022
of which buffers and ties                                   1,071 and 67
cells as placement starts (scan flops, ties repaired)       22,207
cell area as placement starts                               558,594 um2
of which scan flops (about 6,680)                           424,270 um2
macro area, 16 SRAMs                                        2,401,638 um2
core at 50% utilization                                     3151.20 x 1878.66 um
die                                                         3171.36 x 1901.34 um, aspect 1.668
channel height, all eight                                   84.7 um
=========================================================== ===========

The count is 9,000 cells below the requirements' estimate of 31,000. Flops dominate: about 6,700 of the 22,200
cells, most of them the window registers, the balancing delays, the line-buffer retiming and working registers and
the trim tables. The trim depth moves the count by about 40 cells an entry, so even the largest accepted depth (64)
leaves the design far below the estimate. We set the depth to 64 for the next run, which comes nearest to 31,000,
and correct the planned size in the specification from the count that it gives.

Timing
======

Worst setup slack after global placement is -1.16 ns (TNS -68.47 ns) at the slow corner. Every failing endpoint
starts at the port ``s_axis_tvalid``::

   -1.16  72  u_lbuf_ctrl.g_channel[*].address_copy[*]/D  <- s_axis_tvalid
   -0.93   8  u_lbuf_ctrl.g_channel[*].read_copy/D        <- s_axis_tvalid
   -0.82   8  u_lbuf_ctrl.g_channel[*].load_copy/D        <- s_axis_tvalid
   -0.63  21  u_lbuf_ctrl.g_channel[*].index_copy[*]/D    <- s_axis_tvalid
   -0.42  16  u_lbuf_ctrl.g_channel[*].write_copy[*]/D    <- s_axis_tvalid
   -0.29   2  u_input.row_slot[*]/D                       <- s_axis_tvalid
   -0.22   1  u_input.row_overlap[*]/D                    <- s_axis_tvalid

The worst path leaves the port at 3.63 ns (3.4 ns input delay) and passes about 20 cells: the accept decision
first, then the word-end and last-word comparisons of the line-buffer controller (``xnor2``, ``nor4``, ``a21oi``),
then the fan-out to the eight command copies. The comparisons depend only on registered state and could be made a
cycle ahead of the accept. Every other path group meets with more than 0.1 ns; the datapath units have about 4 ns to
spare per stage.

Hold at the fast corner is -0.56 ns on the SRAM ``A_DIN`` pins (hold time 0.86 ns), as the plan budgeted. Hold is
repaired after the clock tree.

Routing estimate
================

Routability-driven placement ended with a total overflow estimate of 471 and 32% of the tiles overflowed. Global
routing was not run, so where the congestion lies is not known yet.

Fix
===

The input unit and the line-buffer controller are restructured so that ``s_axis_tvalid`` and ``s_axis_tuser``
select only between results precomputed from registered state, with the same schedule cycle for cycle.
