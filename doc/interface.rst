=========
Interface
=========

The block has a pixel input, a pixel output, a register port, and scan. All pixel-side ports are synchronous to
``clk_pix`` and the register port to ``clk_reg``. The two clocks are asynchronous.

Ports
=====

=================== ====== ===== ======== ==========================================================================
port                dir    width clock    function
=================== ====== ===== ======== ==========================================================================
clk_pix             in     1              pixel clock, 117.5 MHz
clk_reg             in     1              register clock, 50 MHz
rst_pix_n           in     1     async    pixel domain reset, active low
rst_reg_n           in     1     async    register port reset, active low
s_axis_tdata        in     32    clk_pix  lane ``l``, plane ``p`` at bits ``[16*l + 4*p +: 4]``
s_axis_tuser        in     1     clk_pix  first beat of a line
s_axis_tvalid       in     1     clk_pix  beat valid
s_axis_tready       out    1     clk_pix  beat accepted on an edge where tvalid and tready are high
m_vid_valid         out    1     clk_pix  one output beat
m_vid_data          out    48    clk_pix  lane ``l``, plane ``p`` at ``[24*l + 6*p +: 6]`` as ``{justification, width}``
reg_req             in     1     clk_reg  request, held until ``reg_ack`` is seen
reg_we              in     1     clk_reg  1 for a write
reg_addr            in     10    clk_reg  word address
reg_wdata           in     16    clk_reg  write data
reg_ack             out    1     clk_reg  acknowledge
reg_rdata           out    16    clk_reg  read data, valid while ``reg_ack`` is high after a read
scan_en             in     1              scan shift enable
test_mode           in     1              scan test mode, bypasses the reset synchronisers
scan_in             in     8              scan chain inputs
scan_out            out    8              scan chain outputs
=================== ====== ===== ======== ==========================================================================

The AXI4-Stream input has no TLAST and no TKEEP; TUSER on the first beat frames the line. Only the input has flow
control. The output has no ready and must be taken on every cycle that ``m_vid_valid`` is high.

Pixel input
-----------

``s_axis_tready`` is low only while ``rst_pix_n`` is asserted or being released, while ``CONTROL.ENABLE`` is 0, for
the two border cycles after the edge that accepted a line's last beat, and while a line is being completed after an
early line start or a cleared ``ENABLE``, and one cycle after a completion that a cleared ``ENABLE`` started. When
it is high, every beat offered is accepted; beats outside a line are
accepted and dropped. Line framing is described in the plan (Pixel stream).

Pixel output
------------

Each output beat carries output pixels ``2k`` and ``2k+1`` of the output line, for all four planes. ``m_vid_data`` is 0
in every cycle in which ``m_vid_valid`` is low. A line's beats
come in order but not necessarily on adjacent cycles: a cycle without an input beat gives a cycle without an output
beat ten cycles later.

Register port
=============

The port uses a four-phase handshake:

#. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They stay stable until
   ``reg_ack`` is high.
#. The block performs the access in the pixel domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid for as
   long as ``reg_ack`` is high.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack`` on the first rising ``clk_reg`` edge at which ``reg_req`` is low. The master may
   start the next request once it sees ``reg_ack`` low.

An access takes about 3 ``clk_reg`` and 3 ``clk_pix`` cycles each way. ``reg_rdata`` is 0 while ``reg_ack`` is low.
No access is acknowledged while ``rst_reg_n`` is asserted, nor while ``rst_pix_n`` is asserted except on the first two
rising ``clk_reg`` edges after it falls, nor in the first two ``clk_reg`` cycles after either ends. The plan (Resets)
gives the outcome of a request that meets a reset. After ``rst_reg_n`` ends, the port samples
``reg_req`` from the third rising ``clk_reg`` edge on.

Registers
=========

Addresses are word addresses. Unlisted addresses read 0 and ignore writes, and are acknowledged like the others. Bits
not listed read 0 and ignore writes. Every register is cleared to its reset value by ``rst_pix_n``, and none is
touched by ``rst_reg_n``.

======= ============= ====== ======= =========================================================================
address name          access reset   fields
======= ============= ====== ======= =========================================================================
0x000   CONTROL       RW     0x0000  [0] ENABLE, [1] OVERLAP_LEFT, [2] OVERLAP_RIGHT
0x001   STATUS        RW1C   0x0000  [0] LINE_OVERRUN, [1] EARLY_START (revision B; reads 0 in revision A), both sticky
0x002   REVISION      RO     tied    stepping code from tie cells: 0x0001 in revision A, 0x0002 in revision B
0x003   LINE_LENGTH   RW     0x2000  [13:0] pixels per line, even, 48 to 8192
0x004   THRESHOLD     RW     0x0000  [4p+3:4p] ink threshold of plane p
0x005   THICKEN_1     RW     0x0000  [4p+3:4p] thickening step beside a one-pixel line, in sixteenths
0x006   THICKEN_2     RW     0x0000  [4p+3:4p] thickening step beside a two-pixel line, in sixteenths
0x007   TRAP_ENABLE   RW     0x0000  [0] C, [1] M, [2] Y
0x008   TRAP_LIMIT    RW     0x0000  [3:0] C, [7:4] M, [11:8] Y, largest trap amount
0x100+  TRIM          RW     0x0000  address ``0x100 + 64*p + i``: [3:0] entry ``i`` of plane ``p``'s table
======= ============= ====== ======= =========================================================================

The trim table has 64 entries a plane in revision A, so every index of 0 to 63 is an entry. Entry ``{v mod 2, x mod 2,
level}`` serves output line ``v``, column ``x`` and that level.

Field rules
-----------

* ``LINE_LENGTH`` keeps its value when a write gives an odd number or one outside 48 to 8192. It is read back as
  stored. A new value takes effect at the next line start.
* ``CONTROL.OVERLAP_LEFT`` and ``OVERLAP_RIGHT`` take effect at the next line start. ``ENABLE`` takes effect at once:
  clearing it completes the current line and stops, setting it starts a new page at line 0, and writing 1 while it
  is 1 leaves the page running.
* ``STATUS.LINE_OVERRUN`` is set by a dropped beat between the end of a line and the next line start (beats
  dropped before line 0 do not set it), and ``STATUS.EARLY_START`` by a beat that starts a
  line early (see the plan, Line framing). A bit is set on the ``clk_pix`` edge after the edge that accepted its beat.
  Writing 1 to a bit clears it, and writing 0 leaves it. When a set and a clearing write of one bit fall in the same
  cycle, the bit stays set.
* ``THRESHOLD`` is sampled once for each line, on the ``clk_pix`` edge after the one that loads the line's first beat
  into the input register (the edge that accepts it or, for an early line start, the one at which the held beat
  starts the line). Every pixel of the output line sent while that line is received (line ``y-2`` for line ``y``) is
  computed with that value, so a write acknowledged before a line's first beat is accepted reaches that output line
  and every later one.
* ``THICKEN_1``, ``THICKEN_2``, ``TRAP_ENABLE``, ``TRAP_LIMIT`` and the trim tables act on the next cycle. Each is
  read in one pipeline stage, so every pixel is computed with either the old or the new value, and pixels already in
  the pipeline may take either. Software changes them while ``ENABLE`` is 0 or between pages. Reads are free at any
  time.

Requests that meet
------------------

================================================= ======================================================================
case                                              outcome
================================================= ======================================================================
register write and pixel traffic on one register  the write wins for the configuration; for STATUS a hardware set wins
                                                  over a clearing write in the same cycle
write to LINE_LENGTH or OVERLAP during a line     the running line keeps the values sampled at its start
read of STATUS while one of its bits is set       either the old or the new value; a set bit stays set until cleared
request while ``rst_pix_n`` is asserted           waits; served after the pixel domain leaves reset
``rst_pix_n`` during a request not acknowledged   served after the pixel domain leaves reset, even if it was served
                                                  before the reset, and acknowledged once; an acknowledge that
                                                  returned before the reset completes the request instead on one of
                                                  the first two rising ``clk_reg`` edges after ``rst_pix_n`` falls,
                                                  and it is not served again
``rst_pix_n`` after ``reg_ack`` rose              ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls; the
                                                  request is not served again
``rst_reg_n`` during a request                    port returns to idle; the pixel side completes the request if it had
                                                  already taken it, and otherwise never sees it
================================================= ======================================================================

Revisions
=========

Two steppings ship. Revision B is a metal-only change of revision A, and at the ports and registers it differs in
two points:

* ``REVISION`` reads 0x0002.
* ``STATUS.EARLY_START`` exists. In revision A, bit 1 of ``STATUS`` reads 0 and ignores writes, and an early line
  start is not flagged.

Revision B also traps nothing into a thin K-only line (see the plan, Trapping). Everything else, latency included, is
the same in both, so software tells them apart by ``REVISION`` alone.
