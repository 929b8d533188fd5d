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
