`timescale 1ns/1ps

// Slice ring node: frame exchanges with a ring reset swept across each of them
module sre_slice_ring_tb;

  localparam real RING_PERIOD = 10.0;

  // Ring reset timing in ring_clk edges: the least low time, the latest edge after the fall at
  // which the logic is in reset, and the earliest edge after the rise at which it leaves reset
  localparam int RESET_EDGES = 5;
  localparam int ENTRY_EDGES = 4;
  localparam int LEAVE_EDGES = 3;

  localparam int FIRST_FALL = -4;
  localparam int RESPONSE_LIMIT = 16;

  // Clocks and resets
  real clk_period = 0.84;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.84;
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  // Ring clock, with its phase against clk set by the seed
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #(0.5 + 1.7 * (seed % 5));
    forever
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Slice ports
  logic ring_in_valid = 1'b0;
  logic [79:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [79:0] ring_out_data;
  logic hdr_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic [15:0] res_tag;
  logic bist_status_out;
  logic [1:0] scan_out;

  sre_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_first(1'b0),
    .hdr_last(1'b0),
    .hdr_data(256'd0),
    .hdr_tag(16'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_tag(res_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_en(1'b0),
    .bist_cmd(14'd0),
    .bist_status_shift(1'b0),
    .bist_status_out(bist_status_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out)
  );

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(100000.0);
    fail("watchdog: still running after 100 us");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Frames
  function automatic logic [79:0] frame(bit response, bit flag, int hops, logic [2:0] table_number,
                                         logic [7:0] address, logic [63:0] data);
    return {response, flag, 3'(hops), table_number, address, data};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // One trial. The frame is sampled at edge 0. With reset set, ring_rst_n falls between edges
  // fall and fall + 1, a response still owed when the logic enters reset is never given, and
  // the frame is sent again at the sixth edge after the rise, the first at which the ring
  // master could take a request. An output is due latency edges after its input, or within
  // RESPONSE_LIMIT edges when latency is negative.
  task automatic trial(string name, logic [79:0] in_frame, logic [79:0] out_frame, int latency,
                       bit reset, int fall, output int seen, output int seen_again);
    int resend;
    int last;
    int sent_at;
    bit entered;
    bit in_reset;
    string where;

    resend = reset ? fall + RESET_EDGES + 6 : RESPONSE_LIMIT + 1;
    last = reset ? resend + RESPONSE_LIMIT : RESPONSE_LIMIT;
    seen = -1;
    seen_again = -1;
    for (int c = -8; c <= last; c++) begin
      ring_in_valid = c == 0 || c == resend;
      ring_in_data = ring_in_valid ? in_frame : 80'd0;
      if (reset && c == fall + 1)
        ring_rst_n = 1'b0;
      if (reset && c == fall + RESET_EDGES + 1)
        ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);

      entered = reset && c >= fall + ENTRY_EDGES;
      in_reset = entered && c <= fall + RESET_EDGES + LEAVE_EDGES - 1;
      sent_at = c >= resend ? resend : 0;
      where = reset ? $sformatf("%s, ring reset after edge %0d: edge %0d", name, fall, c)
                    : $sformatf("%s, no ring reset: edge %0d", name, c);

      if (!ring_out_valid && ring_out_data != 80'd0)
        fail($sformatf("%s: ring_out_data %h while ring_out_valid is low", where, ring_out_data));

      if (in_reset && ring_out_valid)
        fail($sformatf("%s: ring_out_valid high in the ring logic's reset, %0d edges after ring_rst_n fell",
                       where, c - fall));
      else if (ring_out_valid) begin
        if (c < resend ? entered || seen >= 0 : seen_again >= 0)
          fail($sformatf("%s: frame %h with nothing outstanding", where, ring_out_data));
        else if (ring_out_data != out_frame)
          fail($sformatf("%s: frame %h, expected %h", where, ring_out_data, out_frame));
        else if (latency >= 0 && c != sent_at + latency)
          fail($sformatf("%s: frame %0d edges after its request, due after %0d", where, c - sent_at, latency));
        else if (c > sent_at + RESPONSE_LIMIT)
          fail($sformatf("%s: frame %0d edges after its request", where, c - sent_at));
        if (c < resend)
          seen = c;
        else
          seen_again = c - resend;
      end
    end

    if (reset && seen_again < 0)
      fail($sformatf("%s, ring reset after edge %0d: no frame for the request sent after the reset", name, fall));
  endtask

  // Random frames of one kind: a request to forward, a response to forward, or a request to this
  // slice, refused because its core is in reset
  task automatic make_frames(int kind, output logic [79:0] in_frame, output logic [79:0] out_frame);
    logic [2:0] table_number;
    logic [7:0] address;
    logic [63:0] data;
    bit write;
    int hops;

    table_number = 3'($urandom());
    address = 8'($urandom());
    write = 1'($urandom());
    data = random64();
    case (kind)
      0: begin
        hops = 1 + $urandom_range(0, 6);
        in_frame = frame(1'b0, write, hops, table_number, address, write ? data : 64'd0);
        out_frame = frame(1'b0, write, hops - 1, table_number, address, write ? data : 64'd0);
      end
      1: begin
        in_frame = frame(1'b1, write, 0, table_number, address, write ? 64'd0 : data);
        out_frame = in_frame;
      end
      default: begin
        in_frame = frame(1'b0, write, 0, table_number, address, write ? data : 64'd0);
        out_frame = frame(1'b1, 1'b1, 0, table_number, address, 64'd0);
      end
    endcase
  endtask

  // A frame without a reset, then with a reset swept from before the frame to after its output.
  // The logic enters reset two edges after the fall at the earliest, so an output loaded at an
  // edge up to one after the fall must be given.
  task automatic sweep(string name, int kind);
    logic [79:0] in_frame;
    logic [79:0] out_frame;
    int latency;
    int seen;
    int seen_again;

    make_frames(kind, in_frame, out_frame);
    trial(name, in_frame, out_frame, kind < 2 ? 0 : -1, 1'b0, 0, seen, seen_again);
    if (seen < 0) begin
      fail($sformatf("%s, no ring reset: no frame out", name));
      return;
    end
    latency = seen;

    for (int fall = FIRST_FALL; fall <= latency + 2; fall++) begin
      make_frames(kind, in_frame, out_frame);
      trial(name, in_frame, out_frame, kind < 2 ? latency : -1, 1'b1, fall, seen, seen_again);
      if (latency <= fall + 1 && seen < 0)
        fail($sformatf("%s, ring reset after edge %0d: no frame out, due after edge %0d", name, fall, latency));
    end
    $display("%s: frame after edge %0d, ring resets after edges %0d to %0d", name, latency, FIRST_FALL, latency + 2);
  endtask

  initial begin : main
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets from power-up; the core stays in reset, so every request is refused
    repeat (RESET_EDGES + 2)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);

    sweep("request forwarded", 0);
    sweep("response forwarded", 1);
    sweep("request refused", 2);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
