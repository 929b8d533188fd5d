=========================
Semarang-EEU release 1.0
=========================

Release 1.0 holds two steppings of the Semarang-EEU in IHP SG13G2 at a 117.5 MHz pixel clock: revision A, the full
layout, and revision B, its metal-only respin on revision A's spare cells. The figures below come from release run
r15 (``runs/r15_release.rst``), made in a fresh clone from an empty build folder.

Delivered
=========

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
============

======================================= ================================================================================
command                                 result in r15
======================================= ================================================================================
``make final`` (revision A)             70 minutes from synthesis to GDS; every database identical to r14's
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
===============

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
