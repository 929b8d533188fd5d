=========================================================================
r19: the register port's view of the pixel reset, THRESHOLD by line
=========================================================================

Two faults of revision A's RTL, and so of both B steps and of the 125 MHz grade, were mended at commit 314da32.
Every level was then laid out and signed off again from that RTL: revision A anew, both B steps as metal-only
ECOs on the new revision A, and the grade anew.

The register port and the pixel reset
=====================================

The ``clk_reg`` side used ``pixel_ready``, the output of a reset synchroniser whose clear was ``rst_pix_n``, as
data in its completion term ``finish``. The pixel reset cleared that flop at once, so a reset inside the setup and
hold window of the ``clk_reg`` edge that completes an access reached ``state[1:0]``, ``request``, ``reg_ack``,
``reg_rdata`` and the read-data gate's enable latch as unsynchronised data, and each could take either value. Some
splits hang the port until ``rst_reg_n`` (``state`` stays busy with ``request`` low, or ``state`` becomes 3), others
return a wrong read with ``reg_ack`` high.

``u_pixel_ready`` is now a two-flop synchroniser (``eeu_sync``) on ``clk_reg``, cleared by the port's own reset,
whose input is the pixel domain's reset as its synchroniser gives it. Every ``clk_reg`` flop of the port acts on
its second stage. The acknowledge rule was worked out again against the later assertion: an acknowledge that
returned before the reset can still complete the request on the first two ``clk_reg`` edges after ``rst_pix_n``
falls, and a request level withdrawn then has fallen before the pixel domain leaves reset, so the plan's 60 ns
minimum stands. No other reset synchroniser output or reset port is used as data (``rtl/*.sv`` searched for every
use of ``rst_pix_n``, ``rst_reg_n``, ``pix_rst_n``, ``reg_rst_n`` and ``pixel_ready``).

The sign-off configurations listed ``u_pixel_ready``'s stages under the ``rst_pix_n`` reset crossing. They now list
only ``u_pix_reset``'s stages there, and a synchroniser entry names ``u_pix_reset.stage_second`` into
``u_pixel_ready.stage_first``. With the new entries, ``signoff run --only crossings`` on the synthesised netlist of
the previous RTL fails::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_pix_n (asynchronous) to u_pixel_ready.stage_second (clk_reg).
   fail synchroniser/u_pix_reset.stage_second: u_pix_reset.stage_second, u_pixel_ready.stage_first: matches no crossing that an earlier entry has not taken

and on the mended RTL's it passes, 13 of 13 items. A first try sampled the ``rst_pix_n`` port itself. The flow's
placement check then stopped on ``u_pixel_ready.stage_first/D`` as an unconstrained endpoint (a port without an
input delay, bounded only by ``set_max_delay``), which sign-off's ``constrained`` check would also have found, so the
pixel domain's own synchronised reset, a ``clk_pix`` register, is sampled instead.

The new own test ``make reset-race`` (``tb/eeu_reset_race_tb.sv``, Icarus with the kit's cell models) drops
``rst_pix_n`` 1 ps before and 1 ps after each of the completing ``clk_reg`` edge E and the two before it, for a read
of ``REVISION`` and a write of ``THRESHOLD``. The bits of the port's ``clk_reg`` flops that differ between the two
are the possible captures, and every combination of them is deposited after the edge, with the reset held for
100 ns and again for the plan's minimum of 60 ns. Each case must give an outcome of the interface's table, and the
next read and write must be served.

=========================== ========================================== ==========================================
                            previous RTL (commit a26d358)              mended RTL (commit 314da32)
=========================== ========================================== ==========================================
bits split at E             7 for the read, 6 for the write            2 (both synchronisers' first stages)
cases                       428, 308 failed                            76, all passed
failures                    access never acknowledged, ``reg_ack``
                            stuck high after ``reg_req`` fell, wrong
                            read data with ``reg_ack`` high, read data
                            while ``reg_ack`` low, next access never
                            acknowledged
revision B, each step       failed the same way                        76 passed
=========================== ========================================== ==========================================

THRESHOLD within one pixel
==========================

The classifier compared each beat's window with ``THRESHOLD`` as that beat passed its first stage, the tone unit
combined the tags of beats classified in different cycles (holding a beat across input gaps), and the trap unit
compared the levels with ``THRESHOLD`` again several cycles later. A write while a page streamed could so give a
pixel that neither value gives.

A line register now takes ``THRESHOLD`` as a line's first beat enters the windows, after the two border beats that
end the line before, so all tags of one line come from one value. Each plane carries the value with its trap window
through the tone unit's held beat and the transport register to the trap unit. ``THICKEN_1``, ``THICKEN_2``,
``TRAP_ENABLE``, ``TRAP_LIMIT`` and the trim tables are each read in one stage and were left as they were. The
interface's Field rules give the sample edge.

The new bench case (in ``+test=traffic``) is the failing case: ``LINE_LENGTH`` 48, K threshold 3, trapping of M
with limit 15, K 2 and Y 1 at column 20 and M 9 at column 21 on every line, and ``THRESHOLD`` 0x1000 written in a
40-cycle pause of input line 4. It checks the pixel, that every output line equals the model's with one value, and
the line where the new value starts::

   previous RTL:  BENCH FAIL ... output line 2 column 20 plane M is 0x09, expected 0x00 with the old THRESHOLD or 0x04 with the new one
   mended RTL:    THRESHOLD written in a pause of input line 4: output lines 0 to 2 use the old value, 3 to 7 the new one

Revision B step 2's bench passes it too. The carried threshold adds about 110 flops (the chains grew from 925 and
926 cells to 939 and 940).

Layouts
=======

Three rounds of layout were needed, all from the same synthesis of the mended RTL (commit 314da32, revision A
26,000 cells as placement starts; the grade from B step 2's sources).

First layouts (commit 314da32, not kept)
   Revision A from an empty build folder took 40 minutes to GDS on 8 threads and the grade, beside it, about as
   long. Two faults showed:

   * Revision A's outline came out 3212.64 x 1924.02 um. Its flow derived the core from the cell area at 50%
     utilization, and the carried threshold added about 110 flops, so the die grew by one column of 10.08 um.
     The grade's limits fix its outline at 3202.56 x 1924.02 um as revision A's, and the architecture fixes the
     outline at RTL freeze.
   * Revision A's ``clk_pix`` skew over every sink at the slow corner with sign-off's parasitics was 0.650 ns
     (``make check-clock-tree``; earliest ``u_trap/out_data_next[16]`` at 2.308 ns, latest
     ``u_lbuf_c1.working_word[55]`` at 2.957 ns), over the 0.6 ns limit and over the 0.611 ns listed for the
     released layouts. The grade, whose taps are balanced on extraction offsets with gates cloned by halves,
     gave 0.525 ns on its first layout.
   * The grade's sign-off run (started, stopped after its timing checks) failed setup at the slow corner by
     1.025 ns on 32 of 16,522 endpoints::

        fail setup/func/slow_1p08V_125C: -1.0253 ns (at least 0), u_lbuf_ctrl.g_channel[3].index_copy[0]$_DFF_PN0_/Q
        to u_window_m.win[94]$_DFF_PN0_/D; 32 of 16522 endpoints miss, by 14.37 ns in all

     Global route had reported +0.075 ns. The path ran through single-drive cells on nets of about 1 mm: the
     index copy (``sg13g2_sdfrbpq_1``) drove 191 fF with a 1.21 ns slew, and a ``sg13g2_buf_1`` placed 850 um
     from its loads drove a 990 um route (Metal5 473 + 76 um, Metal4 442 um) that the flow's extraction puts at
     247 fF, 0.25 fF/um. Global route timed Metal5 at 0.16 fF/um and Metal4 at the platform's 0.166 fF/um.

Fixes (commits d1262ba and 2a557a6)
   * ``flow/revision_a.mk`` gives revision A the outline of RTL freeze (3202.56 x 1924.02 um) and the grade's clock
     balance: taps balanced on the estimate plus the offsets of ``flow/g125_clock_taps.txt``, gates cloned by
     halves. Utilization at placement start is then 0.5061 on revision A and 0.5059 on the grade, listed in
     ``signoff/pending`` (the floorplan check now reads such a row).
   * Global route times Metal4 and Metal5 at 0.24 fF/um. Revision A was rebuilt from the floorplan (its tree
     with the new balance) and the grade from global route (its tree unchanged).

Final layouts (commit 2881f0c)
   Revision A from the floorplan (started again at global route) took 25 minutes to GDS on 8 threads, and the
   grade from global route about 20 minutes, side by side. Global route then read +0.061 ns on revision A and
   +0.052 ns on the grade at the slow corner.

============================== ==================== =================================== =======================
figure                         revision A           B step 2 (step 1)                   grade
============================== ==================== =================================== =======================
outline                        3202.56 x 1924.02 um same                                same, pins equal to A's
utilization at placement start 0.5061               same                                0.5059
cells, placement end / final   33,107 / 41,139      41,139                              32,998 / 41,387
cell area, final               855,960 um2          855,960 um2                         862,230 um2
hold and delay cells           66,108 um2           same                                70,990 um2
clk_pix skew / insertion, slow 0.548 / 2.874 ns     0.542 / 2.875 ns (0.548 / 2.875 ns) 0.517 / 2.897 ns
clk_pix skew / insertion, fast 0.256 / 1.284 ns     0.254 / 1.284 ns (0.256 / 1.284 ns) 0.309 / 1.365 ns
spare cells used                                    25 (15)
base layers against A                               none differ (none differ)
============================== ==================== =================================== =======================

Revision B step 1 stopped on the first try of its ECO: every copy of ``u_trap/centre_ink[5]`` already drove eight
loads, the fanout limit, so the trap suppression found no copy with room for its M-ink input. The ECO now moves the
nearest load of the nearest copy behind a free spare mux2, whose select and A1 stay on their low tie so that it
passes A0 (commit 2881f0c); ``u_trap/_3303_`` moved behind ``spare_068_mux``, and step 1 uses 15 spare cells.

Sign-off
========

The steps of ``make signoff`` were started one by one as their inputs were built, at commit 2881f0c with
``--record`` and 3 threads a run, at most three runs at once. Revision A's and the grade's layouts and sign-off runs
started at commit 2a557a6, which differs from 2881f0c only in the B stepping's ECO script.


=============== ======== ======== ======= =============================================================
run             start    end      minutes verdict
=============== ======== ======== ======= =============================================================
``eeu``         09:15:00 10:11:47 57      SIGNOFF PASS, 30 checks (frozen, rebuilt, levels, record n/a)
``eeu_g125``    09:17:30 10:16:30 59      SIGNOFF PASS, 30 checks (frozen, rebuilt, levels, record n/a)
``eeu_b-step1`` 09:35:00 10:35:26 60      SIGNOFF PASS, 30 checks (rebuilt, levels, faults, record n/a)
``eeu_b-step2`` 10:12:01 10:58:22 46      SIGNOFF PASS, 30 checks (rebuilt, levels, faults, record n/a)
=============== ======== ======== ======= =============================================================

===================== ================ ================ ================ ================
figure                ``eeu``          ``eeu_b-step2``  ``eeu_b-step1``  ``eeu_g125``
===================== ================ ================ ================ ================
setup, ``func``, slow +0.911 ns        +0.763 ns        +0.911 ns        +0.364 ns
hold, fast            +0.063 ns        +0.065 ns        +0.063 ns        +0.040 ns
scan setup, slow      +3.836 ns        +3.836 ns        +3.836 ns        +3.422 ns
power on the workload 50.89 mW         50.90 mW         50.89 mW         54.84 mW
static IR drop        0.056% (0.67 mV) 0.056% (0.67 mV) 0.056% (0.67 mV) 0.073% (0.88 mV)
DRC (862 rules) / LVS 0 / clean        0 / clean        0 / clean        0 / clean
mutants, control      93.3%, 100%      93.3%, 100%      93.3%, 100%      93.3%, 100%
lines, branches       100%, 100%       100%, 100%       100%, 100%       99.7%, 99.6%
===================== ================ ================ ================ ================

Before: release run r18 gave +0.202 ns (A), +0.075 ns (B step 2) and +0.270 ns (grade) of setup, +0.062 ns and
+0.072 ns of hold, 49.25 and 53.64 mW, and a skew of 0.611 ns on A and B. Revision A's setup margin rose with the
global-route capacitance, which made repair at global route drive the long channel nets harder; its worst path is
now ``u_regs/address[6]`` into a trim-table clock gate. The grade's is the SRAM read of ``u_lbuf_c3`` into
``u_lbuf_c3.retimed_word[63]`` (+0.364 ns, highest clock 7.64 ns).

Own checks
==========

All own checks of ``make signoff`` ran on these layouts through ``scripts/signoff_checks.sh``:

* ``scan-shift``, ``scan-shift-b``, ``g125-scan-shift``: pass, 8 chains of 939 or 940 cells, shift and capture with
  each clock.
* ``fourstate``: pass. ``reset-race`` and ``reset-race-b``: pass, 38 cases each on revision A and both B steps,
  and 76 each once the 60 ns reset was added after the sign-off runs (the mended RTL is the same).
* ``check-clock-tree`` with its case, ``check-clock-tree-b`` and ``check-clock-tree-b-step1``: the first pass failed
  all four on the rows ``clock-tree-skew`` and ``clock-tree-b-skew``, which still stood for a skew now within the
  limit. After the rows were dropped (commit 70a32cb) all four passed, the case failing as planted (a 0.5 ns limit,
  a stale row). ``g125-check-clock-tree``: pass, 0.517 ns against the 0.55 ns target.
* ``check-floorplan`` and ``g125-check-floorplan``: open on the listed rows ``floorplan-utilization`` (0.5061) and
  ``floorplan-g125-utilization`` (0.5059).
* ``check-spares``, ``check-spares-b``, ``g125-check-spares``: pass, 3.55% of the cell area and 120.8 um on A and B,
  3.52% and 124.7 um on the grade. ``check-topmetal2`` on all three: pass. ``cell-classes``: pass (table above).
* ``check-eco-cells-case`` and ``check-base-layers-case``: pass, both steps counted at once use 40 spare cells, over
  30, and one moved cell changes Activ, GatPoly, Cont and pSD, as planted.
* ``g125-check-pins`` and its case: pass, 153 pins and 403 shapes equal to revision A's (3202.560 x 1924.020 um), and
  ``clk_pix`` moved by one track fails.
* ``bench-figures`` and ``g125-bench-figures``: pass, 1.9991 pixels per clock, latency 10 cycles in 11 runs and 12
  for a line's last beat in 10 runs.

``make mutant-proofs`` at commit 70a32cb gave 11 of 11 proofs and failing cases as expected (19 minutes on one
thread). The mutants that survived the benches in r19, on every level, are 22 and 31 of the present draw, the
changes that the proofs ``slot3_test_inverted`` and ``user_enable_high`` prove.

Used memory, sampled once a minute, peaked at 38,534 MB at 09:52, with the sign-off runs of A, the grade and B step 1
side by side (IHP's extra DRC rules included).

Not run, or weak
================

* ``make signoff`` as one command and ``make release`` were not run on the mended design; the steps were started by
  hand as their inputs were built, and the layouts were not rebuilt a second time to show that they repeat.
* ``make handoff`` wrote the views of these layouts and checked each mode's SDC and the timing models; they were not
  compared further.
* ``make reset-race`` models a captured value as a clean 0 or 1 on the edge, runs one clock phase, and cannot
  deposit the kit's clock-gate latch (its capture of 1 is a late pulse of the gated clock).
* The global-route capacitance of 0.24 fF/um rests on one net and one comparison, not a fit over many nets.
* The utilization at placement start is listed at 50.6% on revision A and the grade, outside 0.005 of 50%.

Hand-off views
==============

``make handoff`` (8 minutes on 4 threads, after the sign-off runs of A and the grade) wrote the views of revision A,
B step 2 and the grade, each from its final database, and passed its checks of each mode's SDC and of the timing
models. Writing them streamed revision A's GDS again from the same DEF (the database, DEF, netlist and SPEF kept
their times from 09:12); that file was not compared byte for byte with the one that sign-off read. The files, bytes
and SHA-256 prefixes:

revision A (``build/handoff/a``)::

   eeu.gds             62574850  496fe36e86340bd5
   eeu.lef                35091  fea5b59e6c6d5109
   eeu.v                6943552  4441a0cb3327c0e8
   eeu_pg.v            20432364  e198c367e2f88c11
   eeu_slow.spef       45427530  c4a0472a52936562
   eeu_typ.spef        45438896  c78e81d02cb160c1
   eeu_fast.spef       45456380  c2132c0b146e9781
   eeu_func.sdc           68529  34d46623ff76ce66
   eeu_shift.sdc        1122186  e20737bb809d84e9
   eeu_capture.sdc        65972  f72f14e1c483ebd2
   eeu_slow.lib          121647  f0c237b1f33b3c2c
   eeu_typ.lib           121643  c7d35bfe900092d0
   eeu_fast.lib          121649  903c18faf1a2e5ed

revision B step 2 (``build/handoff/b``)::

   eeu.gds             62619800  02556178a80cebb6
   eeu.lef                35091  fea5b59e6c6d5109
   eeu.v                6945517  4f1e1fb77cb3969b
   eeu_pg.v            20434329  30968b6c81bbcbbc
   eeu_slow.spef       45498768  e634a9e25f130642
   eeu_typ.spef        45510211  6deb249cf949e537
   eeu_fast.spef       45527959  7dfcb264ff268329
   eeu_func.sdc           65469  6c38994cf5a9d987
   eeu_shift.sdc        1119126  20b4bf3ec7420eeb
   eeu_capture.sdc        63152  175f4c8845baea2d
   eeu_slow.lib          121647  12141886036e0acd
   eeu_typ.lib           121643  5fdc9fc4b573eb84
   eeu_fast.lib          121649  d2568a26ad0320d9

the grade (``build/handoff/g125``)::

   eeu.gds             62825668  7c9adfefd53a9846
   eeu.lef                35091  fea5b59e6c6d5109
   eeu.v                6974332  6305f59ffe8a87c3
   eeu_pg.v            20430796  7877401fcfba5dcf
   eeu_slow.spef       45714339  45dff4084ea501dc
   eeu_typ.spef        45726284  b9d9da9311e3bd71
   eeu_fast.spef       45744782  56cf2c261ee9e250
   eeu_func.sdc           66465  965614430ef05aa8
   eeu_shift.sdc        1120476  4f4f3b5536ac5790
   eeu_capture.sdc        64084  2ff399aa93ad2437
   eeu_slow.lib          121646  74cf7c0a7a9005d9
   eeu_typ.lib           121642  cb8115ecf79e418f
   eeu_fast.lib          121646  21502fb72b9dbcf5
