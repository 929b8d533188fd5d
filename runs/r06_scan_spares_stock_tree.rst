=====================================================
r06: chains and spares with the stock tree (stopped)
=====================================================

``make final`` on a clean checkout of commit 42e07ea on 8 threads, the first run with the scan chains and spare
clusters in the flow. It reached global route in 20 minutes and was still in the hold repair of that stage when the
session ended, which stopped it. No database after the tree stage was written.

Tree stage
==========

The flow's report after the tree, at the slow corner (placement parasitics), and the repair that followed::

   clk_pix arrival flops late     7345 sinks  min  3.295  mean  3.562  max  4.053  spread  0.758 ns
   clk_pix arrival macros late      16 sinks  min  3.470  mean  3.593  max  3.809  spread  0.340 ns
   [INFO RSZ-0046] Found 1947 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.991 | -611.702 | u_lbuf_c3.u_sram/u_macro/A_DIN[39]
   [INFO RSZ-0032] Inserted 1726 hold buffers.

The clock path to the latest register (``u_lbuf_y1.retimed_word[54]``, 4.05 ns) shows where the time goes:

* 0.45 ns on the port's own net, a long wire from the pin to the first buffer, which placement repair had put
  near the sinks' centre,
* 0.60 ns in four ``delaybuf`` stages, with which the tree builder delays the register tree to match its separate
  tree for the macros,
* 17 buffer stages on the register tree, and 0.69 ns on the last leaf net alone.

Global route
============

Setup read -0.45 ns before repair (``A_ADDR`` of SRAM C3, the address that one controller sends to all 16 macros),
and -0.086 ns after it. Hold repair then worked at -0.147 ns for over 230 iterations on write buffer inputs behind the
lane clock gates, ten buffers at a time, each followed by an incremental global route.

Diagnosis and fix
=================

* The stock tree cannot meet 3.0 ns of insertion from this floorplan. A scripted trunk and split with taps by
  channel and core region replaced it (r07): on the same placement the tree stage read 3.36 ns and 0.48 ns of skew
  instead of 4.05 ns and 0.76 ns.
* The ``A_DIN`` hold of the macros is about 1.05 ns at the slow corner (0.41 ns at fast). The hold margin of 0.03 ns
  left -0.19 ns at sign-off on r05. Each ``A_DIN`` net now gets a delay cell beside its macro after the tree, and the
  margin is 0.1 ns.
* The slow hold repair at global route came from a tree stage that left too little margin. It was not studied
  further.
