=====================================
r03: clock tree and global route
=====================================

First run past placement, in its own build folder with ``make grt`` on 6 threads, on the RTL of commit 54f2dd8 with
trim tables of 64 entries. That RTL has the old input logic, so its ``s_axis_tvalid`` paths are r01's, fixed in r02.
The stock tree builder was used, with ``CTS_CLUSTER_SIZE`` 8; the scripted trunk of the plan is not built yet. Two
runs differ only in ``CTS_BUF_DISTANCE``. Arrival figures are over all 7,173 ``clk_pix`` sinks, the 16 SRAM clock
pins included, at the slow corner, from the flow's stage report.

======================================== ====================== ======================
item                                     buffer distance 100    buffer distance 200
======================================== ====================== ======================
setup WNS / TNS after global route, slow -0.92 / -30.5 ns       -0.38 / -18.1 ns
hold after global route, fast            -0.075 ns              +0.030 ns
insertion min / mean / max               3.91 / 4.35 / 4.64 ns  3.19 / 3.67 / 4.04 ns
spread of arrivals, slow                 0.72 ns                0.85 ns
SRAM clock pins                          3.97 to 4.64 ns        3.34 to 3.91 ns
cells after global route                 33,752                 33,366
global-route overflow                    0 on every layer       0 on every layer
======================================== ====================== ======================

At a buffer distance of 100 um every trunk stage was a ``buf_16`` driving 0.04 pF for 0.12 ns, so twice the distance
took 0.7 ns off the insertion delay. Both trees miss the 3.0 ns insertion and 0.6 ns skew limits, as the plan expected
of the stock builder: its branches cross the macro columns, and 369 clock gates with 8 to 120 sinks each are balanced
only coarsely.

After global route, at a distance of 200: 25,019 netlist cells, 3,006 clock buffers, 1,473 hold cells (the plan
budgeted about 650), 240 antenna diodes and 3,628 other repair cells. Most hold cells sit on the SRAM data and address
inputs. Utilization is 53.1% of the core counting macros. Global route used 21% of Metal2 and Metal3, 5% of Metal4
and 9% of Metal5. Pin access took 4 minutes, repair at global route 13 to 25 minutes.

.. image:: images/r03_grt.png

.. image:: images/r03_grt_congestion.png

The worst setup paths after global route were the old input logic and two constraint artefacts of ``test_mode``,
whose input delay in the flow SDC was counted from ``clk_pix``: it reached ``reg_rdata`` through the crossing bound
(-0.32 ns) and every ``RESET_B`` through the reset bypass. The flow SDC now holds ``test_mode`` at 0, since the scan
modes time that bypass at 40 ns.

Not run: detailed routing, extraction, sign-off.
