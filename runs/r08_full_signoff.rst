======================================================
r08: first routed GDS with chains, spares and the tree
======================================================

``make final`` on a clean checkout of commit 7e8c11c on 8 threads, started from the placement of r07 (equal inputs
up to placement; the stage digests reran only the tree stage onwards). The tree stage took 2 minutes, global route
with its repair 12, detailed route with three rounds of antenna repair 39, and the final report and GDS 3. Global
route ended without overflow and detailed route without violations. ``signoff run`` in full followed, with
``--record``.

.. image:: images/r08_final.png

Flow figures
============

At global route, after repair (flow report, slow and fast corners)::

   slow   setup  wns     0.073 ns  tns      0.000 ns
   slow   hold   wns     0.188 ns  tns      0.000 ns
   fast   hold   wns     0.063 ns  tns      0.000 ns
   cells 39818 (netlist 28750, clock tree 3283, hold 4060, antenna 155, other repair 3570)

Hold repair at global route found 8 endpoints, against 576 in r07, after the delay cells on the macro inputs.

Clock tree
==========

``make check-clock-tree`` on the final database and the flow's SPEF::

   sinks 7361  earliest 1.861 ns  latest 2.481 ns  skew 0.620 ns
   CLOCK TREE FAIL skew 0.620 ns over 0.6 ns

The insertion delay is met with 0.5 ns to spare. The skew misses by 20 ps. The taps had been balanced on the
placement estimate, whose clock wire (2.5 ohm/um) made the long trunk and branch nets twice as slow as extracted.
The far channel taps (y0/y1 and c0/c1) therefore arrived earliest and the core's gated taps latest, with 0.58 ns
between the taps' mean arrivals. Estimated again with Metal5's resistance and capacitance, the taps' means follow
the extracted ones with a correlation of 0.98, so the balance now uses that wire.

The SPEF reader warned about pins such as ``clkbuf_pad_43:8``. The scripted tree named every net after its
driving instance, and the reader took the net's internal nodes for instance pins. The figures above come from that
reading.

Sign-off
========

=============== =============================================================================================
check           result on r08
=============== =============================================================================================
lock, design    pass
bench, mutants  pass (gate simulation: error, see below)
coverage        pass
size            pass
structure,      error: the netlist declares ``hold_macro_65`` both as a wire and as an instance
crossings,
equiv, rtl,
power, ir
placement,      pass
macros,
routing,
antenna,
corners
grid            fail: 3,456 supply pins of the 1,728 spare cells other than flops on no net
parasitics      fail: 1,189 nets with no or partial parasitics, the tree's nets among them
electrical      fail: 33 pins over the slew limit, 25 over 300 fF (``place13500/X`` 508 fF)
slack           setup met in every mode and corner. Hold: -0.06 ns on 19 scan inputs at the fast corner.
                Shift: -0.74 ns on functional inputs between the clocks. Capture setup: -10.0 ns from
                ``scan_in[1]`` to the first register of the clk_reg chain
sdc             fail: no port budget given for the scan ports
clocks,         fail only on pending rows that nothing fails under any more
constrained
=============== =============================================================================================

Diagnosis and fix
=================

* Net names: nets now take a ``clknet_`` or ``net_`` name, never their instance's.
* Spares: global connection passes over dont_touch cells, so the spare hook now connects their supplies itself.
* Electrical: sign-off extracts the slow corner with 12% more capacitance than the nominal rules. Repair now keeps
  20% in hand on capacitance and slew (``CAP_MARGIN``, ``SLEW_MARGIN``).
* Scan input hold at the fast corner: a margin of 0.1 ns at global route was tried in r10 and abandoned, because
  the repair there, with a detailed placement and an incremental route after every buffer, went on for over 120
  iterations on one scan input that it could not raise. The margin stays 0.05 ns and that repair stops after two
  passes. These misses remain open.
* Shift: every register takes its scan input there, so functional inputs between the two clocks are bounded like
  crossings and have no hold check. Capture: the scan inputs reach no capturing register, so they lose their budget
  from the pixel clock and are bounded like the resets, with a crossing entry of scheme ``other``. The scan ports got
  their budgets in the sign-off configuration. ``--only sdc,slack,exceptions,constrained`` on r08 with these
  constraints left only the scan-input hold misses.
