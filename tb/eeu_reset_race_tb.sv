// Pixel reset at the register clock edge that completes an access, with each split capture deposited.
`timescale 1ns / 1ps

module eeu_reset_race_tb;

  localparam real RESET_LONG_NS = 100.0;
  localparam real RESET_MIN_NS = 60.0;        // the plan's minimum
  localparam int HOLD_CYCLES = 8;             // reg_req kept high after reg_ack
  localparam int TIMEOUT_CYCLES = 100;
  localparam int CANDIDATES = 28;
  localparam logic [9:0] ADDR_REVISION = 10'h002;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h004;
  localparam logic [15:0] THRESHOLD_FIRST = 16'h5a3c;
  localparam logic [15:0] THRESHOLD_NEXT = 16'hc3a5;

  // PORTS
  logic clk_pix = 0;
  logic clk_reg = 0;
  logic rst_pix_n = 0;
  logic rst_reg_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic s_axis_tready;
  logic m_vid_valid;
  logic [47:0] m_vid_data;
  logic [7:0] scan_out;

  eeu dut (
    .clk_pix(clk_pix),
    .clk_reg(clk_reg),
    .rst_pix_n(rst_pix_n),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_vid_valid(m_vid_valid),
    .m_vid_data(m_vid_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks restart from one origin at the start of every case, so that every case meets the same
  // phases and a time found in the reference case holds in the others.
  real pix_period = 8.51;
  real reg_period = 20.0;
  realtime origin = 0;

  always begin : pixel_clock
    clk_pix = 0;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  always begin : register_clock
    clk_reg = 0;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // CANDIDATE STATE
  function automatic string candidate_name(int index);
    case (index)
      0, 1: return $sformatf("u_reg_port.state[%0d]", index);
      2: return "u_reg_port.request";
      3: return "u_reg_port.reg_ack";
      20: return "u_reg_port.u_request_gate latch";
      21: return "u_reg_port.u_rdata_gate latch";
      22: return "u_reg_port.u_acknowledge_sync.stage_first";
      23: return "u_reg_port.u_acknowledge_sync.stage_second";
      24: return "u_pixel_ready.stage_first";
      25: return "u_pixel_ready.stage_second";
      26: return "u_reg_reset.stage_first";
      27: return "u_reg_reset.stage_second";
      default: return $sformatf("u_reg_port.reg_rdata[%0d]", index - 4);
    endcase
  endfunction

  function automatic logic [CANDIDATES-1:0] snapshot();
    return {
      dut.\u_reg_reset.stage_second ,
      dut.\u_reg_reset.stage_first ,
      dut.\u_pixel_ready.stage_second ,
      dut.\u_pixel_ready.stage_first ,
      dut.\u_reg_port.u_acknowledge_sync.stage_second ,
      dut.\u_reg_port.u_acknowledge_sync.stage_first ,
      dut.\u_reg_port.u_rdata_gate.u_cell .int_fwire_int_GATE,
      dut.\u_reg_port.u_request_gate.u_cell .int_fwire_int_GATE,
      dut.\u_reg_port.reg_rdata ,
      dut.\u_reg_port.reg_ack ,
      dut.\u_reg_port.request ,
      dut.\u_reg_port.state
    };
  endfunction

  // The latch inside the kit's gating cell cannot be written. A latch that settles at 1 after the edge
  // while the clock is high gives a late gated edge, so that case is deposited as a pulse on the gated
  // clock. A latch that settles at 0 only ends the gated pulse early.
  task automatic deposit(int index, logic value);
    case (index)
      0: dut.\u_reg_port.state [0] = value;
      1: dut.\u_reg_port.state [1] = value;
      2: dut.\u_reg_port.request = value;
      3: dut.\u_reg_port.reg_ack = value;
      20: begin
        if (value && !dut.\u_reg_port.u_request_gate.u_cell .int_fwire_int_GATE) begin
          force dut.\u_reg_port.request_clock = 1'b1;
          #0.001 release dut.\u_reg_port.request_clock ;
        end
      end
      21: begin
        if (value && !dut.\u_reg_port.u_rdata_gate.u_cell .int_fwire_int_GATE) begin
          force dut.\u_reg_port.rdata_clock = 1'b1;
          #0.001 release dut.\u_reg_port.rdata_clock ;
        end
      end
      22: dut.\u_reg_port.u_acknowledge_sync.stage_first = value;
      23: dut.\u_reg_port.u_acknowledge_sync.stage_second = value;
      24: dut.\u_pixel_ready.stage_first = value;
      25: dut.\u_pixel_ready.stage_second = value;
      26: dut.\u_reg_reset.stage_first = value;
      27: dut.\u_reg_reset.stage_second = value;
      default: dut.\u_reg_port.reg_rdata [index - 4] = value;
    endcase
  endtask

  // FAILURES
  int failures = 0;
  int cases = 0;
  bit case_failed;
  string case_label;

  function automatic void fail(string reason);
    if (!case_failed) begin
      failures++;
      $display("RESET RACE FAIL %s: %s", case_label, reason);
    end
    case_failed = 1;
  endfunction

  // PORT MONITOR
  // Each change is judged 1 ps later, so that flops updated on one edge are seen together. The monitor
  // is blind from just before the edge under test until the deposits are done, because the values that
  // the deposits replace never existed in the modelled circuit.
  bit watching = 0;
  bit blind = 0;
  logic seen_ack;
  logic [15:0] seen_rdata;
  int ack_rises;
  int expected_rdata;                         // -1 for a write
  string access_name;
  realtime issued_at;
  realtime ack_rose_at;
  logic [15:0] rdata_at_ack;

  function automatic void check_port();
    if (reg_ack !== seen_ack) begin
      if (reg_ack === 1'b1) begin
        ack_rises++;
        ack_rose_at = $realtime - 0.001 - origin;
        rdata_at_ack = reg_rdata;
        if (expected_rdata >= 0 && reg_rdata !== expected_rdata[15:0])
          fail($sformatf("%s acknowledged with reg_rdata 0x%h, expected 0x%h", access_name, reg_rdata,
                         expected_rdata[15:0]));
      end else if (reg_ack === 1'b0) begin
        if (reg_req) fail($sformatf("reg_ack of %s fell while reg_req was high", access_name));
      end else begin
        fail($sformatf("reg_ack is %b during %s", reg_ack, access_name));
      end
    end else if (reg_ack === 1'b1 && reg_rdata !== seen_rdata) begin
      fail($sformatf("reg_rdata of %s changed from 0x%h to 0x%h while reg_ack was high", access_name,
                     seen_rdata, reg_rdata));
    end
    if (reg_ack === 1'b0 && reg_rdata !== 16'h0000)
      fail($sformatf("reg_rdata is 0x%h while reg_ack is low, during %s", reg_rdata, access_name));
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;
  endfunction

  always @(reg_ack or reg_rdata or reg_req) begin
    fork
      begin
        #0.001;
        if (watching && !blind) check_port();
      end
    join_none
  end

  // REGISTER ACCESS
  // The master drives and samples on the falling clk_reg edge. It returns 0 when the port is left hung,
  // so that the case stops.
  task automatic access(string name, logic write, logic [9:0] address, logic [15:0] data, int expected,
                        output bit ok);
    int cycles;

    ok = 0;
    @(negedge clk_reg);
    if (ack_rises != 0 || reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack rose %0d times after the last access and is %b before %s", ack_rises, reg_ack, name));
      return;
    end
    access_name = name;
    expected_rdata = expected;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    issued_at = $realtime - origin;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s not acknowledged within %0d clk_reg cycles", name, TIMEOUT_CYCLES));
      return;
    end

    repeat (HOLD_CYCLES) @(negedge clk_reg);
    reg_req = 0;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack of %s still high at the first clk_reg edge with reg_req low", name));
      return;
    end

    repeat (2) @(negedge clk_reg);
    if (ack_rises != 1) begin
      fail($sformatf("reg_ack rose %0d times for %s", ack_rises, name));
      return;
    end
    ack_rises = 0;
    ok = 1;
  endtask

  // ONE CASE
  // Both domains are reset and the clocks restarted, the access under test is made, and the pixel reset,
  // when asked for, falls at reset_at (from the origin) for reset_ns. At sample_at the candidates are
  // read and then the chosen ones deposited. Then a read of REVISION and a write and read-back of
  // THRESHOLD must be served.
  logic [15:0] revision = 'x;
  real reset_ns = RESET_LONG_NS;

  task automatic run_case(bit write, bit with_reset, realtime reset_at, realtime sample_at,
                          logic [CANDIDATES-1:0] chosen, logic [CANDIDATES-1:0] values,
                          output logic [CANDIDATES-1:0] sampled, output realtime acknowledged_at,
                          output realtime taken_at);
    bit ok;
    logic [15:0] kept;

    cases++;
    case_failed = 0;
    watching = 0;
    blind = 0;
    reg_req = 0;
    rst_pix_n = 0;
    rst_reg_n = 0;
    disable pixel_clock;
    disable register_clock;
    origin = $realtime;
    sampled = 'x;
    repeat (5) @(negedge clk_reg);
    rst_pix_n = 1;
    rst_reg_n = 1;
    repeat (4) @(negedge clk_reg);
    seen_ack = reg_ack;
    seen_rdata = reg_rdata;
    ack_rises = 0;
    ack_rose_at = 0;
    watching = 1;

    fork
      if (with_reset) begin
        #(origin + reset_at - $realtime) rst_pix_n = 0;
        #(reset_ns) rst_pix_n = 1;
      end
      if (sample_at > 0) begin
        #(origin + sample_at - $realtime - 0.003) blind = chosen != 0;
        #0.003 sampled = snapshot();
        for (int index = 0; index < CANDIDATES; index++) begin
          if (chosen[index]) deposit(index, values[index]);
        end
        blind = 0;
        if (watching) check_port();
      end
    join_none

    if (write) access("the write of THRESHOLD", 1, ADDR_THRESHOLD, THRESHOLD_FIRST, -1, ok);
    else access("the read of REVISION", 0, ADDR_REVISION, 16'h0000, revision === 'x ? -1 : int'(revision), ok);
    acknowledged_at = ack_rose_at;
    taken_at = issued_at + reg_period / 2.0;
    if (ok && revision === 'x && !write) revision = rdata_at_ack;

    if (ok) begin
      wait (rst_pix_n === 1'b1);
      repeat (3) @(negedge clk_reg);
    end

    // A write acknowledged after the pixel reset ended was served after it, and one acknowledged earlier was
    // cleared by it.
    if (ok && write) begin
      kept = THRESHOLD_FIRST;
      if (with_reset && acknowledged_at < reset_at + reset_ns) kept = 16'h0000;
      access("the read of THRESHOLD after the write", 0, ADDR_THRESHOLD, 16'h0000, int'(kept), ok);
    end
    if (ok) access("the next read of REVISION", 0, ADDR_REVISION, 16'h0000, revision === 'x ? -1 : int'(revision), ok);
    if (ok) access("the next write of THRESHOLD", 1, ADDR_THRESHOLD, THRESHOLD_NEXT, -1, ok);
    if (ok) access("the read-back of THRESHOLD", 0, ADDR_THRESHOLD, 16'h0000, int'(THRESHOLD_NEXT), ok);
    wait fork;
    watching = 0;
  endtask

  // RACE AT ONE EDGE
  // Two plain cases, with the pixel reset 1 ps before and 1 ps after the edge, give the candidates that
  // differ. Every combination of their values is then deposited 2 ps after the edge, with the reset
  // falling 1 ps after it.
  task automatic race(bit write, string name, realtime edge_at, string edge_name);
    logic [CANDIDATES-1:0] captured_new;
    logic [CANDIDATES-1:0] captured_old;
    logic [CANDIDATES-1:0] differ;
    logic [CANDIDATES-1:0] values;
    int positions[CANDIDATES];
    int splits;
    string list;
    realtime unused;
    realtime unused_edge;

    case_label = $sformatf("%s, reset 1 ps before %s", name, edge_name);
    run_case(write, 1, edge_at - 0.001, edge_at + 0.002, '0, '0, captured_new, unused, unused_edge);
    case_label = $sformatf("%s, reset 1 ps after %s", name, edge_name);
    run_case(write, 1, edge_at + 0.001, edge_at + 0.002, '0, '0, captured_old, unused, unused_edge);

    differ = captured_new ^ captured_old;
    list = "";
    splits = 0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (differ[index] !== 1'b0) begin
        positions[splits] = index;
        splits++;
        list = {list, " ", candidate_name(index)};
      end
    end
    $display("RESET RACE %s at %s: %0d split%s", name, edge_name, splits, list);

    for (int combination = 0; combination < (1 << splits); combination++) begin
      values = captured_old;
      list = "";
      for (int j = 0; j < splits; j++) begin
        values[positions[j]] = combination[j];
        if (j > 0) list = {list, " "};
        list = {list, candidate_name(positions[j]), $sformatf("=%0d", combination[j])};
      end
      case_label = $sformatf("%s, reset 1 ps after %s, deposited %s", name, edge_name, list);
      run_case(write, 1, edge_at + 0.001, edge_at + 0.002, differ, values, captured_new, unused, unused_edge);
    end
  endtask

  // MAIN
  initial begin
    logic [CANDIDATES-1:0] unused_state;
    realtime completing_edge;
    realtime taking_edge;
    string name;
    string edge_name;

    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    $display("RESET RACE clk_pix %.3f ns, clk_reg %.3f ns", pix_period, reg_period);

    for (int step = 0; step < 4; step++) begin
      int write;
      write = step % 2;
      reset_ns = step < 2 ? RESET_LONG_NS : RESET_MIN_NS;
      name = $sformatf("%s, %0.0f ns reset", write ? "write of THRESHOLD" : "read of REVISION", reset_ns);

      // Reference without a reset. The request is driven on a falling edge, so the next rising edge takes it.
      case_label = $sformatf("%s, reference", name);
      run_case(write, 0, 0, 0, '0, '0, unused_state, completing_edge, taking_edge);
      if (case_failed || completing_edge == 0) begin
        fail("no reference");
        break;
      end
      if (!write) $display("RESET RACE REVISION reads 0x%h", revision);
      $display("RESET RACE %s completes at %.3f ns from the origin, edge %0d after the one that takes the request",
               name, completing_edge, int'((completing_edge - taking_edge) / reg_period));

      for (int back = 2; back >= 0; back--) begin
        edge_name = "E";
        if (back > 0) edge_name = $sformatf("E-%0d", back);
        race(write, name, completing_edge - back * reg_period, edge_name);
      end
    end

    if (failures == 0) $display("RESET RACE %0d cases\nRESET RACE PASS", cases);
    else $display("RESET RACE FAIL %0d of %0d cases", failures, cases);
    $finish(0);
  end

endmodule
