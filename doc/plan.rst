==========================================
Semarang-EEU edge enhancement and trapping
==========================================

The Semarang-EEU is one stripe of the printer's image path. It takes 4-bit CMYK pixels two at a time from the
halftoner, keeps the four earlier scan lines of each plane in SRAM, classifies every pixel from its 5x5 window,
thickens thin lines, trims solid interiors, traps the four planes against each other and sends a pulse width and a
justification for every pixel to the video interface. It runs at 117.5 MHz (8.51 ns) in IHP SG13G2 and is
implemented flat as one level, ``eeu``, with 16 ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros.

The controller splits each 1,200-dpi line into two stripes of up to 8,192 pixels and carries two instances of this
block. Ports, registers and the register protocol are in the interface description. This note covers what the block
computes, its pipeline, memories, clocks and resets, and the floorplan that the implementation follows.

Pixel stream
============

A beat carries two horizontally adjacent pixels of every plane. Lane 0 is the left pixel (even column) and lane 1 the
right one. Planes are numbered C=0, M=1, Y=2, K=3. A pixel is a level from 0 (white) to 15.

A line is a sequence of beats, the first of which has ``s_axis_tuser`` set. It carries, in order:

* the left overlap, 4 pixels (2 beats), only when ``CONTROL.OVERLAP_LEFT`` is set,
* the stripe's own pixels, ``LINE_LENGTH`` of them (``LINE_LENGTH/2`` beats),
* the right overlap, 4 pixels (2 beats), only when ``CONTROL.OVERLAP_RIGHT`` is set.

We call the number of beats in a line, overlap included, the line's beat count. ``LINE_LENGTH`` and the two overlap
bits are sampled when a line starts (for an early line start, when the held beat starts the line) and hold for that
line. Overlap pixels take part in every window but are never
output. They let the two stripes of a split line see across the seam, so that the result at the seam equals that of
an unsplit line. Without overlap, the stripe edge behaves as a white border.

Line framing
------------

* Nothing is accepted while ``rst_pix_n`` is asserted or ``CONTROL.ENABLE`` is 0 (``s_axis_tready`` is low).
* After ``ENABLE`` is set, beats are accepted and dropped until the first beat with ``s_axis_tuser``. That beat starts
  line 0.
* Once a line has received its beat count, the block inserts two white border beats (``s_axis_tready`` low for the two
  cycles after the edge that accepted the last beat). It then waits for the next line start: a beat without
  ``s_axis_tuser`` is accepted, dropped, and sets the sticky ``STATUS.LINE_OVERRUN`` bit. Every further beat is dropped
  the same way until a beat with ``s_axis_tuser`` arrives.
* A beat with ``s_axis_tuser`` that arrives before the current line has its beat count (an early line start) is
  accepted and held. The block completes the current line with white fill beats, inserts the two border beats, and then
  starts the next line with the held beat. ``s_axis_tready`` is low for ``F + 2`` cycles after the edge that accepted
  the early beat, where ``F`` is the number of fill beats. In revision B an early line start also sets the sticky
  ``STATUS.EARLY_START`` bit, which revision A does not have. The first line start of a page, and one that follows a
  line with its full beat count, never set it.
* When software clears ``ENABLE`` in the middle of a line, that line is completed with white fill beats and the two
  border beats, and the block then stops. The next line after ``ENABLE`` is set again is line 0. The fill beats take
  the cycles from the first with ``s_axis_tready`` low. If ``ENABLE`` is set again meanwhile, the completion still
  ends first, ``s_axis_tready`` stays low for one more cycle, and the next line is line 0.

Fill beats are processed exactly like received ones, so the completed line is output at its full length. An early
beat that is held when ``ENABLE`` is cleared is dropped with the rest of that page.

``LINE_LENGTH`` and the overlap bits are meant to stay constant over a page. If they change within a page, each
earlier line in the window is read at the columns of the line being received: a column where that earlier line had no
pixel is white, and so is a right-overlap column of the current line where that earlier line had an own pixel,
because only the current line's own columns are read from SRAM.

Line numbers count from line 0 after each enable or reset. Rows above line 0 are white: the windows of lines 0 to 3
do not read SRAM rows that hold no line of this page, so the memories' power-up or earlier contents never reach the
output.

Output stream
-------------

While line ``y`` is received, line ``y-2`` is output: one output beat for each own beat of line ``y``, in order, with
``m_vid_valid`` high. Lines 0 and 1 produce no output. The last two lines of a page are output when the next two lines
are sent, which are white lines at the end of a page. Each output pixel is ``{justification[1:0], width[3:0]}``, where
the width is in sixteenths of a pixel period and the justification is 0 (centre), 1 (left edge of the pixel cell) or 2
(right edge). Code 3 is not produced.

Image and borders
-----------------

Every computation below looks at pixels of the line being output (row 2 of the window) and of the two lines above
and below it. A pixel outside the line (left of the first received column, right of the last one) is white. A pixel
of a line above line 0 is white. The window of output pixel ``(x, y-2)`` is the 5x5 block of columns ``x-2..x+2`` and
lines ``y-4..y``.

Processing
==========

All rules are given for one output pixel at column ``x`` of line ``v = y-2``, plane ``p``, and are the same for both
lanes. ``P(dx, dy)`` is the level of plane ``p`` at column ``x+dx`` of line ``v+dy``.

Threshold
---------

A pixel is ink in plane ``p`` when its level is greater than ``THRESHOLD[p]``. White (0) is never ink.

Classification
--------------

For each of the four directions, horizontal ``(1,0)``, vertical ``(0,1)``, falling diagonal ``(1,1)`` and rising
diagonal ``(1,-1)``, the run width through the centre is counted within the 5x5 window: 1 for the centre, plus 1 for
each further ink pixel in an unbroken run from the centre in either sense, at most 2 each way. It is reported as 1, 2
or 3 (three or more). The run widths are ``H``, ``V``, ``D1`` and ``D2``.

The tag of the pixel has a class and a ``crosses`` bit, decided in this order:

====== ==================================================================================================
class  condition
====== ==================================================================================================
WHITE  the centre is not ink
SOLID  all 25 pixels of the window are ink
DOT    none of the 8 neighbours is ink
LINE1  a line of width 1: see below
LINE2  a line of width 2: see below
EDGE   any other ink pixel
====== ==================================================================================================

A line is found in the first matching case: a vertical line when ``V = 3`` and ``H < 3`` (width ``H``), a horizontal
line when ``H = 3`` and ``V < 3`` (width ``V``), and a diagonal line when ``H < 3``, ``V < 3`` and exactly one of
``D1``, ``D2`` is 3 (width is the other diagonal's run). ``crosses`` is set for vertical and diagonal lines, which
cross the scan line, and is 0 for every other tag. A pixel where ``H = 3`` and ``V = 3`` is never a line, so corners
and edges of solid areas are EDGE.

Tone
----

The tone of a pixel depends on its own tag and level and on the tags of its left and right neighbours in the same
line (``TL``, ``TR``). A neighbour is a thin crossing line when its class is LINE1 or LINE2 and its ``crosses`` bit is
set. Its step is ``THICKEN_1[p]`` for LINE1 and ``THICKEN_2[p]`` for LINE2.

* SOLID: width is the trim table entry of plane ``p`` at index ``{phase, P(0,0)}``, justification centre. The phase is
  empty for 16 entries, the lane (``x`` mod 2) for 32 entries, and ``{v mod 2, x mod 2}`` for 64 entries. Revision A
  has 64 entries per plane.
* WHITE, when exactly one of the two neighbours is a thin crossing line and that line's step is not 0: width is the
  larger of ``P(0,0)`` and the step, justified toward the neighbour (left for ``TL``, right for ``TR``).
* Every other case: width is ``P(0,0)``, justification centre.

A white pixel between two thin crossing lines is not thickened, even where one of the steps is 0, so one-pixel gaps
stay open. At the ends of a line the neighbours are the border or overlap pixels, whose tags follow the same rules.

Trapping
--------

Darkness orders the planes K, C, M, Y, from the darkest. K never receives a trap. For a receiving plane ``p`` (C, M
or Y), a darker plane ``q`` and a neighbour ``n`` among the 8 neighbours of the centre (the 3x3 block of lines
``v-1..v+1``):

* ``q`` has an edge toward ``n`` when ``q`` is ink at the centre and not ink at ``n``.
* ``n`` is a source for ``p`` when ``p`` is ink at ``n`` and some darker ``q`` has an edge toward ``n``.
* Plane ``p`` traps at the centre when ``TRAP_ENABLE[p]`` is set, ``p`` is not ink at the centre, and at least one
  neighbour is a source.
* In revision B, no plane traps where the centre is a thin K-only pixel: K is ink there with the class LINE1 or LINE2,
  and C, M and Y are not ink there.
* The trap amount is the highest level of ``p`` among the sources, limited to ``TRAP_LIMIT[p]``. The limited amount
  is then halved (rounded down) when some darker plane that is ink at the centre has the class LINE1 or LINE2 there,
  whatever its ``crosses`` bit.
* Where ``p`` traps, its width becomes the larger of its tone width and the trap amount. Its justification is the
  tone's.

K and every plane that does not trap keep the tone's width and justification.

The suppression keeps colour halos off small black text. A thin K line over the ink of another plane still traps,
halved, and so does a K line three or more pixels wide. Revision A keeps, for every plane and lane, the centre's ink
and thin-line bits and a separate registered trap enable in front of each lane's trap decision, so that revision B
changes only the signal on that enable.

Pipeline
========

One beat advances the window. Every later stage advances on every cycle with a valid bit, so latency is fixed in
cycles and an input bubble reaches the output as a bubble. Each unit declares its latency in ``eeu_pkg``, and every
balancing delay is sized from those declarations, following "Parameterized Hardware Design with Latency-Abstract
Interfaces" (Section 1, output parameters).

======== ============================== ================================================================== =======
register unit                           work                                                               latency
======== ============================== ================================================================== =======
1        input (``eeu_input``)          input register, beat and line counters, line start, fill and
                                        border beats                                                       1
2        window (``eeu_window``)        5 rows x 6 columns x 4 bits per plane; rows 1 to 4 from the line
                                        buffers                                                            1
3-5      classifier (``eeu_classify``)  ink map, run widths, tag                                           3
6        tone (``eeu_tone``)            thickening and trim lookup; holds one beat                         1
7        transport                      register toward the trap unit                                      1
8-9      trap (``eeu_trap``)            3x3 comparison of the four planes, trap amount and decision        2
10       output (``eeu_output``)        ``m_vid_*``                                                        1
======== ============================== ================================================================== =======

Latency is counted from the beat that completes the last window that a pixel's output depends on. Output beat ``k``
of line ``v`` needs the tags of beat ``k+1`` (for lane 1's right neighbour), whose window is completed by input beat
``k+2`` of line ``v+2``. When that beat is sampled at the input on edge ``n``, output beat ``k`` is sampled by the
receiver on edge ``n+10``. For the line's last two beats, the completing beats are the two border beats, which follow
the last received beat on the next two edges, so the last output beat of a line is sampled 12 edges after the line's
last beat. The specification's limit is 12 cycles beyond the window.

The tone unit holds beat ``k`` until the tags of beat ``k+1`` arrive and keeps the lane-1 tag of beat ``k-1``. The 3x3
windows that the trap unit reads (window rows 1 to 3, columns 1 to 4) leave the window register with the tags' beat
and pass through a delay of ``LAT_CLASSIFY`` stages to the tone unit, then with the tone result through tone and
transport, so they reach the trap with their own beat's tags after ``LAT_CLASSIFY + LAT_TONE + LAT_TRANSPORT`` = 5
registers.

The classifier and the trap unit both compare levels with ``THRESHOLD``. A line register takes the value as the line's
first beat enters the window, after the two border beats of the line before, and each plane carries it with the trap
window to the trap unit. So the tags of one line, and every comparison made for one of its pixels, use one value, and
a write while pixels stream changes whole output lines only (timing in the interface, Field rules).

Line buffers
============

Each plane has four buffers, one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` each. A word holds 16 pixels (8 beats), so a line
of 8,192 pixels fills all 512 words. Line ``n`` is stored in buffer ``n mod 4``. While line ``y`` is received, window
row ``r`` (line ``y-r``) reads buffer ``(y-r) mod 4`` and line ``y`` overwrites buffer ``y mod 4``, which held line
``y-4``.

The overlap beats are not stored in SRAM. Each buffer has flop registers for the two left and two right overlap beats
of its line, written and read like the SRAM word positions.

Each macro has a port module in its channel with:

* a 64-bit retiming register loaded from ``A_DOUT`` on every edge, with no logic and no clock gate in between,
* a 64-bit working register that takes the word from the retiming register when the previous word is used up, and a
  byte select that gives the 8 bits of the current beat,
* tie cells for ``A_BM`` (all ones), the BIST inputs (off) and ``A_DLY`` (1, as the datasheet asks).

The two macros of a channel share one 64-bit write assembly register, into which each beat of the line being received
writes its byte. ``A_DOUT`` keeps the last word read through idle cycles and plain writes, so the macro's own output
latch serves as the prefetch buffer.

Schedule
--------

All 16 macros are read in the same cycle at the same address, and only the four macros of buffer ``y mod 4`` are
written. With ``W`` the last word of the line's own pixels and word ``w`` used by beats ``8w`` to ``8w+7``:

================================================ ================================================================
event (cycle in which the input register holds)  action
================================================ ================================================================
beat ``8w+7``, ``w < W``                         working registers take word ``w+1``; read command for word
                                                 ``w+2``, or word 0 of the next line when ``w+1 = W``
the cycle after beat ``8w+7``, ``w < W``         write command for word ``w``
first border beat                                write command for word ``W``
second border beat                               working registers take word 0 of the next line; read command
                                                 for its word 1
================================================ ================================================================

A command is presented to the macros during the stated cycle and sampled at its end. Each macro is therefore accessed
at most twice in 8 beats, never twice in one cycle, and every word is read before it is overwritten. The first word
of the next line is read while the last word of the current one is in use. That read returns line ``y``'s word 0
from buffer ``y mod 4`` only if that word was written before, which needs ``W >= 2``. Lines shorter than 34 pixels
break this, and the register accepts no length below 48.

Clocks, resets and crossings
============================

``clk_pix`` runs the whole datapath and every configuration register, the trim tables included. The ``clk_reg``
domain holds only the register port's interface flops.

A request crosses as a level through a two-flop synchroniser. Address, write data and direction are held stable by
the ``clk_reg`` side from the start of the request until its acknowledge, so the pixel side samples them only behind
the synchronised request. The acknowledge returns as a level through a two-flop synchroniser, with the read data held
in a pixel-side register that nothing clears. The ``clk_reg`` side withdraws its request level as soon as it raises
``reg_ack``, and holds ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls. It takes a new request only when the
returned acknowledge is low. Each crossing is timed by ``set_max_delay -ignore_clock_latency`` of at most 8.5 ns with
``set_false_path -hold``.

Resets
------

Each reset is asserted asynchronously and released through its own two-flop reset synchroniser. ``test_mode``
bypasses the synchronisers in scan modes.

``rst_pix_n`` alone
  clears the pipeline, the configuration (the trim tables included), ``ENABLE`` and ``STATUS``, and holds
  ``s_axis_tready`` and ``m_vid_valid`` low. It does not touch ``reg_ack`` or ``reg_rdata``. A register request that
  the pixel side has not acknowledged waits and is served after the pixel domain leaves reset. The ``clk_reg`` side
  sees the pixel domain's reset, as its reset synchroniser gives it, through a two-flop synchroniser of its own,
  clocked by ``clk_reg`` and cleared by the port's reset, so every flop of the port acts on the reset at the same
  edge. The reset is seen from the second or third rising ``clk_reg`` edge after ``rst_pix_n`` falls until the second
  or third after the pixel domain leaves reset. The port ignores a returned acknowledge while the reset is seen, so a
  request that the reset met is served again after it, even if the pixel side had already served it. An acknowledge
  that returned before the reset can still complete the request on the first two rising edges after ``rst_pix_n``
  falls. It is then not served again, and the reset clears what a write stored. A request already acknowledged is
  never served again.

``rst_reg_n`` alone
  returns the port to idle with ``reg_ack`` and ``reg_rdata`` low. Pixel traffic goes on. A request that the pixel
  side has already started completes there with the right address and data, because the request's address, data and
  direction flops have no reset and load only when a request starts. After its reset the port waits for the returned
  acknowledge to be low before it takes a new request.

Both together
  clear everything above. The memories keep their contents, which the white rows above line 0 hide.

Minimum lengths: ``rst_pix_n`` and ``rst_reg_n`` must each be asserted for at least 3 ``clk_reg`` periods (60 ns).
For ``rst_reg_n`` this covers its own synchroniser, and the pixel side's return of its acknowledge to 0 once the
request level has fallen (about 6 ``clk_pix`` periods), because the ``clk_reg`` acknowledge synchroniser restarts at
0. For ``rst_pix_n`` it is 7 ``clk_pix`` periods, and the
``clk_reg`` side sees the reset by the third rising ``clk_reg`` edge after it falls, before it ends. A request level
that an acknowledge taken on the first two edges withdraws has therefore fallen before the pixel side leaves reset.
Both clocks must run during a reset.

Test
====

There is full scan in eight chains of about equal length on ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched by
location after global placement. ``scan_en`` drives the clock gates' test enable. In ``shift`` both clocks run at
25 MHz. In ``capture`` the tester pulses one clock per pattern, never both, because the ``clk_pix`` tree is about 2 ns
later than the small ``clk_reg`` tree and a joint pulse would race across the crossings.

======== ======================= ========================================
mode     case analysis           clocks
======== ======================= ========================================
func     scan_en 0, test_mode 0  clk_pix 8.51 ns, clk_reg 20 ns, asynchronous
shift    scan_en 1, test_mode 1  both 40 ns
capture  scan_en 0, test_mode 1  both 40 ns, one pulsed per pattern
======== ======================= ========================================

The scan ports have 40% of the period as their budget in every mode, from the mean ``clk_pix`` arrival. In shift
every register takes its scan input, so paths into functional inputs between the two clocks are not timed there. In
capture the scan inputs reach no capturing register and are not timed either. A chain passes from ``clk_reg``
registers to ``clk_pix`` registers through a lockup latch, and no chain ends on a synchroniser's first stage.

Floorplan
=========

The die is a 5:3 rectangle whose core is sized at 50% utilization, counting the standard cells as placement starts
(scan flops in, before spares, tree and repair) and the macros::

   core area = (cell area + 16 x 150,102 um2) / 0.5

The macros form two columns of eight at the west and east edges, each 784.5 um wide, with their pins on one long
edge. They pair up face to face (R0 above, MX below) around a horizontal channel, and pairs meet back to back with
3 um gaps and 10 um margins. The four channels of a column share equally what the core height leaves::

   channel height = (core height - 8 x 191.34 um - 3 x 3 um) / 4

With the cell area of run r02 (651,000 um2 at placement, trim tables of 64 entries) the core is 3182 x 1901 um and
the channels are 90.4 um tall. A channel must stay at least 75 um tall to hold its two port modules and their hold
delay cells. Placement and rows keep 2.5 um from every macro edge. A macro's NWell reaches 0.225 um past its edge and
a flipped row's NWell 0.39 um below the row, and the PWell between them must be 1.8 um wide (rule NW.b1), which a
keep-out of 1 um broke at two macros (run r05). The west column holds C0 to C3 and M0 to M3 from the north, the east column Y0 to Y3 and
K0 to K3. Each plane owns the two channels of its half column, and its units sit at their mouths. The trap unit sits
at the centre, equally far from the four planes.

Pixel input and register pins are on the west edge in the mouths of the two southern west channels, pixel output on
the east edge in the mouths of the southern east channels. Clocks, resets and scan pins are on the south edge beside
the west column, where the clock root sits.

Signals use Metal1 to Metal5. The grid uses Metal5 (horizontal) and TopMetal1 (vertical), and nothing is drawn on
TopMetal2, which belongs to the chip. The TopMetal1 straps (4 um wide, 75.6 um pitch) are the block's supply pins.
A macro grid of Metal5 straps crosses the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and meets the
TopMetal1 straps. Over the logic, the Metal1 rails go straight to TopMetal1 through via stacks. We left out Metal5
straps there: Metal5 runs parallel to the rails, so joining them needs via arrays along whole rows, which wall off
Metal2 to Metal4, and without that join the grid generator leaves rails under the straps unconnected.

Clock tree
----------

``clk_pix`` enters at the southwest corner. Its trunk and split are placed by script before the tree builder runs:

* a root buffer beside the pin and repeaters (``sg13g2_buf_16``) at most 500 um apart on the line to the die centre,
* a split buffer at the centre that drives four branch buffers, one for each macro column and one for each of the
  north and south halves of the core,
* a tap for every channel and for each of eight core regions (four columns and two rows of equal sink counts), fed
  from its branch through repeaters where it lies more than 500 um away.

Before the trunk is placed, every clock gate moves to the centre of the registers that it drives, and a gate whose
registers spread over more than 200 um is cloned by halving their box until each share spans less (the line buffers'
working registers lie along 650 um of macro edge). The trunk and split nets carry a non-default rule of double width
and spacing. Each channel or core region has up to three taps side by side: one for its flops, one for its clock gates
and one for its macros. The gated branches then start early, and the macros get no separate tree of the tree builder's
own. The tree builder works below the taps and behind every clock gate, with ``sg13g2_buf_8`` for its levels and
``sg13g2_buf_4`` for its leaves, each driving at most eight sinks. Left to itself it chose ``sg13g2_buf_16``
everywhere, three of them under a trim-table gate of four flops, and the tree then took 15% of the cell area. The
gated branches still arrive later than the plain ones, so once the trees are built every tap whose sinks arrive
earlier on average than the latest tap's gets a buffer ahead of it for each 0.1 ns of the gap, in three rounds. The
arrivals for this balance are estimated with Metal5's resistance and capacitance on the clock wires, because the
default estimate made the long trunk and branch nets twice as slow as extracted (run r08). Where the tree builder
leaves more than eight loads on one buffer (it did so on the compact window clocks), the loads are split among new
buffers before the balance.

The balance estimates the clock wires with Metal5's resistance and the capacitance that the extraction of run r10
gives for long Metal5 nets (0.16 fF/um, about twice the platform's figure), because with the platform's figure the far
north channels, which have the longest branches, arrived about 0.3 ns after the core taps once extracted (run r11).
The estimate still puts some taps early and others late against the extraction, so each tap is balanced on the
estimate plus its offset from an extraction of an earlier layout (``flow/g125_clock_taps.txt``, written by
``scripts/clock_tap_offsets.sh``), to 0.05 ns below the latest tap. Balanced on the estimate alone, the skew over
every sink at the slow corner with sign-off's parasitics was 0.611 ns on the layouts of runs r14 to r18 and 0.650 ns
on run r19's first layout. With the offsets, run r19's revision A gives 0.548 ns. The B stepping changes no clock net,
so the balance that revision A signs off with also holds for revision B.

``clk_reg`` has a small local tree beside the register port. Insertion delay is held to 3.0 ns and skew to 0.6 ns at
the slow corner, counted over every ``clk_pix`` sink, macro clock pins included.

The macros need their inputs held well past the clock at the slow corner (``A_DIN`` about 1 ns, ``A_ADDR``
0.85 ns, the strobes 0.4 ns) and have setup to spare on them. Every such net therefore gets delay cells
(``sg13g2_dlygate4sd3_1``) beside its macro once the tree is built, two on ``A_ADDR`` and one on the others. Hold
repair at the slow and fast corners does the rest, with a margin of 0.15 ns at the tree stage, where the placement
estimate is still coarse, and 0.05 ns at global route.

Global route repairs slew and capacitance with a 40% margin and setup with 0.05 ns. The margin covers the slow
corner's capacitance, which sign-off scales by 1.12 over the nominal extraction, and the nets that run from one
channel of a macro column to another over the macros, which global route estimates below their extracted length.
Global route times Metal4 and Metal5 at 0.24 fF/um, the figure at which long nets extract on run r19's layouts.
With the earlier 0.16 fF/um on Metal5 and the platform's 0.166 fF/um on Metal4, the grade's first layout of run r19
kept a ``sg13g2_buf_1`` on a 990 um net (247 fF extracted) and missed setup at sign-off by 1.025 ns.

Size
====

The requirements estimate 31,000 cells, with the trim-table depth (16 to 64 entries a plane) as the parameter that
moves it most. The first synthesis (run r01) counted 22,207 cells as placement starts with 32 entries. The depth was
then set to 64, the largest accepted, which gave 25,633 cells (run r02). The planned size of the block is therefore
corrected to 26,000 cells as placement starts. With the 192 spare clusters and the placement repair the block
has 32,793 cells as placement ends, and the finished layout 40,130 (run r13), of which the clock tree, hold and
delay cells and repair buffers are 10,648. Scan flops take 73% of the cell area at placement (457,800 of 623,700 um2).

B stepping
==========

Revision B is made from revision A's routed database by metal-only changes on the spare cells, in two steps: step 1
adds the trap suppression, and step 2 adds ``STATUS.EARLY_START`` and the new ``REVISION`` code. Each step is proved
equivalent to its own RTL. Revision A's RTL, model and testbench stay as they are. Revision B's are made from a copy
of them by the patches in ``eco/`` (``b1_trap_suppress.patch`` for step 1, then ``b2_early_start.patch``), and its
bench runs every test of revision A and ``+test=revision_b``.

In terms of revision A's registers, for lane ``l`` and receiving plane ``p``, the changes are::

   suppress[l]      = centre_ink[K][l] & centre_thin[K][l] & ~centre_ink[C][l] & ~centre_ink[M][l] & ~centre_ink[Y][l]
   enable[l][p]     = trap_enable[l][p] & ~suppress[l]          (decision gate of lane l, plane p)
   early_start next = line_start_flag & ~line_full_flag
                      | early_start & ~(write_strobe & address == STATUS & wdata[1])
   STATUS bit 1     = early_start

``line_start_flag`` is the registered handshake of a beat with ``s_axis_tuser``, and ``line_full_flag`` is low for a
beat that arrived while a line was open, so the two together mark an early line start one edge after the beat.
``early_start`` is a ``clk_pix`` register cleared by ``rst_pix_n``. The ``REVISION`` code changes only which tie
cell drives each bit.

Speed grade eeu_g125
====================

A second grade runs the pixel clock at 125 MHz (8.0 ns) for a faster printer. It is a new layout on all layers of
revision B's function: the RTL with both patches of ``eco/``, the same register map, ``REVISION`` 0x0002 and the
same latency in cycles. It keeps revision A's outline (3202.56 x 1924.02 um) and every pin's name, layer, shape and
place, so that the chip places it where the 117.5 MHz grade sits. Its limits are those of revision A with these
differences:

=============================== ======================= =========================
item                            117.5 MHz grade         125 MHz grade
=============================== ======================= =========================
``clk_pix`` period              8.51 ns                 8.0 ns
longest crossing bound          8.5 ns                  8.0 ns
pixel input delay               3.4 ns                  3.4 ns
pixel output delay              4.25 ns                 4.25 ns
register port, each way         9 ns                    9 ns
scan shift and capture          40 ns                   40 ns
=============================== ======================= =========================

The pixel port budgets stay in nanoseconds, because the halftoner's output path and the wire to the video interface
do not shrink with our period. Insertion delay (3.0 ns) and skew (0.6 ns), both at the slow corner with the slow
corner's parasitics, the spare cells (about 3.5% of cell area, and no logic cell more than 150 um from a spare
cluster) and static IR drop (3%) are as for revision A.

The grade's design file is made by ``make g125-sources`` from B step 2's sources, with ``clk_pix`` at 8.0 ns, and
its configuration is ``signoff/eeu_g125.toml``. The testbench runs at every pixel period from 7.5 to 8.51 ns
(``make bench-sweep``), and it is held fixed, with the model and both patches, while the grade is closed.

Implementation of the grade
---------------------------

The grade is built by revision A's flow (``make g125-final`` into ``build/g125/flow``) with its own constraints
(``constraints/g125``) and a configuration (``flow/g125.mk``) that takes revision A's and changes only what follows.
Run g01 took the released flow as it was, to global route, to find what binds at 8.0 ns; run g02 added the clock
changes below and went to GDS; run g03 added the cloning of clock gates by halves. The grade as built now is run r19's
layout of the mended RTL, with g03's configuration and global route's capacitance above. Figures below name their run
(``runs/``).

================================ ========================================= ==============================================
item                             change from the 117.5 MHz grade           reason
================================ ========================================= ==============================================
constraints                      own set by mode: ``clk_pix`` 8.0 ns,      the grade's period; the pixel port budgets
                                 every crossing and reset bound 8.0 ns,    stay in ns (3.4 ns in, 4.25 ns out), the
                                 scan ports 3.2 ns (40%) in ``func``       register port 9 ns, scan 40 ns
outline                          given (3202.56 x 1924.02 um) instead of   drop-in: the same place in the chip; the core,
                                 derived from the cell area                macro columns, channels and pins then come
                                                                           out as revision A's, and the pins are checked
                                                                           against revision A's abstract
synthesis                        ABC targets 8.0 ns                        the grade's period
clock tap balance                on the tree stage's estimate plus each    on revision A's release layout the taps'
                                 tap's offset from extraction, to 0.05 ns  extracted means spread over 0.40 ns, since the
                                 below the latest tap                      estimate puts the core taps 0.14 ns late and
                                                                           the far northern channels up to 0.22 ns early;
                                                                           the skew target is 0.55 ns
clock gate cloning               a gate's registers are halved along the   on g02 a share of the input unit's beat
                                 longer side of their box until each       registers spread 1.1 mm in x, and a leaf
                                 share spans 200 um at most                drove one of them with a slew of 181 ps at
                                                                           the typical corner (sign-off allows 150 ps)
tree-stage repair                keeps 0.1 ns of setup in hand             a margin over the placement estimate at the
                                                                           shorter period
RTL                              none beyond revision B's patches          no path class needs a change (g01 to g03)
================================ ========================================= ==============================================

Floorplan, placement, the trunk, tree buffers, spare clusters, scan stitching, the power grid, global route and its
repair are revision A's. Revision A's layout does not change: its flow takes the same code paths as before, which
the release run checks by comparing every database with the released ones.

What binds at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The record of the 117.5 MHz grade pointed at three classes: the input unit's position register to the eight address
copies of the line-buffer controller, the SRAM read data to the retiming registers, and the trap decision, which
revision B's suppression makes deeper. Their worst setup slack at the slow corner, with the grade's functional
constraints, from ``scripts/path_classes.tcl``:

=========================== ============================= =============================
class                       g01, global-route parasitics  g03, extracted (as sign-off)
=========================== ============================= =============================
position to address copies  +0.255 ns                     +0.444 ns
SRAM read to retiming       +0.419 ns                     +0.396 ns
trap decision               +1.187 ns                     +1.101 ns
other                       +0.035 ns (pixel input)       +0.270 ns (window index)
=========================== ============================= =============================

On revision A's release layout the same report gives +0.118 ns on global-route parasitics and +0.202 ns extracted
for the position class at 8.51 ns, so global-route parasitics read every class 0.08 to 0.5 ns worse than sign-off.
No class needed a change to the RTL or to the floorplan. On g03 the worst path is the line-buffer controller's byte
index copy of channel 4 (``u_lbuf_ctrl.g_channel[4].index_copy[1]``) into the Y plane's window register
(``u_window_y.win[65]``) at +0.270 ns, so the grade's highest clock at the slow corner is 7.73 ns (129 MHz); the SRAM
read class follows at +0.396 ns (its clock to ``A_DOUT`` is the macro's own). So neither a planned clock arrival at
the macros and their retiming registers nor a new placement of the input unit and the line-buffer controller was
needed, and the trap decision, with revision B's suppression in it, keeps over 1 ns. On r19 the worst path is the
SRAM read of ``u_lbuf_c3`` into its retiming register (``u_lbuf_c3.retimed_word[63]``) at +0.364 ns, so the highest
clock at the slow corner is 7.64 ns (131 MHz).

Clock
~~~~~

The trunk, split and taps are revision A's. What changes is the target the taps are balanced to. The tree stage
estimates clock wires with Metal5's resistance and 0.16 fF/um; on revision A's release layout that estimate was
0.14 ns late for the core taps and up to 0.22 ns early for the far northern channels, so the taps, balanced on it,
arrived over 0.40 ns once extracted (2.38 to 2.79 ns). For the grade, ``scripts/clock_tap_offsets.sh`` writes each
tap's offset (extracted mean less estimated mean, slow corner, same database) from revision A's release layout into
``flow/g125_clock_taps.txt``, and the tap balance adds it to the estimate. The taps are padded up to 0.05 ns below
the latest one, which holds the latest sinks under the 3.0 ns limit.

On g02 (taps balanced this way, gates cloned as before), extracted and scaled as sign-off scales the slow corner,
the clock reached 7,364 sinks between 2.473 and 2.968 ns: 0.496 ns of skew. The tap means spanned 2.67 to 2.90 ns,
wider than the 0.12 ns expected, because the west channels' offsets grew (channel C1 from +0.11 to +0.25 ns) with
the pads that the new balance put in front of them. Sign-off then failed g02 on the clock slew at two input
registers (above), which the cloning by halves mended on g03.

On g03 the clock reaches the 7,364 sinks (the 190 spare flops and the 16 SRAM clock pins among them) between 2.361
and 2.905 ns at the slow corner: a skew of 0.544 ns against the target of 0.55 ns, and an insertion delay of 2.905
ns against the limit of 3.0 ns. At the fast corner the figures are 1.025 to 1.354 ns (0.329 ns). The tap means span
2.68 to 2.84 ns. The earliest sink is a register of the register file (``u_regs/wdata[2]``), the latest a spare flop
(``spare_123_flop``): the spare flops are clocked like the rest, and the skew covers them. The worst clock-pin slew
at the typical corner is 100 ps. The skew meets its target by 6 ps only. A trial (g04) balanced the taps on offsets
from the grade's own extraction instead of revision A's: the tap means narrowed from 0.169 to 0.145 ns, but the skew
only to 0.534 ns, and setup lost 42 ps, so it was not kept. The skew's ends lie inside taps: the earliest sink is
0.38 ns before the mean of its gated tap (``clkbuf_core_south_0_gates``, 400 sinks from 2.361 to 2.858 ns), so a
wider margin needs that branch balanced within its tap. On r19 the clock reaches the 7,478 sinks between 2.380
and 2.897 ns at the slow corner (skew 0.517 ns), and between 1.056 and 1.365 ns at the fast corner (0.309 ns).

Hold and the post-route repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired as in revision A: delay cells ahead of the macro inputs, repair with 0.15 ns of margin at the tree
stage and 0.05 ns at global route. On g03 sign-off finds hold met by +0.072 ns at the fast corner (a scan path from a
spare flop into a window register) and setup by +0.270 ns at the slow corner, in every mode, with no router or
antenna fault. A repair stage on the routed database would find nothing to repair, so the grade has none. The one
tried on revision A (runs r11 and r12) rerouted the block and left min-area and spacing faults; the held-wiring
route of the B stepping is the way to route such a change if a later layout needs one. Hold and delay cells take
67,675 um2 on g03 against revision A's 60,474 um2 (4,143 cells, ``make cell-classes``): 12% more, nearly all of it
added at the tree stage (4,138 cells there, against 3,682 on revision A). ``make hold-cells`` shares each hold or
delay cell's area among the cells at the end of its chain. On revision A's release layout (r17) and on g03:

====================================== ============== ============= ==========
sinks                                  revision A um2 grade g03 um2 difference
====================================== ============== ============= ==========
SRAM ``A_DIN``, 16 macros              30,547         34,377        +3,830
SRAM ``A_ADDR``                        4,703          4,703         0
SRAM ``A_MEN``, ``A_WEN``, ``A_REN``   817            817           0
line-buffer registers                  13,028         15,099        +2,071
plane registers and logic              4,202          6,028         +1,826
window registers                       3,522          3,369         -153
other registers and logic              3,655          3,282         -373
total                                  60,474         67,675        +7,201
====================================== ============== ============= ==========

Each family's sum is rounded to 1 um2, and "other" is the total less the rows above it. So half of the increase
delays the SRAMs' write data, and the rest the line buffers' and planes' own registers; the SRAM address and control
pins take the same delay cells on both layouts.

The same target then times each SRAM's ``A_DIN`` pins at the fast corner, where hold binds, with the flow's
extraction scaled as sign-off scales it. Over the 1,024 pins, the SRAM clock arrives 0.136 ns after the clock of the
registers that launch the write data on revision A (mean of the macros), and 0.154 ns after it on g03: 18 ps more.
The mean hold slack at those pins is +0.255 ns on revision A and +0.330 ns on g03, and the data delay from the
launching clock pin 0.765 and 0.857 ns. So the grade's extra delay cells at the SRAMs buy 75 ps more hold margin
than revision A has, not a larger need; the least mean slack of a macro is +0.152 ns on A and +0.142 ns on g03.
Where the extra margin comes from was not traced (one candidate: the tree stage's hold repair times the estimated
clock, on which the grade's taps are balanced with their offsets), and the cells were not recovered. On r19, where
revision A's taps are balanced the same way, hold and delay cells take 70,990 um2 on the grade and 66,108 um2 on
revision A (``make cell-classes``), and sign-off finds hold met by +0.040 ns on the grade and +0.063 ns on revision
A at the fast corner, on scan paths from ``scan_in`` into window registers.
