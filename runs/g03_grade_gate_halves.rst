=====================================================
g03: the grade with clock gates cloned by halves
=====================================================

g03 (commit a39bc29) added to g02 the cloning of clock gates by halving the box of a gate's registers
(``EEU_GATE_BISECT``). It reused g02's synthesis, floorplan and placement, whose inputs had not changed, and ran
from the tree stage to GDS with ``make g125-final NUM_CORES=8`` in a build folder of its own (52 min 1 s, with
g02's sign-off run beside it). Detailed routing ended with 0 violations. This is the grade's layout.

Stages
======

============================ ============ ============ ============ ============================================
stage                        setup, slow  hold, fast   cells        clk_pix latest / spread (stage's estimate)
============================ ============ ============ ============ ============================================
tree (4_1)                   +0.119 ns    +0.146 ns    40,409       3.100 / 0.650 ns
global route (5_1)           +0.108 ns    +0.007 ns    40,722       3.372 / 0.759 ns
============================ ============ ============ ============ ============================================

84 clock gate clones (g02: 81) and 232 pad buffers ahead of the taps; the balance's third round expected tap means
of 2.69 to 2.82 ns once extracted. Global route ended with no overflow.

Clock
=====

``make g125-check-clock-tree`` (the flow's extraction scaled as sign-off scales it), passed:

====== ======== ==================================== ================================================== =========
corner sinks    earliest                             latest                                             skew
====== ======== ==================================== ================================================== =========
slow   7,364    2.361 ns (``u_regs/wdata[2]``)       2.905 ns (``spare_123_flop``)                      0.544 ns
fast   7,364    1.025 ns (``u_regs/wdata[2]``)       1.354 ns (``u_lbuf_c1`` SRAM ``A_CLK``)            0.329 ns
====== ======== ==================================== ================================================== =========

Skew meets the target of 0.55 ns (by 6 ps) and the limit of 0.6 ns; insertion meets the 3.0 ns limit by 0.095 ns.
The extracted tap means span 2.68 to 2.84 ns (g02: 2.67 to 2.90 ns); the offsets of channel C1's taps are again
about +0.2 ns against revision A's +0.1 ns. The worst clock-pin slew at the typical corner is 100 ps
(``spare_002_flop``), against 181 ps on g02.

Timing
======

Sign-off's timing (the run below), worst slack of each kind:

=================== ============= ==================================================================================
kind                worst         path
=================== ============= ==================================================================================
setup, slow, func   +0.270 ns     ``u_lbuf_ctrl.g_channel[4].index_copy[1]`` to ``u_window_y.win[65]``
hold, fast, all     +0.072 ns     ``spare_092_flop`` to the scan input of ``u_window_y.win[12]``
recovery            +3.013 ns     ``u_pix_reset.stage_second`` to ``u_lbuf_m2.retimed_word[0]``
removal             +0.278 ns     (fast) to ``u_lbuf_m3.retimed_word[63]``
output setup        +2.037 ns     ``m_vid_data[19]``
shift and capture   +3.389 ns     recovery from ``rst_pix_n``; setup +5.377 ns
=================== ============= ==================================================================================

By class (``scripts/path_classes.tcl`` on the extraction, the same figures as sign-off's): position to address
copies +0.444 ns, SRAM read to retiming +0.396 ns (``u_lbuf_c3`` ``A_DOUT[9]``), trap decision +1.101 ns, the rest
+0.270 ns. The grade's highest pixel clock at the slow corner is 8.0 - 0.270 = 7.73 ns (129 MHz), limited by the
byte index copy of the line-buffer controller into the Y plane's window.

Sign-off run
============

``make signoff-g125 SIGNOFF_JOBS=8`` (``signoff run signoff/eeu_g125.toml --record``) on this layout, at commit
a39bc29 in the build folder of g03, 84 min 55 s::

   SIGNOFF PASS eeu_g125: 30 passed; not applicable: frozen, rebuilt, levels, record

* DRC: 0 markers with 862 KLayout rules (the kit's main and extra rules, 82 min, the extra rules on one core); the
  GDS holds every shape and cell of the database. LVS clean (10 of 10), SRAMs as the kit's black boxes.
* ``clocks`` 24 of 24 (g02 failed here on the clock slew), ``slack`` 57 of 57, ``electrical`` 28 of 28, ``sdc`` 33
  of 33 (every maximum delay 8.0 ns), ``constrained`` 26 of 26, ``exceptions`` 3 of 3, ``crossings`` 10 of 10.
* Bench 16 of 16 at 8.0 ns, throughput 1.9991 pixels per clock, latency 10 and 12 cycles; coverage 99.7% of lines
  and 99.6% of branches by the design's own bench; mutants 2 of 2 items (27 of 30, control 20 of 20); gate-level
  simulation 24 of 24; equivalence and RTL checks pass.
* Static IR drop 0.0667% (0.80 mV) on VDD and 0.0628% on VSS; power 53.64 mW on the workload at 8.0 ns (revision
  A: 49.25 mW at 8.51 ns).
* Faults 4 of 4 (clock delay cell at a leaf, far spare cell, TopMetal2 shape, moved pin; the removed lockup latch is
  planted at a release only, and fails the grade's scan check as it should in a trial by hand:
  ``SCAN SHIFT FAIL 3 checks``). Goals 10 of 10, outline 3202.56 x 1924.02 um.
* The run wrote the grade's 17 figures to ``runs/signoff.csv``, against which the release run's record check will
  compare.

Own checks on g03
=================

All passed: scan shift and capture (8 chains of 925 or 926 cells, 0 wrong bits), spares (3.59% of cell area,
worst cell 124.7 um from a cluster), TopMetal2 (nothing drawn), floorplan (0 failures), the pin check against
revision A's abstract (153 pins and 403 shapes equal; also equal to release run r16's abstract of revision A) and
its moved-pin case, which failed as it should.

Cells (``make g125-cell-classes``), final: 40,754 cells and 845,177 um2; clock tree 3,295 cells and 76,042 um2; hold
and delay 4,143 cells and 67,675 um2, against revision A's 60,474 um2.

Rebuild from an empty build folder
==================================

After the sign-off run, ``make g125-final NUM_CORES=8`` ran in a fresh clone at commit 670c743 with an empty build
folder (70 min 25 s, with CI beside it). Its ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route`` and ``6_final``
databases have the same SHA-1 as g03's, and so do their DEF dumps (``scripts/layout_dump.tcl``). The two GDS files
differ in their bytes; they were not compared further.
