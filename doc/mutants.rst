===================
Equivalent mutants
===================

signoff draws 30 mutants over the whole RTL and 20 in control logic, and replaces a mutant only when its own proof
shows that no output can change. Five mutants that it has drawn survive the whole bench in some runs and are
undecided by its proof. We read each one in the RTL and found that none changes any port in any cycle, so no test
can catch them. ``make mutant-proofs`` proves each with a miter of the changed module beside the unchanged one:
mutants 21 and 30 up to the outputs of their unit, mutants 4 and 32 up to the outputs of their plane, and mutant 11
up to the byte output of its line buffer port, from which the step to the ports is argued below.

======  ==================================================  ==============================  ========================
mutant  change                                              seen as survivor                proof case
======  ==================================================  ==============================  ========================
4       ``u_window_k.win`` is never reset                   r15 to r17, both revisions,     ``window_never_reset``
                                                            the 125 MHz grade
11      ``u_lbuf_c2.retimed_word`` is never reset           the grade, while its            ``retimed_never_reset``
                                                            configuration left ``scan_en``
                                                            free
21      test enable inverted at the clock gate of overlap   every run                       ``slot3_test_inverted``
        slot 3 of ``u_window_y``
30      ``!enable`` stuck at 1 in ``accept_start ||         every run                       ``user_enable_high``
        !enable`` of the TUSER case in ``eeu_input``
32      bit 0 of ``u_window_m.row_overlap_data`` stuck      r15 and r17 (B step 2),         ``overlap_bit0_stuck``
        at 0                                                revision A's runs before r17
======  ==================================================  ==============================  ========================

The numbers are those of the draws of releases 1.0 to 1.1. The RTL mended at commit 314da32 moves the draw by one:
the changes of mutants 21 and 30 are mutants 22 and 31 there, and they were the only survivors of every level's
sign-off run in run r19.

Mutant 32 is drawn only in runs where signoff proves mutant 4 equivalent or sets it aside by its RAM rule, because
it is the next mutant of the draw. Mutant 11 is set aside by that rule in every run whose configuration holds
``scan_en`` at 0 as an inserted port, as A's, B's and now the grade's do.

Mutant 30: TUSER beat while the port is not ready
=================================================

In the TUSER case of the input unit, an open line is completed with fill beats when the beat starts a line early
(``accept_start``) or when ``ENABLE`` is 0. The mutant completes the line whenever a TUSER beat is offered, also
when ``s_axis_tready`` is low and ``ENABLE`` is 1. That combination never occurs while a line is open.
``s_axis_tready`` is registered from ``enable_next`` and the next state, and ``ENABLE`` is registered from the
same ``enable_next``, so every edge that leaves the unit in ``STATE_LINE`` sets ``s_axis_tready`` equal to
``ENABLE``. Reset leaves the unit in ``STATE_IDLE``. In ``STATE_LINE`` a low ``s_axis_tready`` therefore means
that ``ENABLE`` is 0, and both versions take the same branch.

Mutant 21: slot 3 loaded on every edge
======================================

The overlap slot registers hold the two left and two right overlap beats of the line being received, and the row
shift copies them to row 1 at the first border beat. The mutant sets the scan enable of slot 3's clock gate, so that
slot 3 of plane Y takes the input register's byte on every edge instead of only when its own beat is in the input
register. Slot 3 is the second right overlap beat, which is always the line's last beat, also when the line is
completed with fill beats. The input unit goes from that beat to the first border beat without a gap, so the row
shift copies slot 3 on the edge after the one at which both versions load the same beat. No stall or bubble
separates them, since the border beats are inserted by the block itself. In a line without right overlap the
mutant copies the last own beat into slot 3 instead of keeping the old value, but that row's right overlap slots
are then never read, because they are read only for a row whose own line had right overlap.

Mutant 4: window register without reset
=======================================

The window register shifts in a whole new column pair on every beat, in all five rows, so three beats replace all of
it. After a reset the first output comes from line 2, more than 48 beats later, and the classifier, tone and
transport stages take new values at least on every valid beat. A window value from before the reset therefore never
reaches a valid output beat, and ``m_vid_data`` is 0 in every other cycle.

Mutant 32: overlap bit of column -4
===================================

Bit 0 of ``row_overlap_data`` is the lowest level bit of lane 0 in slot 0 of row 1, which is column -4 of the line
above (the first left overlap beat), and the row shift passes it on to rows 2 to 4. Column -4 is read only by
the line start beat of a line with left overlap. It enters the 5x5 windows of columns -6 to -2, whose tags reach
no valid output: the tone of output column 0 reads the tag of column -1 as its left neighbour, and the trap unit
reads columns -1 to 2 for output columns 0 and 1.

Mutant 11: retiming register without reset
==========================================

The retiming register of a line buffer port loads ``A_DOUT`` on every edge, and only the working register reads it.
The mutant loads it on every edge also while ``pix_rst_n`` is asserted, where the design holds it at 0. The two
versions therefore differ only while the reset is asserted and in the first cycle after its release, and agree from
the first edge at which the reset is released, since both then load the same ``A_DOUT``. The working register is
itself held at 0 during the reset. It loads from the retiming register only at an edge where its clock gate is open,
which needs ``word_load`` or the test enable. ``word_load`` is the registered ``load_copy`` of the line buffer
schedule, which is reset, so it is 0 in the first cycle after the release. With ``scan_en`` at 0 the working register
never takes the differing word, and ``read_byte`` agrees in every cycle.

The stale word never reaches a window, a tag or an output pixel, so no bench test can catch the mutant. The white
rows above line 0 are not needed for this argument. They hide the macro's own output latch, which may still hold a
word read before the reset when the first word is loaded after it, and that word is the same in both versions.

The change shows only when ``scan_en`` is high in the first cycle after the reset release. The working register then
takes the stale word, as the failing case finds. The clock gate's test enable is the scan shift enable, which is held
at 0 in functional operation.

Proofs
======

``scripts/mutant_proofs.py`` writes the changed module as a copy under ``build/formal``, puts it beside the
unchanged module in a miter of ``tests/formal``, and proves with SymbiYosys that the miter's assertions hold in
every cycle, from a reset at the start and with resets at any later time. ``CONTROL`` and ``LINE_LENGTH`` are
written at any time from free inputs as the register unit writes them, and line buffer data are free inputs in
every cycle. The kit cells that the RTL instantiates have behavioural models in ``tests/formal/kit_cells.sv``.
What the miters of the input unit and the window have in common is written once. ``tests/formal/miter.svh``
holds the ports, the register model, the input unit and the two windows or planes as macros. The checks that
several miters make (line length, window registers, valid through the classifier, plane outputs) are in
``tests/formal/*_checks.svh``, which the miters include among their own assertions. The checks are included
files rather than macros because Yosys gives an assertion from a macro no source line, and a failing
assertion should be reported with its file and line.

========================  =======================  ===============================================  =========
case                      miter                    proved                                           method
========================  =======================  ===============================================  =========
``user_enable_high``      ``input_miter``          every output of the input unit agrees            PDR
``slot3_test_inverted``   ``slot_miter``           every window output agrees                       induction
``window_never_reset``    ``plane_reset_miter``    the planes agree on valid and on every output    induction
                                                   in a valid cycle
``overlap_bit0_stuck``    ``plane_overlap_miter``  the planes agree on valid and on every output    induction
                                                   in a valid cycle
``retimed_never_reset``   ``lbuf_port_miter``      ``read_byte`` and the working register agree     PDR
                                                   in every cycle
========================  =======================  ===============================================  =========

PDR (``abc pdr``) finds its own invariant and keeps each clock gate's latch (``multiclock on``). It proves mutant 30
in about 2 minutes. For the window mutants PDR ran for 20 minutes without an answer, so their miters state the
invariants that the arguments above use, and k-induction over 4 cycles proves each miter with all its invariants in
seconds. The invariants state the line length in range, the last beat's slot and the row shift in the second border
cycle (mutant 21), the window loads since reset and their count through the classifier and the tone unit (mutant 4),
and the window columns that hold column -4, followed through the plane with each load, together with the border
beats that come before a line start (mutant 32). Induction reads each clock gate as an enable on ``clk``, which the
latch cell gives when the clock is the gate's own. Mutant 21's proof covers the whole block, since the window is its
only change. The trap unit and the output register are outside the plane miters of mutants 4 and 32: they take their
inputs on every edge without enables, and the output register sends 0 when its input is not valid, so planes that
agree on valid and on every valid beat give the same ports.

The port miter of mutant 11 puts the unchanged and the changed port of channel 1 (that of ``u_lbuf_c2``) behind the
line buffer schedule, whose inputs from the input unit are free. The macro is cut out of both copies, and ``A_DOUT``
is one free input that both ports read in every cycle. This covers any macro contents and any read timing, because
both versions drive the one macro with the same pins. The test enable is 0, as in the plane miters, and PDR proves
the miter in a few seconds with the clock gate's latch kept. ``retimed_word`` has no reader other than the working
register, and ``read_byte`` goes only to its plane's window as one of the four buffer bytes. A port whose
``read_byte`` agrees in every cycle therefore leaves every other register and every port of the chip unchanged. All
16 ports are the same module, so the proof holds for the mutant in any of them.

Each miter is seen to fail on a change that does show: ``!enable`` stuck at 0 in the same place as mutant 30
(``user_enable_low``), slot 2's test enable inverted (``slot2_test_inverted``), the window without reset in the
slot miter, which compares whole windows (``window_never_reset_at_window``), ``win_real`` stuck at 1
(``window_real_high``), the overlap bit of column -3 stuck at 0 (``overlap_bit4_stuck``, which needs a whole
line and takes about 15 minutes), and mutant 11 itself in the port miter with the test enable free
(``retimed_never_reset_in_scan``, which fails in frame 3, with ``scan_en`` high in the first cycle after the release).

The input, window, line buffer, plane and package files that the proofs read are the same in revision B's two steps
and the 125 MHz grade, apart from step 2's new ``REVISION_B`` constant, so the proofs hold for all of them.
