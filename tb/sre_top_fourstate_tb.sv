`timescale 1ns/1ps

// Four-state reset check of the top under Icarus: no control output is unknown after reset.
// SRE_METAL_REVISION (1 or 2) selects the IDCODE that the TAP must shift out, as in the interface specification.
`ifndef SRE_METAL_REVISION
`define SRE_METAL_REVISION 1
`endif
module sre_top_fourstate_tb;

  localparam int SLICES = 8;
  localparam real CLK_PERIOD = 0.84;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // Shortest reset lengths of the specification
  localparam real CORE_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 10.0;

  localparam int METAL_REVISION = `SRE_METAL_REVISION;
  localparam logic [31:0] IDCODE = METAL_REVISION == 2 ? 32'h25E0E001 : 32'h15E0E001;
  initial
    if (METAL_REVISION != 1 && METAL_REVISION != 2) begin
      $fatal(1, "FOURSTATE FAIL: no metal revision %0d", METAL_REVISION);
    end
  localparam logic [63:0] LOCATOR_PUNT = {4'd8, 2'd3, 58'd0};

  // Clocks; TCK stays low until tck_running is set
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  bit tck_running = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running)
        jtag_tck = !jtag_tck;
    end

  // Ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  logic hdr_valid [SLICES];
  logic hdr_ready [SLICES];
  logic hdr_first [SLICES];
  logic hdr_last [SLICES];
  logic [255:0] hdr_data [SLICES];
  logic [15:0] hdr_tag [SLICES];
  logic res_valid [SLICES];
  logic [63:0] res_data [SLICES];
  logic [15:0] res_tag [SLICES];

  logic ring_req_valid = 1'b0;
  logic ring_req_ready;
  logic ring_req_write = 1'b0;
  logic [3:0] ring_req_target = '0;
  logic [2:0] ring_req_table = '0;
  logic [7:0] ring_req_addr = '0;
  logic [63:0] ring_req_data = '0;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [63:0] ring_rsp_data;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_first(hdr_first[0]),
    .hdr0_last(hdr_last[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_tag(hdr_tag[0]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .res0_tag(res_tag[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_first(hdr_first[1]),
    .hdr1_last(hdr_last[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_tag(hdr_tag[1]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .res1_tag(res_tag[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_first(hdr_first[2]),
    .hdr2_last(hdr_last[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_tag(hdr_tag[2]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .res2_tag(res_tag[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_first(hdr_first[3]),
    .hdr3_last(hdr_last[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_tag(hdr_tag[3]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .res3_tag(res_tag[3]),
    .hdr4_valid(hdr_valid[4]),
    .hdr4_ready(hdr_ready[4]),
    .hdr4_first(hdr_first[4]),
    .hdr4_last(hdr_last[4]),
    .hdr4_data(hdr_data[4]),
    .hdr4_tag(hdr_tag[4]),
    .res4_valid(res_valid[4]),
    .res4_data(res_data[4]),
    .res4_tag(res_tag[4]),
    .hdr5_valid(hdr_valid[5]),
    .hdr5_ready(hdr_ready[5]),
    .hdr5_first(hdr_first[5]),
    .hdr5_last(hdr_last[5]),
    .hdr5_data(hdr_data[5]),
    .hdr5_tag(hdr_tag[5]),
    .res5_valid(res_valid[5]),
    .res5_data(res_data[5]),
    .res5_tag(res_tag[5]),
    .hdr6_valid(hdr_valid[6]),
    .hdr6_ready(hdr_ready[6]),
    .hdr6_first(hdr_first[6]),
    .hdr6_last(hdr_last[6]),
    .hdr6_data(hdr_data[6]),
    .hdr6_tag(hdr_tag[6]),
    .res6_valid(res_valid[6]),
    .res6_data(res_data[6]),
    .res6_tag(res_tag[6]),
    .hdr7_valid(hdr_valid[7]),
    .hdr7_ready(hdr_ready[7]),
    .hdr7_first(hdr_first[7]),
    .hdr7_last(hdr_last[7]),
    .hdr7_data(hdr_data[7]),
    .hdr7_tag(hdr_tag[7]),
    .res7_valid(res_valid[7]),
    .res7_data(res_data[7]),
    .res7_tag(res_tag[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_target(ring_req_target),
    .ring_req_table(ring_req_table),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(ring_req_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_error(ring_rsp_error),
    .ring_rsp_data(ring_rsp_data),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors, one message for each signal
  localparam int SIGNALS = 4 * SLICES + 5;
  localparam int RING_REQ_READY = 4 * SLICES;
  localparam int RING_RSP_VALID = 4 * SLICES + 1;
  localparam int RING_RSP_ERROR = 4 * SLICES + 2;
  localparam int RING_RSP_DATA = 4 * SLICES + 3;
  localparam int JTAG_TDO = 4 * SLICES + 4;

  int errors = 0;
  int signals_failed = 0;
  bit reported [SIGNALS];

  function automatic string signal_name(int signal);
    string slice_names [4] = '{"ready", "valid", "data", "tag"};
    string other_names [5] = '{"ring_req_ready", "ring_rsp_valid", "ring_rsp_error", "ring_rsp_data", "jtag_tdo"};
    if (signal < 4 * SLICES)
      return $sformatf("%s%0d_%s", signal % 4 == 0 ? "hdr" : "res", signal / 4, slice_names[signal % 4]);
    return other_names[signal - 4 * SLICES];
  endfunction

  function automatic void fail(int signal, string message);
    errors++;
    if (!reported[signal]) begin
      reported[signal] = 1'b1;
      signals_failed++;
      $display("FOURSTATE FAIL %0.3f ns: %s %s", $realtime, signal_name(signal), message);
    end
  endfunction

  function automatic void expect_known(int signal, logic [63:0] value, bit check);
    if (check && $isunknown(value))
      fail(signal, $sformatf("is unknown (%b)", value));
  endfunction

  // Each domain is judged from the fourth edge of its clock after its reset fell, by when the
  // specification has the port handshakes low; TDO is judged as soon as TRST is low.
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  bit tap_judged = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk)
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 4)
        core_judged = 1'b1;
    end

  always @(posedge ring_clk)
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 4)
        ring_judged = 1'b1;
    end

  always @(negedge jtag_trst_n)
    #(0.1) tap_judged = 1'b1;

  // Outputs are read in the middle of each core cycle. scan_out is chain data in functional
  // mode and is not judged.
  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      expect_known(4 * s, 64'(hdr_ready[s]), core_judged);
      expect_known(4 * s + 1, 64'(res_valid[s]), core_judged);
      expect_known(4 * s + 2, res_data[s], core_judged);
      expect_known(4 * s + 3, 64'(res_tag[s]), core_judged);
    end
    expect_known(RING_REQ_READY, 64'(ring_req_ready), ring_judged);
    expect_known(RING_RSP_VALID, 64'(ring_rsp_valid), ring_judged);
    expect_known(RING_RSP_ERROR, 64'(ring_rsp_error), ring_judged);
    expect_known(RING_RSP_DATA, ring_rsp_data, ring_judged);
    expect_known(JTAG_TDO, 64'(jtag_tdo), tap_judged);
  end

  // Header inputs are unknown while hdr_valid is low, as a DPU may leave them
  function automatic void header_idle(int slice);
    hdr_valid[slice] = 1'b0;
    hdr_first[slice] = 1'bx;
    hdr_last[slice] = 1'bx;
    hdr_data[slice] = 'x;
    hdr_tag[slice] = 'x;
  endfunction

  initial
    for (int s = 0; s < SLICES; s++)
      header_idle(s);

  // An IPv6 packet with no SRH and an inner IPv6 header, which punts (locator) after reset
  function automatic logic [1023:0] window(int slice);
    logic [1023:0] bytes = '0;
    bytes[1023 -: 8] = 8'h60;
    bytes[1023 - 8 * 6 -: 8] = 8'd41;
    bytes[1023 - 8 * 24 -: 128] = {32'h2001_0db8, 16'h0100 + 16'(slice), 80'h1};
    bytes[1023 - 8 * 40 -: 8] = 8'h60;
    bytes[1023 - 8 * 64 -: 128] = {32'h2001_0db8, 96'h42};
    return bytes;
  endfunction

  // One packet on every slice, each beat held until it is taken
  task automatic send_packets();
    logic [1023:0] windows [SLICES];
    int beat [SLICES];
    bit busy = 1'b1;
    int waited = 0;
    for (int s = 0; s < SLICES; s++) begin
      windows[s] = window(s);
      beat[s] = 0;
    end
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (beat[s] < 4) begin
          busy = 1'b1;
          hdr_valid[s] = 1'b1;
          hdr_first[s] = beat[s] == 0;
          hdr_last[s] = beat[s] == 3;
          hdr_data[s] = windows[s][1023 - 256 * beat[s] -: 256];
          hdr_tag[s] = 16'hA000 + 16'(s);
        end else begin
          header_idle(s);
        end
      @(posedge clk);
      for (int s = 0; s < SLICES; s++)
        if (beat[s] < 4 && hdr_valid[s] === 1'b1 && hdr_ready[s] === 1'b1)
          beat[s]++;
      waited++;
      if (waited > 200) begin
        for (int s = 0; s < SLICES; s++)
          if (beat[s] < 4)
            fail(4 * s, $sformatf("took %0d of four beats in 200 cycles", beat[s]));
        busy = 1'b0;
      end
    end
    @(negedge clk);
    for (int s = 0; s < SLICES; s++)
      header_idle(s);
  endtask

  // Every slice returns its packet as a locator punt
  int results [SLICES];

  initial
    for (int s = 0; s < SLICES; s++)
      results[s] = 0;

  always @(negedge clk)
    for (int s = 0; s < SLICES; s++)
      if (res_valid[s] === 1'b1) begin
        results[s]++;
        if (res_data[s] !== LOCATOR_PUNT || res_tag[s] !== 16'hA000 + 16'(s))
          fail(4 * s + 2, $sformatf("gave %h tag %h, expected a locator punt %h tag %h",
                                                      res_data[s], res_tag[s], LOCATOR_PUNT, 16'hA000 + 16'(s)));
      end

  // One ring request and its response
  task automatic ring_request(bit write, logic [3:0] target, logic [2:0] table_number, logic [7:0] address,
                              output bit error, output logic [63:0] data);
    int waited = 0;
    error = 1'b1;
    data = 'x;
    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_target = target;
    ring_req_table = table_number;
    ring_req_addr = address;
    ring_req_data = '0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_req_ready !== 1'b1 && waited < 50);
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    waited = 0;
    while (ring_rsp_valid !== 1'b1 && waited < 50) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rsp_valid !== 1'b1) begin
      fail(RING_RSP_VALID, $sformatf("no response to target %0d table %0d within 50 ring cycles",
                                       target, table_number));
      return;
    end
    error = ring_rsp_error;
    data = ring_rsp_data;
  endtask

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is read before the rising one
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  // From Test-Logic-Reset, shift the IDCODE out of Shift-DR and return to Run-Test/Idle
  task automatic tap_read_idcode(output logic [31:0] value);
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Power-up with TCK stopped, then traffic, ring requests and the TAP
  string fault = "none";

  initial begin
    bit error;
    logic [63:0] data;
    logic [31:0] idcode;
    logic [3:0] captured;
    logic tdo;

    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "no_trst" && fault != "no_core_reset")
      $fatal(1, "FOURSTATE FAIL: unknown fault %s", fault);
    if (fault != "none")
      $display("fault injected: %s", fault);

    // Resets at their shortest, TRST with TCK stopped
    #(1.3);
    if (fault != "no_core_reset")
      rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (fault != "no_trst")
      jtag_trst_n = 1'b0;
    #(TAP_RESET_NS);
    jtag_trst_n = 1'b1;
    #(RING_RESET_NS - TAP_RESET_NS);
    ring_rst_n = 1'b1;
    #(CORE_RESET_NS - RING_RESET_NS + 0.2);
    rst_n = 1'b1;
    if (fault == "no_core_reset")
      core_judged = 1'b1;
    if (fault == "no_trst")
      tap_judged = 1'b1;

    // TCK stays stopped, so the TCK domain holds only what TRST gave it. With the run request
    // cleared every port must be open, and we check that, because X-optimism in the RTL can turn
    // an unknown run request into a known memory BIST entry.
    repeat (40)
      @(posedge clk);
    for (int s = 0; s < SLICES; s++)
      if (hdr_ready[s] !== 1'b1)
        fail(4 * s, $sformatf("is %b after reset with no run request", hdr_ready[s]));
    send_packets();
    ring_request(1'b0, 4'd8, 3'd0, 8'd0, error, data);
    if (error !== 1'b0 || data !== 64'd0)
      fail(RING_RSP_DATA, $sformatf("counter 0 read gave error %b data %h, expected 0", error, data));
    ring_request(1'b0, 4'd3, 3'd7, 8'd0, error, data);
    if (error !== 1'b1 || data !== 64'd0)
      fail(RING_RSP_ERROR, $sformatf("table 7 read gave error %b data %h, expected an error", error, data));
    for (int s = 0; s < SLICES; s++)
      if (results[s] != 1)
        fail(4 * s + 1, $sformatf("gave %0d results for one packet", results[s]));

    // TCK starts with TMS high, then TRST cuts a shift with TCK running, and the next
    // instruction scan must capture 0001
    tck_running = 1'b1;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_read_idcode(idcode);
    if (idcode !== IDCODE)
      fail(JTAG_TDO, $sformatf("shifted IDCODE %h, expected %h", idcode, IDCODE));
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (6)
      tap_step(1'b0, 1'b0, tdo);
    #(TCK_PERIOD / 4.0);
    jtag_trst_n = 1'b0;
    #(TAP_RESET_NS);
    jtag_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IDCODE[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
      fail(JTAG_TDO, $sformatf("Capture-IR after TRST gave %b, expected 0001", captured));
    repeat (20)
      @(posedge clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS: no control output unknown after reset, %0.0f ns", $realtime);
      $finish;
    end
    $fatal(1, "FOURSTATE FAIL: %0d unknown or wrong output samples on %0d signals", errors, signals_failed);
  end

  // Watchdog
  initial begin
    #(20000.0);
    $fatal(1, "FOURSTATE FAIL: watchdog at %0.0f ns", $realtime);
  end

endmodule
