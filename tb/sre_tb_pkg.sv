// Table contents and header windows of one slice for the top-level testbench

`ifndef SRE_TB_PKG_SV
`define SRE_TB_PKG_SV

package sre_tb_pkg;
  import sre_model_pkg::*;

  localparam int KEY_DT6 = 0;
  localparam int KEY_DT4 = 1;
  localparam int KEY_DX2 = 2;
  localparam int KEY_DT4_WAY1 = 3;
  localparam int KEY_DT6_BOTH = 4;
  localparam int KEY_DT6_B = 5;
  localparam int KEY_DT4_B = 6;
  localparam int KEY_DT6_NOVRF = 7;
  localparam int KEY_DX2_L3 = 8;
  localparam int KEY_DT6_L4 = 9;
  localparam int KEY_NONE_BEHAVIOR = 10;
  localparam int KEY_MISSING = 11;
  localparam int KEY_DT4_L7 = 12;
  localparam int KEY_LOC8 = 13;

  // Entries of behavior 3, by what each way holds for the key
  localparam int KEY_OFF_WAY0 = 21;         // way 0 behavior 3, way 1 empty
  localparam int KEY_OFF_WAY0_HIT = 22;     // way 0 behavior 3, way 1 End.DT6
  localparam int KEY_OFF_WAY0_OTHER = 23;   // way 0 behavior 3, way 1 one function bit away
  localparam int KEY_OFF_WAY1 = 24;         // way 0 empty, way 1 behavior 3
  localparam int KEY_OFF_WAY1_HIT = 25;     // way 0 End.DT6, way 1 behavior 3
  localparam int KEY_OFF_WAY1_OTHER = 26;   // way 0 one locator bit away, way 1 behavior 3
  localparam int KEY_OFF_BOTH = 27;         // behavior 3 in both ways
  localparam int KEY_OFF_INVALID = 28;      // behavior 3 in both ways with the valid bit low
  localparam int KEYS = 29;

  // Faults of the bench itself, counted with the run's errors
  int bench_errors = 0;

  typedef struct {
    int locator;
    logic [15:0] func;
    int behavior;
    int vrf;
  } key_t;

  // Every slice gets its own prefixes, VRF indices and next hops, so a frame that lands in
  // the wrong slice shows in the results
  class sre_slice_tables;
    int slice;
    sre_slice_model model;
    int vrf_a;
    int vrf_b;
    int vrf_c;
    int vrf_d;
    int root_a;
    bit alternate_offsets = 1'b0;
    key_t keys [KEYS];
    sre_table_write_t plan [$];
    bit sid_planned [2][256];

    function new(int slice, sre_slice_model model);
      this.slice = slice;
      this.model = model;
      define_keys();
    endfunction

    function void error(string message);
      bench_errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function bit chance(int percent);
      return $urandom_range(99, 0) < percent;
    endfunction

    function logic [127:0] random_bits();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [63:0] locator_prefix(int index);
      case (index)
        0: return {32'h2001_0db8, 16'h0100 + 16'(slice), 16'h0001};
        1: return {32'h2001_0db8, 16'h0100 + 16'(slice), 16'h0000};
        2: return {16'hfc00 + 16'(slice), 48'd0};
        3: return {32'h2001_0db8, 16'h0200 + 16'(slice), 16'h0007};
        4, 5: return {32'h3ffe_0000 + 32'(slice), 32'd0};
        6: return {32'h2001_0db9, 32'd0};
        7: return {32'h2002_0000 + 32'(slice), 32'd0};
        9: return {32'h2001_0db8, 16'h0200 + 16'(slice), 16'h0000};
        default: return {32'h2002_0000 + 32'(slice), 8'(index << 4), 24'd0};
      endcase
    endfunction

    // Length 72 acts as 64, offsets 120 and 127 act as 112; entries 4 and 5 tie and 4 wins; 6 is
    // invalid. Entries 8 and 10 to 15 lie inside entry 7 and entry 3 lies inside entry 9, so the
    // longer entry must win there. The alternate offsets flip the top offset bit of most entries
    // and put half of entry 3's function inside its prefix.
    function logic [63:0] locator_word(int index);
      if (alternate_offsets)
        case (index)
          2: return sre_locator_control(1'b1, 16, 40);
          3: return sre_locator_control(1'b1, 72, 56);
          4: return sre_locator_control(1'b1, 40, 48);
          7: return sre_locator_control(1'b1, 32, 36);
          8: return sre_locator_control(1'b1, 40, 104);
          9: return sre_locator_control(1'b1, 48, 100);
          10: return sre_locator_control(1'b1, 40, 112);
          11: return sre_locator_control(1'b1, 40, 40);
          12: return sre_locator_control(1'b1, 40, 56);
          13: return sre_locator_control(1'b1, 40, 48);
          14: return sre_locator_control(1'b1, 40, 120);
          15: return sre_locator_control(1'b1, 40, 64);
          default: ;
        endcase
      case (index)
        0: return sre_locator_control(1'b1, 64, 64);
        1: return sre_locator_control(1'b1, 48, 48);
        2: return sre_locator_control(1'b1, 16, 112);
        3: return sre_locator_control(1'b1, 72, 100);
        4: return sre_locator_control(1'b1, 40, 120);
        5: return sre_locator_control(1'b1, 40, 0);
        6: return sre_locator_control(1'b0, 32, 0);
        7: return sre_locator_control(1'b1, 32, 127);
        8: return sre_locator_control(1'b1, 40, 40);
        9: return sre_locator_control(1'b1, 48, 63);
        10: return sre_locator_control(1'b1, 40, 48);
        11: return sre_locator_control(1'b1, 40, 72);
        12: return sre_locator_control(1'b1, 40, 88);
        13: return sre_locator_control(1'b1, 40, 104);
        14: return sre_locator_control(1'b1, 40, 56);
        default: return sre_locator_control(1'b1, 40, 120);
      endcase
    endfunction

    // An outer destination that the slice's locator maps to the given function
    function logic [127:0] segment_id(int locator, logic [15:0] func);
      logic [63:0] prefix = locator_prefix(locator);
      logic [127:0] noise = random_bits();
      case (locator)
        0: return {prefix, func, noise[47:0]};
        1: return {prefix[63:16], func, noise[63:0]};
        5, 6: return chance(50) ? {32'h2001_0db9, noise[95:0]} : {16'h5555, noise[111:0]};
        default: begin
          logic [127:0] value = {prefix, noise[63:0]};
          int offset = int'(locator_word(locator)[6:0]);
          if (offset > 112)
            offset = 112;
          if (locator == 7)
            value[95] = 1'b0;
          if (locator == 9)
            value[79:76] = 4'h1;
          value[127 - offset -: 16] = func;
          return value;
        end
      endcase
    endfunction

    function void plan_write(int table_number, int address, logic [63:0] data);
      plan.push_back('{table_number, address, data});
    endfunction

    // A word at the key's address in the given way; 0 when that word is taken already
    function bit plan_word(int way, key_t key, logic [63:0] data);
      int address = way == 0 ? int'(sre_hash_way0(4'(key.locator), key.func))
                             : int'(sre_hash_way1(4'(key.locator), key.func));
      if (sid_planned[way][address])
        return 1'b0;
      sid_planned[way][address] = 1'b1;
      plan_write(TABLE_SID_WAY0 + way, address, data);
      return 1'b1;
    endfunction

    // A SID entry in the given way; 0 when that word is taken already
    function bit plan_sid(int way, key_t key, int behavior, int vrf);
      return plan_word(way, key, sre_sid_entry(1'b1, key.locator, key.func, behavior, vrf));
    endfunction

    // Way 0 if its word is free, else way 1
    function bit plan_key(key_t key);
      if (!sid_planned[0][sre_hash_way0(4'(key.locator), key.func)])
        return plan_sid(0, key, key.behavior, key.vrf);
      return plan_sid(1, key, key.behavior, key.vrf);
    endfunction

    // Invalid words where a lookup of the key reads and nothing was planned
    function void plan_fill(key_t key);
      int address0 = int'(sre_hash_way0(4'(key.locator), key.func));
      int address1 = int'(sre_hash_way1(4'(key.locator), key.func));
      if (!sid_planned[0][address0]) begin
        sid_planned[0][address0] = 1'b1;
        plan_write(TABLE_SID_WAY0, address0, '0);
      end
      if (!sid_planned[1][address1]) begin
        sid_planned[1][address1] = 1'b1;
        plan_write(TABLE_SID_WAY1, address1, '0);
      end
    endfunction

    function logic [15:0] hop(int vrf_number, int level, int index);
      return {4'(vrf_number), 4'(slice), 4'(level), 4'(index)};
    endfunction

    function logic [63:0] leaf(int skip_length, logic [15:0] skip, logic [15:0] next_hop);
      return sre_trie_node(1'b1, 1'b0, 0, 0, skip_length, skip, 1'b1, int'(next_hop));
    endfunction

    function logic [63:0] inner(int stride, int base, int skip_length, logic [15:0] skip,
                                      bit has_hop, logic [15:0] next_hop);
          return sre_trie_node(1'b1, 1'b1, stride, base, skip_length, skip, has_hop, int'(next_hop));
    endfunction

    // VRF A: the root splits by family, and both families share the same leading prefix bits
    function void plan_trie_a(int root, bit ipv4);
      if (ipv4) begin
        plan_write(TABLE_TRIE_LEVEL1, root, inner(2, 8'h20, 2, 16'h0000, 1'b1, hop(10, 1, 0)));
        plan_write(TABLE_TRIE_LEVEL2, 8'h20, leaf(2, 16'h4000, hop(10, 2, 0)));
        plan_write(TABLE_TRIE_LEVEL2, 8'h21, '0);
        plan_write(TABLE_TRIE_LEVEL2, 8'h22, inner(1, 8'h30, 0, 16'h0000, 1'b0, 16'h0));
        plan_write(TABLE_TRIE_LEVEL3, 8'h30, leaf(3, 16'hA000, hop(10, 3, 0)));
        plan_write(TABLE_TRIE_LEVEL3, 8'h31, inner(1, 8'h00, 1, 16'h8000, 1'b1, hop(10, 3, 1)));
        plan_write(TABLE_TRIE_LEVEL2, 8'h23, leaf(0, 16'h0000, hop(10, 2, 3)));
      end
      plan_write(TABLE_TRIE_LEVEL1, root + 1, inner(2, 8'h24, 2, 16'h0000, 1'b1, hop(10, 1, 1)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h24, leaf(0, 16'h0000, hop(10, 2, 4)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h25, inner(2, 8'h34, 1, 16'h8000, 1'b0, 16'h0));
      plan_write(TABLE_TRIE_LEVEL3, 8'h34, leaf(0, 16'h0000, hop(10, 3, 4)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h35, leaf(4, 16'hA000, hop(10, 3, 5)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h36, '0);
      plan_write(TABLE_TRIE_LEVEL3, 8'h37, sre_trie_node(1'b1, 1'b0, 0, 0, 0, 16'h0, 1'b0, 0));
      plan_write(TABLE_TRIE_LEVEL2, 8'h26, '0);
      plan_write(TABLE_TRIE_LEVEL2, 8'h27, leaf(4, 16'h6000, hop(10, 2, 7)));
    endfunction

    // VRF B: a three-bit root that wraps from level-1 word 255 to word 0
    function void plan_trie_b();
      plan_write(TABLE_TRIE_LEVEL1, 8'hFC, leaf(0, 16'h0000, hop(11, 1, 4)));
      plan_write(TABLE_TRIE_LEVEL1, 8'hFD, leaf(2, 16'hC000, hop(11, 1, 5)));
      plan_write(TABLE_TRIE_LEVEL1, 8'hFE, '0);
      plan_write(TABLE_TRIE_LEVEL1, 8'hFF, inner(1, 8'h40, 0, 16'h0000, 1'b1, hop(11, 1, 7)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h40, leaf(0, 16'h0000, hop(11, 2, 0)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h41, leaf(1, 16'h0000, hop(11, 2, 1)));
      plan_write(TABLE_TRIE_LEVEL1, 8'h00, leaf(0, 16'h0000, hop(11, 1, 0)));
      plan_write(TABLE_TRIE_LEVEL1, 8'h01, sre_trie_node(1'b1, 1'b0, 0, 0, 0, 16'h0, 1'b0, 0));
      plan_write(TABLE_TRIE_LEVEL1, 8'h02, inner(1, 8'h42, 0, 16'h0000, 1'b0, 16'h0));
      plan_write(TABLE_TRIE_LEVEL2, 8'h42, leaf(3, 16'h2000, hop(11, 2, 2)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h43, inner(1, 8'h38, 0, 16'h0000, 1'b1, hop(11, 2, 3)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h38, leaf(0, 16'h0000, hop(11, 3, 0)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h39, leaf(2, 16'h8000, hop(11, 3, 1)));
      plan_write(TABLE_TRIE_LEVEL1, 8'h03, leaf(3, 16'h0000, hop(11, 1, 3)));
    endfunction

    function void define_keys(int salt = 0);
      vrf_a = 8'h40 | (10 + slice);
      vrf_b = 8'h80 | (20 + slice);
      vrf_c = 30 + slice;
      vrf_d = 40 + slice;
      root_a = 8'h10 + 2 * slice;
      keys[KEY_DT6] = '{0, 16'h0100 + 16'(slice), BEHAV_DT6, vrf_a};
      keys[KEY_DT4] = '{0, 16'h0200 + 16'(salt), BEHAV_DT4, vrf_a};
      keys[KEY_DX2] = '{0, 16'h0300 + 16'(salt), BEHAV_DX2, 8'h80 + slice};
      keys[KEY_DT6_BOTH] = '{0, 16'h0500 + 16'(salt), BEHAV_DT6, vrf_a};
      keys[KEY_DT6_B] = '{1, 16'h1234, BEHAV_DT6, vrf_b};
      keys[KEY_DT4_B] = '{1, 16'h5678 + 16'(salt), BEHAV_DT4, vrf_b};
      keys[KEY_DT6_NOVRF] = '{2, 16'hBEEF - 16'(salt), BEHAV_DT6, vrf_c};
      keys[KEY_DX2_L3] = '{3, alternate_offsets ? {8'h07, 8'hBC + 8'(salt)} : 16'h0ABC + 16'(salt),
                           BEHAV_DX2, 8'h10 + slice};
      keys[KEY_DT6_L4] = '{4, 16'h4200 + 16'(salt), BEHAV_DT6, vrf_a};
      keys[KEY_NONE_BEHAVIOR] = '{7, 16'h7777 + 16'(salt), BEHAV_PUNT, vrf_a};
      keys[KEY_MISSING] = '{0, 16'h0404 + 16'(salt), BEHAV_PUNT, 0};
      keys[KEY_DT4_L7] = '{7, 16'h0600 + 16'(slice) + 16'(16 * salt), BEHAV_DT4, vrf_a};
      for (int index = 8; index < 16; index++)
        keys[KEY_LOC8 + index - 8] = '{index, 16'h0800 + 16'(index << 4) + 16'(slice) + 16'(salt << 8),
                                       BEHAV_DT6, vrf_a};
      define_disabled_keys(salt);

      // A function of locator 1 whose way-0 word is taken by KEY_DT6_B, so it must sit in way 1
      keys[KEY_DT4_WAY1] = '{1, 16'h0000, BEHAV_DT4, vrf_b};
      for (int f = 16'h2000; f < 16'h3000; f++)
        if (sre_hash_way0(4'd1, 16'(f)) == sre_hash_way0(4'd1, 16'h1234)
            && sre_hash_way1(4'd1, 16'(f)) != sre_hash_way1(4'd1, 16'h1234)) begin
          keys[KEY_DT4_WAY1].func = 16'(f);
          break;
        end
    endfunction

    // Locator 0 functions of the behavior 3 cases; the behavior is that of a hit in the other way
    function void define_disabled_keys(int salt);
      for (int k = KEY_OFF_WAY0; k <= KEY_OFF_INVALID; k++)
        keys[k] = '{0, 16'h0A00 + 16'((k - KEY_OFF_WAY0) << 4) + 16'(slice) + 16'(salt << 8), BEHAV_DT6, vrf_a};
    endfunction

    // The words of the behavior 3 cases and invalid words where their lookups and KEY_MISSING's read
    function bit try_disabled();
      bit placed = 1'b1;
      key_t key;

      placed &= plan_sid(0, keys[KEY_OFF_WAY0], BEHAV_PUNT, vrf_a);
      placed &= plan_sid(0, keys[KEY_OFF_WAY0_HIT], BEHAV_PUNT, vrf_b);
      placed &= plan_sid(1, keys[KEY_OFF_WAY0_HIT], BEHAV_DT6, vrf_a);
      key = keys[KEY_OFF_WAY0_OTHER];
      placed &= plan_sid(0, key, BEHAV_PUNT, vrf_a);
      placed &= plan_word(1, key, sre_sid_entry(1'b1, key.locator, key.func ^ 16'h0001, BEHAV_DT6, vrf_a));
      placed &= plan_sid(1, keys[KEY_OFF_WAY1], BEHAV_PUNT, vrf_a);
      placed &= plan_sid(0, keys[KEY_OFF_WAY1_HIT], BEHAV_DT6, vrf_a);
      placed &= plan_sid(1, keys[KEY_OFF_WAY1_HIT], BEHAV_PUNT, vrf_b);
      key = keys[KEY_OFF_WAY1_OTHER];
      placed &= plan_word(0, key, sre_sid_entry(1'b1, key.locator ^ 1, key.func, BEHAV_DT6, vrf_a));
      placed &= plan_sid(1, key, BEHAV_PUNT, vrf_a);
      placed &= plan_sid(0, keys[KEY_OFF_BOTH], BEHAV_PUNT, vrf_a);
      placed &= plan_sid(1, keys[KEY_OFF_BOTH], BEHAV_PUNT, vrf_b);
      key = keys[KEY_OFF_INVALID];
      placed &= plan_word(0, key, sre_sid_entry(1'b0, key.locator, key.func, BEHAV_PUNT, vrf_a));
      placed &= plan_word(1, key, sre_sid_entry(1'b0, key.locator, key.func, BEHAV_PUNT, vrf_a));
      for (int k = KEY_OFF_WAY0; k <= KEY_OFF_INVALID; k++)
        plan_fill(keys[k]);
      plan_fill(keys[KEY_MISSING]);
      return placed;
    endfunction

    // The behavior 3 cases beside a plan already made, moved until their words are free
    function void plan_disabled();
      for (int salt = 0; salt < 32; salt++) begin
        bit saved [2][256] = sid_planned;
        int planned = plan.size();
        define_disabled_keys(salt);
        if (try_disabled())
          return;
        sid_planned = saved;
        while (plan.size() > planned)
          void'(plan.pop_back());
      end
      error($sformatf("bench: no SID words for the behavior 3 cases of slice %0d", slice));
    endfunction

    // The small set for line-rate End.DT6, or every table for the mixed traffic. Functions
    // are moved until no two keys need the same SID word. for line-rate End.DT6, or every table for the mixed traffic. Functions
    // are moved until no two keys need the same SID word.
    function void plan_tables(bit full);
      for (int salt = 0; salt < 32; salt++) begin
        define_keys(salt);
        if (try_plan(full))
          return;
      end
      error($sformatf("bench: no collision-free SID placement for slice %0d", slice));
    endfunction

    function bit try_plan(bit full);
      bit placed = 1'b1;
      plan.delete();
      for (int way = 0; way < 2; way++)
        for (int address = 0; address < 256; address++)
          sid_planned[way][address] = 1'b0;

      plan_write(TABLE_LOCATOR, 0, locator_prefix(0));
      plan_write(TABLE_LOCATOR, 1, locator_word(0));
      placed &= plan_key(keys[KEY_DT6]);
      plan_trie_a(root_a, full);
      plan_write(TABLE_VRF, vrf_a % 64, sre_vrf_entry(1'b1, 1, root_a, 16'hD000 + slice));
      if (!full)
        return placed;

      // Control words ahead of the prefixes, so the last locator write has bit 63 low
      for (int index = 1; index < LOCATORS; index++)
        plan_write(TABLE_LOCATOR, 2 * index + 1, locator_word(index));
      for (int index = 1; index < LOCATORS; index++)
        plan_write(TABLE_LOCATOR, 2 * index, locator_prefix(index));
      // KEY_DT6_B goes first, so KEY_DT4_WAY1 finds its way-0 word taken
      placed &= plan_key(keys[KEY_DT6_B]);
      foreach (keys[k])
        if (k != KEY_DT6 && k != KEY_DT6_B && k != KEY_DT6_BOTH && k != KEY_MISSING && k < KEY_OFF_WAY0)
          placed &= plan_key(keys[k]);

      // The same key in both ways with different VRFs: way 0 must win
      placed &= plan_sid(0, keys[KEY_DT6_BOTH], BEHAV_DT6, vrf_a);
      placed &= plan_sid(1, keys[KEY_DT6_BOTH], BEHAV_DT6, vrf_b);

      placed &= try_disabled();
      for (int k = 0; k < KEYS; k++)
        plan_fill(keys[k]);

      plan_trie_b();
      plan_write(TABLE_VRF, vrf_b % 64, sre_vrf_entry(1'b1, 3, 8'hFC, 16'hB000 + slice));
      plan_write(TABLE_VRF, vrf_c, {36'd0, 1'b0, 27'($urandom)});
      return placed;
    endfunction

    // VRF D: one walk that uses the longest skips and widest strides at every level, so the
    // 72 key bits that the trie reads are all compared. Beside each node of the walk, every
    // word one address bit away holds its own leaf, so a wrong address bit shows.
    key_t deep_keys [2];
    logic [71:0] deep_key6;
    logic [71:0] deep_key4;

    function void plan_deep_keys();
      for (int attempt = 0; attempt < 32; attempt++) begin
        logic [7:0] address6;
        logic [7:0] address4;
        deep_keys[0] = '{0, 16'h0700 + 16'(slice) + 16'(attempt << 8), BEHAV_DT6, vrf_d};
        deep_keys[1] = '{0, 16'h0780 + 16'(slice) + 16'(attempt << 8), BEHAV_DT4, vrf_d};
        address6 = sre_hash_way0(4'd0, deep_keys[0].func);
        address4 = sre_hash_way0(4'd0, deep_keys[1].func);
        if (!sid_planned[0][address6] && !sid_planned[0][address4] && address6 != address4) begin
          foreach (deep_keys[k])
            void'(plan_sid(0, deep_keys[k], deep_keys[k].behavior, deep_keys[k].vrf));
          foreach (deep_keys[k])
            plan_fill(deep_keys[k]);
          return;
        end
      end
      error($sformatf("bench: no SID words for the VRF D keys of slice %0d", slice));
    endfunction

    function void plan_deep();
      logic [15:0] skip1 = 16'hA5C3 ^ 16'(slice * 16'h1111);
      logic [15:0] skip2 = 16'h3C96 ^ 16'(slice * 16'h0101);
      logic [15:0] skip3 = 16'h5A0F ^ 16'(slice * 16'h1010);
      logic [15:0] skip1_ipv4 = 16'h6C39 ^ 16'(slice);

      plan_deep_keys();
      plan_write(TABLE_VRF, vrf_d, sre_vrf_entry(1'b1, 8, 0, 16'hE100 + slice));

      // IPv6 walk through C6, 9A and 6C, IPv4 walk through 46, 1A and 4C
      deep_key6 = {8'hC6, skip1, 8'h9A, skip2, 8'h6C, skip3};
      deep_key4 = {8'h46, skip1_ipv4, 8'h1A, 1'b1, 15'd0, 8'h00, 16'h0000};
      plan_write(TABLE_TRIE_LEVEL1, 8'hC6, inner(8, 0, 16, skip1, 1'b1, hop(13, 1, 0)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h9A, inner(8, 0, 16, skip2, 1'b1, hop(13, 2, 0)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h6C, leaf(16, skip3, hop(13, 3, 0)));
      plan_write(TABLE_TRIE_LEVEL1, 8'h46, inner(8, 0, 16, skip1_ipv4, 1'b1, hop(13, 1, 8)));
      plan_write(TABLE_TRIE_LEVEL2, 8'h1A, inner(8, 8'h4C, 16, 16'h8000, 1'b1, hop(13, 2, 8)));
      plan_write(TABLE_TRIE_LEVEL3, 8'h4C, leaf(16, 16'h0000, hop(13, 3, 8)));

      // Neighbours one address bit away
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        plan_write(TABLE_TRIE_LEVEL1, 8'hC6 ^ (8'h01 << bit_index), leaf(0, 16'h0, hop(13, 1, 1 + bit_index)));
        plan_write(TABLE_TRIE_LEVEL1, 8'h46 ^ (8'h01 << bit_index), leaf(0, 16'h0, hop(13, 1, 9 + bit_index)));
        plan_write(TABLE_TRIE_LEVEL2, 8'h9A ^ (8'h01 << bit_index), leaf(0, 16'h0, hop(13, 2, 1 + bit_index)));
      end
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (bit_index != 5)
          plan_write(TABLE_TRIE_LEVEL3, 8'h6C ^ (8'h01 << bit_index), leaf(0, 16'h0, hop(13, 3, 1 + bit_index)));
    endfunction

    // A deep-walk window: the key with one bit flipped (position 0 flips nothing), and the
    // inner header moved by the SRH's Hdr Ext Len, so each inner start byte is used
    function logic [1023:0] deep_window(bit ipv6, int flip, int hdr_ext_len);
      sre_packet_builder builder = new();
      key_t key = deep_keys[ipv6 ? 0 : 1];
      logic [127:0] sid = segment_id(key.locator, key.func);
      logic [71:0] bits = ipv6 ? deep_key6 : deep_key4;
      int segments = hdr_ext_len < 0 ? 0 : 1;
      logic [127:0] noise = random_bits();

      if (flip > 0)
        bits[71 - flip] = !bits[71 - flip];
      if (ipv6)
        builder.end_dt6(sid, {bits[70:0], noise[56:0]}, segments);
      else
        builder.end_dt4(sid, bits[70:39], segments);
      if (hdr_ext_len >= 0)
        builder.hdr_ext_len = hdr_ext_len;
      builder.random_fill = 1'b1;
      return builder.build();
    endfunction

    // Inner destinations near the trie's prefixes, with IPv6 ones that share an IPv4 one's bits
    function logic [127:0] inner_ipv4();
      logic [31:0] address = $urandom;
      if (chance(80))
        address[31:30] = 2'b00;
      return {96'd0, address};
    endfunction

    function logic [127:0] inner_ipv6();
      logic [127:0] address = random_bits();
      if (chance(80))
        address[127:126] = 2'b00;
      if (chance(25))
        address[127:96] = inner_ipv4()[31:0];
      return address;
    endfunction

    // A window for a key; reason is a punt reason from 2 to 7 to malform it, or 0
    function logic [1023:0] key_window(key_t key, int inner_type, int reason = 0,
                                             int variant = 0, int segments = -1);
          sre_packet_builder builder = new();
      logic [127:0] sid = segment_id(key.locator, key.func);
      int segment_count = segments >= 0 ? segments : int'($urandom_range(2, 0));
      int index;
      logic [15:0] func;

      if (key.locator != 5 && key.locator != 6 && reason == 0) begin
        if (model.match_locator(sid, index, func) && (index != key.locator || func != key.func))
          error($sformatf("bench: destination %h does not give locator %0d function %h", sid, key.locator, key.func));
      end
      case (inner_type)
        NEXT_IPV4: builder.end_dt4(sid, inner_ipv4()[31:0], segment_count);
        NEXT_IPV6: builder.end_dt6(sid, inner_ipv6(), segment_count);
        default: builder.end_dx2(sid, 48'(random_bits()), segment_count);
      endcase
      if (reason != 0)
        builder.malform(reason, variant);
      builder.random_fill = 1'b1;
      return builder.build();
    endfunction

    function int natural_type(key_t key);
      case (key.behavior)
        BEHAV_DT4: return NEXT_IPV4;
        BEHAV_DX2: return NEXT_ETHERNET;
        default: return NEXT_IPV6;
      endcase
    endfunction

    // A window of every kind the mixed traffic uses
    function logic [1023:0] mixed_window(int kind);
      key_t key;
      case (kind)
        0, 1, 2, 3, 4, 5, 6: begin
          int choices [9] = '{KEY_DT6, KEY_DT4, KEY_DX2, KEY_DT4_WAY1, KEY_DT6_BOTH, KEY_DT6_B,
                              KEY_DT4_B, KEY_DX2_L3, KEY_DT6_L4};
          key = keys[choices[int'($urandom_range(8, 0))]];
          if (chance(25))
            key = keys[chance(30) ? KEY_DT4_L7 : KEY_LOC8 + int'($urandom_range(7, 0))];
          return key_window(key, natural_type(key));
        end
        7: begin
          // Depth: IPv4 10xx... down VRF A to level-3 word 0x31, whose skip bit is 1
          sre_packet_builder builder = new();
          logic [31:0] address = {6'b001011, 26'($urandom)};
          builder.end_dt4(segment_id(0, keys[KEY_DT4].func), address, int'($urandom_range(2, 0)));
          builder.random_fill = 1'b1;
          return builder.build();
        end
        8: begin
          int reason = int'($urandom_range(PUNT_INNER, PUNT_OUTER));
          int variant = reason == PUNT_SRH ? int'($urandom_range(2, 0)) : reason == PUNT_NEXTHDR ? int'($urandom_range(1, 0)) : 0;
          key = keys[int'($urandom_range(2, 0))];
          return key_window(key, natural_type(key), reason, variant);
        end
        9: begin
          key = keys[KEY_DT6];
          key.locator = 6;
          return key_window(key, NEXT_IPV6);
        end
        10: begin
          // A missing key, or entries of behavior 3 beside what the other way holds
          int choices [9] = '{KEY_NONE_BEHAVIOR, KEY_OFF_WAY0, KEY_OFF_WAY0_HIT, KEY_OFF_WAY0_OTHER, KEY_OFF_WAY1,
                              KEY_OFF_WAY1_HIT, KEY_OFF_WAY1_OTHER, KEY_OFF_BOTH, KEY_OFF_INVALID};
          key = keys[chance(30) ? KEY_MISSING : choices[int'($urandom_range(8, 0))]];
          return key_window(key, chance(60) ? NEXT_IPV6 : chance(50) ? NEXT_IPV4 : NEXT_ETHERNET);
        end
        11: begin
          key = keys[int'($urandom_range(2, 0))];
          return key_window(key, key.behavior == BEHAV_DT6 ? NEXT_ETHERNET
                                         : key.behavior == BEHAV_DT4 ? NEXT_IPV6 : NEXT_IPV4);
        end
        default: return key_window(keys[KEY_DT6_NOVRF], NEXT_IPV6);
      endcase
    endfunction

    // A scratch word of SID way 1 that no lookup of the bench reads
    function int scratch_address();
      int address;
      do
        address = int'($urandom_range(255, 0));
      while (sid_planned[1][address]);
      return address;
    endfunction
  endclass

endpackage

`endif
