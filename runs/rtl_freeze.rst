==========
RTL freeze
==========

The RTL is frozen at commit 1243cfc, the last commit that changed ``rtl/``. From here on an RTL change needs a
reason from a report, a review or a failing test, and its record in this folder.

Figures at freeze
=================

Measured by the floorplan hook on the scan netlist of that RTL, as placement starts (runs r02 and r07, equal):

================================= ===============================================
item                              figure
================================= ===============================================
cells                             25,633
cell area                         623,682 um2 (scan flops 457,800 um2)
macros                            16 x RM_IHPSG13_1P_512x64_c2_bm_bist, 2,401,638 um2
core at 50% utilization           3182.40 x 1901.34 um (6,050,824 um2)
die, with 10 um margins           3202.56 x 1924.02 um (6,161,778 um2)
outline                           5:3, aspect 1.6645
================================= ===============================================

Reports read before the freeze
==============================

* Long paths: setup is met at the slow corner with 0.62 ns to spare after placement (r02) and +0.007 ns at sign-off
  on the routed r05. The one RTL change for timing, the input port that selects only between precomputed next
  states, came from r01.
* Hold-heavy structures: the hold misses are the macros' own ``A_DIN`` hold time of about 1 ns at the slow corner.
  They are met by delay cells and repair in the flow, as the architecture budgets, and call for no RTL change.
* Congestion: global route ends without overflow (r03, r05), so no congestion is caused by the logic.

Coverage at freeze: 100% of lines and 100% of branches over all bench runs (``signoff run --only coverage``), with no
exclusions.
