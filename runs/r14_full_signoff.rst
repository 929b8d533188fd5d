==========================================================
r13 and r14: timing closed at global route, full sign-off
==========================================================

r13 (commit 4e00582) is r11 without the routed-layout ECO stage. Its two jobs moved earlier in the flow: the tree
balance estimates Metal5 clock wires at the extracted capacitance (0.16 fF/um), and global route repairs slew and
capacitance with a 30% margin and setup with 0.05 ns. It kept r11's tree of ``sg13g2_buf_8`` levels and
``sg13g2_buf_4`` leaves, the three added gates a spare cluster, the Metal5 capacitance at global route and the
antenna margin. The flow ran from r11's placement on 8 threads (``make final``, 45 minutes), and ``make signoff``
then ran the full sign-off with ``--record`` and every own check.

r13's sign-off left two electrical misses, and r14 (commit 258ea5e) fixed both at their cause, from the placement
stage on:

* Sign-off's port buffer check found the eight ``scan_in`` ports driving their chains' first flops directly. The
  chains are stitched after the flow buffers its ports, so the ports never had a buffer (r10 failed the same
  item). The stitching now puts an ``sg13g2_buf_2`` beside each ``scan_in`` pin, as it did for ``scan_out``.
* Nine pins were 1.2% over the slew limit at the slow corner (worst ``_5104_/B``, 2.538 ns against 2.507 ns), all
  on nets from one channel of the east macro column to another, which run over the macros. Global route now
  keeps a 40% margin on slew and capacitance, and its setup repair removes no buffer.

Flow
====

=========================== ============================== ============================== ==============================
stage                       r11                            r13                            r14
=========================== ============================== ============================== ==============================
tree stage, estimate        2.430 / 0.388 ns               2.785 / 0.431 ns               2.749 / 0.438 ns
(latest / spread)
global route                setup +0.009, hold +0.047 ns   setup +0.053, hold +0.054 ns   setup +0.091, hold +0.046 ns
global route overflow       0                              0                              0
detailed route              0 violations                   0 violations, 0 antenna nets   0 violations, 0 antenna nets
=========================== ============================== ============================== ==============================

Clock tree
==========

``make check-clock-tree`` on the final database and the flow's extraction::

   r13: sinks 7361  earliest 2.175 ns  latest 2.712 ns (u_lbuf_y0.u_sram/u_macro/A_CLK)  skew 0.538 ns
   r14: sinks 7361  earliest 2.134 ns  latest 2.716 ns (u_lbuf_y1.u_sram/u_macro/A_CLK)  skew 0.582 ns
        CLOCK TREE PASS

Both meet the limits. r14 leaves 0.284 ns of the insertion limit but only 0.018 ns of the skew limit, less than the
0.05 ns we aimed for. The balance is made once, at the tree stage, on estimated Metal5 clock wires, and the eight
scan input buffers of r14 were enough to move its result by 0.044 ns, so the estimate's error, not the tree, sets
the margin. The B stepping changes no clock net, cell or placement, so revision B keeps this tree. A change of
revision A's logic would move the sinks, and the balance would then have to be checked again on the new layout.

Timing
======

Worst slack as sign-off reports it, with the 0.25 ns setup and 0.05 ns hold uncertainty and 5% OCV:

======== ====================== ====================== ====================== ======================
mode     r13 setup (slow)       r13 hold (fast)        r14 setup (slow)       r14 hold (fast)
======== ====================== ====================== ====================== ======================
func     +0.181 ns              +0.054 ns              +0.202 ns              +0.063 ns
shift    +3.811 ns              +0.054 ns              +3.838 ns              +0.063 ns
capture  +3.811 ns              +0.054 ns              +3.838 ns              +0.063 ns
======== ====================== ====================== ====================== ======================

The five worst paths of each group are in ``runs/r14_worst_paths.txt`` (and ``runs/r13_worst_paths.txt``). Our own
report of the 20 worst ``clk_pix`` endpoints of r14 in ``func``, on the flow's extraction at both corners (which
does not scale the capacitance as sign-off does, so its setup figures read about 0.35 ns better), gives these
classes:

* setup at slow (0.568 to 0.878 ns there): 19 of 20 are the address copies of the line-buffer controller
  (``u_lbuf_ctrl.g_channel[n].address_copy``), fed from the input unit's position counter and one register that
  fans out to eight channels across the core. The other is a retiming register on an SRAM's ``A_DOUT``
  (``u_lbuf_c1.retimed_word[63]``), the read path that the plan names as binding.
* hold at fast (0.064 to 0.089 ns): scan links (``SCD``) into the trap, window and input registers, and the
  transport and window-delay registers between plane and trap, all short paths in the core.

In ``shift`` and ``capture`` the worst setup paths are the reset ports at the 40 ns scan period, and the worst hold
paths are the same as in ``func``.

Sign-off
========

``make signoff`` on r14 ran ``signoff run signoff/eeu.toml --record`` in full. The check of the spare clusters,
which the faults check and ``check-spares`` use, still knew only r10's cluster of seven gates on r13 and failed
there on every cluster. It was fixed (commit 2bf9c95) while r14's run was in its DRC, and the checkout was brought
to that commit before the faults check and the own checks ran; nothing that the flow or the earlier checks read
changed.

=============== ================================================== ==================================================
check           r13                                                r14
=============== ================================================== ==================================================
lock, design,   pass                                               pass
size, bench,
coverage,
mutants
equiv, rtl,     pass                                               pass
gatesim,
structure,
crossings
placement,      pass                                               pass
macros, grid,
routing,
antenna
parasitics,     pass                                               pass
corners, slack,
clocks, sdc,
constrained,
exceptions
electrical      fail: 9 slew pins 1.2% over, 8 unbuffered           pass, 28 of 28
                ``scan_in`` ports
power, ir       pass: 49.3 mW on the workload, 0.067% drop         pass: 49.2 mW, 0.066% drop
lvs             pass                                               pass
drc             pass, 0 markers                                    pass, 0 markers
goals           pass                                               pass
faults          error: ``spare_far_cell`` failed on the clean copy  pass, 6 of 6
verdict         SIGNOFF FAIL                                       SIGNOFF PASS (30 passed)
=============== ================================================== ==================================================

Own checks on r14, run by hand from the same checkout while the sign-off run was in its DRC: scan shift through
every chain and capture with each clock alone (pass), four-state (pass, 72 output beats), clock tree (pass, above),
floorplan and outline (pass), spares (pass, 192 clusters, 3.64%, 124.7 um worst), TopMetal2 (pass), bench figures
(pass in the landing checks).

Cells and area
==============

``make cell-classes`` on r14 (cells / um2). The flops include the clock gates and their clones, and logic includes
the eight scan input buffers.

================= ================= ================= =================
class             placement         after the tree    final
================= ================= ================= =================
logic             15,780 / 141,217  15,780 / 141,233  15,780 / 141,280
flops             7,581 / 469,280   7,661 / 471,748   7,661 / 471,788
ties              3,397 / 24,654    3,397 / 24,654    3,397 / 24,654
spares            2,496 / 30,310    2,496 / 30,310    2,496 / 30,310
clock tree        0                 3,254 / 73,113    3,254 / 73,113
hold and delay    0                 3,685 / 60,196    3,702 / 60,474
repair buffers    3,547 / 27,544    3,551 / 27,673    3,700 / 30,682
antenna diodes    0                 0                 131 / 713
total             32,801 / 693,005  39,824 / 828,927  40,121 / 833,013
================= ================= ================= =================

Against r10 (884,315 um2 final) the block lost 51,300 um2, because the clock tree is half of r10's 135,652 um2
once its buffers were chosen. The hold and delay cells grew from 56,604 um2 on r10 to 60,474 um2: 1,360 of them
are the delay cells on the macro inputs, and the rest come from hold repair at the tree stage with its 0.15 ns
margin, which covers the placement estimate's error. Sign-off found +0.063 ns of hold, so part of that margin is
unused, but the stage's estimate alone does not tell which buffers could go, and they were not recovered. The
spares are 3.64% of the final cell area.
