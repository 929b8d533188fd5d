=====================================================================
g04: a trial of the grade with tap offsets from its own extraction
=====================================================================

g04 asks whether the grade's skew margin (0.544 ns against the 0.55 ns target on g03) widens when the taps are
balanced on offsets from the grade's own extraction instead of revision A's. It is a trial; the grade's layout
stays g03, and nothing of g04 is in the flow.

How it was run
==============

In a clone at commit 0ee0ef8, ``flow/g125_clock_taps.txt`` was written again by ``scripts/clock_tap_offsets.sh``
from g03's final database and its extraction (``constraints/g125/eeu_func.sdc``), and committed there only. The 40
offsets moved by up to +0.099 ns against revision A's (channel C1's tap), most of them by under 0.04 ns. The
build folder was a copy of g03's, so ``make g125-final NUM_CORES=8`` reran from the tree stage, whose digest
includes the table (50 minutes, beside release run r18's last sign-off run and own checks). Detailed routing
ended with 0 violations.

Figures
=======

All from the final database, with the flow's extraction scaled as sign-off scales each corner: the clock by
``make g125-check-clock-tree``, setup by ``make g125-path-classes``, the hold cells by ``scripts/hold_cells_by_sink.tcl``
and ``scripts/sram_write_clock.tcl``. No sign-off run was made on g04.

========================================== ============================== ====================
figure                                     g03 (the grade)                g04 (trial)
========================================== ============================== ====================
skew, slow (target 0.55 ns)                0.544 ns                       0.534 ns
insertion, slow (limit 3.0 ns)             2.905 ns                       2.885 ns
skew, fast                                 0.329 ns                       0.336 ns
tap means, extracted, slow                 2.675 to 2.844 ns              2.683 to 2.828 ns
earliest sink, slow                        ``u_regs/wdata[2]``, 2.361 ns  the same, 2.351 ns
latest sink, slow                          ``spare_123_flop``, 2.905 ns   the same, 2.885 ns
worst setup, slow (all classes)            +0.270 ns                      +0.228 ns
position to address copies                 +0.444 ns                      +0.501 ns
SRAM read to retiming                      +0.396 ns                      +0.415 ns
trap decision                              +1.101 ns                      +1.325 ns
hold and delay cells                       67,675 um2                     68,443 um2
mean hold slack at SRAM ``A_DIN``, fast    +0.330 ns                      +0.339 ns
========================================== ============================== ====================

Reading
=======

The own offsets narrowed the tap means from 0.169 to 0.145 ns, but the skew fell by 10 ps only, because its two
ends lie inside taps, not between them. The earliest sink, ``u_regs/wdata[2]``, is 0.38 ns before the mean of its
tap (``clkbuf_core_south_0_gates``, whose 400 sinks spread from 2.361 to 2.858 ns on g03); the latest is a spare
flop of ``clkbuf_core_north_1``, 0.13 ns after its tap's mean. A wider margin therefore needs that gated branch of
the register file's write-data registers, and the late spare flops, balanced within their taps: a change to the
gate clones' loads or a delay on the early branch, not another offset table. The worst setup slack fell by 42 ps
(the line-buffer controller's index copy into the M plane's window now binds), and the hold cells grew by 768 um2.
g04 is not kept: it gains 10 ps of skew for 42 ps of setup, and the grade stays g03.
