==============================================
b01: B stepping by metal-only ECO, first runs
==============================================

The scripts in ``eco/`` make revision B from revision A's routed database in two steps: step 1 adds the trap
suppression, step 2 the ``STATUS.EARLY_START`` bit and the ``REVISION`` code 0x0002. Each step takes free spare
cells by query (nearest first, flops only on an ungated ``clk_pix`` leaf), rewires them, and routes only the
changed nets while every other routed net is held as special wiring. They were run twice with
``make revision-b`` on 4 threads.

On r10
======

The whole chain ran on a copy of r10's routed database (commit of the scripts: the one that adds ``eco/``):

============================= =================================== ===================================================
                              step 1                              step 2
============================= =================================== ===================================================
ECO script (edit and route)   312 s                               388 s
spare cells used              14 (4 NAND2, 4 NOR2, 6 MUX2)        25 (3 flops, 6 NAND2, 10 NOR2, 1 MUX2, 3 INV,
                                                                  2 A21OI)
other cells rewired           6 decision gates                    2 revision tie loads, ``read_data[1]`` D
nets changed / other moved    40 / 4                              70 / 6
router violations, antennas   0, 0                                0, 0
signoff equiv, rtl, frozen    pass                                pass
base layers against A         no difference on 10 layers          no difference on 10 layers
============================= =================================== ===================================================

The own checks were seen to fail on bad inputs: counting both steps at once against revision A gives 39 cells,
over the 30 of one change; a GDS of revision A with one ``sg13g2_inv_1`` moved by 0.48 um differs on Activ,
GatPoly, Cont and pSD; and step 2's layout against step 1's RTL fails ``rtl`` on ``read_data[0..1]``.

Findings
========

* ``u_input/line_start_flag`` and ``u_input/line_full_flag``, which revision A keeps for change 2, are not in its
  layout. They have no load, and the floorplan step's dead-logic removal took them out; ``(* keep *)`` does not
  reach OpenROAD. Change 2 therefore builds both from two spare flops and four gates (the second holds "line
  open", the inverse of ``line_full_flag``, so that it resets to 0), 25 cells in all instead of about 10.
  ``centre_thin[4..5]``, which neither change needs, went the same way. Revision A keeps them only if the RTL or
  the flow gives them a load or a dont-touch, which is an RTL change that was not made.
* The incremental route of the closing notes ended with no violation but rewrote 42 unchanged nets, the clock
  trunk among them, and left ``clk_pix`` open. Holding every other net as special wiring cured it.
* A second detailed route in one session fails (DRT-0053), so the step cannot retry an antenna fault with
  jumpers, and a diode would be a new cell. A changed net over the antenna rule stops the step.
* Step 2 needs ten NOR2 gates. The clusters of r10 held one each, so some sat up to 253 um from their logic. The
  clusters of r11 and later hold two NOR2 and three inverters.

On r13
======

``make revision-b`` on r13's final database stopped in step 1 after 252 s: the router left no violation, but the
select net of lane 1 (``b1_lane1_keep``, from one NAND2 to the three MUX2 selects of that lane's planes in three
clusters) has a cumulative antenna ratio of 205.6 on Metal4 at ``spare_061_mux/S``, against 200. Revision B is
therefore not built on the final revision A.

A second attempt (own build folder, not committed) took the six multiplexers from the clusters nearest the
midpoint of each lane's registers and decision gates instead of nearest each decision gate. The select nets then
passed, but ``b1_lane0_enable_1``, now longer from its multiplexer to the decision gate, broke the rule, and the
step stopped again after 280 s. The next attempt, not tried, is to draw each lane's three gated enables from one
cluster (its multiplexer, two NOR2 and three inverters, with the select inverted once), so that no new net leaves
a cluster except toward the decision gates. Revision B's sign-off (``make signoff-b``) did not run on any
revision A of this session.

On r14
======

With the scripts as committed, ``make revision-b`` ran to the end on r14's final database in 18.5 minutes on
4 threads:

============================= =================================== ===================================
                              step 1                              step 2
============================= =================================== ===================================
spare cells used              14                                  25
nets changed / other moved    40 / 3                              68 / 8
router violations, antennas   0, 0                                0, 0
spare count (own)             pass                                pass
base layers against A (own)   no difference on 10 layers          no difference on 10 layers
============================= =================================== ===================================

Step 2 was then checked with ``signoff run signoff/eeu_b.toml -D step=2 --only`` every check but DRC, mutants,
coverage and record. Everything passed but routing: equiv, rtl and frozen (no cell added, removed, resized or
moved, no clock net changed), the bench and gate-level bench of revision B, crossings, structure, LVS, power, IR,
electrical and slack. Setup is +0.075 ns at slow in ``func`` (r14 has +0.202 ns; the new paths are the ECO's) and
hold +0.062 ns at fast. The routing check found 6 spacing faults on Metal2, each between a new ECO net and a
neighbour (``b1_lane1_enable_1`` and ``u_plane_c/_0034_`` at 1435.68, 840.61 um, among them). The held route keeps
every other net as special wiring, and the router does not space against those shapes as it does against
ordinary wires. Own checks on step 2: clock insertion 2.717 ns and skew 0.582 ns (pass), spares pass (124.7 um),
TopMetal2 pass, scan shift through all 8 chains and capture with each clock alone (pass).

Not run on r14: step 1's sign-off, DRC of either step, and the handoff views of revision B.

Correction (run b02): the 6 spacing faults came from the router's patches on held nets, which the copy of the held
wiring left out, not from how the router spaces against special wiring (``runs/b02_held_patches.rst``).
