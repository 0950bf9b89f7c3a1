`timescale 1ns/1ps

`include "sre_tb_pkg.sv"

// Self-checking top-level testbench of Anhydrite-SRE, scored by the reference model
module sre_top_tb;
  import sre_model_pkg::*;
  import sre_tb_pkg::*;

  localparam int SLICES = 8;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 0.02;
  localparam int MAX_LATENCY = 18;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 434;

  localparam logic [63:0] FRAMING_RESULT = {4'd1, 2'd3, 58'd0};

  // Clocks and resets
  real clk_period = 0.84;
  real ring_phase = 3.3;
  logic clk = 1'b0;
  logic clk_sample = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_sample = 1'b0;
  logic jtag_tck = 1'b0;
  logic tck_sample = 1'b0;
  bit tck_running = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // TRST starts high and power_up lowers it, because a signal that starts low has no falling
  // edge for the TAP's asynchronous clear to see
  logic jtag_trst_n = 1'b1;
  bit debug = 1'b0;

  // Header and result ports, by slice
  logic hdr_valid [SLICES];
  logic hdr_ready [SLICES];
  logic hdr_first [SLICES];
  logic hdr_last [SLICES];
  logic [255:0] hdr_data [SLICES];
  logic [15:0] hdr_tag [SLICES];
  logic res_valid [SLICES];
  logic [63:0] res_data [SLICES];
  logic [15:0] res_tag [SLICES];

  // Ring host and TAP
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
  logic jtag_tms = 1'b0;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  // Scan stays off; its inputs toggle to show they do not reach the function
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

  // Core clock; clk_sample pulses just before each rising edge, where the bench reads outputs
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.84;
    forever begin
      #(clk_period / 2.0 - SAMPLE_LEAD);
      cycle++;
      clk_sample = 1'b1;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      clk_sample = 1'b0;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0 - 0.1);
      ring_cycle++;
      ring_sample = 1'b1;
      #(0.1);
      ring_clk = 1'b1;
      ring_sample = 1'b0;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // TCK runs only while tck_running is set, so it can be held stopped; tck_hold stops it in its
  // low phase, which lets a test place the next rising edge to a fraction of a core cycle
  bit tck_hold = 1'b0;

  initial begin
    #(7.7);
    forever begin
      if (tck_running) begin
        #(TCK_PERIOD / 2.0 - 1.0);
        wait (!tck_hold);
        tck_sample = 1'b1;
        #(1.0);
        jtag_tck = 1'b1;
        tck_sample = 1'b0;
        #(TCK_PERIOD / 2.0);
        jtag_tck = 1'b0;
      end else begin
        #(TCK_PERIOD);
      end
    end
  end

  // Random numbers
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  // Errors
  int errors = 0;
  string test_name = "none";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk_sample)
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end

  // Header beats queued for each slice, played by the DPU driver below
  typedef struct {
    bit valid;
    bit first;
    bit last;
    logic [255:0] data;
    logic [15:0] tag;
  } beat_t;

  // A result the bench waits for; a packet near a table write or a mode change may give either word
  typedef struct {
    logic [15:0] tag;
    logic [63:0] result;
    logic [63:0] alternate;
    bit has_alternate;
    bit optional;
    longint ending_cycle;
    logic [1023:0] window;
  } expect_t;

  beat_t beats [SLICES][$];
  int queue_epoch [SLICES];
  expect_t expected [SLICES][$];

  // Scoreboard: the reference model of every slice's tables, framing and the counters
  sre_slice_model models [SLICES];
  sre_framer framers [SLICES];
  sre_counter_model counters;

  // Words the bench has written since power-up, or since the last memory BIST for the SRAMs,
  // because no other word has a known value to read back
  bit word_written [SLICES][8][256];

  function automatic void model_write(int slice, logic [2:0] table_id, logic [7:0] addr, logic [63:0] data);
    if (!models[slice].write(int'(table_id), int'(addr), data))
      word_written[slice][table_id][addr] = 1'b1;
  endfunction

  function automatic void forget_sram_words(int slice);
    for (int table_id = TABLE_SID_WAY0; table_id <= TABLE_TRIE_LEVEL3; table_id++)
      for (int address = 0; address < 256; address++)
        word_written[slice][table_id][address] = 1'b0;
  endfunction

  // Result bookkeeping
  int punts_seen [16];
  int behaviors_seen [4];
  int levels_seen [4];
  int segments_seen [4];
  int ways_seen [4];
  int latency = -1;
  int unknown_lookups = 0;
  bit outputs_checked = 1'b0;
  longint results_seen [SLICES];
  longint whole_packets [SLICES];
  longint first_result_cycle [SLICES];
  longint last_result_cycle [SLICES];
  longint steady_cycle [SLICES];
  longint last_accept_cycle [SLICES];
  longint accepted_beats [SLICES];
  bit ready_required [SLICES];
  bit junk_when_idle = 1'b1;

  // Packets that end near a core reset may or may not give their result
  bit core_reset_window = 1'b0;
  bit packets_lost = 1'b0;

  initial begin
    counters = new();
    foreach (punts_seen[i])
      punts_seen[i] = 0;
    for (int i = 0; i < 4; i++) begin
      behaviors_seen[i] = 0;
      levels_seen[i] = 0;
      segments_seen[i] = 0;
      ways_seen[i] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      models[s] = new();
      for (int table_id = 0; table_id < 8; table_id++)
        for (int address = 0; address < 256; address++)
          word_written[s][table_id][address] = 1'b0;
      framers[s] = new();
      hdr_valid[s] = 1'b0;
      hdr_first[s] = 1'b0;
      hdr_last[s] = 1'b0;
      hdr_data[s] = '0;
      hdr_tag[s] = '0;
      results_seen[s] = 0;
      queue_epoch[s] = 0;
      whole_packets[s] = 0;
      first_result_cycle[s] = -1;
      last_result_cycle[s] = -1;
      steady_cycle[s] = -1;
      last_accept_cycle[s] = -1;
      accepted_beats[s] = 0;
      ready_required[s] = 1'b0;
      open_packet[s] = 1'b0;
      open_beats[s] = 0;
      open_tag[s] = '0;
      taken_index[s] = -1;
      taken_cut[s] = 1'b0;
      taken_single[s] = 1'b0;
      first_beats[s] = 0;
    end
  end

  // Expected word of a whole packet, from the model
  function automatic logic [63:0] lookup(sre_slice_model model, logic [1023:0] window, bit count_unknown);
    sre_trace_t trace;
    trace = model.lookup_trace(sre_window_t'(window));
    if (trace.unknown && count_unknown) begin
      unknown_lookups++;
      fail($sformatf("bench: the lookup of %h depends on a table word never written", window));
    end
    return trace.result;
  endfunction

  function automatic void expect_result(int slice, logic [15:0] tag, bit whole, logic [1023:0] window);
    expect_t entry;
    entry.tag = tag;
    entry.window = window;
    entry.ending_cycle = cycle;
    entry.optional = core_reset_window;
    entry.has_alternate = 1'b0;
    entry.alternate = '0;
    if (whole) begin
      entry.result = lookup(models[slice], window, !core_reset_window);
      alternate_for_pending(slice, entry);
      whole_packets[slice]++;
    end else begin
      entry.result = FRAMING_RESULT;
    end
    expected[slice].push_back(entry);
  endfunction

  // The open packet as the DPU sees it, kept beside the model's framer so that memory BIST
  // entry can end it; taken_index is the place of the last taken beat, -1 when it was dropped
  bit open_packet [SLICES];
  int open_beats [SLICES];
  logic [15:0] open_tag [SLICES];
  int taken_index [SLICES];
  bit taken_cut [SLICES];
  bit taken_single [SLICES];
  longint first_beats [SLICES];

  function automatic void forget_packets(int slice);
    framers[slice].reset();
    open_packet[slice] = 1'b0;
    open_beats[slice] = 0;
  endfunction

  function automatic void track_beat(int slice, beat_t beat);
    taken_cut[slice] = beat.first && open_packet[slice];
    taken_single[slice] = beat.first && beat.last;
    taken_index[slice] = -1;
    if (beat.first) begin
      open_packet[slice] = !beat.last;
      open_beats[slice] = 1;
      open_tag[slice] = beat.tag;
      if (!(taken_cut[slice] && beat.last)) begin
        taken_index[slice] = 0;
        first_beats[slice]++;
      end
    end else if (open_packet[slice]) begin
      taken_index[slice] = open_beats[slice];
      open_beats[slice]++;
      if (beat.last || open_beats[slice] == 4)
        open_packet[slice] = 1'b0;
    end
  endfunction

  // Framing rules of the header port, from the model, applied to every accepted beat
  function automatic void accept_beat(int slice, beat_t beat);
    last_accept_cycle[slice] = cycle;
    accepted_beats[slice]++;
    track_beat(slice, beat);
    framers[slice].beat(beat.first, beat.last, beat.data, beat.tag);
    while (framers[slice].ended.size() > 0) begin
      sre_packet_t packet;
      packet = framers[slice].ended.pop_front();
      expect_result(slice, packet.tag, !packet.framing, packet.window);
    end
  endfunction

  function automatic bit result_matches(int slice, expect_t entry);
    if (res_tag[slice] != entry.tag)
      return 1'b0;
    if (res_data[slice] == entry.result)
      return 1'b1;
    return entry.has_alternate && res_data[slice] == entry.alternate;
  endfunction

  function automatic void check_result(int slice);
    expect_t entry;
    int age;

    // Drop optional entries that were not produced, and flag lost results
    while (expected[slice].size() > 0 && cycle - expected[slice][0].ending_cycle > MAX_LATENCY) begin
      entry = expected[slice].pop_front();
      if (!entry.optional)
        fail($sformatf("slice %0d: no result for tag %h (ending beat at edge %0d, expected %h)",
                       slice, entry.tag, entry.ending_cycle, entry.result));
    end

    if (!outputs_checked)
      return;

    if (!res_valid[slice]) begin
      if (res_data[slice] != '0 || res_tag[slice] != '0)
        fail($sformatf("slice %0d: res_data %h res_tag %h while res_valid is low",
                       slice, res_data[slice], res_tag[slice]));
      return;
    end

    results_seen[slice]++;
    counters.add(slice, res_data[slice]);
    punts_seen[res_data[slice][63:60]]++;
    if (res_data[slice][63:60] == 4'd0) begin
      behaviors_seen[res_data[slice][59:58]]++;
      levels_seen[res_data[slice][3:2]]++;
      segments_seen[res_data[slice][5:4]]++;
      ways_seen[res_data[slice][1:0]]++;
    end
    if (first_result_cycle[slice] < 0)
      first_result_cycle[slice] = cycle;
    if (results_seen[slice] == 16)
      steady_cycle[slice] = cycle;
    last_result_cycle[slice] = cycle;

    while (expected[slice].size() > 0 && expected[slice][0].optional
           && !result_matches(slice, expected[slice][0]))
      void'(expected[slice].pop_front());
    if (expected[slice].size() == 0) begin
      fail($sformatf("slice %0d: unexpected result %h tag %h", slice, res_data[slice], res_tag[slice]));
      return;
    end

    entry = expected[slice].pop_front();
    if (!result_matches(slice, entry)) begin
      fail($sformatf("slice %0d: result %h tag %h (%s), expected %h%s tag %h (%s)",
                     slice, res_data[slice], res_tag[slice], sre_result_string(res_data[slice]),
                     entry.result, entry.has_alternate ? $sformatf(" or %h", entry.alternate) : "",
                     entry.tag, sre_result_string(entry.result)));
      return;
    end

    age = int'(cycle - entry.ending_cycle);
    if (latency < 0) begin
      latency = age;
      if (latency > MAX_LATENCY)
        fail($sformatf("latency %0d cycles is over %0d", latency, MAX_LATENCY));
    end else if (age != latency) begin
      fail($sformatf("slice %0d: tag %h came after %0d cycles, earlier results after %0d",
                     slice, entry.tag, age, latency));
    end
  endfunction

  // DPU drivers: present the queued beat, then judge the edge just before it happens
  for (genvar s = 0; s < SLICES; s++) begin : g_dpu
    always @(negedge clk) begin
      beat_t beat;
      bit have;
      int epoch;

      epoch = queue_epoch[s];
      have = beats[s].size() > 0;
      if (have)
        beat = beats[s][0];
      if (have && beat.valid) begin
        hdr_valid[s] = 1'b1;
        hdr_first[s] = beat.first;
        hdr_last[s] = beat.last;
        hdr_data[s] = beat.data;
        hdr_tag[s] = beat.tag;
      end else begin
        hdr_valid[s] = 1'b0;
        if (junk_when_idle) begin
          hdr_first[s] = random32() % 2 == 0;
          hdr_last[s] = random32() % 2 == 0;
          hdr_data[s] = {hdr_data[s][254:0], hdr_data[s][255]} ^ {8{random32()}};
          hdr_tag[s] = 16'(random32());
        end
      end

      @(posedge clk_sample);
      if (hdr_valid[s] && hdr_ready[s]) begin
        accept_beat(s, beat);
        if (epoch == queue_epoch[s])
          void'(beats[s].pop_front());
      end else if (have && !beat.valid && epoch == queue_epoch[s]) begin
        void'(beats[s].pop_front());
      end
      watch_port(s);
      if (ready_required[s] && !hdr_ready[s])
        fail($sformatf("slice %0d: hdr_ready low outside reset and memory BIST", s));
      check_result(s);
    end
  end

  // Beat queueing; a test that throws queued beats away must bump the epoch
  function automatic void clear_queue(int slice);
    beats[slice].delete();
    queue_epoch[slice]++;
  endfunction

  function automatic void queue_beat(int slice, bit first, bit last, logic [255:0] data, logic [15:0] tag);
    beat_t beat;
    beat.valid = 1'b1;
    beat.first = first;
    beat.last = last;
    beat.data = data;
    beat.tag = tag;
    beats[slice].push_back(beat);
  endfunction

  function automatic void queue_idle(int slice, int cycles);
    beat_t beat;
    beat.valid = 1'b0;
    beat.first = 1'b0;
    beat.last = 1'b0;
    beat.data = '0;
    beat.tag = '0;
    for (int i = 0; i < cycles; i++)
      beats[slice].push_back(beat);
  endfunction

  // A whole packet, with the idle cycles given before beats 1, 2 and 3
  function automatic void queue_packet(int slice, logic [1023:0] window, logic [15:0] tag,
                                       int gap1 = 0, int gap2 = 0, int gap3 = 0);
    int gaps [4] = '{0, gap1, gap2, gap3};
    for (int b = 0; b < 4; b++) begin
      queue_idle(slice, gaps[b]);
      queue_beat(slice, b == 0, b == 3, window[1023 - 256 * b -: 256], b == 0 ? tag : 16'(random32()));
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic wait_queues_empty(int limit = 200000);
    int waited = 0;
    bit busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (beats[s].size() > 0)
          busy = 1'b1;
      if (busy) begin
        @(posedge clk_sample);
        waited++;
        if (waited > limit) begin
          fail("header queues did not drain");
          busy = 1'b0;
        end
      end
    end
  endtask

  // Wait until every queued beat is taken and every result is out
  task automatic drain();
    wait_queues_empty();
    wait_cycles(MAX_LATENCY + 4);
  endtask

  // Ring host: one request outstanding, responses checked by the monitor below
  bit ring_outstanding = 1'b0;
  bit ring_responded = 1'b0;
  bit ring_response_error = 1'b0;
  logic [63:0] ring_response_data = '0;
  bit ring_check = 1'b0;
  bit ring_in_reset = 1'b0;
  longint ring_accept_ring_cycle = 0;
  longint ring_response_ring_cycle = 0;
  longint ring_accept_cycle = 0;
  int ring_last_latency = 0;
  int ring_max_latency = 0;
  bit ring_previous_valid = 1'b0;

  // A write between its acceptance and its response may or may not have landed
  bit pending_write = 1'b0;
  int pending_slice = 0;
  logic [2:0] pending_table = '0;
  logic [7:0] pending_addr = '0;
  logic [63:0] pending_data = '0;

  // Like hdr_ready, ring_req_ready is low from the fourth edge after ring_rst_n falls, and the
  // logic may run until that edge, so a response seen there still counts. From the fifth edge
  // the request is cut and no response may follow.
  int ring_low_edges = 0;

  always @(posedge ring_sample) begin
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= 4 && outputs_checked && ring_req_ready)
      fail($sformatf("ring_req_ready high %0d ring cycles into ring reset", ring_low_edges));
    if (ring_low_edges >= 5)
      ring_outstanding = 1'b0;

    if (outputs_checked && !ring_rsp_valid && (ring_rsp_error || ring_rsp_data != '0))
      fail($sformatf("ring_rsp_error %b ring_rsp_data %h while ring_rsp_valid is low",
                     ring_rsp_error, ring_rsp_data));

    if (ring_rsp_valid && debug)
      $display("%0.1f ns: ring response error %b data %h, outstanding %b", $realtime, ring_rsp_error,
               ring_rsp_data, ring_outstanding);
    if (ring_rsp_valid && outputs_checked) begin
      if (ring_previous_valid)
        fail("ring_rsp_valid high for two ring_clk cycles");
      if (!ring_outstanding) begin
        fail("ring response with no request outstanding");
      end else begin
        ring_outstanding = 1'b0;
        ring_responded = 1'b1;
        ring_response_error = ring_rsp_error;
        ring_response_data = ring_rsp_data;
        ring_response_ring_cycle = ring_cycle;
        ring_last_latency = int'(ring_cycle - ring_accept_ring_cycle);
        if (ring_last_latency > ring_max_latency)
          ring_max_latency = ring_last_latency;
      end
    end else if (ring_outstanding && ring_cycle > ring_accept_ring_cycle && ring_req_ready && ring_check) begin
      fail("ring_req_ready high while a request is outstanding");
    end else if (!ring_outstanding && ring_check && !ring_in_reset && !ring_req_ready
                 && ring_cycle > ring_response_ring_cycle + 1) begin
      fail("ring_req_ready low while the ring master is idle");
    end
    ring_previous_valid = ring_rsp_valid;
  end

  function automatic void ring_junk();
    ring_req_write = random32() % 2 == 0;
    ring_req_target = 4'(random32());
    ring_req_table = 3'(random32());
    ring_req_addr = 8'(random32());
    ring_req_data = {random32(), random32()};
  endfunction

  // Hooks for the scoreboard when a write is taken and when it is answered
  function automatic void ring_accepted(bit write, logic [3:0] target, logic [2:0] table_id,
                                        logic [7:0] addr, logic [63:0] data);
    ring_accept_cycle = cycle;
    if (write && target < 4'd8) begin
      pending_write = 1'b1;
      pending_slice = int'(target);
      pending_table = table_id;
      pending_addr = addr;
      pending_data = data;
      for (int i = 0; i < expected[target].size(); i++)
        if (expected[target][i].ending_cycle >= cycle - 16 && expected[target][i].result != FRAMING_RESULT
            && !expected[target][i].has_alternate) begin
          expect_t entry = expected[target][i];
          alternate_for_pending(int'(target), entry);
          expected[target][i] = entry;
        end
    end
  endfunction

  function automatic void alternate_for_pending(int slice, inout expect_t entry);
    sre_slice_model written;
    if (!pending_write || pending_slice != slice)
      return;
    written = new models[slice];
    void'(written.write(int'(pending_table), int'(pending_addr), pending_data));
    entry.alternate = lookup(written, entry.window, 1'b1);
    entry.has_alternate = entry.alternate != entry.result;
  endfunction

  // One request and its response; responded is low when a ring reset cut it off
  task automatic ring_request_body(input bit write, input logic [3:0] target, input logic [2:0] table_id,
                              input logic [7:0] addr, input logic [63:0] data,
                              output bit responded, output bit error, output logic [63:0] read_data);
    int waited = 0;
    responded = 1'b0;
    error = 1'b0;
    read_data = '0;

    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_target = target;
    ring_req_table = table_id;
    ring_req_addr = addr;
    ring_req_data = data;
    forever begin
      @(posedge ring_sample);
      if (ring_req_ready && ring_rst_n)
        break;
      waited++;
      if (waited > 400) begin
        fail("ring request not accepted within 400 ring cycles");
        ring_req_valid = 1'b0;
        return;
      end
    end
    ring_outstanding = 1'b1;
    ring_responded = 1'b0;
    ring_accept_ring_cycle = ring_cycle;
    if (debug)
      $display("%0.1f ns: ring request write %b target %0d table %0d address %0d data %h", $realtime,
               write, target, table_id, addr, data);
    ring_accepted(write, target, table_id, addr, data);

    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    ring_junk();
    waited = 0;
    while (!ring_responded && ring_outstanding) begin
      @(posedge ring_sample);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no ring response within 400 ring cycles (target %0d table %0d address %0d)",
                       target, table_id, addr));
        ring_outstanding = 1'b0;
        pending_write = 1'b0;
        return;
      end
    end
    if (!ring_responded) begin
      pending_write = 1'b0;
      return;
    end

    responded = 1'b1;
    error = ring_response_error;
    read_data = ring_response_data;
    if ((write || error) && read_data != '0)
      fail($sformatf("ring response data %h for a %s", read_data, error ? "refused request" : "write"));
    if (write && target < 4'd8 && !error)
      model_write(int'(target), table_id, addr, data);
    pending_write = 1'b0;
  endtask

  // Every request goes through one server process, so the body above has one call site
  bit call_valid = 1'b0;
  bit call_done = 1'b0;
  bit call_write;
  logic [3:0] call_target;
  logic [2:0] call_table;
  logic [7:0] call_addr;
  logic [63:0] call_data;
  bit call_responded;
  bit call_error;
  logic [63:0] call_read_data;

  initial
    forever begin
      wait (call_valid);
      ring_request_body(call_write, call_target, call_table, call_addr, call_data,
                        call_responded, call_error, call_read_data);
      call_valid = 1'b0;
      call_done = 1'b1;
    end

  task automatic ring_request(input bit write, input logic [3:0] target, input logic [2:0] table_id,
                              input logic [7:0] addr, input logic [63:0] data,
                              output bit responded, output bit error, output logic [63:0] read_data);
    wait (!call_valid);
    call_write = write;
    call_target = target;
    call_table = table_id;
    call_addr = addr;
    call_data = data;
    call_done = 1'b0;
    call_valid = 1'b1;
    wait (call_done);
    responded = call_responded;
    error = call_error;
    read_data = call_read_data;
  endtask

  task automatic ring_write(int target, logic [2:0] table_id, logic [7:0] addr, logic [63:0] data);
    bit responded;
    bit error;
    logic [63:0] read_data;
    ring_request(1'b1, 4'(target), table_id, addr, data, responded, error, read_data);
    if (responded && error)
      fail($sformatf("ring write to slice %0d table %0d address %0d refused", target, table_id, addr));
  endtask

  task automatic ring_read(int target, logic [2:0] table_id, logic [7:0] addr, output logic [63:0] read_data);
    bit responded;
    bit error;
    ring_request(1'b0, 4'(target), table_id, addr, '0, responded, error, read_data);
    if (responded && error)
      fail($sformatf("ring read of target %0d table %0d address %0d refused", target, table_id, addr));
  endtask

  task automatic ring_expect_error(bit write, int target, logic [2:0] table_id, logic [7:0] addr);
    bit responded;
    bit error;
    logic [63:0] read_data;
    ring_request(write, 4'(target), table_id, addr, {random32(), random32()}, responded, error, read_data);
    if (responded && !error)
      fail($sformatf("ring %s of target %0d table %0d address %0d not refused",
                     write ? "write" : "read", target, table_id, addr));
  endtask

  // Read a table word back and compare it with the model. Only the valid bit of a locator
  // control word is known before the word is written.
  task automatic ring_check_word(int slice, logic [2:0] table_id, logic [7:0] addr);
    logic [63:0] read_data;
    logic [63:0] want;
    logic [63:0] mask = '1;
    if (!word_written[slice][table_id][addr]) begin
      if (table_id != TABLE_LOCATOR || addr[0] == 1'b0) begin
        fail($sformatf("bench: slice %0d table %0d address %0d is read back but was never written",
                       slice, table_id, addr));
        return;
      end
      mask = 64'h8000_0000_0000_0000;
    end
    ring_read(slice, table_id, addr, read_data);
    void'(models[slice].read(int'(table_id), int'(addr), want));
    if ((read_data & mask) != (want & mask))
      fail($sformatf("slice %0d table %0d address %0d reads %h, expected %h",
                     slice, table_id, addr, read_data, want));
  endtask

  // TAP states, tracked by the bench from TMS to judge jtag_tdo
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // Unknown from power-up until the first TRST
  tap_state_t tap_state;
  bit tap_known = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  longint tck_edge_cycle = 0;

  always @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n) begin
      tap_state <= TAP_RESET;
      tap_known <= 1'b1;
    end else begin
      tap_state <= tap_next(tap_state, jtag_tms);
      tck_edge_cycle <= cycle;
    end

  always @(posedge tck_sample)
    if (tap_known && jtag_tdo !== 1'b0 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR)
      fail($sformatf("jtag_tdo is %b in TAP state %s", jtag_tdo, tap_state.name()));

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is read before the rising edge
  longint tck_fall_cycle = 0;

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge jtag_tck);
    tck_fall_cycle = cycle;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck_sample);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic tap_move(logic tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift from Run-Test/Idle and back, LSB first
  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_dr(int length, logic [511:0] data_in, output logic [511:0] data_out);
    logic tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_check_idcode();
    logic [511:0] data_out;
    tap_instruction(IR_IDCODE);
    tap_shift_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %h, expected %h of metal revision %0d", data_out[31:0], IDCODE, METAL_REVISION));
  endtask

  // The core cycle of the falling TCK edge in Update-DR of the last MBIST_RUN write
  longint mbist_request_cycle = 0;

  // Read the run request back; the same value is shifted in, since Update-DR writes it
  task automatic tap_check_run(bit run);
    logic [511:0] data_out;
    tap_instruction(IR_MBIST_RUN);
    tap_shift_dr(1, {511'd0, run}, data_out);
    if (data_out[0] != run)
      fail($sformatf("MBIST_RUN captures %b, expected %b", data_out[0], run));
  endtask

  // Poll the done bit of MBIST_STATUS, five TCK cycles a poll. done_cycle is the core cycle of
  // the Capture-DR edge that first saw done, so it is late by up to one poll and the crossing.
  task automatic tap_wait_done(longint from_cycle, int limit_cycles, output bit done,
                               output longint done_cycle, output int polls);
    logic tdo;
    longint capture_cycle;
    done = 1'b0;
    done_cycle = 0;
    polls = 0;
    tap_instruction(IR_MBIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    forever begin
      tap_move(1'b0);
      capture_cycle = cycle;
      tap_step(1'b1, 1'b0, tdo);
      polls++;
      tap_move(1'b1);
      if (tdo) begin
        done = 1'b1;
        done_cycle = capture_cycle;
        break;
      end
      if (cycle - from_cycle > limit_cycles)
        break;
      tap_move(1'b1);
      tap_move(1'b0);
    end
    tap_move(1'b0);
  endtask

  task automatic tap_read_status(output logic [511:0] status);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(STATUS_BITS, '0, status);
  endtask

  // Table plans and header windows of every slice
  sre_slice_tables tables [SLICES];

  initial begin
    #0;
    for (int s = 0; s < SLICES; s++)
      tables[s] = new(s, models[s]);
  end

  task automatic load_plan(int slice);
    foreach (tables[slice].plan[i])
      ring_write(slice, 3'(tables[slice].plan[i].table_number), 8'(tables[slice].plan[i].address),
                 tables[slice].plan[i].data);
  endtask

  // Traffic patterns

  function automatic void queue_beats_of(int slice, logic [1023:0] window, logic [15:0] tag, int count,
                                         bit last_on_final, bit first = 1'b1);
    for (int b = 0; b < count; b++)
      queue_beat(slice, first && b == 0, last_on_final && b == count - 1,
                 b < 4 ? sre_window_beat(sre_window_t'(window), b) : random256(),
                 b == 0 ? tag : 16'(random32()));
  endfunction

  // First, first and last, first and last, first, first and last: two cuts whose cutting beats
  // are dropped, and a one-beat packet between them
  function automatic void queue_cut_burst(int slice);
    queue_beat(slice, 1'b1, 1'b0, random256(), 16'(random32()));
    queue_beat(slice, 1'b1, 1'b1, random256(), 16'(random32()));
    queue_beat(slice, 1'b1, 1'b1, random256(), 16'(random32()));
    queue_beat(slice, 1'b1, 1'b0, random256(), 16'(random32()));
    queue_beat(slice, 1'b1, 1'b1, random256(), 16'(random32()));
  endfunction

  // Mixed traffic: every behavior and punt, pauses, and every framing case
  function automatic void queue_mixed(int slice, int packets, int pause_percent);
    bit after_cut = 1'b0;
    for (int n = 0; n < packets; n++) begin
      int pattern = after_cut ? 0 : random_range(0, 99);
      logic [1023:0] window = tables[slice].mixed_window(random_range(0, 12));
      logic [15:0] tag = 16'(random32());
      int gap1 = 0;
      int gap2 = 0;
      int gap3 = 0;
      after_cut = 1'b0;
      if (chance(pause_percent)) begin
        gap1 = random_range(0, 3);
        gap2 = chance(20) ? random_range(4, 40) : random_range(0, 3);
        gap3 = random_range(0, 3);
      end
      if (pattern < 66) begin
        queue_packet(slice, window, tag, gap1, gap2, gap3);
      end else if (pattern < 72) begin
        // Early hdr_last, one to three beats
        queue_beats_of(slice, window, tag, random_range(1, 3), 1'b1);
      end else if (pattern < 78) begin
        // Late hdr_last: the fifth or sixth beat carries it and is dropped
        queue_beats_of(slice, window, tag, 4, 1'b0);
        queue_idle(slice, gap2);
        queue_beats_of(slice, window, 16'(random32()), random_range(1, 2), 1'b1, 1'b0);
      end else if (pattern < 84) begin
        // Missing hdr_last
        queue_beats_of(slice, window, tag, 4, 1'b0);
      end else if (pattern < 90) begin
        // Cut by the next packet's first beat
        queue_beats_of(slice, window, tag, random_range(1, 3), 1'b0);
        queue_idle(slice, gap1);
        after_cut = 1'b1;
      end else if (pattern < 94) begin
        // A one-beat packet right behind a whole one
        queue_packet(slice, window, tag);
        queue_beats_of(slice, tables[slice].mixed_window(0), 16'(random32()), 1, 1'b1);
      end else if (pattern < 97) begin
        queue_cut_burst(slice);
      end else begin
        // Beats of no packet
        queue_beats_of(slice, window, tag, random_range(1, 3), chance(50), 1'b0);
      end
      if (chance(pause_percent))
        queue_idle(slice, random_range(0, 5));
    end
    if (after_cut)
      queue_packet(slice, tables[slice].mixed_window(0), 16'(random32()));
  endfunction

  function automatic void queue_line_rate(int slice, int packets);
    for (int n = 0; n < packets; n++)
      queue_packet(slice, tables[slice].key_window(tables[slice].keys[KEY_DT6], NEXT_IPV6, 0, 0, random_range(0, 1)),
                   16'(random32()));
  endfunction

  // Power-up and the end of a run

  task automatic wait_ready(int slice, int limit, string what);
    int waited = 0;
    while (!hdr_ready[slice]) begin
      @(posedge clk_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice %0d: hdr_ready not high %0d cycles after %s", slice, limit, what));
        return;
      end
    end
  endtask

  task automatic wait_ring_ready(int limit, string what);
    int waited = 0;
    while (!ring_req_ready) begin
      @(posedge ring_sample);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring_req_ready not high %0d ring cycles after %s", limit, what));
        return;
      end
    end
  endtask

  task automatic power_up(bit stop_tck);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tck_running = !stop_tck;
    #(1.0);
    jtag_trst_n = 1'b0;
    #(79.0 + 0.001 * random_range(0, 5000));
    if (!stop_tck)
      jtag_trst_n = 1'b1;
    #(0.001 * random_range(0, 9000));
    ring_rst_n = 1'b1;
    #(0.001 * random_range(0, 9000));
    rst_n = 1'b1;
    @(posedge clk_sample);
    outputs_checked = 1'b1;
    for (int s = 0; s < SLICES; s++)
      wait_ready(s, 16, "core reset release");
    wait_ring_ready(8, "ring reset release");
    wait_cycles(4);
    ring_check = 1'b1;
    for (int s = 0; s < SLICES; s++)
      ready_required[s] = 1'b1;
  endtask

  task automatic finish_run();
    drain();
    wait_cycles(8);
    for (int s = 0; s < SLICES; s++)
      foreach (expected[s][i])
        if (!expected[s][i].optional)
          fail($sformatf("slice %0d: result for tag %h never came", s, expected[s][i].tag));

    // Every first beat taken opens exactly one packet; core resets lose some of them
    if (!packets_lost)
      for (int s = 0; s < SLICES; s++)
        if (results_seen[s] != first_beats[s])
          fail($sformatf("slice %0d: %0d results for %0d first beats taken", s, results_seen[s], first_beats[s]));
    $display("run %s: %0d core cycles, %0d whole packets, %0d results, latency %0d, ring latency up to %0d ring cycles",
             test_name, cycle, whole_packets.sum(), results_seen.sum(), latency, ring_max_latency);
    errors += bench_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Counter reads: exact when nothing is in flight, else between the counts at request and response
  task automatic check_counter(int index, bit exact);
    bit responded;
    bit error;
    logic [63:0] read_data;
    logic [47:0] count_at_request;
    count_at_request = counters.count[index];
    ring_request(1'b0, TARGET_COUNTERS, 3'd0, 8'(index), '0, responded, error, read_data);
    if (!responded || error) begin
      fail($sformatf("counter %0d read refused", index));
      return;
    end
    if (read_data[63:48] != '0)
      fail($sformatf("counter %0d reads %h, bits 63:48 not zero", index, read_data));
    if (exact ? read_data[47:0] != counters.count[index]
              : (read_data[47:0] + 48'd1 < count_at_request || read_data[47:0] > counters.count[index]))
      fail($sformatf("counter %0d reads %0d, expected %s%0d", index, read_data[47:0],
                     exact ? "" : $sformatf("%0d to ", count_at_request), counters.count[index]));
  endtask

  // Tests

  task automatic load_all(bit full);
    for (int s = 0; s < SLICES; s++)
      tables[s].plan_tables(full);
    for (int s = 0; s < SLICES; s++)
      load_plan(s);
  endtask

  // Line-rate End.DT6 on every slice, hdr_valid high throughout
  task automatic test_workload();
    int packets = 750;
    real worst = 0.0;

    load_all(1'b0);
    wait_cycles(8);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int s = 0; s < SLICES; s++)
      queue_line_rate(s, packets);
    drain();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Steady state: from each slice's 16th result to its last
    for (int s = 0; s < SLICES; s++) begin
      real per_packet;
      if (whole_packets[s] != packets || results_seen[s] != packets || accepted_beats[s] != 4 * packets) begin
        fail($sformatf("slice %0d: %0d beats taken, %0d whole packets and %0d results of %0d",
                       s, accepted_beats[s], whole_packets[s], results_seen[s], packets));
        continue;
      end
      per_packet = real'(last_result_cycle[s] - steady_cycle[s]) / real'(results_seen[s] - 16);
      if (per_packet > worst)
        worst = per_packet;
    end
    $display("FIGURE slice_cycles_per_packet %0.2f", worst);
    $display("FIGURE latency_cycles %0d", latency);
    if (worst > 4.0)
      fail($sformatf("%0.2f cycles per packet, more than 4", worst));
    check_counter(4 * 0 + BEHAV_DT6, 1'b1);
    check_counter(4 * 7 + BEHAV_DT6, 1'b1);
  endtask

  // Every behavior, punt reason and framing case, with pauses
  task automatic test_mixed(int packets);
    for (int s = 0; s < SLICES; s++)
      tables[s].alternate_offsets = run_seed % 2 == 0;
    load_all(1'b1);
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < LOCATORS; index++)
        ring_check_word(s, TABLE_LOCATOR, 8'(2 * index + 1));

    // Two cuts and a one-beat packet in five beats give three punts, then a whole packet
    for (int s = 0; s < SLICES; s++) begin
      queue_cut_burst(s);
      queue_packet(s, tables[s].mixed_window(0), 16'(random32()));
    end
    drain();
    for (int s = 0; s < SLICES; s++)
      if (results_seen[s] != 4)
        fail($sformatf("slice %0d: %0d results for three framing punts and a whole packet", s, results_seen[s]));

    for (int s = 0; s < SLICES; s++)
      queue_mixed(s, packets, s < 4 ? 40 : 10);
    drain();
    locator_ties();
    drain();
    for (int index = 0; index < 32; index += 3)
      check_counter(index, 1'b1);

    // The run must have reached every reason, behavior, trie level, SRH size and way
    for (int reason = 1; reason <= (METAL_REVISION >= 2 ? PUNT_SIDOFF : PUNT_DEPTH); reason++)
      if (punts_seen[reason] == 0)
        fail($sformatf("mixed traffic gave no punt of reason %0d", reason));
    for (int i = 0; i < 4; i++) begin
      if (i < 3 && behaviors_seen[i] == 0)
        fail($sformatf("mixed traffic gave no result of behavior %0d", i));
      if (levels_seen[i] == 0)
        fail($sformatf("mixed traffic gave no next hop from trie level %0d", i));
      if (i < 3 && segments_seen[i] == 0)
        fail($sformatf("mixed traffic gave no result with %0d segments", i));
      if (i > 0 && i < 3 && ways_seen[i] == 0)
        fail($sformatf("mixed traffic gave no hit in SID way %0d", i - 1));
    end
    $display("mixed traffic: punts by reason %p, forwarded by behavior %p", punts_seen, behaviors_seen);
  endtask

  // Entry 14 copies a lower entry in turn, so that both match at one length and the lower one
  // must win, and then entry 15 copies entry 14. Entries 5 and 6 are left out, since a copy of 5
  // ties with entry 4 and 6 is invalid. Each seed's parity takes half of the lower entries, and
  // odd seeds the copy into entry 15, to keep the runs short.
  task automatic locator_ties();
    int lower [12] = '{0, 1, 2, 3, 4, 7, 8, 9, 10, 11, 12, 13};
    foreach (lower[n]) begin
      if (n % 2 != run_seed % 2)
        continue;
      for (int s = 0; s < SLICES; s++) begin
        ring_write(s, TABLE_LOCATOR, 8'(2 * 14), tables[s].locator_prefix(lower[n]));
        ring_write(s, TABLE_LOCATOR, 8'(2 * 14 + 1), tables[s].locator_word(lower[n]));
      end
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < KEYS; k++)
          if (tables[s].keys[k].locator == lower[n] && tables[s].keys[k].behavior != BEHAV_PUNT) begin
            queue_packet(s, tables[s].key_window(tables[s].keys[k], tables[s].natural_type(tables[s].keys[k])),
                         16'(random32()));
            break;
          end
      wait_queues_empty();
    end
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s, TABLE_LOCATOR, 8'(2 * 14), tables[s].locator_prefix(14));
      ring_write(s, TABLE_LOCATOR, 8'(2 * 14 + 1), tables[s].locator_word(14));
    end

    // Entry 14 against a higher entry of the same prefix and length
    if (run_seed % 2 == 0)
      return;
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s, TABLE_LOCATOR, 8'(2 * 15), tables[s].locator_prefix(14));
      ring_write(s, TABLE_LOCATOR, 8'(2 * 15 + 1), tables[s].locator_word(14));
    end
    for (int s = 0; s < SLICES; s++)
      queue_packet(s, tables[s].key_window(tables[s].keys[KEY_LOC8 + 6], NEXT_IPV6), 16'(random32()));
    wait_queues_empty();
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s, TABLE_LOCATOR, 8'(2 * 15), tables[s].locator_prefix(15));
      ring_write(s, TABLE_LOCATOR, 8'(2 * 15 + 1), tables[s].locator_word(15));
    end
  endtask

  // VRF D walks with each key bit that the trie reads flipped in turn, at every inner start byte.
  // IPv4 flips stop where the stride of level 1 would leave the planned words.
  task automatic test_lookup();
    int ipv6_lengths [5] = '{-1, 2, 3, 4, 5};
    int ipv4_lengths [7] = '{-1, 2, 3, 4, 5, 6, 7};

    for (int s = 0; s < SLICES; s++) begin
      tables[s].plan_tables(1'b0);
      tables[s].plan_deep();
    end
    for (int s = 0; s < SLICES; s++)
      load_plan(s);

    for (int s = 0; s < SLICES; s++) begin
      foreach (ipv6_lengths[i])
        for (int flip = 0; flip < 72; flip++)
          queue_packet(s, tables[s].deep_window(1'b1, flip, ipv6_lengths[i]), 16'(random32()));
      foreach (ipv4_lengths[i])
        for (int flip = 0; flip <= 32; flip++)
          if (flip <= 24 || flip == 32)
            queue_packet(s, tables[s].deep_window(1'b0, flip, ipv4_lengths[i]), 16'(random32()));
    end
    drain();

    for (int level = 0; level < 4; level++)
      if (levels_seen[level] == 0)
        fail($sformatf("deep walks gave no next hop from trie level %0d", level));
    disabled_entries();
  endtask

  // Entries of behavior 3 in way 0, way 1 and both, beside an empty word, another key and a hit,
  // each with every inner type and once behind a header punt
  task automatic disabled_entries();
    int cases [9] = '{KEY_OFF_WAY0, KEY_OFF_WAY0_HIT, KEY_OFF_WAY0_OTHER, KEY_OFF_WAY1, KEY_OFF_WAY1_HIT,
                      KEY_OFF_WAY1_OTHER, KEY_OFF_BOTH, KEY_OFF_INVALID, KEY_MISSING};
    int types [3] = '{NEXT_IPV6, NEXT_IPV4, NEXT_ETHERNET};
    int punts_before [16] = punts_seen;
    int ways_before [4] = ways_seen;

    for (int s = 0; s < SLICES; s++) begin
      int planned = tables[s].plan.size();
      tables[s].plan_disabled();
      for (int i = planned; i < tables[s].plan.size(); i++)
        ring_write(s, 3'(tables[s].plan[i].table_number), 8'(tables[s].plan[i].address), tables[s].plan[i].data);
    end
    for (int s = 0; s < SLICES; s++) begin
      foreach (cases[c]) begin
        key_t key = tables[s].keys[cases[c]];
        foreach (types[t])
          queue_packet(s, tables[s].key_window(key, types[t], 0, 0, random_range(0, 2)), 16'(random32()));
        queue_packet(s, tables[s].key_window(key, NEXT_IPV6, PUNT_SEGLEFT), 16'(random32()));
      end
    end
    drain();

    // Every case must have reached the scoreboard: per slice, the disabled ones without a hit,
    // the two with a hit and the misses
    if (punts_seen[PUNT_DISABLED] - punts_before[PUNT_DISABLED] != SLICES * 5 * 3 + (PUNT_DISABLED == PUNT_SIDMISS ? SLICES * 2 * 3 : 0))
      fail($sformatf("behavior 3 cases gave %0d punts of reason %0d", punts_seen[PUNT_DISABLED] - punts_before[PUNT_DISABLED],
                     PUNT_DISABLED));
    if (punts_seen[PUNT_SIDMISS] - punts_before[PUNT_SIDMISS] != SLICES * 2 * 3 + (PUNT_DISABLED == PUNT_SIDMISS ? SLICES * 5 * 3 : 0))
      fail($sformatf("behavior 3 cases gave %0d punts of reason %0d", punts_seen[PUNT_SIDMISS] - punts_before[PUNT_SIDMISS],
                     PUNT_SIDMISS));
    if (ways_seen[1] == ways_before[1] || ways_seen[2] == ways_before[2])
      fail("behavior 3 cases gave no hit in the other way");
  endtask

  // Background traffic, topped up every cycle: 1 line-rate End.DT6, 2 End.DT4 and End.DT6 of
  // VRF A paused between beats 1 and 3, 3 End.DT6 with short pauses
  int traffic_mode [SLICES];

  initial
    for (int s = 0; s < SLICES; s++) begin
      traffic_mode[s] = 0;
    end

  always @(posedge clk_sample)
    for (int s = 0; s < SLICES; s++)
      if (traffic_mode[s] != 0 && beats[s].size() < 12)
        case (traffic_mode[s])
          1: queue_line_rate(s, 1);
          2: queue_packet(s, tables[s].key_window(tables[s].keys[chance(50) ? KEY_DT4 : KEY_DT6],
                                        chance(50) ? NEXT_IPV4 : NEXT_IPV6),
                          16'(random32()), random_range(0, 2), random_range(20, 300), random_range(0, 40));
          default: queue_packet(s, tables[s].key_window(tables[s].keys[KEY_DT6], NEXT_IPV6), 16'(random32()),
                                random_range(0, 2), random_range(0, 3), random_range(0, 2));
        endcase

  task automatic stop_traffic();
    for (int s = 0; s < SLICES; s++)
      traffic_mode[s] = 0;
    drain();
  endtask

  // Reset monitors: no port takes a transfer from the fourth edge after its reset falls
  int core_low_edges = 0;

  always @(posedge clk_sample) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (outputs_checked && core_low_edges >= 4)
      for (int s = 0; s < SLICES; s++)
        if (hdr_ready[s])
          fail($sformatf("slice %0d: hdr_ready high %0d cycles into core reset", s, core_low_edges));
  end

  // Release monitors. A release crosses the two flops of the domain's reset synchronizer before
  // the logic leaves reset, and the port follows the logic a cycle later, so no port may be
  // ready at the first three edges after its reset pin rises. A pin that rises within the sample
  // lead counts one edge late, which the margin of one edge covers.
  int core_release_edges = 0;
  int core_hold_edges = 0;

  always @(posedge clk_sample) begin
    if (!rst_n) begin
      core_hold_edges = core_release_edges > 0 ? 1 : core_hold_edges + 1;
      core_release_edges = 0;
    end else begin
      core_release_edges++;
      if (core_hold_edges >= 4 && core_release_edges <= 3)
        for (int s = 0; s < SLICES; s++)
          if (hdr_ready[s])
            fail($sformatf("slice %0d: hdr_ready high %0d edges after rst_n rose, before the synchronized release",
                           s, core_release_edges));
    end
  end

  int ring_release_edges = 0;
  int ring_hold_edges = 0;

  always @(posedge ring_sample) begin
    if (!ring_rst_n) begin
      ring_hold_edges = ring_release_edges > 0 ? 1 : ring_hold_edges + 1;
      ring_release_edges = 0;
    end else begin
      ring_release_edges++;
      if (ring_hold_edges >= 4 && ring_release_edges <= 3 && ring_req_ready)
        fail($sformatf("ring_req_ready high %0d ring edges after ring_rst_n rose, before the synchronized release",
                       ring_release_edges));
    end
  end


  // Resets of given length, asserted at an arbitrary phase

  task automatic pulse_core_reset(real length_ns);
    for (int s = 0; s < SLICES; s++) begin
      ready_required[s] = 1'b0;
      foreach (expected[s][i])
        if (expected[s][i].ending_cycle >= cycle - MAX_LATENCY - 2)
          expected[s][i].optional = 1'b1;
    end
    core_reset_window = 1'b1;
    packets_lost = 1'b1;
    if (debug)
      $display("%0.1f ns: core reset", $realtime);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      forget_packets(s);
      models[s].reset();
    end
    counters.reset();
    for (int s = 0; s < SLICES; s++)
      wait_ready(s, 16, "core reset release");
    core_reset_window = 1'b0;
    for (int s = 0; s < SLICES; s++)
      ready_required[s] = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_in_reset = 1'b1;
    if (debug)
      $display("%0.1f ns: ring reset", $realtime);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    wait_ring_ready(8, "ring reset release");
    ring_in_reset = 1'b0;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    jtag_trst_n = 1'b0;
    #(length_ns);
    jtag_trst_n = 1'b1;
  endtask

  // A reset of the given kinds at each step through a ring write: 1 core, 2 ring, 4 TAP
  task automatic reset_through_request(int kinds, int steps, int first_target);
    int span;
    span = ring_max_latency > 0 ? ring_max_latency + 6 : 40;
    for (int step = 0; step < steps; step++) begin
      int target = (first_target + step) % SLICES;
      int address = tables[target].scratch_address();
      logic [63:0] old_word;
      logic [63:0] new_word = {1'b0, 31'(random32()), random32()};
      logic [63:0] read_data;
      bit responded;
      bit error;
      real offset = (real'(step) + 0.001 * random_range(0, 999)) * 10.0 * span / steps;

      old_word = {1'b0, 31'(random32()), random32()};
      ring_write(target, TABLE_SID_WAY1, 8'(address), old_word);
      fork
        ring_request(1'b1, 4'(target), TABLE_SID_WAY1, 8'(address), new_word, responded, error, read_data);
        begin
          wait (ring_outstanding);
          #(offset);
          fork
            if (kinds[0]) pulse_core_reset(50.0);
            if (kinds[1]) pulse_ring_reset(50.0);
            if (kinds[2]) pulse_tap_reset(10.0);
          join
        end
      join

      // Without a response, or with the error of a core reset, the write may or may not have landed
      ring_read(target, TABLE_SID_WAY1, 8'(address), read_data);
      if (!responded || (error && kinds[0])) begin
        if (read_data != old_word && read_data != new_word)
          fail($sformatf("slice %0d: word %0d reads %h after a cut write, neither %h nor %h",
                         target, address, read_data, old_word, new_word));
        model_write(target, TABLE_SID_WAY1, 8'(address), read_data);
      end else begin
        ring_check_word(target, TABLE_SID_WAY1, 8'(address));
      end
    end
  endtask

  // Each slice's window is at a different offset when the reset falls; odd slices have a
  // fresh first beat waiting, even ones continue their cut packet after the reset
  task automatic reset_through_windows(int kinds, int rounds);
    for (int round = 0; round < rounds; round++) begin
      wait_queues_empty();
      for (int s = 0; s < SLICES; s++) begin
        queue_idle(s, (s + 8 * round) % 12);
        queue_packet(s, tables[s].key_window(tables[s].keys[KEY_DT6], NEXT_IPV6), 16'(random32()), 0, 2, 1);
        queue_packet(s, tables[s].key_window(tables[s].keys[KEY_DT6], NEXT_IPV6), 16'(random32()), 1, 0, 0);
        queue_packet(s, tables[s].key_window(tables[s].keys[KEY_DT6], NEXT_IPV6), 16'(random32()));
      end
      wait_cycles(12);
      #(0.001 * random_range(0, 839));
      if (kinds[0])
        for (int s = 1; s < SLICES; s += 2) begin
          clear_queue(s);
          queue_packet(s, tables[s].key_window(tables[s].keys[KEY_DT6], NEXT_IPV6), 16'(random32()));
        end
      fork
        if (kinds[0]) pulse_core_reset(50.0);
        if (kinds[1]) pulse_ring_reset(50.0);
        if (kinds[2]) pulse_tap_reset(10.0);
      join
      drain();
    end
  endtask

  task automatic reload_locators();
    for (int s = 0; s < SLICES; s++)
      ring_write(s, TABLE_LOCATOR, 1, tables[s].locator_word(0));
  endtask

  task automatic test_reset_core();
    load_all(1'b0);
    reset_through_windows(1, 3);
    for (int s = 0; s < SLICES; s++) begin
      ring_check_word(s, TABLE_LOCATOR, 0);
      ring_check_word(s, TABLE_LOCATOR, 1);
    end
    reload_locators();
    for (int s = 0; s < SLICES; s++)
      traffic_mode[s] = 3;
    reset_through_request(1, 16, 0);
    reload_locators();
    check_counter(0 + BEHAV_PUNT, 1'b0);
    counter_read_through_reset();
    reload_locators();
    stop_traffic();
    check_counter(4 + BEHAV_DT6, 1'b1);
  endtask

  // A counter read that a core reset cuts is refused, or answered from its snapshot
  task automatic counter_read_through_reset();
    for (int step = 0; step < 6; step++) begin
      int index = 4 * step + BEHAV_DT6;
      bit responded;
      bit error;
      logic [63:0] read_data;
      logic [47:0] count_at_request = counters.count[index];
      logic [47:0] count_at_reset;
      fork
        ring_request(1'b0, TARGET_COUNTERS, 3'd0, 8'(index), '0, responded, error, read_data);
        begin
          wait (ring_outstanding);
          #(4.0 * step + 0.001 * random_range(0, 999));
          count_at_reset = counters.count[index];
          pulse_core_reset(50.0);
        end
      join
      if (!responded)
        fail($sformatf("counter %0d read cut by a core reset got no response", index));
      else if (!error && (read_data[47:0] < count_at_request || read_data[47:0] > count_at_reset))
        fail($sformatf("counter %0d read cut by a core reset gave %0d, expected %0d to %0d", index,
                       read_data[47:0], count_at_request, count_at_reset));
      if (debug)
        $display("counter read with a core reset %0d ns after it: error %b", 4 * step, error);
    end
  endtask

  task automatic test_reset_ring();
    load_all(1'b0);
    reset_through_windows(2, 2);
    for (int s = 0; s < SLICES; s++)
      traffic_mode[s] = 3;
    reset_through_request(2, 20, 3);
    stop_traffic();
    check_counter(12 + BEHAV_DT6, 1'b1);
  endtask

  // Make-before-break: copy VRF A's root block, switch the VRF, then reuse the old words for VRF D
  task automatic move_root(int slice, inout int base);
    int next_base = base == tables[slice].root_a ? 8'h80 : tables[slice].root_a;
    logic [63:0] word;
    for (int i = 0; i < 2; i++) begin
      void'(models[slice].read(TABLE_TRIE_LEVEL1, base + i, word));
      ring_write(slice, TABLE_TRIE_LEVEL1, 8'(next_base + i), word);
    end
    ring_write(slice, TABLE_VRF, 8'(tables[slice].vrf_a % 64), sre_vrf_entry(1'b1, 1, next_base, 16'hD000 + slice));
    for (int i = 0; i < 2; i++)
      ring_write(slice, TABLE_TRIE_LEVEL1, 8'(base + i), tables[slice].leaf(0, 16'h0, tables[slice].hop(13, 1, i)));
    ring_write(slice, TABLE_VRF, 8'(tables[slice].vrf_d), sre_vrf_entry(1'b1, 1, base, 16'hE000 + slice));
    base = next_base;
  endtask

  task automatic test_ring();
    int base [SLICES];
    for (int s = 0; s < SLICES; s++)
      tables[s].plan_tables(s == 2 || s == 5);
    for (int s = 0; s < SLICES; s++)
      load_plan(s);
    for (int s = 0; s < SLICES; s++) begin
      base[s] = tables[s].root_a;
      traffic_mode[s] = (s == 2 || s == 5) ? 2 : 1;
    end

    // Read back during line-rate traffic
    for (int s = 0; s < SLICES; s++) begin
      int pick = random_range(0, tables[s].plan.size() - 1);
      ring_check_word(s, TABLE_LOCATOR, 0);
      ring_check_word(s, TABLE_LOCATOR, 1);
      ring_check_word(s, 3'(tables[s].plan[pick].table_number), 8'(tables[s].plan[pick].address));
      ring_check_word(s, TABLE_VRF, 8'(tables[s].vrf_a % 64));
    end

    // Refused requests change nothing; targets 9 to 15 are answered at once
    for (int target = 9; target < 16; target++) begin
      ring_expect_error(random32() % 2 == 0, target, 3'(random32()), 8'(random32()));
      if (ring_last_latency > 4)
        fail($sformatf("target %0d answered after %0d ring cycles", target, ring_last_latency));
    end
    for (int target = 0; target < SLICES; target++)
      ring_expect_error(random32() % 2 == 0, target, 3'd7, 8'(random32()));
    ring_expect_error(1'b0, 6, 3'd7, 8'd5);
    ring_expect_error(1'b1, 1, TABLE_LOCATOR, 8'(2 * LOCATORS + 1));
    ring_expect_error(1'b0, 1, TABLE_LOCATOR, 8'd255);
    ring_expect_error(1'b1, 6, TABLE_VRF, 8'(64 + tables[6].vrf_a % 64));
    ring_expect_error(1'b0, 0, TABLE_VRF, 8'd64);
    ring_expect_error(1'b0, TARGET_COUNTERS, 3'd0, 8'd32);
    ring_expect_error(1'b1, TARGET_COUNTERS, 3'd0, 8'd4);
    ring_check_word(1, TABLE_LOCATOR, 1);
    ring_check_word(6, TABLE_VRF, 8'(tables[6].vrf_a % 64));

    // Root moves on slices 2 and 5 while their windows pause between beats 1 and 3
    for (int round = 0; round < 3; round++) begin
      move_root(2, base[2]);
      move_root(5, base[5]);
      check_counter(4 * 2 + BEHAV_DT6, 1'b0);
      check_counter(4 * 5 + BEHAV_DT4, 1'b0);
    end

    // Writes and reads of words the traffic does not use
    for (int s = 0; s < SLICES; s++) begin
      int address = tables[s].scratch_address();
      int level3 = 8'hC0 + random_range(0, 63);
      logic [63:0] data = {random32(), random32()};
      ring_write(s, TABLE_SID_WAY1, 8'(address), data);
      ring_write(s, TABLE_TRIE_LEVEL3, 8'(level3), ~data);
      ring_write(s, TABLE_VRF, 8'(60 + s % 4), {36'd0, 28'(random32())});
      ring_check_word(s, TABLE_SID_WAY1, 8'(address));
      ring_check_word(s, TABLE_TRIE_LEVEL3, 8'(level3));
      ring_check_word(s, TABLE_VRF, 8'(60 + s % 4));
      check_counter(4 * s + BEHAV_DT6, 1'b0);
    end

    stop_traffic();
    for (int index = 0; index < 32; index++)
      check_counter(index, 1'b1);
  endtask

  // Memory BIST

  string macro_names [6] = '{"u_sid_way0", "u_sid_way1", "u_vrf", "u_trie_level1", "u_trie_level2", "u_trie_level3"};

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The macros that the SRAM models' stuck-bit plusargs hit, with the address
  bit stuck_macro [48];
  int stuck_address = -1;

  function automatic void find_stuck();
    string path;
    int stuck_bit = -1;
    for (int m = 0; m < 48; m++)
      stuck_macro[m] = 1'b0;
    if (!$value$plusargs("sram_stuck_path=%s", path))
      return;
    void'($value$plusargs("sram_stuck_addr=%d", stuck_address));
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    for (int m = 0; m < 48; m++) begin
      bit vrf_macro = m % 6 == 2;
      string full = $sformatf("sre_top_tb.dut.u_slice%0d.%s.u_macro", m / 6, macro_names[m % 6]);
      if (contains(full, path) && stuck_address < (vrf_macro ? 64 : 256) && stuck_bit < (vrf_macro ? 28 : 64))
        stuck_macro[m] = 1'b1;
    end
  endfunction

  function automatic void check_status(logic [511:0] status);
    bit any_stuck = 1'b0;
    if (!status[0])
      fail("MBIST_STATUS: done is 0");
    for (int m = 0; m < 48; m++) begin
      bit failed = status[2 + 9 * m];
      logic [7:0] address = status[3 + 9 * m +: 8];
      any_stuck |= stuck_macro[m];
      if (failed != stuck_macro[m] || address != (stuck_macro[m] ? 8'(stuck_address) : 8'd0))
        fail($sformatf("MBIST_STATUS: macro %0d (slice %0d %s) fail %b address %0d, expected %b address %0d",
                       m, m / 6, macro_names[m % 6], failed, address, stuck_macro[m],
                       stuck_macro[m] ? stuck_address : 0));
    end
    if (status[1] != !any_stuck)
      fail($sformatf("MBIST_STATUS: pass is %b", status[1]));
  endfunction

  // Memory BIST at the header port, as each slice's port is seen: open, closing after the run
  // request, closed, briefly open again after a core reset, and opening after the request is
  // cleared. Entry must lower hdr_ready within ENTRY_LIMIT cycles of the request, a bound of
  // the bench, and a core reset may reopen the port for at most REOPEN_LIMIT cycles.
  localparam int ENTRY_LIMIT = 64;
  localparam int REOPEN_LIMIT = 16;
  localparam int MARCH_CYCLES = 17920;
  localparam int RUN_LIMIT = 18500;

  typedef enum int {PORT_OPEN, PORT_ENTERING, PORT_CLOSED, PORT_REOPEN, PORT_EXITING} port_state_t;

  // Entry cases, by what the slice had taken at the edge where hdr_ready fell
  localparam int ENTRY_FIRST = 0;
  localparam int ENTRY_SECOND = 1;
  localparam int ENTRY_THIRD = 2;
  localparam int ENTRY_ENDING = 3;
  localparam int ENTRY_OPEN1 = 4;
  localparam int ENTRY_OPEN2 = 5;
  localparam int ENTRY_OPEN3 = 6;
  localparam int ENTRY_IDLE = 7;
  localparam int ENTRY_SINGLE = 8;
  localparam int ENTRY_CUT = 9;
  localparam int ENTRY_CUTTER = 10;
  localparam int ENTRY_CASES = 11;

  string entry_case_names [ENTRY_CASES] = '{
    "first beat taken at that edge", "second beat taken at that edge", "third beat taken at that edge",
    "ending beat taken at that edge", "one beat open", "two beats open", "three beats open",
    "no packet open", "one-beat packet at that edge", "first beat cutting a packet at that edge",
    "cutting first-and-last beat dropped at that edge"};

  port_state_t port_state [SLICES];
  bit ready_before [SLICES];
  longint port_fall_edge [SLICES];
  int reopen_high [SLICES];
  bit entry_seen [ENTRY_CASES];
  longint entry_deadline = -1;
  longint reopen_cycle = 0;
  bit run_held = 1'b0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      port_state[s] = PORT_OPEN;
      ready_before[s] = 1'b0;
      port_fall_edge[s] = -1;
      reopen_high[s] = 0;
    end
    foreach (entry_seen[i])
      entry_seen[i] = 1'b0;
  end

  // The edge where hdr_ready fell ends an open packet; with a beat taken at that edge, the next
  // edge does
  function automatic void enter_mbist(int slice);
    longint fall_edge = cycle - 1;
    bit took = last_accept_cycle[slice] == fall_edge;
    int entry_case;

    if (!took)
      entry_case = open_packet[slice] ? ENTRY_OPEN1 + open_beats[slice] - 1 : ENTRY_IDLE;
    else if (taken_index[slice] < 0)
      entry_case = taken_cut[slice] ? ENTRY_CUTTER : ENTRY_IDLE;
    else if (taken_cut[slice])
      entry_case = ENTRY_CUT;
    else if (taken_single[slice])
      entry_case = ENTRY_SINGLE;
    else if (!open_packet[slice])
      entry_case = ENTRY_ENDING;
    else
      entry_case = ENTRY_FIRST + taken_index[slice];
    entry_seen[entry_case] = 1'b1;
    if (debug)
      $display("%0.1f ns: slice %0d closes at edge %0d, %s", $realtime, slice, fall_edge,
               entry_case_names[entry_case]);

    if (open_packet[slice]) begin
      expect_t entry;
      entry.tag = open_tag[slice];
      entry.result = FRAMING_RESULT;
      entry.alternate = '0;
      entry.has_alternate = 1'b0;
      entry.optional = 1'b0;
      entry.ending_cycle = took ? fall_edge + 1 : fall_edge;
      entry.window = '0;
      expected[slice].push_back(entry);
    end
    forget_packets(slice);
    port_fall_edge[slice] = fall_edge;
    port_state[slice] = PORT_CLOSED;
  endfunction

  function automatic void watch_port(int slice);
    bit fell = ready_before[slice] && !hdr_ready[slice];
    ready_before[slice] = hdr_ready[slice];
    case (port_state[slice])
      PORT_ENTERING: begin
        if (fell && !core_reset_window) begin
          enter_mbist(slice);
        end else if (hdr_ready[slice] && entry_deadline >= 0 && cycle > entry_deadline) begin
          fail($sformatf("slice %0d: hdr_ready still high %0d cycles after the run request", slice, ENTRY_LIMIT));
          port_state[slice] = PORT_CLOSED;
        end
      end
      PORT_REOPEN: begin
        if (hdr_ready[slice])
          reopen_high[slice]++;
        if (fell) begin
          enter_mbist(slice);
        end else if (cycle > reopen_cycle + REOPEN_LIMIT) begin
          if (hdr_ready[slice])
            fail($sformatf("slice %0d: hdr_ready high %0d cycles after a core reset in memory BIST",
                           slice, REOPEN_LIMIT));
          port_state[slice] = PORT_CLOSED;
        end
      end
      PORT_CLOSED:
        if (hdr_ready[slice] && !core_reset_window)
          fail($sformatf("slice %0d: hdr_ready high in memory BIST", slice));
      PORT_EXITING:
        if (hdr_ready[slice])
          port_state[slice] = PORT_OPEN;
      default: ;
    endcase
  endfunction

  // Before the run request is set, and when it is cleared; after memory BIST beats are dropped
  // until one with hdr_first, and the tables are unknown
  function automatic void expect_entry();
    run_held = 1'b1;
    entry_deadline = -1;
    for (int s = 0; s < SLICES; s++) begin
      ready_required[s] = 1'b0;
      port_state[s] = PORT_ENTERING;
    end
  endfunction

  function automatic void expect_exit();
    run_held = 1'b0;
    entry_deadline = -1;
    for (int s = 0; s < SLICES; s++) begin
      ready_required[s] = 1'b0;
      port_state[s] = PORT_EXITING;
      forget_packets(s);
      models[s].mbist();
      forget_sram_words(s);
    end
  endfunction

  // MBIST_RUN from Run-Test/Idle up to Exit1-DR, with the new value shifted in
  task automatic tap_prepare_run(bit run, bit select = 1'b1);
    logic tdo;
    if (select)
      tap_instruction(IR_MBIST_RUN);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, run, tdo);
  endtask

  // Update-DR and back to Run-Test/Idle
  task automatic tap_finish_run(bit run);
    if (run)
      expect_entry();
    tap_move(1'b1);
    if (!run)
      expect_exit();
    tap_move(1'b0);
    mbist_request_cycle = tck_fall_cycle;
    if (run)
      entry_deadline = mbist_request_cycle + ENTRY_LIMIT;
    if (debug)
      $display("%0.1f ns: run request %b at edge %0d", $realtime, run, mbist_request_cycle);
  endtask

  // Cycles from the falling TCK edge in Update-DR to the edge at which hdr_ready fell, as last seen
  int entry_latency = 0;

  // Every port closes at the same edge, since entry does not wait for any packet
  task automatic wait_closed(string what);
    bit closed = 1'b0;
    int waited = 0;
    while (!closed) begin
      @(posedge clk_sample);
      waited++;
      closed = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (port_state[s] != PORT_CLOSED)
          closed = 1'b0;
      if (waited > 4 * ENTRY_LIMIT + 400) begin
        fail($sformatf("%s: hdr_ready not low on every slice", what));
        return;
      end
    end
    for (int s = 1; s < SLICES; s++)
      if (port_fall_edge[s] != port_fall_edge[0])
        fail($sformatf("%s: hdr_ready fell at edge %0d on slice %0d and at edge %0d on slice 0",
                       what, port_fall_edge[s], s, port_fall_edge[0]));
    entry_latency = int'(port_fall_edge[0] - mbist_request_cycle);
    $display("%s: hdr_ready fell %0d cycles after the run request", what, entry_latency);
  endtask

  task automatic end_mbist(string what, bit select = 1'b1);
    tap_prepare_run(1'b0, select);
    tap_finish_run(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      wait_ready(s, 200, what);
      ready_required[s] = 1'b1;
    end
  endtask

  // Done is 0 at the first poll, and sets after the March but within the run's limit
  task automatic wait_mbist_done(longint from_cycle, string what);
    bit done;
    longint done_cycle;
    int polls;
    tap_wait_done(from_cycle, 3 * RUN_LIMIT, done, done_cycle, polls);
    if (!done) begin
      fail($sformatf("%s: MBIST not done %0d cycles after the run request", what, cycle - from_cycle));
      return;
    end
    if (polls < 2)
      fail($sformatf("%s: done already set at the first poll", what));
    if (done_cycle - from_cycle > RUN_LIMIT)
      fail($sformatf("%s: done seen %0d cycles after the run request, over %0d", what, done_cycle - from_cycle, RUN_LIMIT));
    if (done_cycle - from_cycle < MARCH_CYCLES)
      fail($sformatf("%s: done seen %0d cycles after the run request, before the March can end", what,
                     done_cycle - from_cycle));
    $display("%s: done seen %0d cycles after the run request", what, done_cycle - from_cycle);
    mbist_run_cycles = done_cycle - from_cycle;
  endtask

  longint mbist_run_cycles = 0;

  // While a run is under way, done, pass and the fields of slices 0 and 1 up to their last macro
  // with a stuck bit read 0; a shorter shift leaves time to see done rise
  int status_start_bits = 2;

  task automatic tap_read_status_start(output logic [511:0] status);
    status_start_bits = 2;
    for (int m = 0; m < 12; m++)
      if (stuck_macro[m])
        status_start_bits = 11 + 9 * m;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(status_start_bits, '0, status);
  endtask

  function automatic void check_status_clear(logic [511:0] status, string what);
    logic [511:0] mask = ~('1 << status_start_bits);
    if ((status & mask) != '0)
      fail($sformatf("%s: MBIST_STATUS not cleared at run start (%h)", what, status & mask));
  endfunction

  // Header traffic around an entry; whatever the edge at which hdr_ready falls, each slice then
  // stands at another place in its packets
  function automatic logic [1023:0] dt6_window(int slice);
    return tables[slice].key_window(tables[slice].keys[KEY_DT6], NEXT_IPV6);
  endfunction

  // End.DT6 down VRF A to level-3 word 0x34, so that the walk still reads the trie after the
  // stages ahead of it have drained
  function automatic logic [1023:0] level3_window(int slice);
    sre_packet_builder builder = new();
    logic [127:0] destination = random128();
    destination[127:120] = 8'h18;
    builder.end_dt6(tables[slice].segment_id(0, tables[slice].keys[KEY_DT6].func), destination, random_range(0, 2));
    builder.random_fill = 1'b1;
    return builder.build();
  endfunction

  function automatic void queue_entry_traffic(int pattern);
    for (int s = 0; s < SLICES; s++) begin
      int role = 8 * pattern + s;
      case (role)
        0, 1, 2, 3, 15: begin
          queue_idle(s, role % 4);
          for (int n = 0; n < 60; n++)
            queue_packet(s, dt6_window(s), 16'(random32()));
        end
        4: queue_packet(s, dt6_window(s), 16'(random32()), 3000, 0, 0);
        5: queue_packet(s, dt6_window(s), 16'(random32()), 0, 0, 3000);
        14: queue_packet(s, dt6_window(s), 16'(random32()), 0, 3000, 0);
        6:
          for (int n = 0; n < 50; n++)
            queue_cut_burst(s);
        8, 9, 10, 11: begin
          queue_idle(s, role % 2);
          for (int n = 0; n < 120; n++) begin
            queue_beat(s, 1'b1, 1'b0, random256(), 16'(random32()));
            queue_beat(s, role < 10, role < 10, random256(), 16'(random32()));
          end
        end
        13:
          for (int n = 0; n < 30; n++) begin
            queue_packet(s, dt6_window(s), 16'(random32()), 1, 1, 1);
            queue_idle(s, 1);
          end
        12:
          for (int n = 0; n < 240; n++)
            queue_beat(s, 1'b1, 1'b1, random256(), 16'(random32()));
        default: ;
      endcase
    end
  endfunction

  // A locator write that the slice takes just before memory BIST entry must still be cleared by
  // it. TCK is held before Update-DR and released a chosen time after the write is offered, and
  // the sweep closes in on the shortest delay at which the write still lands.
  localparam int PROBE_SLICE = 4;
  localparam int PROBE_LOCATOR = 9;

  task automatic entry_probe(real delay_ns, output bit landed);
    bit responded;
    bit error;
    logic [63:0] read_data;
    logic [63:0] control = sre_locator_control(1'b1, 40, 40);
    logic [127:0] segment = {32'h2001_0db8, 16'h0900 + 16'(PROBE_SLICE), 16'h0042, random32(), random32()};
    sre_packet_builder builder = new();

    tap_prepare_run(1'b1, 1'b0);
    tck_hold = 1'b1;
    fork
      ring_request(1'b1, 4'(PROBE_SLICE), TABLE_LOCATOR, 8'(2 * PROBE_LOCATOR + 1), control,
                   responded, error, read_data);
      begin
        wait (ring_req_valid);
        #(delay_ns);
        tck_hold = 1'b0;
      end
      tap_finish_run(1'b1);
    join
    landed = responded && !error;
    if (!responded)
      fail("locator write at memory BIST entry got no response");
    wait_closed($sformatf("locator write, TCK released %0.2f ns after it", delay_ns));
    wait_cycles(100);
    end_mbist("memory BIST after a locator write", 1'b0);

    ring_check_word(PROBE_SLICE, TABLE_LOCATOR, 8'(2 * PROBE_LOCATOR + 1));
    builder.end_dt6(segment, random128(), 0);
    queue_packet(PROBE_SLICE, builder.build(), 16'(random32()));
    drain();
  endtask

  task automatic locator_write_at_entry();
    real early = 0.0;
    real late = 240.0;
    bit landed_early;
    bit landed_late;
    bit landed;

    ring_write(PROBE_SLICE, TABLE_LOCATOR, 8'(2 * PROBE_LOCATOR), {32'h2001_0db8, 16'h0900 + 16'(PROBE_SLICE), 16'h0000});
    ring_write(PROBE_SLICE, TABLE_LOCATOR, 8'(2 * PROBE_LOCATOR + 1), sre_locator_control(1'b0, 24, 16));
    tap_instruction(IR_MBIST_RUN);
    entry_probe(early, landed_early);
    entry_probe(late, landed_late);
    if (landed_early || !landed_late) begin
      fail($sformatf("bench: locator writes with TCK released %0.0f and %0.0f ns after them land %b and %b",
                     early, late, landed_early, landed_late));
      return;
    end
    repeat (9) begin
      real middle = (early + late) / 2.0;
      entry_probe(middle, landed);
      if (landed)
        late = middle;
      else
        early = middle;
    end
    $display("locator write: lands with TCK released %0.2f ns after it, refused at %0.2f ns", late, early);
  endtask

  // A whole packet whose last beat is taken around the edge at which hdr_ready falls, with the
  // rest of slice 0's pipeline empty. The slice must not report idle while the packet is still
  // in its pipeline, or the March would start under the packet's table reads. The packet walks
  // to trie level 3, which it reads after every stage ahead of the trie has drained.
  bit behind_at_fall = 1'b0;

  task automatic entry_behind_packet(int lead, output int late);
    logic [1023:0] window;
    longint distance;
    int whole_before;

    tables[0].plan_tables(1'b0);
    load_plan(0);
    window = level3_window(0);
    whole_before = whole_packets[0];
    tap_prepare_run(1'b1, 1'b0);
    fork
      tap_finish_run(1'b1);
      begin
        longint previous_fall;
        repeat (2) begin
          previous_fall = tck_fall_cycle;
          wait (tck_fall_cycle != previous_fall);
        end
        queue_idle(0, entry_latency + lead > 9 ? entry_latency + lead - 9 : 0);
        queue_packet(0, window, 16'(random32()));
      end
    join
    wait_closed($sformatf("entry behind a packet, lead %0d", lead));
    distance = port_fall_edge[0] - last_accept_cycle[0];
    late = whole_packets[0] > whole_before ? -int'(distance) : 1;
    if (late == 0)
      behind_at_fall = 1'b1;
    if (late > 0)
      $display("entry behind a packet: slice 0 took its last beat %0d cycles before hdr_ready fell, inside the packet", distance);
    else
      $display("entry behind a packet: slice 0 took its last beat %0d cycles before hdr_ready fell, the packet's last", distance);
    wait_cycles(100);
    end_mbist("memory BIST behind a packet", 1'b0);
    drain();
  endtask

  // Two runs in a row with header traffic at entry, a ring read outstanding at the first, and the
  // locator write sweep
  task automatic test_mbist();
    logic [511:0] status;
    logic [63:0] read_data;
    bit responded;
    bit error;

    find_stuck();
    load_all(1'b0);
    for (int s = 0; s < 7; s++)
      traffic_mode[s] = 1;
    wait_cycles(100);
    for (int s = 0; s < 7; s++)
      traffic_mode[s] = 0;

    // First run: the pipelines drain on loaded tables while the ring read finishes or is refused
    tap_prepare_run(1'b1);
    queue_entry_traffic(0);
    fork
      begin
        ring_request(1'b0, 4'd4, TABLE_VRF, 8'(tables[4].vrf_a % 64), '0, responded, error, read_data);
        if (!responded)
          fail("ring read outstanding at MBIST entry got no response");
        else if (!error && read_data != {36'd0, sre_vrf_entry(1'b1, 1, tables[4].root_a, 16'hD000 + 4)})
          fail($sformatf("ring read outstanding at MBIST entry gave %h", read_data));
      end
      begin
        wait (ring_outstanding);
        tap_finish_run(1'b1);
      end
    join
    wait_closed("first run");

    // Ring requests to slices are refused during the March, the counters still answer
    ring_expect_error(1'b0, 2, TABLE_SID_WAY0, 8'd7);
    ring_expect_error(1'b1, 6, TABLE_TRIE_LEVEL2, 8'd9);
    ring_expect_error(1'b0, 7, TABLE_LOCATOR, 8'd1);
    check_counter(4 * 0 + BEHAV_DT6, 1'b1);
    wait_mbist_done(mbist_request_cycle, "first run");
    $display("FIGURE mbist_cycles %0d", mbist_run_cycles);
    tap_check_run(1'b1);

    // The status stays after the request is cleared; packets then punt (locator)
    end_mbist("the run request was cleared");
    tap_read_status(status);
    check_status(status);
    drain();
    for (int s = 0; s < SLICES; s++)
      queue_line_rate(s, 4);
    drain();

    // Second run: the status is cleared as it starts
    tap_prepare_run(1'b1);
    queue_entry_traffic(1);
    tap_finish_run(1'b1);
    wait_closed("second run");
    tap_read_status_start(status);
    check_status_clear(status, "second run");
    wait_mbist_done(mbist_request_cycle, "second run");
    end_mbist("the second run request was cleared");
    tap_read_status(status);
    check_status(status);
    drain();

    locator_write_at_entry();
    // The entry edge moves by a cycle with the phase of TCK, so the lead follows what was seen
    begin
      int lead = 2;
      int late;
      for (int probe = 0; probe < 12 && !(probe >= 6 && behind_at_fall); probe++) begin
        entry_behind_packet(lead, late);
        lead = probe < 5 ? lead + 1 : lead - (late > 0 ? 1 : late < 0 ? -1 : 0);
      end
    end
    if (!behind_at_fall)
      fail("bench: no whole packet ended at the edge at which hdr_ready fell");

    for (int c = 0; c < ENTRY_CASES; c++)
      if (!entry_seen[c])
        fail($sformatf("memory BIST entry never met the case: %s", entry_case_names[c]));

    // Tables loaded again give lookups
    for (int s = 0; s < SLICES; s++)
      if (s == 0 || s == 5) begin
        tables[s].plan_tables(1'b0);
        load_plan(s);
      end
    for (int s = 0; s < SLICES; s++)
      queue_line_rate(s, 8);
  endtask

  // Core reset with the run request held. Every DPU offers beats through the release, and the
  // beats taken while hdr_ready is briefly high are handled as at any entry.
  task automatic core_reset_in_mbist();
    int longest = 0;
    for (int s = 0; s < SLICES; s++) begin
      clear_queue(s);
      case (s)
        0, 6:
          for (int n = 0; n < 8; n++)
            queue_packet(s, dt6_window(s), 16'(random32()), s == 6, 0, 0);
        1: begin
          queue_beat(s, 1'b0, 1'b0, random256(), 16'(random32()));
          queue_beat(s, 1'b0, 1'b1, random256(), 16'(random32()));
          for (int n = 0; n < 8; n++)
            queue_packet(s, dt6_window(s), 16'(random32()));
        end
        2:
          for (int n = 0; n < 8; n++)
            queue_cut_burst(s);
        3:
          for (int n = 0; n < 32; n++)
            queue_beat(s, 1'b1, 1'b1, random256(), 16'(random32()));
        4: queue_packet(s, dt6_window(s), 16'(random32()), 0, 1, 3000);
        7: begin
          queue_beat(s, 1'b1, 1'b0, random256(), 16'(random32()));
          queue_beat(s, 1'b1, 1'b0, random256(), 16'(random32()));
          queue_packet(s, dt6_window(s), 16'(random32()));
        end
        default: ;
      endcase
    end

    core_reset_window = 1'b1;
    rst_n = 1'b0;
    #(50.0 + 0.001 * random_range(0, 5000));
    rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      forget_packets(s);
      models[s].reset();
      reopen_high[s] = 0;
    end
    counters.reset();
    core_reset_window = 1'b0;
    reopen_cycle = cycle;
    for (int s = 0; s < SLICES; s++)
      port_state[s] = PORT_REOPEN;
    wait_cycles(REOPEN_LIMIT + 2);
    for (int s = 0; s < SLICES; s++)
      if (reopen_high[s] > longest)
        longest = reopen_high[s];
    $display("core reset in memory BIST: hdr_ready high for up to %0d cycles after the release", longest);
  endtask

  // All pipes idle at entry and a stuck bit if the plusargs give one. A second run clears the
  // status as it starts, a core reset in its March starts it again, and after that run a core
  // reset clears the status and a TAP reset ends memory BIST.
  task automatic test_mbist_idle();
    logic [511:0] status;
    longint release_cycle;

    find_stuck();
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s, TABLE_LOCATOR, 8'd0, tables[s].locator_prefix(0));
      ring_write(s, TABLE_LOCATOR, 8'd1, tables[s].locator_word(0));
    end
    tap_prepare_run(1'b1);
    tap_finish_run(1'b1);
    wait_closed("idle run");
    wait_mbist_done(mbist_request_cycle, "idle run");
    $display("FIGURE mbist_cycles %0d", mbist_run_cycles);
    end_mbist("the run request was cleared");
    tap_read_status(status);
    check_status(status);

    tap_prepare_run(1'b1);
    tap_finish_run(1'b1);
    wait_closed("second run");
    tap_read_status_start(status);
    check_status_clear(status, "second run");
    wait_cycles(random_range(2000, 12000));
    core_reset_in_mbist();
    release_cycle = cycle;
    wait_mbist_done(release_cycle, "run restarted by a core reset");
    tap_read_status(status);
    check_status(status);

    core_reset_in_mbist();
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(2, '0, status);
    if (status[1:0] != 2'b00)
      fail("MBIST_STATUS done or pass still set after a core reset");

    // TRST clears the run request
    expect_exit();
    pulse_tap_reset(10.0);
    for (int s = 0; s < SLICES; s++) begin
      wait_ready(s, 200, "TRST ended memory BIST");
      ready_required[s] = 1'b1;
    end
    tap_logic_reset();
    tap_check_run(1'b0);
    for (int s = 0; s < SLICES; s++)
      queue_line_rate(s, 4);
  endtask

  // TAP reset alone in mid-traffic, each followed at once by TMS 0,1,1,0,0 into Shift-IR
  task automatic tap_reset_then_shift_ir();
    logic [3:0] captured;
    logic tdo;
    pulse_tap_reset(10.0);
    if (tap_state != TAP_RESET)
      fail("bench TAP model not in Test-Logic-Reset after TRST");
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_BYPASS[i], tdo);
      captured[i] = tdo;
    end
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR right after TRST gave %b", captured));
    tap_move(1'b1);
    tap_move(1'b0);
    tap_check_idcode();
  endtask

  // Ring request sweeps with all three resets together, a TAP reset alone in traffic, and a
  // TAP reset through the start of memory BIST
  task automatic test_reset_all();
    load_all(1'b0);
    for (int s = 0; s < SLICES; s++)
      traffic_mode[s] = 3;

    // From a random state: traffic, a ring write in flight and the TAP mid-shift
    fork
      begin
        bit responded;
        bit error;
        logic [63:0] read_data;
        ring_request(1'b1, 4'(random_range(0, 7)), TABLE_SID_WAY1, 8'd0, '0, responded, error, read_data);
      end
      begin
        logic [511:0] data_out;
        logic [3:0] captured;
        tap_shift_ir(IR_IDCODE, captured);
        tap_shift_dr(16, '0, data_out);
      end
      begin
        wait_cycles(random_range(20, 400));
        fork
          pulse_core_reset(50.0 + 0.01 * random_range(0, 2000));
          pulse_ring_reset(50.0 + 0.01 * random_range(0, 2000));
          pulse_tap_reset(10.0 + 0.01 * random_range(0, 500));
        join
      end
    join
    tap_reset_then_shift_ir();
    reload_locators();
    ring_check_word(4, TABLE_LOCATOR, 1);
    for (int s = 0; s < SLICES; s++)
      model_write(s, TABLE_SID_WAY1, 8'd0, '0);
    for (int s = 0; s < SLICES; s++)
      ring_write(s, TABLE_SID_WAY1, 8'd0, '0);

    reset_through_request(7, 12, 5);
    reload_locators();
    for (int round = 0; round < 4; round++) begin
      wait_cycles(random_range(10, 300));
      tap_reset_then_shift_ir();
    end
    stop_traffic();

    // TAP reset at each core cycle after the run request; memory BIST must end every time
    for (int step = 0; step < 8; step++) begin
      tap_prepare_run(1'b1);
      tap_finish_run(1'b1);
      #(0.84 * step + 0.001 * random_range(0, 800));
      expect_exit();
      pulse_tap_reset(10.0);
      wait_cycles(200);
      for (int s = 0; s < SLICES; s++)
        wait_ready(s, 200, "TRST cleared the run request");
      for (int s = 0; s < SLICES; s++)
        ready_required[s] = 1'b1;
      tap_logic_reset();
      tap_check_run(1'b0);
    end

    // The March may have started, so only slice 0 is loaded again and used
    tables[0].plan_tables(1'b0);
    load_plan(0);
    queue_line_rate(0, 16);
  endtask

  // TRST held with TCK stopped while the core leaves reset, then the TAP instructions
  task automatic test_tap();
    logic [511:0] data_out;
    logic [3:0] captured;

    // power_up left TRST low and TCK stopped
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++)
      if (!hdr_ready[s])
        fail($sformatf("slice %0d: hdr_ready low with TRST held and TCK stopped", s));
    if (jtag_tdo !== 1'b0)
      fail("jtag_tdo not 0 with TRST held");
    for (int s = 0; s < SLICES; s++)
      queue_packet(s, tables[s].mixed_window(9), 16'(random32()));
    drain();

    // Release TRST, start TCK and go straight to Shift-IR
    #(3.3);
    jtag_trst_n = 1'b1;
    #(7.1);
    tck_running = 1'b1;
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      logic tdo;
      tap_step(i == 3, IR_IDCODE[i], tdo);
      captured[i] = tdo;
    end
    if (captured != 4'b0001)
      fail($sformatf("first Capture-IR after TRST gave %b", captured));
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE)
      fail($sformatf("IDCODE after TRST reads %h, expected %h of metal revision %0d", data_out[31:0], IDCODE,
                     METAL_REVISION));

    // BYPASS and unlisted codes: one bit captured as 0, data delayed by one. The last bit
    // shifted in is 1, so a code taken for MBIST_RUN would start memory BIST at Update-DR.
    for (int code = 0; code < 16; code++) begin
      logic [31:0] pattern = random32();
      if (code == IR_IDCODE || code == IR_MBIST_RUN || code == IR_MBIST_STATUS)
        continue;
      tap_instruction(4'(code));
      tap_shift_dr(33, {479'd0, 1'b1, pattern}, data_out);
      if (data_out[0] != 1'b0 || data_out[32:1] != pattern)
        fail($sformatf("instruction %b: bypass gave %h for %h", code[3:0], data_out[32:0], pattern));
    end

    // Test-Logic-Reset by TMS selects IDCODE again; MBIST_RUN holds 0 and is not started
    tap_logic_reset();
    tap_shift_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", data_out[31:0]));
    tap_check_run(1'b0);
    tap_check_run(1'b0);

    // Test-Logic-Reset by TMS alone clears a run request that is set, and memory BIST ends
    tap_prepare_run(1'b1);
    tap_finish_run(1'b1);
    wait_closed("run request before Test-Logic-Reset by TMS");
    expect_exit();
    tap_logic_reset();
    for (int s = 0; s < SLICES; s++) begin
      wait_ready(s, 200, "Test-Logic-Reset by TMS");
      ready_required[s] = 1'b1;
    end
    tap_check_run(1'b0);

    // Capture-DR straight to Exit1-DR still captures, and Pause-IR goes on shifting
    tap_instruction(IR_IDCODE);
    begin
      logic [31:0] value;
      logic [3:0] captured;
      logic tdo;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 1'b0, tdo);
        value[i] = tdo;
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (value != IDCODE)
        fail($sformatf("IDCODE captured before Exit1-DR reads %h", value));

      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, IR_BYPASS[i], tdo);
        captured[i] = tdo;
        if (i == 1) begin
          tap_move(1'b0);
          tap_move(1'b1);
          tap_move(1'b0);
        end
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (captured != 4'b0001)
        fail($sformatf("Capture-IR through Pause-IR gave %b", captured));
      tap_shift_dr(33, {480'd0, IDCODE}, data_out);
      if (data_out[32:1] != IDCODE)
        fail($sformatf("BYPASS loaded through Pause-IR gave %h", data_out[32:0]));
    end

    // Pause-DR keeps the shift going
    tap_instruction(IR_IDCODE);
    begin
      logic tdo;
      logic [31:0] value;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, tdo);
        value[i] = tdo;
        if (i == 15) begin
          tap_move(1'b0);
          tap_move(1'b0);
          tap_move(1'b1);
          tap_move(1'b0);
        end
      end
      tap_move(1'b1);
      tap_move(1'b0);
      if (value != IDCODE)
        fail($sformatf("IDCODE through Pause-DR reads %h", value));
    end

    // TRST in the middle of Shift-DR
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5)
      tap_move(1'b0);
    tap_reset_then_shift_ir();
    for (int s = 0; s < SLICES; s++)
      queue_packet(s, tables[s].mixed_window(9), 16'(random32()));
  endtask

  // Watchdog
  real watchdog_ns = 1.0e6;

  initial
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    end

  int run_seed = 1;

  initial begin : main
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    if (METAL_REVISION != 1 && METAL_REVISION != 2)
      fail($sformatf("metal revision %0d is neither 1 nor 2", METAL_REVISION));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());
    ring_phase = 1.0 + 0.001 * random_range(0, 8000);
    junk_when_idle = test_name != "workload";
    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "mbist", "mbist_idle": watchdog_ns = 300000.0;
      default: watchdog_ns = 250000.0;
    endcase

    power_up(test_name == "tap");
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed(150);
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "mbist": test_mbist();
      "mbist_idle": test_mbist_idle();
      "tap": test_tap();
      "lookup": test_lookup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
