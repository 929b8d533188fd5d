=============
Design review
=============

The plan was reviewed before design work against the requirements alone. Each fault below was shown with a concrete
failing case, and the plan was fixed before the RTL was written. A
second reading of the plan against the requirements added cases 13 to 15. The last column names the testbench run,
assertion or layout run that covers each fix; runs are named as in the testbench (``+test=NAME``).

===  ==================================================  ========  ==================================================  ============================================
#    failing case                                        severity  fix                                                 covered by
===  ==================================================  ========  ==================================================  ============================================
1    The trap windows were delayed one stage more than   serious   The window delay is sized from the declared         ``features`` (edges at every column phase
     the tags, so a cyan/black edge at column 100 was              latencies (classifier, tone, transport: 5           against the model); RTL assertions that the
     trapped at column 102.                                        registers).                                         delayed and tag valid bits agree
2    The output register had no latency in the table,    moderate  The second transport register was dropped: 10       latency assertion in every run (10 edges,
     so pin to pin there were 11 registers and the last            registers pin to pin, 2 cycles of reserve for the   last beat of a line 12 edges after the last
     pixels of a line took 12 cycles beyond that.                  border beats.                                       input)
3    With a 16-pixel line, word 0 of a line is needed    moderate  Line length is even, 48 to 8,192 pixels; the        ``framing`` and ``random`` (48 and 50
     by the next line before it has been written.                  register keeps its value on a shorter, longer or    pixels), ``registers`` (writes of 46, 8194,
                                                                   odd write.                                          odd values)
4    A white pixel beside a two-pixel line on an even    moderate  The tone unit holds one beat and reads both         ``features`` (1- and 2-pixel lines from even
     column needs the tag of the next beat, so such                neighbours' tags; latency counts from the last      and odd columns, four directions)
     lines were thickened on one side only.                        window needed.
5    A pixel reset in mid-line cleared line length and   serious   ``ENABLE`` is cleared by the pixel reset and gates  ``resets`` (pixel reset mid-line, then
     trim tables, yet the block took the rest of the               the input; beats are dropped until the first line   reprogramming, enable and a new page)
     line at once.                                                 start.
6    After reset, rows 1 to 4 of the first lines came    serious   Rows above line 0 are white; lines 0 and 1 give no  four-state check over SRAM holding X; gate
     from SRAM words never written.                                output.                                             simulation from random starts (with sign-
                                                                                                                       off)
7    A port reset during a write that the pixel side     serious   Request flops without reset that load only at       ``reset_sweep`` (each reset at minimum
     had begun changed its address and data; a pixel               request start; acknowledges ignored while the       length in every cycle of a read and a write,
     reset left an acknowledge in the ``clk_reg``                  synchronised pixel reset is seen; the port waits    alone and together)
     synchroniser.                                                 for the returned acknowledge to fall.
8    In capture, one tester edge on both clocks let      moderate  One clock is pulsed per capture; the plan and the   scan simulation with one clock per capture
     ``clk_reg`` data race the later ``clk_pix`` edge              test notes say so.                                  (with the scan chains)
     across the crossings.
9    The insertion budget was counted to the macro       serious   No clock gate before the retiming register, no      own insertion and skew script at the slow
     clock pin, while the capture flops sat behind a               intended ``A_CLK`` offset, repeated trunk and two-  corner, on the tree and the final layout
     gate 0.8 ns later; the centre drove twelve                    level split, skew over every sink.                  (with the clock tree)
     branches.
10   ``A_DIN`` hold at the slow corner exceeds a flop's  moderate  A delay cell budgeted on each macro input net;      sign-off hold in every mode at the slow and
     clock-to-output by up to 0.44 ns on about 600                 hold is repaired at both corners.                   fast corners (with routing)
     nets.
11   Spare clusters on a 150 um square grid leave a      moderate  A staggered grid, rows 106 um apart and clusters    own spare-distance script (with the spare
     cell 159 um from the nearest one.                             212 um apart; worst distance 106 um.                cells)
12   The die was sized from more cell area than the      moderate  10 um margins, 3 um gaps; cell count and channel    first synthesis record (r01); the floorplan
     plan's breakdown gives, so channels were over-                fill checked at the first synthesis.                check in CI
     full.
13   Split at column 8,192 with solid black over the     serious   Each stripe may carry 4 overlap pixels beyond the   ``seam`` (two stripes with overlap against
     seam, each stripe sees white beyond its edge, so              seam (``CONTROL.OVERLAP_LEFT`` and                  the model of the unsplit line)
     the four seam pixels lose toner trim and a 4-pixel            ``OVERLAP_RIGHT``), used in windows and never
     line on the seam is thickened as two 2-pixel                  output; the overlap beats are held in flops, since
     lines.                                                        full stripes fill all SRAM words.
14   A pixel reset just before the ``clk_reg`` edge      serious   ``reg_ack`` and ``reg_rdata`` are reset by          ``resets`` (served read, then a pixel reset
     that samples an acknowledged read cleared                     ``rst_reg_n`` only; the request level is withdrawn  1.5 ns before the next ``clk_reg`` edge) and
     ``reg_ack`` and some data bits apart, and a write             when ``reg_ack`` rises, so an acknowledged request  ``reset_sweep``
     acknowledged before the reset ran again after it.             is never served again.
15   The B-stepping trap suppression needs a control     moderate  Revision A keeps a separate registered enable for   ``check-trap-enables`` on the synthesized
     point per lane, but one per-plane enable fed both             every receiving plane and lane, kept from merging,  netlist
     lanes' decisions.                                             each feeding only its lane's decision through one
                                                                   gate.
===  ==================================================  ========  ==================================================  ============================================

Review of the speed-grade plan
==============================

The plan for the 125 MHz grade ``eeu_g125`` (revision B's function at an 8.0 ns pixel clock, in revision A's outline
and pins) was reviewed against the requirements and the released records, looking for failures against the budgets
and limits. The plan was fixed for each case before the bench was held fixed for the grade.

===  ==================================================  ========  ==================================================  ============================================
#    failing case                                        severity  fix                                                 covered by
===  ==================================================  ========  ==================================================  ============================================
16   At 8.0 ns the testbench's ``clk_pix`` rises at      serious   ``clk_reg`` drifts against ``clk_pix`` in the       ``make bench-sweep`` (every run of A's and
     4 + 8n ns and ``clk_reg`` falls at 13.7 + 20k ns,             bench as it may in the chip, and every wait for a   both B steps' benches at 8.51, 8.25, 8.0,
     so the wait for a clock phase never ends and the              clock phase ends within a bounded number of         7.75 and 7.5 ns); the grade's function run
     framing, reset and early-start tests stop at the              cycles or fails.
     watchdog.
17   Pixel port budgets scaled to 3.2 and 4.0 ns with    serious   The grade keeps 3.4 ns at the pixel input and       the grade's limits; sign-off port timing
     the period would take time that the halftoner's               4.25 ns at the pixel output.                        (with the grade's layout)
     output path and the wire across the die do not
     give back.
18   The own clock check read the flow's nominal         serious   Insertion delay and skew are measured with the      ``check-clock-tree`` at the slow and fast
     extraction, while sign-off extracts the slow corner           parasitics as sign-off has them at each corner. A   corners, on A's and B's final layouts
     with 12% more capacitance, so a skew 0.018 ns under           released figure over a limit is listed as a miss
     the cap could be over it.                                     of the released layout, which does not change.
19   Four sign-off runs side by side with IHP's extra    serious   At most three sign-off runs at once.                memory samples of the release run
     DRC rules would need about 52 GB of the 47 GB.
20   Mutants are caught 27 of 30 against a bar of 26,    serious   The survivors get better tests, or an argument      mutant runs of A, both B steps and the grade,
     and the survivors change from run to run, so two              that they are equivalent, before the bench is       each made twice
     more undecided proofs would block a release.                  held fixed.
===  ==================================================  ========  ==================================================  ============================================

Two smaller faults were fixed as well. The release comparison held the raw SHA-1 of the global-route database,
which changed between two builds of the same layout, so it now compares what fixes each stage's layout. A draft of
the grade's plan gave the spare rule backwards; the plan now states it as the requirements do: no logic cell is more
than 150 um from a spare cluster.
