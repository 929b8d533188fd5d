=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the
plan. Each fault below was shown with a concrete failing case, and the plan was fixed before the RTL was written. A
second reading of the plan against the requirements added cases 13 to 15. The last column names the testbench run,
assertion or layout run that covers each fix; runs are named as in the testbench (``+test=NAME``).

===  ==========================================================  ========  ==========================================================  ==========================================
#    failing case                                                severity  fix                                                         covered by
===  ==========================================================  ========  ==========================================================  ==========================================
1    The trap windows were delayed one stage more than the       serious   The window delay is sized from the declared latencies       ``directed`` (edges at every column phase
     tags, so a cyan/black edge at column 100 was trapped at               (classifier, tone, transport: 5 registers).                 against the model); RTL assertions that
     column 102.                                                                                                                       the delayed and tag valid bits agree
2    The output register had no latency in the table, so pin to  moderate  The second transport register was dropped: 10 registers    latency assertion in every run; last beat
     pin there were 11 registers and the last pixels of a line             pin to pin, 2 cycles of reserve for the border beats.       of a line 12 edges after the last input
     took 12 cycles beyond that.
3    With a 16-pixel line, word 0 of a line is needed by the     moderate  Line length is even, 48 to 8,192 pixels; the register       ``lengths`` (48 and 50 pixels),
     next line before it has been written.                                 keeps its value on a shorter, longer or odd write.          ``registers`` (writes of 46, 8194, odd)
4    A white pixel beside a two-pixel line on an even column     moderate  The tone unit holds one beat and reads both neighbours'     ``directed`` (1- and 2-pixel lines from
     needs the tag of the next beat, so such lines were                    tags; latency counts from the last window needed.           even and odd columns, four directions)
     thickened on one side only.
5    A pixel reset in mid-line cleared line length and trim      serious   ``ENABLE`` is cleared by the pixel reset and gates the      ``resets`` (pixel reset mid-line, then
     tables, yet the block took the rest of the line at once.              input; beats are dropped until the first line start.        reprogramming, enable, new page)
6    After reset, rows 1 to 4 of the first lines came from SRAM  serious   Rows above line 0 are white; lines 0 and 1 give no          every run from a random SRAM start in
     words never written.                                                  output.                                                     gate simulation; four-state simulation
7    A port reset during a write that the pixel side had begun   serious   Request flops without reset that load only at request       ``reset_sweep`` (each reset at minimum
     changed its address and data; a pixel reset left an                  start; acknowledges gated by the synchronised pixel         length in every cycle of a read and a
     acknowledge in the ``clk_reg`` synchroniser.                          reset; the port waits for the returned acknowledge to       write, alone and together)
                                                                           fall.
8    In capture, one tester edge on both clocks let ``clk_reg``  moderate  One clock is pulsed per capture; the plan and the test      scan simulation with one clock per
     data race the later ``clk_pix`` edge across the                       notes say so.                                               capture (with the scan chains)
     crossings.
9    The insertion budget was counted to the macro clock pin,    serious   No clock gate before the retiming register, no intended     own insertion and skew script at the
     while the capture flops sat behind a gate 0.8 ns later;               ``A_CLK`` offset, repeated trunk and two-level split,       slow corner, on the tree and the final
     the centre drove twelve branches.                                     skew over every sink.                                       layout (with the clock tree)
10   ``A_DIN`` hold at the slow corner exceeds a flop's          moderate  A delay cell budgeted on each macro input net; hold is      sign-off hold in every mode at the slow
     clock-to-output by up to 0.44 ns on about 600 nets.                   repaired at both corners.                                   and fast corners (with routing)
11   Spare clusters on a 150 um square grid leave a cell 159 um  moderate  A staggered grid, rows 106 um apart and clusters 212 um    own spare-distance script (with the spare
     from the nearest one.                                                 apart; worst distance 106 um.                               cells)
12   The die was sized from more cell area than the plan's       moderate  10 um margins, 3 um gaps; cell count and channel fill       first synthesis record in runs/; the
     breakdown gives, so channels were over-full.                          checked at the first synthesis.                             floorplan check in CI
13   Split at column 8,192, solid black over the seam: each      serious   Each stripe may carry 4 overlap pixels beyond the seam      ``seam`` (unsplit model against two
     stripe sees white beyond its edge, so the four seam                   (``CONTROL.OVERLAP_LEFT``/``RIGHT``), used in windows and   stripes with overlap)
     pixels lose toner trim and a 4-pixel line on the seam is              never output; the overlap beats of each buffer are held
     thickened as two 2-pixel lines.                                       in flops, since full stripes fill all SRAM words.
14   A pixel reset just before the ``clk_reg`` edge that         serious   ``reg_ack`` and ``reg_rdata`` are reset by ``rst_reg_n``    ``ack_hold`` and ``reset_sweep``
     samples an acknowledged read cleared ``reg_ack`` and                  only; the request level is withdrawn when ``reg_ack``
     some data bits apart, and a write acknowledged before                 rises, so an acknowledged request is never served again;
     the reset ran again after it.                                         a returned acknowledge is ignored while the synchronised
                                                                           pixel reset is seen.
15   The B-stepping trap suppression needs a control point per   moderate  Revision A keeps a separate registered enable for every     netlist check of the enables' fan-out on
     lane, but one per-plane enable fed both lanes' decisions.             receiving plane and lane, kept from merging, each feeding   the first synthesized netlist (runs/)
                                                                           only its lane's decision.
===  ==========================================================  ========  ==========================================================  ==========================================
