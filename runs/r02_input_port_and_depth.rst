=============================================
r02: input port restructured, trim depth 64
=============================================

RTL of commit 1243cfc, run with ``make place`` on 8 threads (9 min 38 s from synthesis to global placement). Slack
is from an OpenROAD session on ``3_3_place_gp.odb`` with the slow libraries, the ``func`` SDC, placement parasitics
and ideal clocks (``build/sta/paths.tcl``, not committed). Two changes against r01, both from r01's record:

* The trim tables grow from 32 to 64 entries a plane, the largest depth that the requirements accept, because r01
  counted 9,000 cells fewer than the estimate of 31,000.
* ``s_axis_tvalid`` and ``s_axis_tuser`` only select between next states that the input unit and the line-buffer
  controller compute from registered state, through kit multiplexers that synthesis cannot restructure. A formal
  equivalence check against r01's RTL proved all 881 points, and the bench passes unchanged.

Results
=======

====================================== ================= ==================
item                                   r01               r02
====================================== ================= ==================
cells as placement starts              22,207            25,633
cell area as placement starts          558,594 um2       623,682 um2
die                                    3171 x 1901 um    3203 x 1924 um
die aspect                             1.668             1.6645
channel height                         84.7 um           90.4 um
utilization after global placement     50.4%             50.5%
worst setup slack, slow corner         -1.16 ns          +0.62 ns
setup TNS                              -68.47 ns         0.00 ns
worst hold slack, slow corner          -0.56 ns          -0.55 ns (1,024 endpoints)
====================================== ================= ==================

The worst setup paths now end in the line-buffer command copies of the far channels, 0.62 ns inside the period::

   0.62  u_lbuf_ctrl.g_channel[6].address_copy[4]/D
   0.63  u_lbuf_ctrl.g_channel[6].address_copy[8]/D
   0.64  u_lbuf_ctrl.g_channel[4].address_copy[5]/D

Every hold miss is on an SRAM input (``A_DIN``, ``A_ADDR`` and the strobes, hold time up to 0.87 ns at the slow
corner), as the plan budgeted. They are repaired after the clock tree, which was not run here.

The larger cell area makes the core taller, so the channels are 90.4 um instead of the 75 to 85 um that the
architecture expected. The floorplan check now holds the channels to the equal share of the core height and to
75 um at least, the room that the port modules need, instead of an upper bound that only the planned area gave.

Layout and congestion
=====================

.. image:: images/r02_placed.png

.. image:: images/r02_congestion.png

The placer gathers the four plane units, the trap and the input unit into one block at the centre of the region
between the columns, about a sixth of its area, with the port logic in the channels. The plan puts each plane at its
channel mouths, so the row data of each channel now runs up to 800 um to the centre; with 0.6 ns of setup margin
this costs nothing yet, and region guides for the planes are left to the clock-tree pass. The routing-demand map
(RUDY, before global routing) is hottest in the middle of that block and along the channels' centre lines, where the
eight-bit row buses and the write data run. Global routing has not been run on this database, so the overflow is
only the placer's estimate (33% of tiles, most of them over the macros).

Not run
=======

Clock tree, global and detailed routing, and the fast corner's hold were not run on r02.
