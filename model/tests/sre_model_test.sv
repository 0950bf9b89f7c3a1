// Self-test of the reference model on cases worked by hand from the interface specification
module sre_model_test;
  import sre_model_pkg::*;

  int checks;
  int failures;

  function automatic void check(string name, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", name, got, expected);
    end
  endfunction

  function automatic void check_result(string name, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s:\n  got      %s\n  expected %s", name, sre_result_string(got), sre_result_string(expected));
    end
  endfunction

  function automatic int punt_of(logic [63:0] result);
    return int'(result[63:60]);
  endfunction

  // A key held only with behavior 3 punts sidmiss (9) at revision 1 and sidoff (13) at revision 2
  localparam int DISABLED = (METAL_REVISION == 2) ? 13 : 9;

  localparam logic [127:0] SID_EXAMPLE = 128'h2001_0db8_0000_0001_0042_0000_0000_0000;
  localparam logic [127:0] TRIE_DESTINATION = 128'h2001_0db8_abcd_0000_0000_0000_0000_0001;

  sre_slice_model model;
  sre_packet_builder builder;
  sre_trace_t trace;
  logic [63:0] data;
  logic [63:0] expected;
  int index;
  logic [15:0] func;

  // Locator 3 is the example of the Locator match section; 0 and 5 shadow it
  task automatic load_locators();
    void'(model.write(TABLE_LOCATOR, 0, 64'h2001_0db8_0000_0000));
    void'(model.write(TABLE_LOCATOR, 1, sre_locator_control(1'b1, 32, 32)));
    void'(model.write(TABLE_LOCATOR, 6, 64'h2001_0db8_0000_0001));
    void'(model.write(TABLE_LOCATOR, 7, sre_locator_control(1'b1, 64, 64)));
    void'(model.write(TABLE_LOCATOR, 10, 64'h2001_0db8_0000_0001));
    void'(model.write(TABLE_LOCATOR, 11, sre_locator_control(1'b1, 64, 80)));
  endtask

  // SID 0x0042 on locator 3: hashes 0x41 (way 0) and 0x72 (way 1)
  task automatic load_sids();
    for (int address = 0; address < 256; address++) begin
      void'(model.write(TABLE_SID_WAY0, address, '0));
      void'(model.write(TABLE_SID_WAY1, address, '0));
    end
    for (int address = 0; address < 64; address++)
      void'(model.write(TABLE_VRF, address, '0));
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 5)));
  endtask

  // Three-level trie of VRF 5 for 2001:db8:abcd::/48, worked bit by bit:
  // key 1 | 0010 0000 0000 0001 | 0000 1101 1011 1000 | 1010 1011 1100 1101
  // root stride 5 takes 10010 (18), level 1 word 100 + 18 = 118
  // level 1 skips 12 bits 0000 0000 0001, stride 4 takes 0000, level 2 word 200
  // level 2 skips 8 bits 1101 1011, stride 8 takes 1000 1010 (138), level 3 word (250 + 138) mod 256 = 132
  // level 3 skips 8 bits 1011 1100 and holds next hop 0x3333
  task automatic load_trie();
    void'(model.write(TABLE_VRF, 5, {36'b0, sre_vrf_entry(1'b1, 5, 100, 16'h0777)}));
    void'(model.write(TABLE_TRIE_LEVEL1, 118, sre_trie_node(1'b1, 1'b1, 4, 200, 12, 16'h0010, 1'b1, 16'h1111)));
    void'(model.write(TABLE_TRIE_LEVEL2, 200, sre_trie_node(1'b1, 1'b1, 8, 250, 8, 16'hDB00, 1'b0, 0)));
    void'(model.write(TABLE_TRIE_LEVEL3, 132, sre_trie_node(1'b1, 1'b0, 0, 0, 8, 16'hBC00, 1'b1, 16'h3333)));
  endtask

  initial begin
    checks = 0;
    failures = 0;
    model = new();
    builder = new();

    // Hashes
    check("hash way 0, loc 3 f 0x0042", sre_hash_way0(4'd3, 16'h0042), 8'h41);
    check("hash way 1, loc 3 f 0x0042", sre_hash_way1(4'd3, 16'h0042), 8'h72);
    check("hash way 0, loc 5 f 0xa5c3", sre_hash_way0(4'd5, 16'hA5C3), 8'h63);
    check("hash way 1, loc 5 f 0xa5c3", sre_hash_way1(4'd5, 16'hA5C3), 8'hC9);

    // Table access ranges and read-back
    check("locator word 2 x LOCATORS - 1 accepted", model.write(TABLE_LOCATOR, 2 * LOCATORS - 1, '1), 1'b0);
    check("locator word 2 x LOCATORS refused", model.write(TABLE_LOCATOR, 2 * LOCATORS, '0), 1'b1);
    check("control read-back error", model.read(TABLE_LOCATOR, 2 * LOCATORS - 1, data), 1'b0);
    check("control read-back format", data, 64'h8000_0000_0000_7F7F);
    check("locator read 2 x LOCATORS refused", model.read(TABLE_LOCATOR, 2 * LOCATORS, data), 1'b1);
    check("refused read gives zero", data, 64'h0);
    check("VRF word 63 accepted", model.write(TABLE_VRF, 63, '1), 1'b0);
    check("VRF word 64 refused", model.write(TABLE_VRF, 64, '1), 1'b1);
    void'(model.read(TABLE_VRF, 63, data));
    check("VRF read-back is 28 bits", data, 64'h0FFF_FFFF);
    check("table 7 write refused", model.write(7, 0, '0), 1'b1);
    check("table 7 read refused", model.read(7, 0, data), 1'b1);
    check("trie level 3 word 255 accepted", model.write(TABLE_TRIE_LEVEL3, 255, 64'h1234), 1'b0);
    void'(model.read(TABLE_TRIE_LEVEL3, 255, data));
    check("trie read-back", data, 64'h1234);
    model.reset();
    void'(model.read(TABLE_LOCATOR, 2 * LOCATORS - 1, data));
    check("reset clears the locator valid bit only", data, 64'h0000_0000_0000_7F7F);

    // Locator match
    model = new();
    load_locators();
    check("example locator matches", model.match_locator(SID_EXAMPLE, index, func), 1'b1);
    check("longest match, lowest index", index, 3);
    check("example function", func, 16'h0042);
    check("shorter locator alone", model.match_locator(128'h2001_0db8_0000_0002_0000_0000_0000_0000, index, func), 1'b1);
    check("shorter locator index", index, 0);
    check("function at offset 32", func, 16'h0000);
    check("no locator", model.match_locator(128'h2001_0db9_0000_0001_0042_0000_0000_0000, index, func), 1'b0);
    void'(model.write(TABLE_LOCATOR, 14, 64'h0));
    void'(model.write(TABLE_LOCATOR, 15, sre_locator_control(1'b1, 0, 127)));
    check("length 0 matches everything", model.match_locator(128'h3fff_0000_0000_0000_0000_0000_0000_beef, index, func), 1'b1);
    check("length 0 index", index, 7);
    check("offset above 112 acts as 112", func, 16'hbeef);
    void'(model.write(TABLE_LOCATOR, 15, sre_locator_control(1'b1, 100, 127)));
    void'(model.write(TABLE_LOCATOR, 14, 64'h2001_0db8_0000_0001));
    void'(model.match_locator(SID_EXAMPLE, index, func));
    check("length above 64 matches as 64, index 3 still lowest", index, 3);
    void'(model.write(TABLE_LOCATOR, 15, sre_locator_control(1'b0, 0, 0)));
    check("function past bit 0 is zero", sre_function_of(128'hFFFF, 120), 16'hFF00);

    // End.DT6 through an SRH of two segments (Hdr Ext Len 4, inner at byte 80) and three trie levels
    load_sids();
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 5)));
    load_trie();
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 2);
    trace = model.lookup_trace(builder.build());
    check("SRH Hdr Ext Len 4 puts the inner header at 80", trace.parse.inner_offset, 80);
    check("all words known", trace.unknown, 1'b0);
    check_result("End.DT6 at level 3", trace.result, {4'd0, 2'd1, 8'd80, 8'd5, 16'h3333, 4'd3, 16'h0042, 2'd2, 2'd3, 2'd1});
    check("level addresses", {trace.trie_address[0], trace.trie_address[1], trace.trie_address[2]}, {32'd118, 32'd200, 32'd132});

    // Level 3 skip mismatch falls back to level 1
    builder.end_dt6(SID_EXAMPLE, 128'h2001_0db8_ab0d_0000_0000_0000_0000_0001, 1);
    check_result("skip mismatch keeps the level 1 next hop", model.lookup(builder.build()),
                 {4'd0, 2'd1, 8'd64, 8'd5, 16'h1111, 4'd3, 16'h0042, 2'd1, 2'd1, 2'd1});

    // Level 1 skip mismatch gives the VRF default
    builder.end_dt6(SID_EXAMPLE, 128'h2011_0db8_abcd_0000_0000_0000_0000_0001, 0);
    check_result("skip mismatch at level 1 gives the default", model.lookup(builder.build()),
                 {4'd0, 2'd1, 8'd40, 8'd5, 16'h0777, 4'd3, 16'h0042, 2'd0, 2'd0, 2'd1});

    // A level 3 node with children punts, unless its skip fails first
    void'(model.write(TABLE_TRIE_LEVEL3, 132, sre_trie_node(1'b1, 1'b1, 4, 0, 8, 16'hBC00, 1'b1, 16'h3333)));
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 0);
    check_result("depth punt", model.lookup(builder.build()), sre_punt_word(PUNT_DEPTH));
    builder.end_dt6(SID_EXAMPLE, 128'h2001_0db8_ab0d_0000_0000_0000_0000_0001, 0);
    check("no depth punt after a skip mismatch", punt_of(model.lookup(builder.build())), PUNT_NONE);
    load_trie();

    // Whole result word of the first case, written out in hex
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 2);
    void'(model.write(TABLE_TRIE_LEVEL3, 132, sre_trie_node(1'b1, 1'b0, 0, 0, 8, 16'hBC00, 1'b0, 0)));
    void'(model.write(TABLE_TRIE_LEVEL2, 200, sre_trie_node(1'b1, 1'b1, 8, 250, 8, 16'hDB00, 1'b1, 16'h1234)));
    check_result("result word in hex", model.lookup(builder.build()), 64'h0540_1448_D0C0_10A9);
    load_trie();

    // End.DX2 from way 1, with way 0 holding another function
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h4100, BEHAV_DT4, 5)));
    void'(model.write(TABLE_SID_WAY1, 8'h72, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DX2, 8'h99)));
    builder.end_dx2(SID_EXAMPLE, 48'h0200_0000_00aa, 0);
    check_result("End.DX2 from way 1", model.lookup(builder.build()), 64'h08A2_6400_00C0_1082);

    // Way 0 wins when both ways hit, and a behavior 3 entry is a miss
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 5)));
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 0);
    check("way 0 wins", model.lookup(builder.build()) & 64'h3, 64'h1);
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, 3, 5)));
    builder.end_dx2(SID_EXAMPLE, 48'h0200_0000_00aa, 0);
    check("way 0 behavior 3 leaves way 1", model.lookup(builder.build()) & 64'h3, 64'h2);
    void'(model.write(TABLE_SID_WAY1, 8'h72, sre_sid_entry(1'b1, 3, 16'h0042, 3, 5)));
    check_result("both ways behavior 3", model.lookup(builder.build()), sre_punt_word(DISABLED));

    // Disabled entries, unless the other way hits
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 1);
    void'(model.write(TABLE_SID_WAY1, 8'h72, '0));
    check_result("way 0 behavior 3, way 1 empty", model.lookup(builder.build()), sre_punt_word(DISABLED));
    void'(model.write(TABLE_SID_WAY1, 8'h72, sre_sid_entry(1'b1, 3, 16'h0043, BEHAV_DT6, 5)));
    check_result("way 0 behavior 3, way 1 another function", model.lookup(builder.build()),
                 sre_punt_word(DISABLED));
    void'(model.write(TABLE_SID_WAY0, 8'h41, '0));
    void'(model.write(TABLE_SID_WAY1, 8'h72, sre_sid_entry(1'b1, 3, 16'h0042, 3, 5)));
    check_result("way 1 behavior 3, way 0 empty", model.lookup(builder.build()), sre_punt_word(DISABLED));
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 2, 16'h0042, BEHAV_DT6, 5)));
    check_result("way 1 behavior 3, way 0 another locator", model.lookup(builder.build()),
                 sre_punt_word(DISABLED));
    builder.end_dt4(SID_EXAMPLE, 32'h0a01_0203, 0);
    check_result("disabled before behavior", model.lookup(builder.build()), sre_punt_word(DISABLED));
    builder.malform(PUNT_SEGLEFT);
    check_result("segleft before disabled", model.lookup(builder.build()), sre_punt_word(PUNT_SEGLEFT));
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 0);
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 5)));
    check("way 1 behavior 3 under a way 0 hit", model.lookup(builder.build()) & 64'h3, 64'h1);
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b0, 3, 16'h0042, 3, 5)));
    void'(model.write(TABLE_SID_WAY1, 8'h72, sre_sid_entry(1'b0, 3, 16'h0042, 3, 5)));
    check_result("behavior 3 with the valid bit low", model.lookup(builder.build()), sre_punt_word(PUNT_SIDMISS));
    void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 5)));
    void'(model.write(TABLE_SID_WAY1, 8'h72, '0));

    // IDCODE of the revision
    check("IDCODE", IDCODE, (METAL_REVISION == 2) ? 32'h25E0_E001 : 32'h15E0_E001);

    // Header punts, each alone
    for (int reason = PUNT_OUTER; reason <= PUNT_INNER; reason++) begin
      for (int family = 0; family < 3; family++) begin
        for (int variant = 0; variant < 3; variant++) begin
          case (family)
            0: builder.end_dt4(SID_EXAMPLE, 32'h0a01_0203, variant % 3);
            1: builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, variant % 3);
            default: builder.end_dx2(SID_EXAMPLE, 48'h0200_0000_00aa, variant % 3);
          endcase
          builder.malform(reason, variant);
          check($sformatf("punt %0d, family %0d, variant %0d", reason, family, variant),
                model.lookup(builder.build()), sre_punt_word(reason));
        end
      end
    end
    check("punt word format", sre_punt_word(PUNT_DEPTH), 64'hCC00_0000_0000_0000);

    // Window edge: IPv6 inner at byte 88 ends at 127 exactly
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 2);
    builder.hdr_ext_len = 5;
    check("inner IPv6 ending at byte 127 is taken", punt_of(model.lookup(builder.build())), PUNT_NONE);
    builder.hdr_ext_len = 6;
    check("inner IPv6 ending at byte 135 punts", punt_of(model.lookup(builder.build())), PUNT_WINDOW);

    // Priority of two reasons together
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 1);
    builder.malform(PUNT_OUTER);
    builder.malform(PUNT_NEXTHDR, 1);
    check("outer before nexthdr", punt_of(model.lookup(builder.build())), PUNT_OUTER);
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 1);
    builder.malform(PUNT_WINDOW);
    builder.malform(PUNT_SEGLEFT);
    check("segleft before window", punt_of(model.lookup(builder.build())), PUNT_SEGLEFT);
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 1);
    builder.malform(PUNT_NEXTHDR, 1);
    builder.malform(PUNT_SRH, 0);
    check("nexthdr before srh", punt_of(model.lookup(builder.build())), PUNT_NEXTHDR);
    builder.end_dt6(128'h2001_0db9_0000_0001_0042_0000_0000_0000, TRIE_DESTINATION, 0);
    builder.malform(PUNT_INNER);
    check("inner before locator", punt_of(model.lookup(builder.build())), PUNT_INNER);
    builder.end_dt4(SID_EXAMPLE, 32'h0a01_0203, 0);
    void'(model.write(TABLE_VRF, 5, '0));
    check("behavior before vrf", punt_of(model.lookup(builder.build())), PUNT_BEHAVIOR);

    // Table punts
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 0);
    check_result("vrf not valid", model.lookup(builder.build()), sre_punt_word(PUNT_VRF));
    load_trie();
    builder.end_dt6(128'h2001_0db8_0000_0001_0043_0000_0000_0000, TRIE_DESTINATION, 0);
    check_result("sidmiss", model.lookup(builder.build()), sre_punt_word(PUNT_SIDMISS));
    builder.end_dt6(128'h2001_0db9_0000_0001_0042_0000_0000_0000, TRIE_DESTINATION, 0);
    check_result("locator", model.lookup(builder.build()), sre_punt_word(PUNT_LOCATOR));
    builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 0);
    check("forwarded before reset", punt_of(model.lookup(builder.build())), PUNT_NONE);
    model.reset();
    check_result("reset makes packets punt", model.lookup(builder.build()), sre_punt_word(PUNT_LOCATOR));
    load_locators();
    check("reload after reset", punt_of(model.lookup(builder.build())), PUNT_NONE);
    model.mbist();
    load_locators();
    check("unknown after memory BIST", model.lookup_trace(builder.build()).unknown, 1'b1);

    // Framing
    begin
      sre_framer framer;
      sre_window_t window;
      framer = new();
      builder.end_dt6(SID_EXAMPLE, TRIE_DESTINATION, 2);
      window = builder.build();
      framer.beat(1'b0, 1'b0, sre_window_beat(window, 0), 16'h0001);
      framer.beat(1'b0, 1'b1, sre_window_beat(window, 1), 16'h0002);
      check("beats before a first beat are dropped", framer.ended.size(), 0);
      for (int beat = 0; beat < 4; beat++)
        framer.beat(beat == 0, beat == 3, sre_window_beat(window, beat), 16'h0010 + 16'(beat));
      check("whole packet", framer.ended.size(), 1);
      check("whole packet not framing", framer.ended[0].framing, 1'b0);
      check("tag of the first beat", framer.ended[0].tag, 16'h0010);
      check("window reassembled", framer.ended[0].window == window, 1'b1);
      framer.ended.delete();
      framer.beat(1'b1, 1'b0, '0, 16'h0020);
      framer.beat(1'b0, 1'b1, '0, 16'h0021);
      check("early last ends the packet", framer.ended.size(), 1);
      check("early last is framing", framer.ended[0].framing, 1'b1);
      check("early last tag", framer.ended[0].tag, 16'h0020);
      framer.ended.delete();
      for (int beat = 0; beat < 4; beat++)
        framer.beat(beat == 0, 1'b0, '0, 16'h0030);
      framer.beat(1'b0, 1'b0, '0, 16'h0031);
      framer.beat(1'b0, 1'b1, '0, 16'h0032);
      check("missing last gives one punt", framer.ended.size(), 1);
      check("missing last is framing", framer.ended[0].framing, 1'b1);
      framer.ended.delete();
      framer.beat(1'b1, 1'b0, '0, 16'h0040);
      framer.beat(1'b0, 1'b0, '0, 16'h0041);
      framer.beat(1'b1, 1'b1, '0, 16'h0042);
      check("first and last beat cutting a packet ends only that one", framer.ended.size(), 1);
      check("cut packet keeps its tag", framer.ended[0].tag, 16'h0040);
      check("cut packet is framing", framer.ended[0].framing, 1'b1);
      framer.ended.delete();
      framer.beat(1'b0, 1'b1, '0, 16'h0043);
      check("no packet open after the cutting beat", framer.ended.size(), 0);
      framer.beat(1'b1, 1'b1, '0, 16'h0044);
      check("lone first and last beat is a framing punt", framer.ended.size(), 1);
      check("lone one-beat packet tag", framer.ended[0].tag, 16'h0044);
      framer.ended.delete();
      framer.beat(1'b1, 1'b0, '0, 16'h0050);
      framer.reset();
      framer.beat(1'b0, 1'b0, '0, 16'h0051);
      framer.beat(1'b0, 1'b0, '0, 16'h0052);
      framer.beat(1'b0, 1'b1, '0, 16'h0053);
      check("reset drops the open packet", framer.ended.size(), 0);
      check_result("framing punt word", sre_punt_word(PUNT_FRAMING), 64'h1C00_0000_0000_0000);
    end

    // Counters
    begin
      sre_counter_model counters;
      counters = new();
      counters.add(5, 64'h0540_1448_D0C0_10A9);
      counters.add(5, sre_punt_word(PUNT_DEPTH));
      counters.add(7, 64'h08A2_6400_00C0_1082);
      check("counter 21 (slice 5, End.DT6)", counters.read(21, data), 1'b0);
      check("counter 21 value", data, 64'd1);
      void'(counters.read(23, data));
      check("counter 23 (slice 5, punt)", data, 64'd1);
      void'(counters.read(30, data));
      check("counter 30 (slice 7, End.DX2)", data, 64'd1);
      counters.count[31] = 48'hFFFF_FFFF_FFFE;
      counters.add(7, sre_punt_word(PUNT_LOCATOR));
      void'(counters.read(31, data));
      check("counter at 2^48 - 1", data, 64'h0000_FFFF_FFFF_FFFF);
      counters.add(7, sre_punt_word(PUNT_LOCATOR));
      void'(counters.read(31, data));
      check("counter wraps at 2^48", data, 64'd0);
      check("counter address 32 refused", counters.read(32, data), 1'b1);
      check("counter write refused", counters.write(0, 64'd5), 1'b1);
      counters.reset();
      void'(counters.read(21, data));
      check("reset clears counters", data, 64'd0);
    end

    // Routes of both families sharing their first 32 bits in one VRF
    begin
      sre_route_loader loader;
      sre_route_t routes [$];
      sre_table_write_t writes [$];
      loader = new(8, 4, 4);
      routes.push_back('{1'b0, 128'h0a01_0200, 24, 100});
      routes.push_back('{1'b1, 128'h0a01_0200_0000_0000_0000_0000_0000_0000, 24, 200});
      routes.push_back('{1'b0, 128'h0a00_0000, 8, 50});
      routes.push_back('{1'b1, 128'h0, 0, 9});
      check("routes load", loader.load(7, 1, routes, writes), 1'b1);
      foreach (writes[i])
        check("loader write accepted", model.apply(writes[i]), 1'b0);
      void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT4, 7)));
      void'(model.write(TABLE_SID_WAY1, 8'h72, '0));
      builder.end_dt4(SID_EXAMPLE, 32'h0a01_0203, 0);
      check_result("IPv4 10.1.2.3", model.lookup(builder.build()),
                   {4'd0, 2'd0, 8'd40, 8'd7, 16'd100, 4'd3, 16'h0042, 2'd0, 2'd3, 2'd1});
      builder.end_dt4(SID_EXAMPLE, 32'h0a09_0909, 1);
      check_result("IPv4 10.9.9.9", model.lookup(builder.build()),
                   {4'd0, 2'd0, 8'd64, 8'd7, 16'd50, 4'd3, 16'h0042, 2'd1, 2'd2, 2'd1});
      builder.end_dt4(SID_EXAMPLE, 32'hc000_0201, 0);
      check_result("IPv4 192.0.2.1 takes the default", model.lookup(builder.build()),
                   {4'd0, 2'd0, 8'd40, 8'd7, 16'd1, 4'd3, 16'h0042, 2'd0, 2'd0, 2'd1});
      void'(model.write(TABLE_SID_WAY0, 8'h41, sre_sid_entry(1'b1, 3, 16'h0042, BEHAV_DT6, 7)));
      builder.end_dt6(SID_EXAMPLE, 128'h0a01_0203_0000_0000_0000_0000_0000_0001, 0);
      check_result("IPv6 a01:203::1", model.lookup(builder.build()),
                   {4'd0, 2'd1, 8'd40, 8'd7, 16'd200, 4'd3, 16'h0042, 2'd0, 2'd3, 2'd1});
      builder.end_dt6(SID_EXAMPLE, 128'h0a01_0303_0000_0000_0000_0000_0000_0001, 0);
      check_result("IPv6 a01:303::1 takes ::/0", model.lookup(builder.build()),
                   {4'd0, 2'd1, 8'd40, 8'd7, 16'd9, 4'd3, 16'h0042, 2'd0, 2'd1, 2'd1});
      routes.push_back('{1'b0, 128'h0a01_0000, 16, 60});
      check("a /16 under a /24 in one level 3 slot is refused", loader.load(8, 1, routes, writes), 1'b0);
    end

    // Random tables against a plain longest prefix match
    begin
      sre_table_builder tables;
      int sid_index;
      int forwarded;
      int by_way [3];
      int by_level [4];
      int length;
      tables = new();
      model = new();
      tables.clear_tables();
      tables.random_tables(6, 60, 6, 12);
      foreach (tables.writes[i])
        void'(model.apply(tables.writes[i]));
      check("random tables have SIDs", tables.sids.size() > 40, 1'b1);
      forwarded = 0;
      for (int i = 0; i < 3; i++)
        by_way[i] = 0;
      for (int i = 0; i < 4; i++)
        by_level[i] = 0;
      for (int packet = 0; packet < 2000; packet++) begin
        sre_window_t window;
        sre_sid_t entry;
        sre_result_t result;
        int next_hop;
        window = tables.random_packet(sid_index);
        entry = tables.sids[sid_index];
        trace = model.lookup_trace(window);
        result = trace.result;
        check("random packet known", trace.unknown, 1'b0);
        check("random packet forwarded", int'(result.punt), PUNT_NONE);
        check("random packet behavior", int'(result.behav), entry.behavior);
        check("random packet way", int'(result.way), entry.way);
        check("random packet VRF or port", int'(result.vrf), entry.vrf);
        check("random packet strip", int'(result.strip), 40 + 16 * int'(result.segs) + ((result.segs != 0) ? 8 : 0));
        if (entry.behavior != BEHAV_DX2) begin
          logic [27:0] root;
          root = model.vrf[entry.vrf % 64];
          next_hop = sre_route_loader::best_match(tables.routes[entry.vrf % 64], entry.behavior == BEHAV_DT6,
                                                  trace.parse.inner_da, int'(root[15:0]), length);
          check("random packet next hop", int'(result.nhop), next_hop);
          by_level[result.level]++;
        end
        by_way[result.way]++;
        forwarded += (result.punt == 0) ? 1 : 0;
      end
      $display("random tables: %0d SIDs, %0d of 2000 forwarded, way 0/1 %0d/%0d, level 0/1/2/3 %0d/%0d/%0d/%0d",
               tables.sids.size(), forwarded, by_way[1], by_way[2], by_level[0], by_level[1], by_level[2], by_level[3]);
      check("random packets reach every trie level", by_level[1] > 0 && by_level[2] > 0 && by_level[3] > 0, 1'b1);
      check("random packets use both ways", by_way[1] > 0 && by_way[2] > 0, 1'b1);
    end


    // Packets for every punt reason on random tables, with and without cleared words
    for (int cleared = 0; cleared < 2; cleared++) begin
      sre_table_builder tables;
      int sid_index;
      tables = new();
      model = new();
      if (cleared == 1)
        tables.clear_tables();
      tables.random_tables(4, 30, 3, 8);
      foreach (tables.writes[i])
        void'(model.apply(tables.writes[i]));
      for (int packet = 0; packet < 200; packet++) begin
        trace = model.lookup_trace(tables.random_packet(sid_index));
        check($sformatf("forwarded packet known, cleared %0d", cleared), trace.unknown, 1'b0);
        check($sformatf("forwarded packet, cleared %0d", cleared), punt_of(trace.result), PUNT_NONE);
      end
      for (int reason = PUNT_OUTER; reason <= PUNT_DEPTH; reason++) begin
        for (int packet = 0; packet < 20; packet++) begin
          trace = model.lookup_trace(tables.punt_packet(reason));
          if (cleared == 1 || !(reason inside {PUNT_SIDMISS})) begin
            check($sformatf("punt packet %0d known, cleared %0d", reason, cleared), trace.unknown, 1'b0);
            check_result($sformatf("punt packet %0d, cleared %0d", reason, cleared), trace.result, sre_punt_word(reason));
          end
        end
      end
    end

    $display("MODEL TEST %s (%0d checks, %0d failed)", failures == 0 ? "PASS" : "FAIL", checks, failures);
    if (failures != 0)
      $fatal(1, "model self-test failed");
    $finish;
  end
endmodule
