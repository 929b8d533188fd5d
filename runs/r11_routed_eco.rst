=====================================================
r11 and r12: repair on the routed layout, taken out
=====================================================

r11 (commit 623d43d) carried every fix for the misses of r10 and a new ECO stage in the flow, a hook after
detailed routing that extracted the layout, finished the clock balance, repaired slew, capacitance, setup and hold,
and routed again. It was built with ``make signoff`` from the placement stage of r10, whose synthesis and floorplan
inputs were unchanged, on 8 threads. The sign-off run found the timing closed and the routing broken, and r12 was
stopped before its detailed route. The ECO stage is no longer in the flow.

Causes found on r10
===================

* Setup at the cloned input-port gates. ``u_input/g_select[26].u_cell``, a kit ``sg13g2_mux4_1`` placed by the RTL,
  drove the enables of eight gate clones spread over 1.3 mm: 316 fF and a slew of 1.985 ns, which also raised the
  gates' setup time to 0.54 ns. Repair at global route did not see the net as over its limits.
* Slew and capacitance. ``_7105_`` (``sg13g2_inv_1``) in one east channel drove ``u_output.out_data[1]`` in
  another channel 457 um below. With the macros in between, its route took 1,431 um of Metal5 and 473 um of Metal4
  (2.0 mm for a 0.46 mm distance), 474 fF at sign-off. The platform gives Metal5 0.086 fF/um. A fit of r10's
  extraction over 5,039 nets gives 0.154 to 0.165 fF/um on Metal4 and Metal5 for nets over 200 um, so repair
  estimated such nets at about half their capacitance.
* Antenna. The clock leaf to ``spare_136_flop`` passed the check at global route and broke it after detailed
  routing (ratio 254.6). Its Metal2 run had grown in detailed routing, and five diodes did not mend it.
* Cell area. The tree builder chose ``sg13g2_buf_16`` for every level, three of them under each trim-table gate of
  four flops: 3,233 cells and 135,652 um2 (15% of the cell area).

Fixes in r11
============

* Metal5 capacitance of 0.16 fF/um at global route, antenna repair there with a 20% ratio margin.
* Tree levels of ``sg13g2_buf_8`` and leaves of ``sg13g2_buf_4``. A trial of the tree stage alone on r11's
  placement (own build folder) showed the effect before the run::

     tree buffers          clock tree area   tree-stage estimate, latest / spread
     buf_16 (tool's pick)  136,080 um2       2.405 / 0.299 ns
     buf_8 and buf_4        72,663 um2       2.430 / 0.388 ns

* Three more gates a spare cluster (NAND2, NOR2, inverter), 30,310 um2 in 192 clusters.
* The routed-layout ECO stage described above, with the tap balance to a skew target of 0.45 ns.

Results
=======

Global route ended with no overflow, setup +0.009 ns and hold +0.047 ns (fast) on its own parasitics. The flow's
extraction before the ECO read setup +0.451 ns, hold +0.051 ns, latest clock 2.735 ns and a spread of 0.623 ns.
The ECO added 16 pad buffers and 31 repair cells, and after routing again the flow read a latest clock of
2.756 ns and a spread of 0.439 ns.

The sign-off run (``signoff run signoff/eeu.toml --record`` from ``make signoff``) was stopped during DRC, once
the routing check had failed and the back-end deck had found faults. What it had judged:

============ ==============================================================================================
check        r11
============ ==============================================================================================
slack        pass, 57 of 57 items: setup and hold met in every mode and corner
antenna      pass
lvs          pass
electrical   fail: 9 pins over the slew limit (2.591 ns, at most 2.507), one pin at 322 fF, and five
             ``scan_in`` ports without a buffer, which the ECO's setup repair had removed
routing      fail: 7,999 min-area faults on Metal2, 1,326 on Metal3, 584 on Metal4, 2 spacing faults
others       lock, design, size, structure, equiv, bench, placement, crossings, coverage, grid, parasitics,
             corners, gatesim, macros, exceptions, clocks, constrained, sdc, power, rtl, mutants, ir pass
============ ==============================================================================================

Diagnosis of the routing faults
===============================

The ECO first routed only the changed nets again. The router stopped on wires that it had written itself in the
first route, at off-grid macro and port pins (83 errors of the kind ``DRT-1010 Unsupported non-orthogonal wire``
on a trial on r10's database). The ECO then took every wire off and routed the block again from its global
routes in the same session. The router reported no violation, yet the router's own checker, run on the written
database in a box of 120 x 80 um at the southwest corner, found 571 faults (317 shorts, 224 min-area), against
none in the same box of r10. The trial of the same ECO on r10 gave 565. LVS passed on r11's GDS, so most of these
lie in how the wires are stored, but the kit's back-end deck, which finished before the run was stopped, found 11
real faults on Metal2 (6 of M2.b, 5 of M2.a), where r10 had none. The reroute is therefore not usable as written.
The other DRC decks of r11 (front end, wells, and four of the six extra decks) did not finish.

The slew misses were on nets from one channel to another of the east column, like ``_7105_`` on r10. The ECO
read the nominal extraction, while sign-off scales the slow corner's capacitance by 1.12, so a 20% margin was not
enough for them.

r12
===

r12 added to the ECO the placement estimate for nets that repair creates and the extraction scaled per corner.
A trial on r10's database stopped at once with ``EST-0104 inconsistent parasitics state`` after the estimate and
the extraction were both loaded, and r12 was stopped in its first detailed route.

What followed
=============

The ECO stage was taken out of the flow (commit 4e00582). Its two jobs moved to earlier stages: the tree balance
estimates Metal5 clock wires at the extracted capacitance, and global route repairs slew and capacitance with a
30% margin and setup with 0.05 ns. Run r13 carries these.
