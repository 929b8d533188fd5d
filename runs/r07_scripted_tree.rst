=================================================
r07: scripted clock tree, first version (stopped)
=================================================

``make final`` on a clean checkout of commit b17882a on 8 threads: the first run with the scripted trunk, split and
taps, the balancing buffers, the clock fanout split and a delay cell on every ``A_DIN`` net. Placement is that of
the RTL freeze (25,633 cells, 623,682 um2 as placement starts). The run was stopped in the hold repair of global
route, which had made ten iterations in 14 minutes.

Tree stage
==========

The flow's report after the tree and its repair, at the slow corner with placement parasitics, against the stock tree
of r06 on the same netlist::

   r06  clk_pix arrival all late  7361 sinks  min 3.295  mean 3.562  max 4.053  spread 0.758 ns
   r07  clk_pix arrival all late  7361 sinks  min 2.875  mean 3.146  max 3.356  spread 0.481 ns

No clock driver has more than eight loads (eight had 16 to 32 on r06). Setup was met at both corners and hold at
both corners with the 0.1 ns margin, after 2,207 hold buffers.

Global route
============

Global route ended without overflow. Its repair found no setup miss and 576 hold endpoints, led by ``A_ADDR``::

   [INFO RSZ-0046] Found 576 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.231 |  -8.662 | u_lbuf_y1.u_sram/u_macro/A_ADDR[1]

Diagnosis and fix
=================

* Hold at the macros: the placement estimate gives every wire the same resistance and capacitance. On the long
  address nets from the controller's copies to the macros this made clock-to-output and wire 0.6 ns slower than
  global route found, so the tree stage saw enough hold on ``A_ADDR`` and added nothing. A global route of the
  next version without repair showed ``A_ADDR`` 0.62 ns short at the slow corner and the strobes up to 0.28 ns.
  Every macro input that needs hold now gets delay cells beside the macro (two on ``A_ADDR``), and the tree stage
  repairs with a 0.15 ns margin. Global route then keeps 0.05 ns.
* Latest sinks: two structures set the latest arrival. One was a gate whose registers spread over 650 um of macro edge
  (the line buffers' working registers). The other was the input port's beat gates, whose registers spread across the
  core. Gates whose registers spread over 200 um are now cloned along them, and every gate moves to its registers'
  centre. On this placement that took the latest sink from 3.36 to 3.14 ns and the spread from 0.48 to 0.34 ns
  (tree stage estimates).
