================================================================
g02: the grade with taps balanced on extraction offsets, to GDS
================================================================

g02 (flow inputs of commit b261c11, with the grade's sign-off configuration of 1b5a0ec) added to g01 the tap balance
on extraction offsets (``flow/g125_clock_taps.txt``, from revision A's release layout, target 0.05 ns below the
latest tap) and 0.1 ns of setup margin at the tree stage. It reused g01's synthesis, and ran from the floorplan to
GDS with ``make g125-final NUM_CORES=8`` in 43 min 26 s (the floorplan's digest had changed by a blank line of
``flow/g125.mk``; its result equals g01's). Detailed routing ended with 0 violations.

Stages
======

============================ ============ ============ ============ ============================================
stage                        setup, slow  hold, fast   cells        clk_pix latest / spread (stage's estimate)
============================ ============ ============ ============ ============================================
tree (4_1)                   +0.126 ns    +0.146 ns    40,415       3.120 / 0.578 ns
global route (5_1)           +0.085 ns    +0.015 ns    40,717       3.444 / 0.761 ns
============================ ============ ============ ============ ============================================

The tap balance put 232 pad buffers ahead of the taps (0 to 11 a tap); its third round expected tap means of
2.69 to 2.82 ns once extracted.

Clock
=====

``make g125-check-clock-tree`` (the flow's extraction scaled as sign-off scales it):

====== ======== ==================================== ================================================== =========
corner sinks    earliest                             latest                                             skew
====== ======== ==================================== ================================================== =========
slow   7,364    2.473 ns (``spare_085_flop``)        2.968 ns (``u_lbuf_c3.working_word[54]``)          0.496 ns
fast   7,364    1.079 ns (``spare_087_flop``)        1.386 ns (``u_lbuf_c0`` SRAM ``A_CLK``)            0.307 ns
====== ======== ==================================== ================================================== =========

Skew meets the target of 0.55 ns, insertion the limit of 3.0 ns (by 0.032 ns). The extracted tap means span 2.67 to
2.90 ns, not the 0.12 ns expected: the offsets of the west channels grew from revision A's (channel C1 from +0.11 to
+0.25 ns, C3 from +0.04 to +0.13 ns), so those taps, which the balance had padded from A's offsets, came out late.
The latest taps are channel C3's macros and gates and channel C1's.

Timing
======

Sign-off's timing checks (``signoff run signoff/eeu_g125.toml --only corners,parasitics,slack,clocks,...``, then
the whole run below): worst setup +0.333 ns at the slow corner in ``func`` (SRAM ``A_DOUT[63]`` of ``u_lbuf_m0`` to
``u_lbuf_m0.retimed_word[63]``), hold +0.058 ns at the fast corner (``spare_093_flop`` to a scan input of
``u_window_y.win[44]``), recovery +3.069 ns, removal +0.239 ns; shift and capture met by 3.47 ns or more. By class
(``scripts/path_classes.tcl`` on the extraction): position to address copies +0.514 ns, SRAM read to retiming
+0.333 ns, trap decision +1.145 ns, the rest +0.411 ns.

Sign-off run
============

``make signoff-g125 SIGNOFF_JOBS=8`` (``--record``) at commit 1b5a0ec, 87 min 31 s, ended
``SIGNOFF FAIL eeu_g125 (not signed off): 29 passed; failed: clocks``. DRC passed with the kit's main and extra
rules (84 min, the extra rules on one core), and so did LVS, the planted faults (4 of 4; the removed lockup latch is planted at a release only), the goals (10 of 10), IR
drop and power (53.5 mW on the workload). Its row in ``runs/signoff.csv`` was not kept, since the layout was not
signed off.

* ``clocks`` failed: the clock pin of ``u_input/beat_data[17]`` sees a slew of 181.46 ps at the typical corner,
  against 150 ps, and one more pin is over (``u_input/held_data[17]``, 157.9 ps). Both registers stand in the west
  channel by the pixel input pins (x = 110 um), 1.1 mm west of the other registers of their clock gate's share: the
  gate cloning of ``flow/trunk.tcl`` cuts a gate's registers into equal shares in order along one side of their
  box only, so a share can spread along the other; this one held registers 1.1 mm apart in x.
  The leaf buffer beside the share's main group (``sg13g2_buf_8`` at x = 875 um) drove the 760 um wire to them.
* Mutants 27 of 30 (control 20 of 20; 11 set aside by rule; survivors 21, 30 and 32), coverage 99.7% of lines and
  99.6% of branches, LVS clean, no antenna or routing fault, IR drop within its limit.

Own checks on g02
=================

Scan shift and capture (8 chains of 925 or 926 cells, 0 wrong bits), spares (3.59% of cell area, worst cell
124.7 um from a cluster), TopMetal2 (nothing drawn), floorplan (151 pins checked, 0 failures) and the pin check
against revision A's abstract (153 pins, 403 shapes equal) passed. The moved-pin case failed as it should.

Hold and delay cells: 4,190 cells, 68,443 um2 (``make g125-cell-classes``), against revision A's 60,474 um2.

Changes for g03
===============

* Clock gates are cloned by halving the box of a gate's registers along its longer side until each share spans
  at most the gate span (``EEU_GATE_BISECT``), so no leaf reaches across the core. Revision A's cloning is
  unchanged.
