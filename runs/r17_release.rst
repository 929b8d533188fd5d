==========================================================================
r17: release 1.0.2 run: the bench at every pixel period, the same layouts
==========================================================================

r17 is ``make release`` at commit c92050b, run once in a fresh clone with an empty build folder beside the
project's locked limits, on this 15-core, 47 GB machine: revision A from synthesis to GDS on 8 threads, revision
B's bench and both ECO steps, the three sign-off runs with ``--release`` side by side at 3 threads each, 180 s
apart, then every own check on both revisions. It is the release run of release 1.0.2, whose changes are in the
bench, the own clock check, the release comparison and the sign-off summary. No RTL, flow script or constraint
changed.

Result
======

``sign-off steps: 20 passed, 2 open (listed in signoff/pending), 0 failed, 0 not run``, exit 0, 2 hours 22 minutes
(141 m 44 s) from 12:00 to 14:22 UTC::

    pass     final
    pass     revision-b-bench
    pass     revision-b
    pass     signoff-b-inputs
    pass     signoff-run: SIGNOFF PASS eeu: 31 passed; not applicable: frozen, rebuilt, levels
    pass     signoff-b-step1: SIGNOFF PASS eeu_b-step1: 31 passed; not applicable: rebuilt, levels, faults
    pass     signoff-b-step2: SIGNOFF PASS eeu_b-step2: 31 passed; not applicable: rebuilt, levels, faults
    pass     scan-shift
    pass     fourstate
    open     check-clock-tree: CLOCK TREE OPEN skew 0.611 ns over 0.6 ns, listed in signoff/pending as clock-tree-skew at 0.611 ns
    pass     check-clock-tree-case
    pass     check-floorplan
    pass     check-spares
    pass     check-topmetal2
    pass     bench-figures
    pass     cell-classes
    pass     check-eco-cells-case
    pass     check-base-layers-case
    pass     scan-shift-b
    open     check-clock-tree-b: CLOCK TREE OPEN skew 0.611 ns over 0.6 ns, listed in signoff/pending as clock-tree-b-skew at 0.611 ns
    pass     check-spares-b
    pass     check-topmetal2-b
    sign-off steps: 20 passed, 2 open (listed in signoff/pending), 0 failed, 0 not run

Each ``report.json`` gives ``"release": true`` and an empty ``not_run`` list. signoff reads only rows whose key
names one of its checks, so the two clock rows of ``signoff/pending``, which are the project's own, left the
release bars as they were. The release-only fault ``scan_lockup_removed`` was planted and caught (A: faults 7 of
7), and so was ``clock_delay_cell_leaf`` against the new clock check. The record check found 19 of 19 figures
equal to ``runs/signoff.csv`` in each run: setup +0.2015 ns (A and step 1) and +0.0748 ns (step 2), hold
+0.0625 ns, 49.25 mW, IR drop 0.0665%, throughput 1.9991 pixels per clock, latency 10 and 12 cycles. DRC ran the
kit's main rules (signoff leaves out the extra rules at a release of over 10,000 cells): 0 markers on all three.
Coverage was 100% of lines and branches on all three, by each design file's own runs.

Times: revision A's GDS at 13:05 (the flow took 65 minutes), B step 2's at 13:21, the three sign-off runs from 13:25, 13:28 and
13:31 to 14:10 (A), 14:06 (step 1) and 14:14 (step 2), the own checks to 14:22. Used memory peaked at 29.1 GB (13:54), against 31.3 GB in r16.

The layouts
===========

``make check-release-sha1 RELEASE_BUILD=<r17's build>`` printed "RELEASE SHA-1 PASS: 16 of 16 databases equal the
release's": every layout of revision A's stages and of both B steps' final databases equals r16's, and so does
every database's own SHA-1 where the list keeps it. Even A's global-route database had r16's bytes this time.
``make check-release-sha1-case`` on r17's build failed as expected on one wrong hash, on a cell moved one site and
on a route guide moved 7.2 um.
``make handoff`` was not run, because no layout changed.

Testbench at every pixel period
===============================

Before this release the testbench's ``clk_reg`` ran at exactly 20.0 ns with a fixed phase. At a pixel period of
8.0 ns five ``clk_pix`` cycles equal two ``clk_reg`` cycles, so a falling ``clk_reg`` edge only ever lay 1.7 or
5.7 ns after a rising ``clk_pix`` edge, and ``wait_clock_phase``, which waits for 2.0 to 5.0 ns, never returned.
The old bench (commit 07b43d2) at the five periods of ``make bench-sweep``::

    A   8.0  test=framing     FAIL ERROR at 3000000.000 ns: watchdog: test framing still running after 3000000 ns
    A   8.0  test=resets      FAIL ERROR at 3000000.000 ns: watchdog: test resets still running after 3000000 ns
    BENCH SWEEP FAIL design.json: 2 of 60 runs failed
    B2  8.0  test=revision_b  FAIL ERROR at 3000000.000 ns: watchdog: test revision_b still running after 3000000 ns
    BENCH SWEEP FAIL build/revision_b/step2/design.json: 3 of 65 runs failed

B step 1 failed framing and resets in the same way (2 of 65), and every other run at the five periods passed. The
grade's configuration with the old bench gave the same three watchdog failures in signoff's bench check.

The bench now lets ``clk_reg`` drift against ``clk_pix``. Two ``clk_reg`` cycles move the phase by
2 x 20.0 - 5 x ``pix_period`` ns, which lies within 2.55 ns of zero over the range. Where it would be under 0.3 ns
(pixel periods of 7.94 to 8.06 ns), ``clk_reg`` runs 0.15 ns (0.75%) off 20.0 ns, so at 8.0 ns it runs at 20.15 ns
and at 8.51 ns it stays at 20.0 ns. The phase steps are then smaller than the 3 ns window, so the wait ends within
39 falling edges from any phase; it fails with a message after 40. ``scripts/clock_phase_bound.py`` checks every
pixel period of the range on a 1 ps grid from every start phase and finds 9 edges at most; with a fixed 20.0 ns
``clk_reg`` it reports 11 periods where the window is reached late or, at 8.0 ns, never.

A second fault showed at other periods. The wait could return before the acknowledge of the previous access had
fallen, and the port then took the next request one ``clk_reg`` cycle late, so the trials of the framing sweep
disagreed. With the old bench, ``+test=framing`` at 102 periods from 7.50 to 8.51 ns failed at 27, 26 of them on
"STATUS after a clear depends on the overrun's cycle out of order" (8.45 and 8.46 ns among them). The wait now lets
two rising ``clk_reg`` edges pass first; framing, resets and ``revision_b`` then passed at all 102 periods.

``make bench-sweep`` runs every run of revision A's bench and of both B steps' benches (with the B steps' extra
random seed) at 8.51, 8.25, 8.0, 7.75 and 7.5 ns: 190 runs, every one BENCH PASS, in about 2.5 minutes at 6
threads. CI runs it after the landing checks. The patches in ``eco/`` were written again with their line numbers
moved and no line changed (``scripts/refresh_eco_patches.sh``), and apply with no fuzz and no offset. The
four-state bench takes both clock periods from the design file; the scan bench pulses both clocks at the 40 ns
scan period, where the pixel period does not enter.

Mutants
=======

Every survivor of every run below changes no port, so no test can catch it. ``make mutant-proofs`` proves each
equivalent with a miter, and each miter is seen to fail on a change that does show (note Equivalent mutants).
signoff's own proofs of these mutants end in seconds, not at a time-out, so ``patience`` was left as it was: two
runs of revision A with ``patience = 4`` gave the same survivors and proof logs.

========== ============================== ======================= ====== ======= =======================================
design     run                            bench                   caught control survivors (replaced)
========== ============================== ======================= ====== ======= =======================================
revision A bench work, before r17         this release's, 8.51 ns 27/30  20/20   21, 30, 32 (4, 11 set aside)
revision A CI, clean clone                this release's, 8.51 ns 27/30  20/20   21, 30, 32 (4, 11 set aside)
revision A r17, ``--release``             this release's, 8.51 ns 27/30  20/20   4, 21, 30 (11 set aside)
B step 1   bench work, before r17         this release's, 8.51 ns 27/30  20/20   4, 21, 30 (11 set aside)
B step 1   r17, ``--release``             this release's, 8.51 ns 27/30  20/20   4, 21, 30 (11 set aside)
B step 2   bench work, before r17         this release's, 8.51 ns 27/30  20/20   4, 21, 30 (11 set aside)
B step 2   r17, ``--release``             this release's, 8.51 ns 27/30  20/20   21, 30, 32 (4 equivalent, 11 set aside)
eeu_g125   runs 1 and 2                   this release's, 8.0 ns  27/30  20/20   11, 21, 30 (4 equivalent)
eeu_g125   runs 3 and 4, ``scan_en`` held this release's, 8.0 ns  27/30  20/20   4, 21, 30 (11 set aside)
========== ============================== ======================= ====== ======= =======================================

Mutant 12 (a window delay bit stuck at 0) was proved equivalent by signoff in every run. The runs without
``--release`` counted the extra random seed of B and of the grade too; the release runs used each design file's own
runs only.

Which of mutants 4 and 11 survives depends on which of signoff's analyses settles it in a run: mutant 4 was proved
equivalent, set aside or left a survivor in different runs of the same RTL, and mutant 32, the next of the draw,
is drawn when mutant 4 is replaced. Every run caught 27 of 30, one above the bar of 26. The grade's first two runs
were made before its configuration held ``scan_en`` at 0 as an inserted port, as A's and B's do; mutant 11 (the
retiming register without reset, which shows only with ``scan_en`` high in the first cycle after reset) then
survived instead of being set aside.

At 8.0 ns the grade's runs reach 99.7% of the lines and 99.6% of the branches (bar 90%). One branch is not reached
there: ``ENABLE`` cleared in the one cycle in which an early line start is held (``eeu_input.sv``, state
``STATE_HELD``). The framing test clears ``ENABLE`` at 25 successive pixel cycles around an early start; we expect that with
``clk_reg`` at 20.15 ns the write reaches the pixel side one cycle apart in neighbouring trials and skips that
cycle, but this was not traced. At 8.51 ns every run reaches 100%. The bench was not changed for it, because the
release run was already under way, and it is listed as a weakness of the bench at the grade's period.

Clock insertion and skew at the slow corner
===========================================

The own clock check read the flow's nominal extraction at the slow library corner. Sign-off extracts once and
derives its corners by the SPEF capacitance unit alone: 1.12 at slow, 0.88 at fast, resistance unchanged (its three
SPEF files differ only in the ``*C_UNIT`` line). The flow's SPEF equals sign-off's typical one net for net. The
check now scales the flow's SPEF in the same way, reads the slow and fast libraries, and measures every ``clk_pix``
sink, SRAM clock pins included. On revision A its figures equal those from sign-off's own slow and fast SPEF files
to 1 fs.

========================= ============ ============ ============ ==============
release run r16's layout  corner       earliest     latest       skew
========================= ============ ============ ============ ==============
revision A                slow         2.184 ns     2.795 ns     0.611 ns
revision A                fast         0.975 ns     1.351 ns     0.376 ns
B step 1                  slow         2.184 ns     2.795 ns     0.611 ns
B step 2                  slow         2.185 ns     2.796 ns     0.611 ns
B step 1 and step 2       fast         0.975 ns     1.351 ns     0.376 ns
revision A, nominal       slow         2.134 ns     2.716 ns     0.582 ns
========================= ============ ============ ============ ==============

Insertion delay is within 3.0 ns, and skew is 0.011 ns over the 0.6 ns limit on both revisions. The earliest sink
is a spare flop (``spare_099_flop``); without the 190 spare flops on ``clk_pix``, A's skew would be 0.569 ns. The
layout is released as it is, and the miss stands in ``signoff/pending`` as the rows ``clock-tree-skew`` and
``clock-tree-b-skew``. The check passes a figure up to the listed one as open and fails on a worse one. The planted
fault ``clock_delay_cell_leaf`` gave "CLOCK TREE FAIL insertion 3.295 ns over 3.0 ns" and "CLOCK TREE FAIL skew
1.111 ns over 0.6 ns and over the 0.611 ns listed in signoff/pending" on a copy, and ``make check-clock-tree-case``
(the rows taken out) fails with "CLOCK TREE FAIL skew 0.611 ns over 0.6 ns".

Release comparison
==================

Release run r15's global-route database differed from r14's and r16's in 709 bytes: the pin-access data of the 96
antenna diodes that repair inserts at global route. Each ``sg13g2_antennanp`` has two access patterns, one per
orientation, and r15 numbered them the other way round, with the same 16 access points. Detailed routing computes
its own pin access, so the routed databases were identical. Why the numbering changes from run to run was not
traced.

``runs/release_sha1.txt`` now holds, for each database, the SHA-1 of its layout (the DEF that openroad writes from
it, with the route guides appended at global route) and of the database itself, except at global route, where the
latter is not kept. It was written again from r16's build. It passes on r15's and r16's builds in about 16 s at 4
openroad sessions, and ``make check-release-sha1-case`` sees it fail on one wrong hash, one cell moved one site in
a copy of the final database, and one route guide moved in a copy of the global-route database.

What was not run or stays weak
==============================

* ``check-clock-tree-b`` reads B step 2 only; step 1's figures above were measured by hand on r16's layout.
* The clock check passes the listed 0.611 ns as open; skew is not met on either released revision.
* The grade's coverage at 8.0 ns misses one branch (above). The grade's layout and its constraints are not built:
  its function checks alone were run.
* ``make mutant-proofs`` was run by hand outside r17 (every case gave its expected result, about 18 minutes on one
  thread); it is not part of ``make release`` or CI.
* ``make handoff`` was not run, since the layouts are r16's.
