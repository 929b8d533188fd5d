// Top level of the edge enhancement and trapping unit.
module eeu
  import eeu_pkg::*;
(
  input  logic                     clk_pix,
  input  logic                     clk_reg,
  input  logic                     rst_pix_n,
  input  logic                     rst_reg_n,

  // Pixel input
  input  logic [BEAT_BITS-1:0]     s_axis_tdata,
  input  logic                     s_axis_tuser,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  // Pixel output
  output logic                     m_vid_valid,
  output logic [OUT_BITS-1:0]      m_vid_data,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,       // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  assign scan_out = '0;

  // RESETS
  logic pix_rst_n;
  logic reg_rst_n;
  logic pixel_ready;

  eeu_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  eeu_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The register clock side sees the pixel domain's reset as a level synchronised to clk_reg on assertion as
  // well as on release, so that every flop of its port acts on the same edge.
  eeu_sync #(
    .WIDTH (1)
  ) u_pixel_ready (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .data_in  (pix_rst_n),
    .data_out (pixel_ready)
  );

  // REGISTERS
  logic                                              request;
  logic                                              request_we;
  logic [REG_ADDR_BITS-1:0]                          request_address;
  logic [REG_DATA_BITS-1:0]                          request_wdata;
  logic                                              acknowledge;
  logic [REG_DATA_BITS-1:0]                          read_data;
  logic                                              overrun_set;
  logic                                              line_start_flag;
  logic                                              line_full_flag;
  logic                                              enable;
  logic                                              enable_next;
  logic                                              overlap_left;
  logic                                              overlap_right;
  logic [BEAT_INDEX_BITS-1:0]                        line_beats;
  logic [PLANES-1:0][PIXEL_BITS-1:0]                 threshold;
  logic [PLANES-1:0][PIXEL_BITS-1:0]                 thicken_1;
  logic [PLANES-1:0][PIXEL_BITS-1:0]                 thicken_2;
  logic [LANES-1:0][TRAP_PLANES-1:0]                 trap_enable;
  logic [TRAP_PLANES-1:0][PIXEL_BITS-1:0]            trap_limit;
  logic [PLANES-1:0][TRIM_DEPTH-1:0][PIXEL_BITS-1:0] trim;

  eeu_reg_port u_reg_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .test_enable     (scan_en),
    .pixel_ready     (pixel_ready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_we      (request_we),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  eeu_regs u_regs (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .test_enable     (scan_en),
    .request         (request),
    .request_we      (request_we),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .overrun_set     (overrun_set),
    .line_start_flag (line_start_flag),
    .line_full_flag  (line_full_flag),
    .enable          (enable),
    .enable_next     (enable_next),
    .overlap_left    (overlap_left),
    .overlap_right   (overlap_right),
    .line_beats      (line_beats),
    .threshold       (threshold),
    .thicken_1       (thicken_1),
    .thicken_2       (thicken_2),
    .trap_enable     (trap_enable),
    .trap_limit      (trap_limit),
    .trim            (trim)
  );

  // INPUT
  logic [2:0]                         load_own;             // by port case
  logic                               load_border_first;
  logic                               load_border_second;
  logic [2:0][WORD_INDEX_BITS-1:0]    load_index;
  logic [2:0][1:0]                    load_buffer;
  logic [SRAM_ADDR_BITS-1:0]          line_last_word;
  logic                               beat_valid;
  logic [BEAT_BITS-1:0]               beat_data;
  logic                               beat_output;
  logic                               beat_odd_line;
  logic [1:0]                         beat_buffer;
  logic [ROWS_ABOVE:1]                row_sram;
  logic [ROWS_ABOVE:1]                row_overlap;
  logic [ROWS_ABOVE:1][SLOT_BITS-1:0] row_slot;
  logic                               overlap_write;
  logic [SLOT_BITS-1:0]               overlap_slot;
  logic                               row_shift;

  eeu_input u_input (
    .clk                (clk_pix),
    .rst_n              (pix_rst_n),
    .test_enable        (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .enable             (enable),
    .enable_next        (enable_next),
    .overlap_left       (overlap_left),
    .overlap_right      (overlap_right),
    .line_beats         (line_beats),
    .load_own           (load_own),
    .load_border_first  (load_border_first),
    .load_border_second (load_border_second),
    .load_index         (load_index),
    .load_buffer        (load_buffer),
    .line_last_word     (line_last_word),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_output        (beat_output),
    .beat_odd_line      (beat_odd_line),
    .beat_buffer        (beat_buffer),
    .row_sram           (row_sram),
    .row_overlap        (row_overlap),
    .row_slot           (row_slot),
    .overlap_write      (overlap_write),
    .overlap_slot       (overlap_slot),
    .row_shift          (row_shift),
    .overrun_set        (overrun_set),
    .line_start_flag    (line_start_flag),
    .line_full_flag     (line_full_flag)
  );

  // Byte of each plane, lane 1 in the upper half
  logic [PLANES-1:0][BYTE_BITS-1:0] beat_byte;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      beat_byte[plane] = {beat_data[PLANES*PIXEL_BITS+plane*PIXEL_BITS+:PIXEL_BITS],
                          beat_data[plane*PIXEL_BITS+:PIXEL_BITS]};
    end
  end

  // LINE BUFFER CONTROL
  logic [CHANNELS-1:0][SRAM_ADDR_BITS-1:0]      sram_address;
  logic [CHANNELS-1:0]                          sram_read;
  logic [CHANNELS-1:0][BUFFERS_PER_CHANNEL-1:0] sram_write;
  logic [CHANNELS-1:0]                          word_load;
  logic [CHANNELS-1:0][BYTE_INDEX_BITS-1:0]     byte_index;
  logic [CHANNELS-1:0]                          assemble;

  eeu_lbuf_ctrl u_lbuf_ctrl (
    .clk                (clk_pix),
    .rst_n              (pix_rst_n),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tuser       (s_axis_tuser),
    .load_own           (load_own),
    .load_border_first  (load_border_first),
    .load_border_second (load_border_second),
    .load_index         (load_index),
    .load_buffer        (load_buffer),
    .line_last_word     (line_last_word),
    .sram_address       (sram_address),
    .sram_read          (sram_read),
    .sram_write         (sram_write),
    .word_load          (word_load),
    .byte_index         (byte_index),
    .assemble           (assemble)
  );

  // WRITE ASSEMBLY, ONE PER CHANNEL
  logic [CHANNELS-1:0][SRAM_BITS-1:0] write_data;

  eeu_write_assembly u_wbuf_c01 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[0]),
    .byte_index  (byte_index[0]),
    .beat_byte   (beat_byte[0]),
    .write_data  (write_data[0])
  );

  eeu_write_assembly u_wbuf_c23 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[1]),
    .byte_index  (byte_index[1]),
    .beat_byte   (beat_byte[0]),
    .write_data  (write_data[1])
  );

  eeu_write_assembly u_wbuf_m01 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[2]),
    .byte_index  (byte_index[2]),
    .beat_byte   (beat_byte[1]),
    .write_data  (write_data[2])
  );

  eeu_write_assembly u_wbuf_m23 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[3]),
    .byte_index  (byte_index[3]),
    .beat_byte   (beat_byte[1]),
    .write_data  (write_data[3])
  );

  eeu_write_assembly u_wbuf_y01 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[4]),
    .byte_index  (byte_index[4]),
    .beat_byte   (beat_byte[2]),
    .write_data  (write_data[4])
  );

  eeu_write_assembly u_wbuf_y23 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[5]),
    .byte_index  (byte_index[5]),
    .beat_byte   (beat_byte[2]),
    .write_data  (write_data[5])
  );

  eeu_write_assembly u_wbuf_k01 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[6]),
    .byte_index  (byte_index[6]),
    .beat_byte   (beat_byte[3]),
    .write_data  (write_data[6])
  );

  eeu_write_assembly u_wbuf_k23 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .assemble    (assemble[7]),
    .byte_index  (byte_index[7]),
    .beat_byte   (beat_byte[3]),
    .write_data  (write_data[7])
  );

  // LINE BUFFER PORTS
  logic [PLANES-1:0][BUFFERS-1:0][BYTE_BITS-1:0] buffer_byte;

  eeu_lbuf_port u_lbuf_c0 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[0]),
    .read        (sram_read[0]),
    .write       (sram_write[0][0]),
    .write_data  (write_data[0]),
    .word_load   (word_load[0]),
    .byte_index  (byte_index[0]),
    .read_byte   (buffer_byte[0][0])
  );

  eeu_lbuf_port u_lbuf_c1 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[0]),
    .read        (sram_read[0]),
    .write       (sram_write[0][1]),
    .write_data  (write_data[0]),
    .word_load   (word_load[0]),
    .byte_index  (byte_index[0]),
    .read_byte   (buffer_byte[0][1])
  );

  eeu_lbuf_port u_lbuf_c2 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[1]),
    .read        (sram_read[1]),
    .write       (sram_write[1][0]),
    .write_data  (write_data[1]),
    .word_load   (word_load[1]),
    .byte_index  (byte_index[1]),
    .read_byte   (buffer_byte[0][2])
  );

  eeu_lbuf_port u_lbuf_c3 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[1]),
    .read        (sram_read[1]),
    .write       (sram_write[1][1]),
    .write_data  (write_data[1]),
    .word_load   (word_load[1]),
    .byte_index  (byte_index[1]),
    .read_byte   (buffer_byte[0][3])
  );

  eeu_lbuf_port u_lbuf_m0 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[2]),
    .read        (sram_read[2]),
    .write       (sram_write[2][0]),
    .write_data  (write_data[2]),
    .word_load   (word_load[2]),
    .byte_index  (byte_index[2]),
    .read_byte   (buffer_byte[1][0])
  );

  eeu_lbuf_port u_lbuf_m1 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[2]),
    .read        (sram_read[2]),
    .write       (sram_write[2][1]),
    .write_data  (write_data[2]),
    .word_load   (word_load[2]),
    .byte_index  (byte_index[2]),
    .read_byte   (buffer_byte[1][1])
  );

  eeu_lbuf_port u_lbuf_m2 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[3]),
    .read        (sram_read[3]),
    .write       (sram_write[3][0]),
    .write_data  (write_data[3]),
    .word_load   (word_load[3]),
    .byte_index  (byte_index[3]),
    .read_byte   (buffer_byte[1][2])
  );

  eeu_lbuf_port u_lbuf_m3 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[3]),
    .read        (sram_read[3]),
    .write       (sram_write[3][1]),
    .write_data  (write_data[3]),
    .word_load   (word_load[3]),
    .byte_index  (byte_index[3]),
    .read_byte   (buffer_byte[1][3])
  );

  eeu_lbuf_port u_lbuf_y0 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[4]),
    .read        (sram_read[4]),
    .write       (sram_write[4][0]),
    .write_data  (write_data[4]),
    .word_load   (word_load[4]),
    .byte_index  (byte_index[4]),
    .read_byte   (buffer_byte[2][0])
  );

  eeu_lbuf_port u_lbuf_y1 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[4]),
    .read        (sram_read[4]),
    .write       (sram_write[4][1]),
    .write_data  (write_data[4]),
    .word_load   (word_load[4]),
    .byte_index  (byte_index[4]),
    .read_byte   (buffer_byte[2][1])
  );

  eeu_lbuf_port u_lbuf_y2 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[5]),
    .read        (sram_read[5]),
    .write       (sram_write[5][0]),
    .write_data  (write_data[5]),
    .word_load   (word_load[5]),
    .byte_index  (byte_index[5]),
    .read_byte   (buffer_byte[2][2])
  );

  eeu_lbuf_port u_lbuf_y3 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[5]),
    .read        (sram_read[5]),
    .write       (sram_write[5][1]),
    .write_data  (write_data[5]),
    .word_load   (word_load[5]),
    .byte_index  (byte_index[5]),
    .read_byte   (buffer_byte[2][3])
  );

  eeu_lbuf_port u_lbuf_k0 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[6]),
    .read        (sram_read[6]),
    .write       (sram_write[6][0]),
    .write_data  (write_data[6]),
    .word_load   (word_load[6]),
    .byte_index  (byte_index[6]),
    .read_byte   (buffer_byte[3][0])
  );

  eeu_lbuf_port u_lbuf_k1 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[6]),
    .read        (sram_read[6]),
    .write       (sram_write[6][1]),
    .write_data  (write_data[6]),
    .word_load   (word_load[6]),
    .byte_index  (byte_index[6]),
    .read_byte   (buffer_byte[3][1])
  );

  eeu_lbuf_port u_lbuf_k2 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[7]),
    .read        (sram_read[7]),
    .write       (sram_write[7][0]),
    .write_data  (write_data[7]),
    .word_load   (word_load[7]),
    .byte_index  (byte_index[7]),
    .read_byte   (buffer_byte[3][2])
  );

  eeu_lbuf_port u_lbuf_k3 (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .test_enable (scan_en),
    .address     (sram_address[7]),
    .read        (sram_read[7]),
    .write       (sram_write[7][1]),
    .write_data  (write_data[7]),
    .word_load   (word_load[7]),
    .byte_index  (byte_index[7]),
    .read_byte   (buffer_byte[3][3])
  );

  // WINDOWS
  logic [PLANES-1:0]                                              win_valid;
  logic [PLANES-1:0]                                              win_real;
  logic [PLANES-1:0]                                              win_odd_line;
  logic [PLANES-1:0][WIN_ROWS-1:0][WIN_COLS-1:0][PIXEL_BITS-1:0]  win;

  eeu_window u_window_c (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_output   (beat_output),
    .beat_odd_line (beat_odd_line),
    .beat_buffer   (beat_buffer),
    .beat_byte     (beat_byte[0]),
    .row_sram      (row_sram),
    .row_overlap   (row_overlap),
    .row_slot      (row_slot),
    .overlap_write (overlap_write),
    .overlap_slot  (overlap_slot),
    .row_shift     (row_shift),
    .buffer_byte   (buffer_byte[0]),
    .win_valid     (win_valid[0]),
    .win_real      (win_real[0]),
    .win_odd_line  (win_odd_line[0]),
    .win           (win[0])
  );

  eeu_window u_window_m (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_output   (beat_output),
    .beat_odd_line (beat_odd_line),
    .beat_buffer   (beat_buffer),
    .beat_byte     (beat_byte[1]),
    .row_sram      (row_sram),
    .row_overlap   (row_overlap),
    .row_slot      (row_slot),
    .overlap_write (overlap_write),
    .overlap_slot  (overlap_slot),
    .row_shift     (row_shift),
    .buffer_byte   (buffer_byte[1]),
    .win_valid     (win_valid[1]),
    .win_real      (win_real[1]),
    .win_odd_line  (win_odd_line[1]),
    .win           (win[1])
  );

  eeu_window u_window_y (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_output   (beat_output),
    .beat_odd_line (beat_odd_line),
    .beat_buffer   (beat_buffer),
    .beat_byte     (beat_byte[2]),
    .row_sram      (row_sram),
    .row_overlap   (row_overlap),
    .row_slot      (row_slot),
    .overlap_write (overlap_write),
    .overlap_slot  (overlap_slot),
    .row_shift     (row_shift),
    .buffer_byte   (buffer_byte[2]),
    .win_valid     (win_valid[2]),
    .win_real      (win_real[2]),
    .win_odd_line  (win_odd_line[2]),
    .win           (win[2])
  );

  eeu_window u_window_k (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_output   (beat_output),
    .beat_odd_line (beat_odd_line),
    .beat_buffer   (beat_buffer),
    .beat_byte     (beat_byte[3]),
    .row_sram      (row_sram),
    .row_overlap   (row_overlap),
    .row_slot      (row_slot),
    .overlap_write (overlap_write),
    .overlap_slot  (overlap_slot),
    .row_shift     (row_shift),
    .buffer_byte   (buffer_byte[3]),
    .win_valid     (win_valid[3]),
    .win_real      (win_real[3]),
    .win_odd_line  (win_odd_line[3]),
    .win           (win[3])
  );

  // LINE THRESHOLD
  // THRESHOLD is sampled as a line's first beat enters the windows, after the two border beats that end the line
  // before it. All tags of one line then come from one value, since the classifier's windows span one line.
  logic [1:0]                        border_count;
  logic [PLANES-1:0][PIXEL_BITS-1:0] line_threshold;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      border_count <= '0;
      line_threshold <= '0;
    end else if (beat_valid) begin
      if (row_shift) begin
        border_count <= 2'd1;
      end else if (border_count == 2'd1) begin
        border_count <= 2'd2;
      end else if (border_count == 2'd2) begin
        border_count <= '0;
        line_threshold <= threshold;
      end
    end
  end

  // PLANES
  logic [PLANES-1:0]                                                 plane_valid;
  logic [PLANES-1:0][LANES-1:0][PIXEL_BITS-1:0]                      width;
  logic [PLANES-1:0][LANES-1:0][1:0]                                 justify;
  logic [PLANES-1:0][LANES-1:0][TAG_BITS-1:0]                        tag;
  logic [PLANES-1:0][TRAP_ROWS-1:0][TRAP_COLS-1:0][PIXEL_BITS-1:0]   trap_window;
  logic [PLANES-1:0][PIXEL_BITS-1:0]                                 trap_threshold;

  eeu_plane u_plane_c (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .win_valid    (win_valid[0]),
    .win_real     (win_real[0]),
    .win_odd_line (win_odd_line[0]),
    .win          (win[0]),
    .threshold    (line_threshold[0]),
    .thicken_1    (thicken_1[0]),
    .thicken_2    (thicken_2[0]),
    .trim         (trim[0]),
    .plane_valid  (plane_valid[0]),
    .width        (width[0]),
    .justify      (justify[0]),
    .tag          (tag[0]),
    .trap_window  (trap_window[0]),
    .trap_threshold (trap_threshold[0])
  );

  eeu_plane u_plane_m (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .win_valid    (win_valid[1]),
    .win_real     (win_real[1]),
    .win_odd_line (win_odd_line[1]),
    .win          (win[1]),
    .threshold    (line_threshold[1]),
    .thicken_1    (thicken_1[1]),
    .thicken_2    (thicken_2[1]),
    .trim         (trim[1]),
    .plane_valid  (plane_valid[1]),
    .width        (width[1]),
    .justify      (justify[1]),
    .tag          (tag[1]),
    .trap_window  (trap_window[1]),
    .trap_threshold (trap_threshold[1])
  );

  eeu_plane u_plane_y (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .win_valid    (win_valid[2]),
    .win_real     (win_real[2]),
    .win_odd_line (win_odd_line[2]),
    .win          (win[2]),
    .threshold    (line_threshold[2]),
    .thicken_1    (thicken_1[2]),
    .thicken_2    (thicken_2[2]),
    .trim         (trim[2]),
    .plane_valid  (plane_valid[2]),
    .width        (width[2]),
    .justify      (justify[2]),
    .tag          (tag[2]),
    .trap_window  (trap_window[2]),
    .trap_threshold (trap_threshold[2])
  );

  eeu_plane u_plane_k (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .win_valid    (win_valid[3]),
    .win_real     (win_real[3]),
    .win_odd_line (win_odd_line[3]),
    .win          (win[3]),
    .threshold    (line_threshold[3]),
    .thicken_1    (thicken_1[3]),
    .thicken_2    (thicken_2[3]),
    .trim         (trim[3]),
    .plane_valid  (plane_valid[3]),
    .width        (width[3]),
    .justify      (justify[3]),
    .tag          (tag[3]),
    .trap_window  (trap_window[3]),
    .trap_threshold (trap_threshold[3])
  );

  // TRAP AND OUTPUT
  logic                trap_valid;
  logic [OUT_BITS-1:0] trap_data;

  eeu_trap u_trap (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .in_valid    (plane_valid),
    .width       (width),
    .justify     (justify),
    .tag         (tag),
    .trap_window (trap_window),
    .threshold   (trap_threshold),
    .trap_enable (trap_enable),
    .trap_limit  (trap_limit),
    .out_valid   (trap_valid),
    .out_data    (trap_data)
  );

  eeu_output u_output (
    .clk       (clk_pix),
    .rst_n     (pix_rst_n),
    .in_valid  (trap_valid),
    .in_data   (trap_data),
    .out_valid (m_vid_valid),
    .out_data  (m_vid_data)
  );

endmodule
