=====================================================
b02: B stepping with the held wiring's patches copied
=====================================================

Run b01 left 6 Metal2 spacing faults in revision B, each between a net that the ECO routed and a held neighbour.
This record gives their cause, the fix, and the runs of both steps on revision A's final database after it.

Cause
=====

The held route makes every other routed net special for the detailed router, with a copy of its wire as special
wires. The copy was read with the wire path iterator, which gives segments and vias but leaves out the rectangles
that the router adds to a wire (``RECT`` in DEF, mostly minimum-area patches on a via's landing). The router
therefore did not see those patches and routed new wires within them. The fault at 1435.68, 840.61 um shows it:
``u_plane_c/_0034_`` has a Metal2 patch from y = 840.69 to 841.26 um beside its Via1 at 1435.68, 841.26 um, and
``b1_lane1_enable_1`` runs on Metal2 at y = 840.42 um, 0.2 um wide, up to 840.52 um. The gap is 0.17 um against
the 0.21 um that Metal2 needs, which is the marker's size. Every one of the 6 faults pairs a changed net with a held
net that has such a patch. b01's record guessed that the router spaces special wiring differently; that was wrong.

Fix
===

``wire_shapes`` in ``eco/spare_cells.tcl`` now adds each wire's patches. The decoder gives each patch's point and
layer, and the wire's raw entries its offsets (the decoder's rectangle call takes output arguments that Tcl cannot
pass); the two counts must agree or the step stops. On step 2's database of b01 the patches decoded per net equal
the ``RECT`` entries of the DEF that sign-off wrote, for every net without a non-default rule (70,079 in all). The
DEF writer adds a ``RECT`` for each wide segment of a net with a non-default rule, which is the segment itself and
is already copied.

Runs
====

``make revision-b`` on 8 threads, on r14's final database (clone of commit c884933 with the fix), and again in the
release run (commit aa48d15), where revision A's final database is identical to r14's byte for byte. Both steps'
databases came out identical in the two runs.

============================= =================================== ===================================
                              step 1                              step 2
============================= =================================== ===================================
spare cells used              14                                  25
nets changed / other moved    40 / 3                              68 / 9
nets held                     38,612                              38,509
router violations, antennas   0, 0                                0, 0
ECO script time               210 s (183 s in the release run)    239 s (255 s in the release run)
spare count (own)             pass                                pass
base layers against A (own)   no difference on 10 layers          no difference on 10 layers
signoff routing               pass (6 of 6)                       pass (6 of 6)
============================= =================================== ===================================

Sign-off
========

Both steps were signed off in the release run's clone (``runs/r15_release.rst``): ``signoff run signoff/eeu_b.toml
--record`` gave SIGNOFF PASS for ``eeu_b-step1`` and ``eeu_b-step2``, 30 checks each, DRC with 0 markers, routing,
equivalence (step 1 against patch 1 alone, step 2 against both), rtl and frozen passing. Step 2: setup +0.0748 ns
at slow (worst path ``u_input/state[1]`` to ``u_lbuf_ctrl.g_channel[0].address_copy[1]``; step 1 keeps revision
A's +0.2015 ns), hold +0.0624 ns at fast, 49.26 mW, IR drop 0.0665%.
