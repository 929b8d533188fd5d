==============================================================================
r16: release 1.0.1 run: signoff's release bars on revision A and both B steps
==============================================================================

r16 is ``make release`` at commit 1524844, run once in a fresh clone with an empty build folder, on this 15-core,
47 GB machine: revision A from synthesis to GDS on 8 threads, revision B's bench and both ECO steps, then
``signoff run signoff/eeu.toml --release`` and ``signoff run signoff/eeu_b.toml --release`` for step 1 and step 2,
side by side at 3 threads each and started 180 s apart, then every own check on both revisions. It is the release
run of release 1.0.1. The clone lay beside the project's locked limits, so signoff's ``lock`` check ran in it.

Result
======

``sign-off steps: 21 passed, 0 failed, 0 not run``, exit 0, 2 hours 18 minutes (2:17:54) from start to end::

    pass     final
    pass     revision-b-bench
    pass     revision-b
    pass     signoff-b-inputs
    pass     signoff-run: SIGNOFF PASS eeu: 31 passed; not applicable: frozen, rebuilt, levels
    pass     signoff-b-step1: SIGNOFF PASS eeu_b-step1: 31 passed; not applicable: rebuilt, levels, faults
    pass     signoff-b-step2: SIGNOFF PASS eeu_b-step2: 31 passed; not applicable: rebuilt, levels, faults
    pass     scan-shift
    pass     fourstate
    pass     check-clock-tree
    pass     check-floorplan
    pass     check-spares
    pass     check-topmetal2
    pass     bench-figures
    pass     cell-classes
    pass     check-eco-cells-case
    pass     check-base-layers-case
    pass     scan-shift-b
    pass     check-clock-tree-b
    pass     check-spares-b
    pass     check-topmetal2-b
    sign-off steps: 21 passed, 0 failed, 0 not run

Each ``report.json`` gives ``"release": true`` and an empty ``not_run`` list. ``signoff/pending`` was empty, and
no ``tb/pending`` exists.

Times (UTC, from the files' birth times and the memory samples): start 06:54; revision A's GDS at 07:57 (the flow's
table: 3,733 s); revision B's two steps at 08:13; the three sign-off runs from 08:16:43, 08:19:43 and 08:22:43
to 08:59:42 (A), 09:01:41 (step 1) and 09:05:00 (step 2); the own checks from 09:05 to 09:12.

The release bars, check by check against r15
=============================================

r15's runs were made without ``--release`` (A with ``--record``; B with ``--record`` in its repeat). Every check
has the same verdict and the same items in r16, except these:

======================= ======================================== ========================================
check                   r15                                      r16 (``--release``)
======================= ======================================== ========================================
faults (A)              6 of 6; "1 faults are planted only at a  7 of 7: ``scan_lockup_removed`` planted by
                        release"                                 signoff; the scan shift check exited 2 and
                                                                 printed "SCAN SHIFT FAIL 3 checks"
mutants (B, each step)  27 of 30 with the extra bench counted;   27 of 30 (90%, at least 85%) and control
                        a note gave 90% by the design's own      20 of 20 (100%, at least 70%) from the runs
                        bench alone                              of B's own design file only
coverage (B, each step) 100% lines and branches, extra bench     100% lines (718 of 718 step 1, 720 of 720
                        counted                                  step 2) and branches (232 of 232), own
                                                                 design file only
drc (all three)         the main and the extra rules: 862        the main rules only: 590 KLayout rules, 0
                        KLayout rules, 0 markers; 5,280 to       markers; 1,826 to 2,325 s. signoff notes
                        6,611 s                                  "the kit's extra rules were not run: this
                                                                 is a release of over 10,000 cells"
record (all three)      n/a: the figures were written            19 of 19: every figure equals its row in
                                                                 ``runs/signoff.csv``
======================= ======================================== ========================================

Revision A's own bench gave the same 27 of 30 and 20 of 20 in both runs (A has no extra bench). Revision B's bench
needed no change for the release bars, so ``tb/``, ``model/`` and the two patches in ``eco/`` are as in release 1.0.

The mutant verdicts of B step 2 are not the same from run to run. r15's first step 2 run and r16's caught 27 of 30
with survivors 4, 21 and 30 and "1 others proved equivalent"; r15's repeat with ``--record``, on the same
database, caught 27 of 30 with survivors 21, 30 and 32 and "2 others proved equivalent". signoff counts a mutant
whose equivalence proof is still undecided after about a minute as a survivor, and draws a new one for a mutant
proved equivalent; a proof that ends in one run and not in another, on a machine loaded by three sign-off runs, is
the likely cause, but this was not confirmed. Every run was one mutant above the bar of 26.

Figures
=======

Every figure equals r15's and its row in ``runs/signoff.csv``: revision A and B step 1 setup +0.2015 ns, B step 2
+0.0748 ns (``func``, slow), hold +0.0625 ns (A) and +0.0624 ns (B) at fast, 49.25 mW (A) and 49.26 mW (B
step 2), IR drop 0.0665%, LVS clean (250,006 instances, 41,092 nets, 153 ports compared), routing 0 violations,
equivalence proved (7,209 registers in A and step 1, 7,212 in step 2). Own checks: clock 2.716 ns / 0.582 ns over
7,361 sinks on A and 2.717 ns / 0.582 ns on B; spares 3.64%, 124.7 um on both; 8 scan chains of 925 or 926 cells
shift and capture on both; spare count of both steps at once 39 (the failing case) and one moved cell found by
the XOR (the failing case).

Released layouts
================

Every database of revision A and both B steps' final databases are identical byte for byte to r15's, except A's
global-route database (below). ``runs/release_sha1.txt`` holds the SHA-1 of each (written by
``scripts/release_sha1.sh`` from r16's build), and ``make check-release-sha1`` compares a rebuild with them; on
r16's build it printed "RELEASE SHA-1 PASS: 16 files equal the release's", and its failing case (one hash set to
zeros) "RELEASE SHA-1 FAIL: 1 of 16 files differ or are missing".

=============================== ==========================================
database                        SHA-1 in r16
=============================== ==========================================
A ``1_synth.odb``               ddcd5279926e535e12409772df86cafae31cc331
A ``2_1_floorplan.odb``         e19c0feb6387fae99bb1a26b2c387d1e94e6bf07
A ``2_2_floorplan_macro.odb``   936b86140f18b3e79fa73287ffee62648b5e2943
A ``2_3_floorplan_tapcell.odb`` 1d3e2d09512718f89af0e6a5ced369cf14e22279
A ``2_4_floorplan_pdn.odb``     0a9ebcca6aacd37c4832402bb49eb9cda13b3a78
A ``3_3_place_gp.odb``          2f7b85cd52fbf69d4e327eaa68b13c84f5ae8578
A ``3_4_place_resized.odb``     2d9913c2b618c2ed59ed6d96a4eeccde4da0200c
A ``3_5_place_dp.odb``          ba3d686aa8082b14da9f6401a2140df3e05f9e70
A ``4_1_cts.odb``               2fa8b0e9628d1407ce9278185499075d0b70dd4e
A ``5_1_grt.odb``               eb12d0cc6279607a99860884655c8ec1a691a728
A ``5_2_route.odb``             4e990a13da5a32a3a3159d0342e1276eb2cebb03
A ``5_3_fillcell.odb``          c1bb9606cb889ec18eeb61208b9d568928f86415
A ``6_1_fill.odb``              c1bb9606cb889ec18eeb61208b9d568928f86415
A ``6_final.odb``               fd02d8f1f7d113c350ee237cbd6a3728223a0b57
B step 1 ``6_final.odb``        2e7ca92a119e74469f7c565c1cfcdcb76a53063a
B step 2 ``6_final.odb``        ddee5d195f03022f1b27cd38330c0e977cc5ce69
A ``6_final.gds``               845334c3a6666c2d6a38143575c0bd8c042cebee
B step 1 ``6_final.gds``        4b98ce84ad07e6a7b2556bea304cabeda1fef94c
B step 2 ``6_final.gds``        23e3f2cf7698afc88962ad0632f82f832724e9f5
=============================== ==========================================

The GDS files differ from r15's (A 37027eb9..., step 1 a3c06600..., step 2 998b9b3e...) only in dates: each pair
has the same size and the same records, and a record-by-record comparison (a short Python script, not committed)
found only the library's date record and 205 structures' date records differing, in all three pairs. So the GDS
hashes name r16's files only, and the list for ``make check-release-sha1`` leaves them out.

A's ``5_1_grt.odb`` in r16 equals r14's (eb12d0cc..., from r14's flow table) and not r15's (e9717266...). The two
databases give the same DEF and the same 360,489 route guides (both written out by OpenROAD and compared), and the
detailed route that reads them is identical in all three runs. r15's record said that r15's databases were
identical to r14's, naming the floorplan, placement, tree, routed and final ones; its row in ``runs/runs.csv``
said "every database", which the global-route database does not bear out.

Memory and threads
==================

``make release`` sampled the machine's used memory once a minute into ``build/signoff/memory.csv`` (138 samples).
The peak was 31.3 GB (08:46), while the three sign-off runs overlapped; the flow peaked at 5.2 GB. Highest sample
in each ten minutes:

===== ======== ===== ========
UTC   used     UTC   used
===== ======== ===== ========
06:50 1.2 GB   08:00 5.2 GB
07:00 1.8 GB   08:10 4.2 GB
07:10 3.1 GB   08:20 21.4 GB
07:20 3.9 GB   08:30 27.3 GB
07:30 4.1 GB   08:40 30.6 GB
07:40 4.4 GB   08:50 25.8 GB
07:50 4.5 GB   09:00 15.4 GB
===== ======== ===== ========

Two short OpenROAD reads (the global-route comparison above, at 07:20) ran beside the flow. The release runs leave
out IHP's extra DRC rules; ``make signoff``, which runs them, peaked at 39.4 GB at the same 3 threads each (a run
of ``make signoff`` from a fresh clone at commit 004de5b, sampled once a minute). The Makefile keeps 3 threads a
run and 180 s between starts for both targets, with these two figures in its comment: 4 threads each has not been
measured, and on ``make signoff`` it would leave too little of the 47 GB.

What this run did not do
========================

* ``make handoff`` is not part of ``make release``. It was run afterwards in the same clone, brought to commit
  1725ea8 (which adds only the SHA-1 list and its check), on r16's databases: 11 minutes, both revisions' views,
  every read-back check passed (each mode's SDC, the three models), the two LEF abstracts identical to each other,
  and revision A's LEF and its slow, typical and fast Liberty models identical byte for byte to r15's.
* The sign-off runs were not recorded (``--record``), by design: their record check compared each run with its row.
