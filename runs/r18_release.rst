================================================================================
r18: release 1.1 run: revisions A and B and the 125 MHz grade from a clean clone
================================================================================

r18 is ``make release`` at commit 0ee0ef8, run once in a fresh clone with an empty build folder beside the
project's locked limits, on this 15-core, 47 GB machine: revision A's flow and the grade's flow side by side on 8
threads each, revision B's bench and both ECO steps, the four sign-off runs with ``--release`` at 3 threads each, at
most three at once and 180 s apart (the grade's run starting when one of the others ended), every own check of A, B
and the grade, the clock check on B step 1 and ``make mutant-proofs``. It is the release run of release 1.1, whose
change is the grade ``eeu_g125``; revisions A and B are meant to be unchanged.

Result
======

``sign-off steps: 31 passed, 3 open (listed in signoff/pending), 0 failed, 0 not run``, exit 0, 3 hours
49 minutes (229 m 26 s) from 21:03:53 to 00:53:19 UTC::

    pass     final: no verdict line
    pass     g125-final: no verdict line
    pass     revision-b-bench
    pass     revision-b
    pass     signoff-b-inputs
    pass     signoff-run: SIGNOFF PASS eeu: 31 passed; not applicable: frozen, rebuilt, levels
    pass     signoff-b-step1: SIGNOFF PASS eeu_b-step1: 31 passed; not applicable: rebuilt, levels, faults
    pass     signoff-b-step2: SIGNOFF PASS eeu_b-step2: 31 passed; not applicable: rebuilt, levels, faults
    pass     signoff-g125: SIGNOFF PASS eeu_g125: 31 passed; not applicable: frozen, rebuilt, levels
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
    pass     g125-scan-shift
    pass     g125-check-clock-tree
    pass     g125-check-floorplan
    pass     g125-check-spares
    pass     g125-check-topmetal2
    pass     g125-check-pins
    pass     g125-check-pins-case
    pass     g125-bench-figures
    open     check-clock-tree-b-step1: CLOCK TREE OPEN skew 0.611 ns over 0.6 ns, listed in signoff/pending as clock-tree-b-skew at 0.611 ns
    pass     mutant-proofs
    sign-off steps: 31 passed, 3 open (listed in signoff/pending), 0 failed, 0 not run

The three open steps are the clock checks of A, B step 2 and B step 1, at the skew of 0.611 ns listed for the
released layouts of 1.0.2. Every step of the grade passed, and the grade has nothing listed.

Each ``report.json`` gives ``"release": true`` and an empty ``not_run`` list. signoff reads only rows whose key
names one of its checks, so the two clock rows of ``signoff/pending``, which are the project's own, left the
release bars as they were; the grade has no row there.

============ ======================= ====== ================= ======== ======= ================
run          verdict                 faults setup / hold, ns  power    IR drop lines / branches
============ ======================= ====== ================= ======== ======= ================
``eeu``      SIGNOFF PASS, 31 passed 7 of 7 +0.2015 / +0.0625 49.25 mW 0.0665% 100% / 100%
B step 1     SIGNOFF PASS, 31 passed none   +0.2015 / +0.0624 49.25 mW 0.0665% 100% / 100%
B step 2     SIGNOFF PASS, 31 passed none   +0.0748 / +0.0624 49.26 mW 0.0665% 100% / 100%
``eeu_g125`` SIGNOFF PASS, 31 passed 5 of 5 +0.2699 / +0.0718 53.64 mW 0.0667% 99.7% / 99.6%
============ ======================= ====== ================= ======== ======= ================

Setup is the worst over every mode at the slow corner (``clk_pix`` at 8.51 ns for A and B, 8.0 ns for the grade),
hold the worst at the fast corner, coverage lines and branches by each design file's own bench runs. "Not
applicable" was frozen, rebuilt and levels for A and the grade, and rebuilt, levels and faults for the B steps. The
record check found 19 of 19 figures equal to ``runs/signoff.csv`` in every run, the grade's among them (its row
comes from the ``--record`` run of g03). DRC ran the kit's main rules (590 rules; signoff leaves out the extra
rules at a release of over 10,000 cells): 0 markers on all four. LVS passed on all four, the SRAMs as the kit's
black boxes.

The grade's planted faults were all caught: ``spare_far_cell``, ``topmetal2_shape``, ``pin_moved`` (PINS FAIL: 1
differences), ``clock_delay_cell_leaf`` (CLOCK TREE FAIL) and the release-only ``scan_lockup_removed`` (SCAN SHIFT
FAIL), the last planted on the grade for the first time.

Mutants: 27 of 30 and control 20 of 20 in all four runs. Survivors 4, 21 and 30 on A and both B steps (11 set
aside), 21, 30 and 32 on the grade (11 set aside, 4 and 12 proved equivalent by signoff). Each survivor is among
those that ``make mutant-proofs`` proves equivalent; that target ran in r18 (below).

Times
=====

============================================ ========== ========== ==========
step                                         start      end        minutes
============================================ ========== ========== ==========
revision A's flow to GDS (8 threads)         21:03:53   22:15      71
the grade's flow to GDS (8 threads)          21:06:53   22:16      69
revision B's bench                           22:19      22:20      1
revision B's two ECO steps to GDS            22:20      22:38      18
sign-off of revision A                       22:40:25   23:28:47   48
sign-off of B step 1                         22:43:25   23:26:02   43
sign-off of B step 2                         22:46:26   23:34:07   48
sign-off of the grade                        23:26:10   00:18:14   52
own checks of A, B and the grade             00:18:14   00:31:42   13
``make mutant-proofs``                       00:31:42   00:53:19   22
============================================ ========== ========== ==========

The whole run took 3 hours 49 minutes. Used memory, sampled once a minute into ``build/signoff/memory.csv``, peaked at
29,966 MB (30.0 GB) at 23:07:55, while the sign-off runs of A and both B steps ran side by side; with the grade's
run and two others it stayed under 17 GB. r16 peaked at 31.3 GB and r17 at 29.1 GB with three runs. No other run
of ours was on the machine at the peak; from 23:33 to the end a trial layout of the grade (g04, 8 threads) ran beside r18,
and the samples from then on include it.

The layouts
===========

``make check-release-sha1 RELEASE_BUILD=<r18's build>`` printed "RELEASE SHA-1 PASS: 16 of 16 databases equal the
release's" in 14 s: every layout of revision A's stages and of both B steps' final databases equals r16's and
r17's, and so does every database's own SHA-1 where the list keeps it. The grade's final database equals
g03's byte for byte (SHA-1 3d101200d81fecb97afd495753faa136eecb7b57 on both), as the grade's build from an empty
folder at commit 670c743 had shown.

Own checks
==========

Every own check passed but the three clock checks of A and B, which are open at their listed figure. Of the
grade's: ``g125-scan-shift``, ``g125-check-clock-tree``, ``g125-check-floorplan``, ``g125-check-spares``,
``g125-check-topmetal2``, ``g125-check-pins``, ``g125-check-pins-case`` and ``g125-bench-figures`` (1.9991 pixels
per clock in the workload run, latency 10 cycles in 11 runs and 12 at a line's end in 10). ``make mutant-proofs``
ran in the release for the first time: "mutant proofs: 11 passed, 0 failed", each proof and each failing case with
its expected result, 22 minutes on one thread, 19 of them in the failing case of mutant 32's miter.

The grade's clock at the slow corner's parasitics: 7,364 sinks from 2.361 ns (``u_regs/wdata[2]``) to 2.905 ns
(``spare_123_flop``), skew 0.544 ns against its target of 0.55 ns, insertion 2.905 ns; fast corner 1.025 to 1.354 ns
(0.329 ns). B step 1, now checked by ``make check-clock-tree-b-step1`` in the release: 2.184 to 2.795 ns, skew
0.611 ns, open as listed in ``signoff/pending`` (fast 0.975 to 1.351 ns). Spares on the grade: worst logic cell
124.7 um from a cluster. Scan on the grade: 8 chains of 925 or 926 cells, every bit shifted through with none wrong. Pins: 153 pins
and 403 shapes equal to revision A's, size 3202.560 x 1924.020 um; the moved-pin case fails as expected.

Hand-off views of the grade
===========================

``make g125-handoff`` ran outside r18 on g03's build (the same final database, SHA-1 above), in a clone at 0ee0ef8,
and wrote every view and read it back: the three SDC files each read alone on the netlist, and the Liberty models of
the three corners (each written in a session of its own, from the functional SDC without ``set_driving_cell``)
compared with the netlist's ports and with one another. Its manifest (file, bytes, SHA-256 prefix)::

    eeu.gds             62193966  d0bf20e5885585d0
    eeu.lef                35091  fea5b59e6c6d5109
    eeu.v                6871023  5a42dcedf14b5091
    eeu_pg.v            20361524  f06270c18c914a97
    eeu_slow.spef       45025554  709f74499f3e99bc
    eeu_typ.spef        45038173  dc1b5b85cf841903
    eeu_fast.spef       45055006  8c8829c468d93655
    eeu_func.sdc           64473  60f3d361d53b2f7a
    eeu_shift.sdc        1102018  347e0772ca4617c7
    eeu_capture.sdc        62220  681bd8a86f2f6c7f
    eeu_slow.lib          121813  773a32b5a144ebaf
    eeu_typ.lib           121809  d806782ea33389e8
    eeu_fast.lib          121814  cab828dc3226750f

The abstract (``eeu.lef``) has the same SHA-256 prefix as the one that r18's pin check read. ``make handoff`` for A
and B was not run again, since their layouts did not change.

What was not run or stays weak
==============================

* Skew on A and both B steps stays 0.611 ns at the slow corner, over the 0.6 ns limit (listed, layouts kept).
* The grade meets its skew target of 0.55 ns by 6 ps. The trial g04 (``runs/g04_grade_own_offsets.rst``) shows
  that the grade's own tap offsets gain 10 ps only: the skew's two ends lie inside taps, not between them.
* The grade's bench misses one branch at 8.0 ns (99.6%), as listed since 1.0.2.
* Hold and delay cells take 67,675 um2 on the grade, 12% over revision A; ``make hold-cells`` shows the extra cells
  as hold margin at the SRAMs' write data and at line-buffer and plane registers, not as need. They were not
  recovered.
* The GDS of the grade's release build was not compared with g03's beyond its databases.
