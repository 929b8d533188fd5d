==============================================================
g01: the 125 MHz grade on the released flow, to global route
==============================================================

g01 (commit b261c11) ran the released flow of revision A on the grade's design (revision B's RTL with both patches,
``make g125-sources``) and the grade's own constraints (``constraints/g125``: ``clk_pix`` 8.0 ns, every maximum delay
8.0 ns), in revision A's outline given by ``EEU_DIE_SIZE``, with ``make g125-grt NUM_CORES=8`` in an empty build folder.
Synthesis to global route took 14 min 47 s. Nothing else of the flow was changed. Detailed routing was not run.

Stages
======

Figures of the flow's own stage reports (flow constraints, in which ``scan_en`` is left free, so the scan-enable
paths at the 3.2 ns test budget are timed at the pixel period as well).

============================ ============ ============ ============ ============================================
stage                        setup, slow  hold, fast   cells        clk_pix latest / spread (stage's estimate)
============================ ============ ============ ============ ============================================
placement (3_5)              +0.364 ns    -0.217 ns    32,889
tree (4_1)                   +0.131 ns    +0.142 ns    39,944       2.820 / 0.427 ns
global route (5_1)           +0.056 ns    +0.051 ns    40,229       3.405 / 0.824 ns
============================ ============ ============ ============ ============================================

The die report gives 25,678 cells and 625,115 um2 as placement starts, in 3202.56 x 1924.02 um (aspect 1.6645, 50.0%
utilization with the macros). Global route ended with no overflow. Setup at global route was worst on scan-enable
paths into the retiming registers of ``u_lbuf_c2`` (+0.056 ns), which only the flow's constraints time at 8.0 ns.

Paths by class
==============

Report of ``scripts/path_classes.tcl`` on ``5_1_grt.odb`` with global-route parasitics, the grade's
functional constraints and the slow library (``clk_pix`` setup, the worst endpoint of each of the 4,031 worst
endpoints counted once):

=========================== ========= ========= =====================================================================
class                       worst     endpoints worst path
=========================== ========= ========= =====================================================================
position to address copies  +0.255 ns 72        ``u_input/position[0]`` to ``u_lbuf_ctrl.g_channel[2].address_copy[1]``
SRAM read to retiming       +0.419 ns 1,024     ``u_lbuf_c3`` ``A_DOUT[63]`` to ``u_lbuf_c3.retimed_word[63]``
trap decision               +1.187 ns 108       ``u_trap/centre_ink[7]`` to ``u_trap/out_data[24]``
other                       +0.035 ns 2,827     ``s_axis_tuser`` to ``u_input/position[6]``
=========================== ========= ========= =====================================================================

To read these against sign-off, the same report was made on revision A's release layout (r17) at 8.51 ns, once
with global-route parasitics on its ``5_1_grt.odb`` and once with its final extraction scaled by 1.12, as sign-off
scales the slow corner. The extracted figures equal sign-off's own (r14: +0.202 ns on the position class):

=========================== ============================= =============================
class                       revision A, global route      revision A, extracted
=========================== ============================= =============================
position to address copies  +0.118 ns                     +0.202 ns
SRAM read to retiming       +0.655 ns                     +0.834 ns
trap decision               +1.438 ns                     +1.613 ns
other                       +0.091 ns                     +0.576 ns
=========================== ============================= =============================

Global-route parasitics are 0.08 to 0.5 ns pessimistic against the extraction on every class. So at 8.0 ns no class
binds as the 117.5 MHz grade's record led us to expect: the trap decision, with trap suppression now in the RTL, keeps
over 1 ns; the SRAM read class 0.4 ns; the position class 0.26 ns. The worst path is the pixel input into the position
register (3.4 ns of input budget in the 8.0 ns period), which the repair at the tree and route stages closes to a few
tens of ps on the estimate.

Clock
=====

The clock is what misses. On revision A's release layout, extraction puts the 40 taps' mean arrivals over 0.40 ns
(2.38 ns at ``clkbuf_core_north_1`` to 2.79 ns at ``clkbuf_channel_y1_macros``), though the tree stage had balanced
them on its estimate to within one pad step: the estimate puts the core taps 0.14 ns late and the far northern
channels up to 0.22 ns early. Within a tap the sinks spread by up to 0.2 ns below the mean and 0.16 ns above it.
g01's tree, built the same way, would give the same 0.6 ns of skew against the grade's target of 0.55 ns.

Changes for g02
===============

* Taps balanced on the estimate plus each tap's offset from revision A's extraction (``flow/g125_clock_taps.txt``,
  written by ``scripts/clock_tap_offsets.sh``), to 0.05 ns below the latest tap. From revision A's figures this gives
  tap means within about 0.12 ns and a skew of about 0.36 ns, latest sink about 2.85 ns.
* The tree stage's repair keeps 0.1 ns of setup in hand (``SETUP_SLACK_MARGIN``).
* No RTL change: no class needs one.
