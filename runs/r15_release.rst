==============================================================
r15: release run of both revisions from a clean checkout
==============================================================

r15 is revision A built from an empty build folder, and revision B made from it, in a fresh clone on 8 threads:
``make final`` at commit c884933, then, in the same clone brought to commit aa48d15 (which changes only the B
stepping's scripts and the sign-off sequence), ``make signoff`` and ``make handoff``. It is the release run of
release 1.0.

Revision A
==========

``make final`` took 70 minutes (4,189 s) from synthesis to GDS. Its floorplan, placement, tree, routed and final
databases and its final netlist are identical byte for byte to r14's, so the flow repeats exactly at 8 threads, and
r14's records (``runs/r14_full_signoff.rst``, worst paths, cell table) hold for r15 as they stand. The GDS and SPEF
differ from r14's only in their headers' dates.

``signoff run signoff/eeu.toml --record`` gave SIGNOFF PASS for ``eeu``, 30 checks passed, and wrote
``runs/signoff.csv`` with the same figures as r14's run (the file did not change): setup +0.2015 ns (``func``,
slow), hold +0.0625 ns (fast), shift and capture setup +3.838 ns, 49.25 mW, IR drop 0.0665% (0.80 mV), DRC
0 markers, LVS clean, mutants 90% (control 100%), lines and branches 100%.

Revision B
==========

``make signoff`` then made revision B from r15's final database (both ECO steps, record ``runs/b02_held_patches.rst``)
and ran the three sign-off runs side by side, 5 threads each, for 110 minutes:

=================== ======================= ======================= =======================
                    A (``eeu``)             B step 1                B step 2
=================== ======================= ======================= =======================
verdict             SIGNOFF PASS            30 passed, record       30 passed, record
                                            failed                  failed
setup, func slow    +0.2015 ns              +0.2015 ns              +0.0748 ns
hold, fast          +0.0625 ns              +0.0624 ns              +0.0624 ns
shift setup, slow   +3.838 ns               +3.838 ns               +3.826 ns
power               49.25 mW                49.25 mW                49.26 mW
IR drop             0.0665%                 0.0665%                 0.0665%
DRC, routing        0 markers, pass         0 markers, pass         0 markers, pass
equiv, rtl, frozen  pass, pass, n/a         pass, pass, pass        pass, pass, pass
=================== ======================= ======================= =======================

Each B run failed one check, ``record``: ``runs/signoff.csv`` had no row for ``eeu_b-step1`` or ``eeu_b-step2``,
since the B runs were made without ``--record``. Every other check passed, DRC included. ``B_SIGNOFF_FLAGS`` now
defaults to ``--record``, and both B runs were run again with it on the same databases, 7 threads each, side by
side (about 92 minutes): SIGNOFF PASS for ``eeu_b-step1`` and ``eeu_b-step2``, 30 checks each, DRC with 0 markers,
the same figures, and a row of each in ``runs/signoff.csv``.

B's worst setup path at slow is ``u_input/state[1]`` to ``u_lbuf_ctrl.g_channel[0].address_copy[1]``: step 2 loads
the input unit's state bits with its line-start logic, and the address copies, A's binding class, lose 0.127 ns.

Own checks
==========

``make signoff`` ended with ``sign-off steps: 18 passed, 2 failed``, the two being the B runs (their record
check), and took 137 minutes after ``make final``. The 18 that passed are revision A's sign-off run and: revision
B's bench, both ECO steps with the spare count and base-layer XOR, scan shift and capture,
four-state simulation, clock tree (A: 2.716 ns / 0.582 ns over 7,361 sinks; B: 2.717 ns / 0.582 ns), floorplan,
spares (124.7 um on both), TopMetal2 (both), bench figures, the cell table, and the failing cases of the spare
count (both steps at once: 39 cells, over 30) and the XOR (one cell moved: Activ, GatPoly, Cont and pSD differ).

Hand-off
========

``make handoff`` in the same clone, on 2 threads, built the views of both revisions in one command in 651 s
(``build/handoff/a`` and ``build/handoff/b``), every read-back check passing. The two LEF abstracts are identical,
as the frozen outline and pins require.

Memory
======

Three sign-off runs at 5 threads each used up to 47 GB of the machine's 47 GB; two runs of an earlier clone that
ran beside them at the same time were stopped by the kernel for memory, and a swap file was added for the rest of
the run. ``SIGNOFF_SIDE_JOBS`` now defaults to 3.

Correction (from r16)
=====================

r15's global-route database (``5_1_grt.odb``, SHA-1 e9717266...) is not identical to r14's (eb12d0cc..., from r14's
flow table), though its DEF and its route guides equal those of r16's, which is identical to r14's; the detailed
route that reads it is identical in r14, r15 and r16. The row of r15 in ``runs/runs.csv`` said "every database";
it now names the exception (``runs/r16_release.rst``).
