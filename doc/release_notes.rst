==========================
Semarang-EEU release notes
==========================

Faults of releases 1.0 to 1.1
=============================

Revision A, both B steps and the 125 MHz grade as released in 1.0, 1.0.1, 1.0.2 and 1.1 have two faults of the
RTL. Both are mended at commit 314da32, and every level was laid out and signed off again on the mended RTL in run
r19 (``runs/r19_rtl_mends.rst``). No release has been declared on it.

* A pixel reset that falls inside the setup and hold window of the ``clk_reg`` edge that completes a register
  access can leave the register port hung until ``rst_reg_n``, or return a wrong read with ``reg_ack`` high. Keep
  register accesses and ``rst_pix_n`` apart, or follow a pixel reset with ``rst_reg_n``.
* A ``THRESHOLD`` write while a page streams can give a pixel that neither the old nor the new value gives. Write
  ``THRESHOLD`` while ``ENABLE`` is 0 or between pages, as the interface description of these releases advises.

Release 1.1
===========

Release 1.1 adds the 125 MHz grade ``eeu_g125``: revision B's function, laid out anew on all layers for a pixel
clock of 8.0 ns, in revision A's outline and with revision A's pins. Revisions A and B do not change. The figures
come from release run r18 (``runs/r18_release.rst``), which ran ``make release`` once at commit 0ee0ef8 in a fresh
clone with an empty build folder. The release commit differs from 0ee0ef8 only in the records and documents and in
the report targets ``make hold-cells`` and ``make g125-hold-cells`` with their two scripts, which ``make release``
does not run.

What changes
------------

* The grade's constraints by mode (``constraints/g125``: ``clk_pix`` 8.0 ns, every crossing and reset bound 8.0 ns,
  the pixel port budgets in ns as before) and flow configuration (``flow/g125.mk``: revision A's outline given, ABC
  at 8.0 ns, taps balanced on extraction offsets, clock gates cloned by halves, 0.1 ns of setup margin at the tree
  stage). Revision A's flow takes the same code paths as before.
* Targets ``g125-*`` for the grade's flow, its sign-off (``make signoff-g125``, ``make g125-signoff`` for the grade
  alone), its own checks and its hand-off views (``make g125-handoff``, also in ``make handoff``).
* ``make release`` builds the grade's layout beside revision A's, runs the grade's sign-off with ``--release`` when
  one of the other three runs ends (at most three at once), its own checks (clock, spares, scan, TopMetal2,
  floorplan, bench figures, pins against revision A), the clock check on B step 1 and ``make mutant-proofs``.
* A pin check (``scripts/check_pins.py``) compares two LEF abstracts and fails on any difference of size, pin,
  direction, use, layer or shape; its case moves ``clk_pix`` by one track.
* The clock check takes a skew target (0.55 ns for the grade, the limit less 0.05 ns of margin) and the constraints
  to time with.
* ``scripts/path_classes.tcl`` reports the worst setup paths by class on any database of the flow, with the
  placement estimate, global-route parasitics or the extraction scaled as sign-off scales it.

The grade's layout
------------------

Run g03 (commit a39bc29, ``runs/g03_grade_gate_halves.rst``), which r18 rebuilt byte for byte: SIGNOFF PASS for
``eeu_g125`` with ``--release`` (r18, 31 checks; DRC 0 markers with the kit's main rules) and with ``--record``
(g03, 30 checks; DRC 0 markers with the kit's main and extra rules), LVS clean, setup +0.270 ns at the slow corner
(highest clock 7.73 ns), hold +0.072 ns at the fast corner, clock skew 0.544 ns and insertion 2.905 ns at the slow
corner's parasitics, pins equal to revision A's, every own check passed. Runs g01 and g02 (``runs/``) found what
binds at 8.0 ns and the clock slew fault that g03 mends; the trial g04 showed that the grade's own tap offsets gain
10 ps of skew only, and was not kept. Its hand-off views (``make g125-handoff``) were written from g03's database
and read back; their manifest is in r18's record.

What was run
------------

========================================= ==============================================================================
command                                   result
========================================= ==============================================================================
``make release`` (r18)                    ``sign-off steps: 31 passed, 3 open (listed in signoff/pending), 0 failed, 0
                                          not run`` in 3 hours 49 minutes; the three open steps are the clock checks of
                                          A and of B steps 2 and 1 at 0.611 ns of skew
sign-off runs, ``--release``              SIGNOFF PASS for ``eeu``, ``eeu_b-step1``, ``eeu_b-step2`` and ``eeu_g125``,
                                          31 checks each; 19 of 19 figures equal to ``runs/signoff.csv`` in each; DRC
                                          0 markers with the kit's main rules; the grade's five faults caught
the grade's own checks (r18)              scan shift, clock (0.544 ns against 0.55 ns), floorplan, spares, TopMetal2,
                                          pins against revision A and their failing case, bench figures: all pass
mutants and coverage                      27 of 30 and control 20 of 20 in all four runs; coverage 100% on A and B,
                                          99.7% of lines and 99.6% of branches on the grade at 8.0 ns
``make mutant-proofs`` (in r18)           11 of 11 proofs and failing cases with their expected result
``make check-release-sha1`` on r18        16 of 16 databases equal the release's
``make g125-handoff`` (g03's database)    every view written and read back (outside r18)
CI (``.ci/run``), clean clone             ``landing checks: 8 passed, 0 failed`` in 14 minutes, empty ``HOME``, at
                                          d978e22 (the release commit adds documents only)
========================================= ==============================================================================

What stays open
---------------

* Clock skew at the slow corner is 0.611 ns on revision A and both B steps, over the 0.6 ns limit by 0.011 ns
  (listed since 1.0.2; the layouts are kept).
* The grade meets its skew target of 0.55 ns by 6 ps. Its two ends lie inside taps (g04), so a wider margin needs
  the early gated branch of the register file balanced within its tap.
* Hold and delay cells take 67,675 um2 on the grade, 12% over revision A: half at the SRAMs' write data, the rest
  at line-buffer and plane registers (``make hold-cells``), as hold margin beyond revision A's rather than need. They
  were not recovered.
* At 8.0 ns the grade's bench misses one branch of the input unit (99.6% of branches); the bench is locked.
* Every item listed under 1.0.2 and before stands.

Release 1.0.2
=============

Release 1.0.2 makes the testbench run at every pixel period from 7.5 to 8.51 ns, so that it can be held fixed, with
the model and both patches, for the 125 MHz grade ``eeu_g125``. It changes no layout, RTL, model or constraint.
The figures come from release run r17 (``runs/r17_release.rst``), which ran ``make release`` once at commit c92050b
in a fresh clone with an empty build folder. The release commit differs from c92050b only in the records and
documents, the proof case of mutant 11 and the grade's configuration, none of which ``make release`` reads.

What changed since 1.0.1
------------------------

* The testbench's ``clk_reg`` drifts against ``clk_pix`` (it runs at 20.15 ns where a 20.0 ns clock would lock its
  phase, near a pixel period of 8.0 ns), and every wait for a clock phase ends within 40 ``clk_reg`` cycles or
  fails. The old bench hung in the framing, reset and early-start tests at 8.0 ns. The patches in ``eco/`` moved
  in line numbers only. ``make bench-sweep`` runs every run of A's and both B steps' benches at 8.51, 8.25, 8.0,
  7.75 and 7.5 ns (190 runs), and CI runs it. The four-state bench takes its periods from the design file.
* The own clock check measures insertion delay and skew with the parasitics as sign-off has them at each corner
  (the flow's extraction with 1.12 times the capacitance at slow, 0.88 at fast), instead of the nominal
  extraction. Revision A's skew at the slow corner is 0.611 ns, over the 0.6 ns limit, and so is revision B's.
  This is a miss of the released layouts, which are kept: it is listed in ``signoff/pending`` as the rows
  ``clock-tree-skew`` and ``clock-tree-b-skew``. The check passes the listed figure as open and fails on a worse
  one; ``make check-clock-tree-case`` sees it fail without the rows. The sign-off summary counts such a step as
  open.
* The release comparison hashes each database's layout (the DEF that openroad writes, with the route guides at
  global route) beside the database itself, whose hash is no longer kept at global route. There the pin access of
  the 96 antenna diodes numbers each diode's two access patterns in no fixed order, which is why r15's
  global-route database differed from r14's and r16's with the same layout. Its failing cases now include a moved
  cell and a moved route guide.
* ``make mutant-proofs`` proves the five mutants that survive the bench in some run (4, 11, 21, 30 and 32) equivalent
  at their unit's or plane's outputs, each miter with a failing case; the note Equivalent mutants gives the step to
  the ports. No test can catch them.
* The 125 MHz grade has its configuration (``signoff/eeu_g125.toml`` with the locked limits) and its design file
  from B step 2's sources with ``clk_pix`` at 8.0 ns (``make g125-sources``, ``make g125-bench``). Its layout is
  not built.

What was run
------------

========================================= ==============================================================================
command                                   result
========================================= ==============================================================================
``make release`` (r17)                    ``sign-off steps: 20 passed, 2 open (listed in signoff/pending), 0 failed, 0
                                          not run`` in 2 hours 22 minutes; the two open steps are the clock checks of A
                                          and B at 0.611 ns of skew
sign-off runs, ``--release``              SIGNOFF PASS for ``eeu``, ``eeu_b-step1`` and ``eeu_b-step2``, 31 checks
                                          each; 19 of 19 figures equal to ``runs/signoff.csv``; DRC 0 markers with the
                                          kit's main rules; ``scan_lockup_removed`` planted and caught
mutants and coverage                      27 of 30 and control 20 of 20 in every run, twice or more on each design
                                          (A 3 runs, each B step 2, the grade 4), coverage 100% at 8.51 ns
``make check-release-sha1`` on r17        16 of 16 databases equal the release's; its three failing cases fail
``make bench-sweep``                      190 of 190 runs pass; the old bench fails 2, 2 and 3 runs at 8.0 ns
``make g125-bench``                       lock, design, bench, coverage and mutants pass at 8.0 ns
``make mutant-proofs``                    every case gives its expected result (run outside r17)
CI (``.ci/run``), clean clone             ``landing checks: 8 passed, 0 failed`` in 11 minutes
========================================= ==============================================================================

What stays open
---------------

* Clock skew at the slow corner is 0.611 ns on both revisions, over the 0.6 ns limit by 0.011 ns (listed). The
  earliest sink is a spare flop; without the 190 spare flops on ``clk_pix`` the skew would be 0.569 ns.
* At 8.0 ns the grade's bench misses one branch of the input unit (``ENABLE`` cleared in the cycle in which an
  early line start is held): 99.7% of lines and 99.6% of branches, against 100% at 8.51 ns.
* Every survivor of signoff's draw changes no port, so the counts stay at 27 of 30 against a bar of 26; signoff
  cannot prove these mutants itself.
* Every item listed under 1.0.1 and 1.0 below stands, except the release bars and the varying survivors, now
  explained.

Release 1.0.1
=============

Release 1.0.1 signs off release 1.0's layouts against signoff's release bars. It changes no layout, RTL, model,
testbench or patch. The figures come from release run r16 (``runs/r16_release.rst``), which ran ``make release``
once at commit 1524844 in a fresh clone with an empty build folder.

What changed since 1.0
----------------------

* ``make release``: ``make signoff`` with ``signoff run --release`` on revision A and on both B steps. The release
  runs do not record; each run's record check compares its figures with its row in ``runs/signoff.csv``.
* The sign-off sequence stops after a failed build step (revision A's flow, revision B's bench, ECO or inputs) and
  lists the rest as not run; its summary gives each sign-off run's verdict line; it samples the machine's used
  memory once a minute into ``build/signoff/memory.csv``.
* ``runs/release_sha1.txt`` (written by ``scripts/release_sha1.sh``) holds the SHA-1 of each of revision A's
  stage databases and of both B steps' final databases, and ``make check-release-sha1`` compares a rebuild with
  them.
* The Makefile's comment gives the measured memory behind 3 threads a sign-off run.

What was run
------------

========================================= ==============================================================================
command                                   result in r16
========================================= ==============================================================================
``make release``                          ``sign-off steps: 21 passed, 0 failed, 0 not run`` in 2 hours 18 minutes
revision A to GDS                         62 minutes in the flow (3,733 s); every database identical to r15's but the
                                          global-route one, which equals r14's (the same DEF and route guides as r15's)
revision B, both steps                    14 and 25 spare cells; final databases identical to r15's
A's sign-off run, ``--release``           SIGNOFF PASS, 31 checks. The release-only fault ``scan_lockup_removed``
                                          was planted and caught by the scan shift check (7 faults of 7)
B's sign-off runs, ``--release``          SIGNOFF PASS on each step, 31 checks. Mutants 27 of 30 (control 20 of 20)
(step 1, step 2)                          and coverage 100% of lines and branches by B's own design file alone
DRC in all three runs                     0 markers with the kit's main rules (590); a release of over 10,000 cells
                                          leaves out the extra rules, which gave 0 markers in r15's runs (862 rules)
record in all three runs                  19 of 19 figures equal to ``runs/signoff.csv``
own checks, both revisions                all 14 passed, with the figures of 1.0: clock 2.716 and 2.717 ns, skew 0.582
                                          ns; spares 124.7 um; scan shift and capture; TopMetal2; failing cases
``make check-release-sha1``               on r16's build: 16 of 16 equal; its failing case (one wrong hash) fails
========================================= ==============================================================================

Memory: the three sign-off runs at 3 threads each peaked at 31.3 GB of 47 GB. ``make handoff``, run afterwards on
r16's databases, built the views of both revisions with every read-back check passing; revision A's LEF and
Liberty models are identical to 1.0's.

What stays open
---------------

* Every item listed under 1.0 below stands, except the release bars, which now pass.
* Which of revision B's mutants survive varies from run to run (27 of 30 caught in every run so far, against a bar
  of 26): likely equivalence proofs that end within signoff's time in one run and not in another; not confirmed.

Release 1.0
===========

Release 1.0 holds two steppings of the Semarang-EEU in IHP SG13G2 at a 117.5 MHz pixel clock: revision A, the full
layout, and revision B, its metal-only respin on revision A's spare cells. The figures below come from release run
r15 (``runs/r15_release.rst``), made in a fresh clone from an empty build folder.

Delivered
---------

* The specification (``doc/plan.rst``), ports and registers (``doc/interface.rst``) and integration notes
  (``doc/integration.rst``), each with revision B's changes.
* Revision A's RTL, reference model and self-checking testbench, frozen at the RTL freeze; revision B's as two
  patches on a copy (``eco/b1_trap_suppress.patch``, ``eco/b2_early_start.patch``) with directed bench runs.
* Constraints for the modes ``func``, ``shift`` and ``capture``, the flow configuration and its hooks, and the
  B stepping's ECO scripts, one step a change.
* Sign-off configurations for both revisions (``signoff/eeu.toml``, ``signoff/eeu_b.toml`` with its frozen table)
  and the project's own checks.
* Hand-off views of each revision, built by ``make handoff`` and not committed: GDS, LEF abstract, netlists with and
  without supplies, SPEF and Liberty at the slow, typical and fast corners, and the SDC of each mode with every
  helper resolved.

What was run
------------

======================================= ================================================================================
command                                 result in r15
======================================= ================================================================================
``make final`` (revision A)             70 minutes from synthesis to GDS; every database but the global-route one identical to r14's (see 1.0.1)
``signoff run signoff/eeu.toml``        SIGNOFF PASS, 30 checks: setup +0.202 ns, hold +0.062 ns, DRC 0 markers, LVS
                                        clean, 49.25 mW, IR drop 0.0665%
``make revision-b``                     step 1: 14 spare cells, step 2: 25; 0 router violations, 0 antenna nets; no
                                        difference below Metal1 against revision A
``signoff run signoff/eeu_b.toml``      every check passed on both steps, DRC included, but ``record`` (no row in
(step 1, step 2)                        ``runs/signoff.csv``); with ``--record``: see below. Step 2: setup +0.075 ns,
                                        hold +0.062 ns
own checks                              all 17 other steps passed: scan shift and capture, four-state, clock tree
                                        (2.716 and 2.717 ns, skew 0.582 ns), floorplan, spares, TopMetal2, bench
                                        figures, cell table, spare count and XOR with their failing cases, and the
                                        B repeats
``make handoff``                        the views of both revisions in one command, 11 minutes on 2 threads; every
                                        read-back check passed (each mode's SDC read alone on the netlist, the three
                                        models against the netlist's ports and one another)
======================================= ================================================================================

B sign-off runs with ``--record``, on the same databases: SIGNOFF PASS for ``eeu_b-step1`` and ``eeu_b-step2``,
30 checks each, DRC with 0 markers, figures as above. ``runs/signoff.csv`` holds the rows of all three.

What stays open
---------------

* Clock skew is 0.582 ns against the 0.6 ns limit, 0.018 ns of margin where 0.05 ns was wanted. The tree is balanced
  once on estimated wires; a change of revision A's logic would need the balance checked again.
* Revision B's setup margin is +0.075 ns: step 2 loads the input unit's state bits, which also feed the
  line-buffer address copies, the binding paths of revision A.
* Hold and delay cells (60,474 um2) were not recovered after routing.
* The line-start flags that revision A keeps for the B stepping are removed by the flow as unloaded, so change 2
  uses 25 spare cells where about 10 were planned.
* The hand-off timing models cover the functional mode only; shift and capture at the chip need flat timing with
  the netlist, SPEF and SDC.
* The SRAMs are the kit's black boxes in LVS.
* ``signoff run --release`` was not run on either revision: it takes a whole run, and the one fault kept for
  releases (scan chains without their lockup latch, caught by the scan shift check) was therefore not planted by
  signoff in this release. ``signoff/pending`` is empty.
