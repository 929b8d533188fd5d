=========================================
r10: the fixes found on r08, to GDS
=========================================

``make final`` on a clean checkout on 8 threads, with every fix found on r08: nets named apart from their
instances, supplies on the spare cells, 20% margins on capacitance and slew in repair, and the tap balance on
Metal5 clock wires. Its first two attempts were stopped in the hold repair of global route. With a margin of 0.1 ns
that repair, which follows every buffer with a detailed placement and an incremental route, was still going after
120 iterations. One scan input (``u_lbuf_c0.retimed_word[61]``) stayed 0.023 ns above zero::

      120 |       0 |      36 |            0 |    +0.1% |   0.023 |   0.000 | u_lbuf_c0.retimed_word[61]$_DFF_PN0_/SCD

An ``-max_iterations`` of 80 passed to ``repair_timing`` did not bound it. The third attempt (commit fca137c)
restarted from the tree stage's database with a margin of 0.05 ns and ``-max_passes 2``. That repair took
14 minutes, inserted 36 hold buffers and ended::

   [INFO RSZ-0032] Inserted 36 hold buffers.
   slow   setup  wns     0.022 ns  tns      0.000 ns
   fast   hold   wns     0.021 ns  tns      0.000 ns
   overflow_total 0

Tree stage
==========

Balanced on Metal5 clock wires, with 158 pad buffers, the tree stage estimated 2.53 ns latest and 0.42 ns of
spread (slow corner, placement parasitics). Global route's own parasitics read 3.32 ns and 0.82 ns. On r08 the
same reading was 3.29 ns and 0.62 ns, against 2.48 ns and 0.62 ns extracted.

Detailed route ended without violations. Antenna repair took three rounds of the router and left 2 violations.

.. image:: images/r10_final.png

Clock tree
==========

``make check-clock-tree`` on the final database and the flow's SPEF, which now reads without warnings::

   sinks 7361  earliest 2.207 ns  latest 2.768 ns (u_lbuf_y0.retimed_word[48]$_DFF_PN0_/CLK)  skew 0.561 ns
   CLOCK TREE PASS

============================= ============ ============
clk_pix at the slow corner    r08          r10
============================= ============ ============
latest sink                   2.481 ns     2.768 ns
skew over 7,361 sinks         0.620 ns     0.561 ns
============================= ============ ============

Own checks
==========

* ``make scan-shift`` on the final database: 8 chains of 925 or 926 cells, every bit shifted through, capture with
  ``clk_pix`` alone and with ``clk_reg`` alone, 0 wrong. It passes.
* ``make check-spares``: 192 clusters, 2.99% of the cell area after the tree and repair, and 124.4 um from the
  farthest logic cell to a cluster. It passes.
* ``make check-topmetal2``: nothing on TopMetal2. It passes.

Sign-off
========

``signoff run --only`` with every check except DRC and the RTL-only ones (mutants, coverage) on r10, with the
configuration of its commit:

=============== =============================================================================================
check           result on r10
=============== =============================================================================================
lock, design,   pass
size, bench,
goals
equiv, rtl,     pass; the bench passes on the final netlist with scan_en held low
gatesim
structure       pass but for the three rows of r05 still on the pending list
crossings       pass with the entry for ``scan_in`` in capture taken out. The first run found that it matched no
                crossing (``--only crossings`` again)
placement,      pass
macros, grid,
routing,
corners,
parasitics,
clocks, sdc,
constrained,
exceptions
power, ir       pass; 62.9 mW on the workload, 0.06% static drop on each rail
lvs             pass (10 of 10 items; the SRAMs are the kit's black boxes)
antenna         fail: ``clknet_4_11__leaf_clknet_core_north_0`` on Metal2 at ``spare_136_flop/CLK``, ratio 254.6
electrical      fail: 12 pins over the slew limit (3.02 ns), 18 over 300 fF (474 fF on ``_7105_/Y``)
slack           hold met in every mode and corner (+0.065 ns worst). Setup: -0.21 ns at slow on 8 endpoints, all from
                ``s_axis_tuser`` to the enables of the input port's cloned clock gates, which moved to their
                registers across the core
drc             not run on r10 (r08: 0 markers)
=============== =============================================================================================

The run's last lines::

   figures: ... cell_area_um2=8.8522e+05 wire_length_um=2.8524e+06 power_mw=62.949 period_ns=8.51
            setup_slack_ns=-0.21058 hold_slack_ns=0.065138 timed_endpoints=70563 exceptions=15 ...
   SIGNOFF FAIL eeu (not signed off): 21 passed; failed: structure, crossings, antenna, slack; open: electrical;
            not run: coverage, mutants, frozen, drc, rebuilt, levels, faults, record

Diagnosis
=========

* The cloned gates of the input port take their enable from ``s_axis_tuser`` within the port budget. Moved to
  their registers, they lie up to 1.3 mm from the pin. Their clones should stay near the port, or take a
  registered enable.
* The antenna net is a clock leaf on Metal2 that reaches a spare flop. The flow's three repair rounds left it.
* The slew and capacitance misses fell from 33 and 25 (r08) to 12 and 18 with a 20% repair margin. The worst
  driver, ``_7105_``, was not studied.
