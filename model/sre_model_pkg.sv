// Reference model of the slice lookup, its tables, packet framing and the top's counters

// Metal revision of the design: 1 up to release 1.4, 2 for release 1.5
`ifndef SRE_METAL_REVISION
`define SRE_METAL_REVISION 1
`endif

package sre_model_pkg;

  // ---------------------------------------------------------------------------
  // Public interface
  // ---------------------------------------------------------------------------

  localparam int METAL_REVISION = `SRE_METAL_REVISION;

  // Sizes
  localparam int LOCATORS = 16;
  localparam int WINDOW_BYTES = 128;
  localparam int COUNTERS = 32;

  // Table numbers and the counter target
  localparam int TABLE_LOCATOR = 0;
  localparam int TABLE_SID_WAY0 = 1;
  localparam int TABLE_SID_WAY1 = 2;
  localparam int TABLE_VRF = 3;
  localparam int TABLE_TRIE_LEVEL1 = 4;
  localparam int TABLE_TRIE_LEVEL2 = 5;
  localparam int TABLE_TRIE_LEVEL3 = 6;
  localparam int TARGET_COUNTERS = 8;

  // Behaviors
  localparam int BEHAV_DT4 = 0;
  localparam int BEHAV_DT6 = 1;
  localparam int BEHAV_DX2 = 2;
  localparam int BEHAV_PUNT = 3;

  // Punt reasons, in priority order, where sidoff takes the place of sidmiss
  localparam int PUNT_NONE = 0;
  localparam int PUNT_FRAMING = 1;
  localparam int PUNT_OUTER = 2;
  localparam int PUNT_NEXTHDR = 3;
  localparam int PUNT_SRH = 4;
  localparam int PUNT_SEGLEFT = 5;
  localparam int PUNT_WINDOW = 6;
  localparam int PUNT_INNER = 7;
  localparam int PUNT_LOCATOR = 8;
  localparam int PUNT_SIDMISS = 9;
  localparam int PUNT_BEHAVIOR = 10;
  localparam int PUNT_VRF = 11;
  localparam int PUNT_DEPTH = 12;
  localparam int PUNT_SIDOFF = 13;

  // A key found only in entries of behavior 3 punts sidmiss at revision 1 and sidoff from revision 2
  localparam int PUNT_DISABLED = (METAL_REVISION >= 2) ? PUNT_SIDOFF : PUNT_SIDMISS;

  // TAP IDCODE, whose version field (bits 31:28) is the metal revision
  localparam logic [31:0] IDCODE = {4'(METAL_REVISION), 28'h5E0_E001};

  // Next header values
  localparam int NEXT_IPV4 = 4;
  localparam int NEXT_IPV6 = 41;
  localparam int NEXT_ROUTING = 43;
  localparam int NEXT_ETHERNET = 143;

  // Header window: window[i] is byte i, and byte 0 is bits 1023:1016 of the flat vector
  /* verilator lint_off ASCRANGE */
  typedef logic [0:127][7:0] sre_window_t;
  /* verilator lint_on ASCRANGE */

  // Result word, field for field
  typedef struct packed {
    logic [3:0]  punt;
    logic [1:0]  behav;
    logic [7:0]  strip;
    logic [7:0]  vrf;
    logic [15:0] nhop;
    logic [3:0]  loc;
    logic [15:0] func;
    logic [1:0]  segs;
    logic [1:0]  level;
    logic [1:0]  way;
  } sre_result_t;

  // Parser outcome. Addresses are right-aligned: an IPv4 destination is in
  // bits 31:0, an Ethernet destination in bits 47:0.
  typedef struct {
    int           punt;
    logic [127:0] outer_da;
    int           outer_next_header;
    bit           has_srh;
    int           last_entry;
    int           segs;
    int           inner_type;
    int           inner_offset;
    logic [127:0] inner_da;
    logic [128:0] key;
  } sre_parse_t;

  // Lookup outcome with the table words it used. unknown is set when the
  // result depends on a word that was never written since power-up or memory
  // BIST, so the result cannot be predicted.
  typedef struct {
    logic [63:0]  result;
    sre_parse_t   parse;
    bit           locator_hit;
    int           locator_index;
    logic [15:0]  func;
    logic [7:0]   way0_address;
    logic [7:0]   way1_address;
    int           way;
    logic [63:0]  sid_entry;
    int           vrf_address;
    logic [27:0]  vrf_entry;
    int           levels_read;
    int           trie_address [3];
    bit           unknown;
  } sre_trace_t;

  // One ring write, as the bench sends it
  typedef struct {
    int          table_number;
    int          address;
    logic [63:0] data;
  } sre_table_write_t;

  // A packet closed by the framer: a framing punt, or a whole window to look up
  typedef struct {
    bit          framing;
    logic [15:0] tag;
    sre_window_t window;
  } sre_packet_t;

  // A route, address right-aligned as in sre_parse_t
  typedef struct {
    bit           ipv6;
    logic [127:0] prefix;
    int           length;
    int           next_hop;
  } sre_route_t;

  // A SID installed by sre_table_builder
  typedef struct {
    logic [127:0] sid;
    int           locator_index;
    logic [15:0]  func;
    int           behavior;
    int           vrf;
    int           way;
  } sre_sid_t;

  // Slice tables and lookup. write and read return 1 for an error response,
  // with the same address ranges as the ring, and read gives zero data then.
  class sre_slice_model;
    bit [63:0] locator_prefix [LOCATORS];
    bit        locator_valid [LOCATORS];
    bit [6:0]  locator_length [LOCATORS];
    bit [6:0]  locator_offset [LOCATORS];
    bit [63:0] sid_way [2][256];
    bit [27:0] vrf [64];
    bit [63:0] trie [3][256];
    local bit  locator_prefix_known [LOCATORS];
    local bit  sid_known [2][256];
    local bit  vrf_known [64];
    local bit  trie_known [3][256];
    local int  walk_levels;
    local int  walk_address [3];

    // Power-up: every SRAM word and locator field unknown, locators invalid
    extern function new();

    // Core reset: locator valid bits cleared, memories kept
    extern function void reset();

    // Memory BIST run: SRAM words unknown, locator valid bits cleared
    extern function void mbist();

    // Ring access by table number and word address
    extern function bit write(int table_number, int address, logic [63:0] data);
    extern function bit read(int table_number, int address, output logic [63:0] data);
    extern function bit apply(sre_table_write_t table_write);

    // Parser alone (tables not used)
    extern static function sre_parse_t parse(sre_window_t window);

    // Locator match on an outer destination; returns 1 on a match
    extern function bit match_locator(logic [127:0] destination, output int index, output logic [15:0] func);

    // Whole packet lookup: the 64-bit result word, or the full trace
    extern function logic [63:0] lookup(sre_window_t window);
    extern function sre_trace_t lookup_trace(sre_window_t window);

    // Trie walk alone, from a VRF index and a key
    extern function void walk(int vrf_index, logic [128:0] key, output int punt, output int next_hop,
                              output int level, output bit unknown);
  endclass

  // Packet recognition on accepted beats. Each beat() appends the packets it
  // ends (zero, one or two) to ended, oldest first.
  class sre_framer;
    sre_packet_t ended [$];
    local bit          open_packet;
    local int          beats;
    local logic [15:0] open_tag;
    local logic [1023:0] open_window;

    extern function new();
    // Reset or memory BIST exit: drop beats until one with hdr_first
    extern function void reset();
    extern function void beat(bit first, bit last, logic [255:0] data, logic [15:0] tag);
  endclass

  // The top's 32 counters of 48 bits, counter 4 x slice + behav
  class sre_counter_model;
    bit [47:0] count [COUNTERS];

    extern function new();
    extern function void reset();
    // One result leaving the top's output register of a slice
    extern function void add(int slice, logic [63:0] result);
    // Ring access on target 8; 1 is an error response
    extern function bit read(int address, output logic [63:0] data);
    extern function bit write(int address, logic [63:0] data);
  endclass

  // Header window builder. Fields start as a valid End.DT6 packet without an
  // SRH; set them and call build(). A field of -1 means derived from the others.
  class sre_packet_builder;
    logic [127:0] sid;
    int           segments;            // 0 without an SRH, else 1 or 2
    int           inner_type;          // NEXT_IPV4, NEXT_IPV6 or NEXT_ETHERNET
    logic [127:0] inner_da;            // IPv4 in 31:0, Ethernet in 47:0
    logic [127:0] second_segment;      // segment list entry 1 with two segments
    int           outer_version;
    int           outer_next_header;   // -1: 43 with an SRH, else inner_type
    int           srh_next_header;     // -1: inner_type
    int           hdr_ext_len;         // -1: 2 x segments
    int           routing_type;
    int           segments_left;
    int           last_entry;          // -1: segments - 1
    int           inner_version;       // -1: 4 or 6 by inner_type
    bit           random_fill;         // random source addresses and payload

    extern function new();
    // Valid packets of each behavior
    extern function void end_dt4(logic [127:0] segment_id, logic [31:0] destination, int segment_count);
    extern function void end_dt6(logic [127:0] segment_id, logic [127:0] destination, int segment_count);
    extern function void end_dx2(logic [127:0] segment_id, logic [47:0] destination, int segment_count);
    // Change the packet so that it punts for reason 2 to 7; variant picks
    // among the cases of one reason (srh: 0 routing type, 1 last entry,
    // 2 Hdr Ext Len; nexthdr: 0 outer, 1 SRH next header 43)
    extern function void malform(int reason, int variant = 0);
    extern function sre_window_t build();
    extern local function void defaults();
  endclass

  // Route loader with fixed strides and controlled prefix expansion. Node words
  // are taken from each level in order from first_free. load() returns 0 and
  // loads nothing when a route cannot be placed or a level is full.
  // A route longer than the three strides is held as a level-3 node with skip
  // bits, which needs it to be alone in its level-3 slot with no shorter route
  // ending inside that slot.
  class sre_route_loader;
    int root_stride;                   // 1 to 8, key bits including the family bit
    int level1_stride;                 // 0 to 8
    int level2_stride;                 // 0 to 8
    int first_free [3];                // next free word in levels 1 to 3

    extern function new(int root_stride = 6, int level1_stride = 8, int level2_stride = 8);
    extern function bit load(int vrf_index, int default_next_hop, sre_route_t routes [$],
                             ref sre_table_write_t writes [$]);
    // Plain longest prefix match over a route list, for cross-checks
    extern static function int best_match(sre_route_t routes [$], bit ipv6, logic [127:0] destination,
                                          int default_next_hop, output int length);
  endclass

  // Random but valid tables and matching packets. All writes go to writes in
  // ring order; the bench sends them and applies each to its model.
  class sre_table_builder;
    sre_table_write_t writes [$];
    sre_sid_t         sids [$];
    sre_route_t       routes [64][$];
    bit               vrf_loaded [64];
    logic [63:0]      prefixes [LOCATORS];
    int               lengths [LOCATORS];
    int               offsets [LOCATORS];
    bit               valid [LOCATORS];
    sre_route_loader  loader;
    local sre_slice_model shadow;
    local bit         sid_used [2][256];
    local bit         vrf_used [64];
    local int         vrf_list [$];
    local sre_sid_t   vrf_trap;
    local sre_sid_t   depth_trap;
    local bit         traps_loaded;
    extern local function bit add_sid(int behavior, int vrf_index, output sre_sid_t entry);
    extern local function sre_window_t packet_for(sre_sid_t entry, int inner_type);
    extern local function void emit(int table_number, int address, logic [63:0] data);
    extern local function logic [127:0] random_address(bit ipv6, sre_route_t route);

    extern function new();
    // Invalid words in every SID and VRF word, so that misses are predictable
    extern function void clear_tables();
    // Locators, SIDs in both ways, VRFs with routes of both families
    extern function void random_tables(int locator_count, int sid_count, int vrf_count, int routes_per_vrf);
    // A random window for an installed SID, with a destination that is
    // often inside one of the VRF's routes
    extern function sre_window_t random_packet(output int sid_index);
    // A window that punts for reason 2 to 12 on these tables. Reasons 9 and 11
    // are predictable only after clear_tables(), since they read words that
    // random_tables() does not write.
    extern function sre_window_t punt_packet(int reason);
  endclass

  // Helpers on words and keys

  // Beat k of a window, byte 0 of the beat in bits 255:248
  function automatic logic [255:0] sre_window_beat(sre_window_t window, int beat);
    logic [1023:0] flat;
    flat = window;
    return flat[1023 - 256 * beat -: 256];
  endfunction

  function automatic logic [7:0] sre_hash_way0(logic [3:0] loc, logic [15:0] func);
    return func[15:8] ^ func[7:0] ^ {4'b0, loc};
  endfunction

  function automatic logic [7:0] sre_hash_way1(logic [3:0] loc, logic [15:0] func);
    return func[7:0] ^ {func[11:8], func[15:12]} ^ {loc, 4'b0};
  endfunction

  // The 16 destination bits starting offset bits below the MSB, zeros past bit 0
  function automatic logic [15:0] sre_function_of(logic [127:0] destination, int offset);
    logic [15:0] func;
    func = '0;
    for (int i = 0; i < 16; i++) begin
      int bit_index;
      bit_index = 127 - offset - i;
      if (bit_index >= 0)
        func[15 - i] = destination[bit_index];
    end
    return func;
  endfunction

  // Trie key: bit 128 is key position 0 (the family bit), bit 0 is position 128
  function automatic logic [128:0] sre_key(bit ipv6, logic [127:0] destination);
    if (ipv6)
      return {1'b1, destination};
    return {1'b0, destination[31:0], 96'b0};
  endfunction

  // key[position +: count] with position as the MSB, zero past position 128
  function automatic logic [31:0] sre_key_bits(logic [128:0] key, int position, int count);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      int key_position;
      key_position = position + i;
      value = value << 1;
      if (key_position <= 128)
        value[0] = key[128 - key_position];
    end
    return value;
  endfunction

  // Punt word: reason in 63:60, behavior 3, bits 57:0 zero
  function automatic logic [63:0] sre_punt_word(int reason);
    sre_result_t result;
    result = '0;
    result.punt = 4'(reason);
    result.behav = 2'(BEHAV_PUNT);
    return result;
  endfunction

  function automatic string sre_result_string(logic [63:0] result);
    sre_result_t fields;
    fields = result;
    return $sformatf("punt %0d behav %0d strip %0d vrf %0d nhop %0d loc %0d func 0x%04h segs %0d level %0d way %0d",
                     fields.punt, fields.behav, fields.strip, fields.vrf, fields.nhop, fields.loc, fields.func,
                     fields.segs, fields.level, fields.way);
  endfunction

  // Word encoders

  function automatic logic [63:0] sre_locator_control(bit valid, int length, int offset);
    logic [63:0] word;
    word = '0;
    word[63] = valid;
    word[14:8] = 7'(length);
    word[6:0] = 7'(offset);
    return word;
  endfunction

  function automatic logic [63:0] sre_sid_entry(bit valid, int loc, logic [15:0] func, int behavior, int vrf);
    logic [63:0] word;
    word = '0;
    word[63] = valid;
    word[62:59] = 4'(loc);
    word[58:43] = func;
    word[42:41] = 2'(behavior);
    word[40:33] = 8'(vrf);
    return word;
  endfunction

  // stride is the root stride itself, 1 to 8
  function automatic logic [27:0] sre_vrf_entry(bit valid, int stride, int base, int default_next_hop);
    logic [27:0] word;
    word = '0;
    word[27] = valid;
    word[26:24] = 3'(stride - 1);
    word[23:16] = 8'(base);
    word[15:0] = 16'(default_next_hop);
    return word;
  endfunction

  // skip_bits is compared from its bit 15 down
  function automatic logic [63:0] sre_trie_node(bit valid, bit has_children, int stride, int base,
                                                int skip_length, logic [15:0] skip_bits,
                                                bit has_next_hop, int next_hop);
    logic [63:0] word;
    word = '0;
    word[63] = valid;
    word[62] = has_children;
    word[61:58] = 4'(stride);
    word[57:50] = 8'(base);
    word[49:45] = 5'(skip_length);
    word[44:29] = skip_bits;
    word[28] = has_next_hop;
    word[27:12] = 16'(next_hop);
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Slice model
  // ---------------------------------------------------------------------------

  function sre_slice_model::new();
    for (int i = 0; i < LOCATORS; i++) begin
      locator_prefix[i] = '0;
      locator_valid[i] = 1'b0;
      locator_length[i] = '0;
      locator_offset[i] = '0;
      locator_prefix_known[i] = 1'b0;
    end
    mbist();
  endfunction

  function void sre_slice_model::reset();
    for (int i = 0; i < LOCATORS; i++)
      locator_valid[i] = 1'b0;
  endfunction

  function void sre_slice_model::mbist();
    reset();
    for (int address = 0; address < 256; address++) begin
      for (int way = 0; way < 2; way++)
        sid_known[way][address] = 1'b0;
      for (int level = 0; level < 3; level++)
        trie_known[level][address] = 1'b0;
    end
    for (int address = 0; address < 64; address++)
      vrf_known[address] = 1'b0;
  endfunction

  function bit sre_slice_model::write(int table_number, int address, logic [63:0] data);
    if (address < 0 || address > 255)
      return 1'b1;
    case (table_number)
      TABLE_LOCATOR: begin
        int entry;
        if (address >= 2 * LOCATORS)
          return 1'b1;
        entry = address / 2;
        if (address % 2 == 0) begin
          locator_prefix[entry] = data;
          locator_prefix_known[entry] = 1'b1;
        end else begin
          locator_valid[entry] = data[63];
          locator_length[entry] = data[14:8];
          locator_offset[entry] = data[6:0];
        end
      end
      TABLE_SID_WAY0, TABLE_SID_WAY1: begin
        sid_way[table_number - TABLE_SID_WAY0][address] = data;
        sid_known[table_number - TABLE_SID_WAY0][address] = 1'b1;
      end
      TABLE_VRF: begin
        if (address >= 64)
          return 1'b1;
        vrf[address] = data[27:0];
        vrf_known[address] = 1'b1;
      end
      TABLE_TRIE_LEVEL1, TABLE_TRIE_LEVEL2, TABLE_TRIE_LEVEL3: begin
        trie[table_number - TABLE_TRIE_LEVEL1][address] = data;
        trie_known[table_number - TABLE_TRIE_LEVEL1][address] = 1'b1;
      end
      default:
        return 1'b1;
    endcase
    return 1'b0;
  endfunction

  function bit sre_slice_model::read(int table_number, int address, output logic [63:0] data);
    data = '0;
    if (address < 0 || address > 255)
      return 1'b1;
    case (table_number)
      TABLE_LOCATOR: begin
        int entry;
        if (address >= 2 * LOCATORS)
          return 1'b1;
        entry = address / 2;
        if (address % 2 == 0)
          data = locator_prefix[entry];
        else
          data = sre_locator_control(locator_valid[entry], int'(locator_length[entry]), int'(locator_offset[entry]));
      end
      TABLE_SID_WAY0, TABLE_SID_WAY1:
        data = sid_way[table_number - TABLE_SID_WAY0][address];
      TABLE_VRF: begin
        if (address >= 64)
          return 1'b1;
        data = {36'b0, vrf[address]};
      end
      TABLE_TRIE_LEVEL1, TABLE_TRIE_LEVEL2, TABLE_TRIE_LEVEL3:
        data = trie[table_number - TABLE_TRIE_LEVEL1][address];
      default:
        return 1'b1;
    endcase
    return 1'b0;
  endfunction

  function bit sre_slice_model::apply(sre_table_write_t table_write);
    return write(table_write.table_number, table_write.address, table_write.data);
  endfunction

  function sre_parse_t sre_slice_model::parse(sre_window_t window);
    sre_parse_t result;
    int inner_end;
    int hdr_ext_len;
    int routing_type;
    int segments_left;
    int srh_next_header;

    result.punt = PUNT_NONE;
    result.outer_da = '0;
    result.outer_next_header = 0;
    result.has_srh = 1'b0;
    result.last_entry = 0;
    result.segs = 0;
    result.inner_type = 0;
    result.inner_offset = 0;
    result.inner_da = '0;
    result.key = '0;
    for (int i = 0; i < 16; i++)
      result.outer_da[127 - 8 * i -: 8] = window[24 + i];
    result.outer_next_header = int'(window[6]);

    // Outer header
    if (window[0][7:4] != 4'd6) begin
      result.punt = PUNT_OUTER;
      return result;
    end
    if (!(result.outer_next_header inside {NEXT_IPV4, NEXT_IPV6, NEXT_ROUTING, NEXT_ETHERNET})) begin
      result.punt = PUNT_NEXTHDR;
      return result;
    end

    // Segment routing header
    if (result.outer_next_header == NEXT_ROUTING) begin
      result.has_srh = 1'b1;
      srh_next_header = int'(window[40]);
      hdr_ext_len = int'(window[41]);
      routing_type = int'(window[42]);
      segments_left = int'(window[43]);
      result.last_entry = int'(window[44]);
      if (!(srh_next_header inside {NEXT_IPV4, NEXT_IPV6, NEXT_ETHERNET})) begin
        result.punt = PUNT_NEXTHDR;
        return result;
      end
      if (routing_type != 4 || result.last_entry > 1 || hdr_ext_len < 2 * result.last_entry + 2) begin
        result.punt = PUNT_SRH;
        return result;
      end
      if (segments_left != 0) begin
        result.punt = PUNT_SEGLEFT;
        return result;
      end
      result.segs = result.last_entry + 1;
      result.inner_offset = 40 + 8 * (hdr_ext_len + 1);
      result.inner_type = srh_next_header;
    end else begin
      result.inner_offset = 40;
      result.inner_type = result.outer_next_header;
    end

    // Inner header
    case (result.inner_type)
      NEXT_IPV4: inner_end = result.inner_offset + 19;
      NEXT_IPV6: inner_end = result.inner_offset + 39;
      default:   inner_end = result.inner_offset + 13;
    endcase
    if (inner_end > WINDOW_BYTES - 1) begin
      result.punt = PUNT_WINDOW;
      return result;
    end
    case (result.inner_type)
      NEXT_IPV4: begin
        if (window[result.inner_offset][7:4] != 4'd4) begin
          result.punt = PUNT_INNER;
          return result;
        end
        for (int i = 0; i < 4; i++)
          result.inner_da[31 - 8 * i -: 8] = window[result.inner_offset + 16 + i];
        result.key = sre_key(1'b0, result.inner_da);
      end
      NEXT_IPV6: begin
        if (window[result.inner_offset][7:4] != 4'd6) begin
          result.punt = PUNT_INNER;
          return result;
        end
        for (int i = 0; i < 16; i++)
          result.inner_da[127 - 8 * i -: 8] = window[result.inner_offset + 24 + i];
        result.key = sre_key(1'b1, result.inner_da);
      end
      default: begin
        for (int i = 0; i < 6; i++)
          result.inner_da[47 - 8 * i -: 8] = window[result.inner_offset + i];
      end
    endcase
    return result;
  endfunction

  function bit sre_slice_model::match_locator(logic [127:0] destination, output int index, output logic [15:0] func);
    int best_length;
    best_length = -1;
    index = 0;
    func = '0;
    for (int i = 0; i < LOCATORS; i++) begin
      int length;
      bit equal;
      if (!locator_valid[i])
        continue;
      length = (locator_length[i] > 64) ? 64 : int'(locator_length[i]);
      equal = 1'b1;
      for (int b = 0; b < length; b++)
        if (destination[127 - b] != locator_prefix[i][63 - b])
          equal = 1'b0;
      if (equal && length > best_length) begin
        best_length = length;
        index = i;
      end
    end
    if (best_length < 0)
      return 1'b0;
    func = sre_function_of(destination, (locator_offset[index] > 112) ? 112 : int'(locator_offset[index]));
    return 1'b1;
  endfunction

  function logic [63:0] sre_slice_model::lookup(sre_window_t window);
    sre_trace_t trace;
    trace = lookup_trace(window);
    return trace.result;
  endfunction

  function void sre_slice_model::walk(int vrf_index, logic [128:0] key, output int punt, output int next_hop,
                                      output int level, output bit unknown);
    logic [27:0] root;
    int position;
    int stride;
    int address;

    punt = PUNT_NONE;
    unknown = !vrf_known[vrf_index % 64];
    root = vrf[vrf_index % 64];
    next_hop = int'(root[15:0]);
    level = 0;
    walk_levels = 0;
    for (int i = 0; i < 3; i++)
      walk_address[i] = 0;
    if (!root[27]) begin
      punt = PUNT_VRF;
      return;
    end

    // Root stride
    stride = int'(root[26:24]) + 1;
    address = (int'(root[23:16]) + int'(sre_key_bits(key, 0, stride))) % 256;
    position = stride;

    // Levels 1 to 3
    for (int current = 1; current <= 3; current++) begin
      logic [63:0] node;
      int skip;
      walk_levels = current;
      walk_address[current - 1] = address;
      if (!trie_known[current - 1][address])
        unknown = 1'b1;
      node = trie[current - 1][address];
      if (!node[63])
        break;
      skip = (node[49:45] > 16) ? 16 : int'(node[49:45]);
      if (skip > 0 && sre_key_bits(key, position, skip) != 32'(node[44:29] >> (16 - skip)))
        break;
      position += skip;
      if (node[28]) begin
        next_hop = int'(node[27:12]);
        level = current;
      end
      if (!node[62])
        break;
      if (current == 3) begin
        punt = PUNT_DEPTH;
        break;
      end
      stride = (node[61:58] > 8) ? 8 : int'(node[61:58]);
      address = (int'(node[57:50]) + int'(sre_key_bits(key, position, stride))) % 256;
      position += stride;
    end
  endfunction

  function sre_trace_t sre_slice_model::lookup_trace(sre_window_t window);
    sre_trace_t trace;
    sre_result_t result;
    logic [63:0] entry0;
    logic [63:0] entry1;
    bit match0;
    bit match1;
    bit hit0;
    bit hit1;
    int behavior;
    logic [7:0] vrf_field;
    int punt;
    int next_hop;
    int level;
    bit walk_unknown;

    trace.result = '0;
    trace.locator_hit = 1'b0;
    trace.locator_index = 0;
    trace.func = '0;
    trace.way0_address = '0;
    trace.way1_address = '0;
    trace.way = 0;
    trace.sid_entry = '0;
    trace.vrf_address = 0;
    trace.vrf_entry = '0;
    trace.levels_read = 0;
    for (int i = 0; i < 3; i++)
      trace.trie_address[i] = 0;
    trace.unknown = 1'b0;

    // Parser
    trace.parse = parse(window);
    if (trace.parse.punt != PUNT_NONE) begin
      trace.result = sre_punt_word(trace.parse.punt);
      return trace;
    end

    // Locator match
    for (int i = 0; i < LOCATORS; i++)
      if (locator_valid[i] && !locator_prefix_known[i])
        trace.unknown = 1'b1;
    trace.locator_hit = match_locator(trace.parse.outer_da, trace.locator_index, trace.func);
    if (!trace.locator_hit) begin
      trace.result = sre_punt_word(PUNT_LOCATOR);
      return trace;
    end

    // SID ways; way 1 matters only when way 0 misses
    trace.way0_address = sre_hash_way0(4'(trace.locator_index), trace.func);
    trace.way1_address = sre_hash_way1(4'(trace.locator_index), trace.func);
    entry0 = sid_way[0][trace.way0_address];
    entry1 = sid_way[1][trace.way1_address];
    match0 = entry0[63] && entry0[62:59] == 4'(trace.locator_index) && entry0[58:43] == trace.func;
    match1 = entry1[63] && entry1[62:59] == 4'(trace.locator_index) && entry1[58:43] == trace.func;
    hit0 = match0 && entry0[42:41] != 2'd3;
    hit1 = match1 && entry1[42:41] != 2'd3;
    if (!sid_known[0][trace.way0_address] || (!hit0 && !sid_known[1][trace.way1_address]))
      trace.unknown = 1'b1;
    if (hit0) begin
      trace.way = 1;
      trace.sid_entry = entry0;
    end else if (hit1) begin
      trace.way = 2;
      trace.sid_entry = entry1;
    end else begin
      trace.result = sre_punt_word((match0 || match1) ? PUNT_DISABLED : PUNT_SIDMISS);
      return trace;
    end
    behavior = int'(trace.sid_entry[42:41]);
    vrf_field = trace.sid_entry[40:33];

    // Behavior against the inner header
    if ((behavior == BEHAV_DT4 && trace.parse.inner_type != NEXT_IPV4)
        || (behavior == BEHAV_DT6 && trace.parse.inner_type != NEXT_IPV6)
        || (behavior == BEHAV_DX2 && trace.parse.inner_type != NEXT_ETHERNET)) begin
      trace.result = sre_punt_word(PUNT_BEHAVIOR);
      return trace;
    end

    result = '0;
    result.behav = 2'(behavior);
    result.strip = 8'(trace.parse.inner_offset);
    result.vrf = vrf_field;
    result.loc = 4'(trace.locator_index);
    result.func = trace.func;
    result.segs = 2'(trace.parse.segs);
    result.way = 2'(trace.way);

    // End.DX2 skips the VRF and the trie
    if (behavior == BEHAV_DX2) begin
      trace.result = result;
      return trace;
    end

    // VRF and trie
    trace.vrf_address = int'(vrf_field[5:0]);
    trace.vrf_entry = vrf[trace.vrf_address];
    walk(trace.vrf_address, trace.parse.key, punt, next_hop, level, walk_unknown);
    trace.levels_read = walk_levels;
    for (int i = 0; i < 3; i++)
      trace.trie_address[i] = walk_address[i];
    if (walk_unknown)
      trace.unknown = 1'b1;
    if (punt != PUNT_NONE) begin
      trace.result = sre_punt_word(punt);
      return trace;
    end
    result.nhop = 16'(next_hop);
    result.level = 2'(level);
    trace.result = result;
    return trace;
  endfunction

  // ---------------------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------------------

  function sre_framer::new();
    reset();
  endfunction

  function void sre_framer::reset();
    open_packet = 1'b0;
    beats = 0;
    open_tag = '0;
    open_window = '0;
  endfunction

  function void sre_framer::beat(bit first, bit last, logic [255:0] data, logic [15:0] tag);
    sre_packet_t packet;

    // A first beat cuts an open packet
    // A first-and-last beat that cuts a packet gives no result of its own, so
    // one beat never ends two packets.
    if (first) begin
      if (open_packet) begin
        packet.framing = 1'b1;
        packet.tag = open_tag;
        packet.window = '0;
        ended.push_back(packet);
        if (last) begin
          open_packet = 1'b0;
          beats = 0;
          return;
        end
      end
      open_packet = 1'b1;
      beats = 0;
      open_tag = tag;
      open_window = '0;
    end
    if (!open_packet)
      return;

    open_window[1023 - 256 * beats -: 256] = data;
    beats++;
    if (last || beats == 4) begin
      packet.framing = !(last && beats == 4);
      packet.tag = open_tag;
      packet.window = packet.framing ? '0 : open_window;
      ended.push_back(packet);
      open_packet = 1'b0;
      beats = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  function sre_counter_model::new();
    reset();
  endfunction

  function void sre_counter_model::reset();
    for (int i = 0; i < COUNTERS; i++)
      count[i] = '0;
  endfunction

  function void sre_counter_model::add(int slice, logic [63:0] result);
    int index;
    index = 4 * slice + int'(result[59:58]);
    count[index] = count[index] + 48'd1;
  endfunction

  function bit sre_counter_model::read(int address, output logic [63:0] data);
    data = '0;
    if (address < 0 || address >= COUNTERS)
      return 1'b1;
    data = {16'b0, count[address]};
    return 1'b0;
  endfunction

  function bit sre_counter_model::write(int address, logic [63:0] data);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet builder
  // ---------------------------------------------------------------------------

  function sre_packet_builder::new();
    defaults();
  endfunction

  function void sre_packet_builder::defaults();
    sid = 128'h2001_0db8_0000_0001_0042_0000_0000_0000;
    segments = 0;
    inner_type = NEXT_IPV6;
    inner_da = 128'h2001_0db8_0100_0000_0000_0000_0000_0001;
    second_segment = 128'h2001_0db8_0000_0002_0000_0000_0000_0001;
    outer_version = 6;
    outer_next_header = -1;
    srh_next_header = -1;
    hdr_ext_len = -1;
    routing_type = 4;
    segments_left = 0;
    last_entry = -1;
    inner_version = -1;
    random_fill = 1'b0;
  endfunction

  function void sre_packet_builder::end_dt4(logic [127:0] segment_id, logic [31:0] destination, int segment_count);
    defaults();
    sid = segment_id;
    inner_type = NEXT_IPV4;
    inner_da = {96'b0, destination};
    segments = segment_count;
  endfunction

  function void sre_packet_builder::end_dt6(logic [127:0] segment_id, logic [127:0] destination, int segment_count);
    defaults();
    sid = segment_id;
    inner_type = NEXT_IPV6;
    inner_da = destination;
    segments = segment_count;
  endfunction

  function void sre_packet_builder::end_dx2(logic [127:0] segment_id, logic [47:0] destination, int segment_count);
    defaults();
    sid = segment_id;
    inner_type = NEXT_ETHERNET;
    inner_da = {80'b0, destination};
    segments = segment_count;
  endfunction

  function void sre_packet_builder::malform(int reason, int variant = 0);
    case (reason)
      PUNT_OUTER:
        outer_version = 4;
      PUNT_NEXTHDR: begin
        if (variant == 0) begin
          outer_next_header = 17;
        end else begin
          if (segments == 0)
            segments = 1;
          srh_next_header = NEXT_ROUTING;
        end
      end
      PUNT_SRH: begin
        if (segments == 0)
          segments = 1;
        case (variant)
          0: routing_type = 3;
          1: last_entry = 2;
          default: hdr_ext_len = 2 * (segments - 1) + 1;
        endcase
      end
      PUNT_SEGLEFT: begin
        if (segments == 0)
          segments = 1;
        segments_left = 1;
      end
      PUNT_WINDOW: begin
        // Smallest Hdr Ext Len that pushes the inner destination past byte 127
        if (segments == 0)
          segments = 1;
        case (inner_type)
          NEXT_IPV4: hdr_ext_len = 8;
          NEXT_IPV6: hdr_ext_len = 6;
          default:   hdr_ext_len = 9;
        endcase
      end
      PUNT_INNER: begin
        if (inner_type == NEXT_ETHERNET)
          inner_type = NEXT_IPV4;
        inner_version = (inner_type == NEXT_IPV4) ? 6 : 4;
      end
      default:
        $fatal(1, "sre_packet_builder: no header case for punt reason %0d", reason);
    endcase
  endfunction

  function sre_window_t sre_packet_builder::build();
    sre_window_t window;
    logic [7:0] bytes [0:255];
    int entry_last;
    int ext_len;
    int offset;
    int version;
    logic [127:0] source;
    logic [31:0] checksum;

    entry_last = (last_entry < 0) ? segments - 1 : last_entry;
    ext_len = (hdr_ext_len < 0) ? 2 * segments : hdr_ext_len;
    offset = (segments > 0) ? 40 + 8 * (ext_len + 1) : 40;
    version = (inner_version < 0) ? ((inner_type == NEXT_IPV4) ? 4 : 6) : inner_version;

    // Payload
    for (int i = 0; i < 256; i++)
      bytes[i] = random_fill ? 8'($urandom) : 8'(i);

    // Outer IPv6 header
    bytes[0] = {4'(outer_version), 4'h0};
    bytes[1] = 8'h00;
    bytes[2] = 8'h00;
    bytes[3] = 8'h00;
    bytes[4] = 8'(((offset - 40) + 64) >> 8);
    bytes[5] = 8'((offset - 40) + 64);
    bytes[6] = 8'((outer_next_header >= 0) ? outer_next_header : ((segments > 0) ? NEXT_ROUTING : inner_type));
    bytes[7] = 8'd64;
    source = random_fill ? {$urandom, $urandom, $urandom, $urandom} : 128'h2001_0db8_ffff_0000_0000_0000_0000_0001;
    for (int i = 0; i < 16; i++) begin
      bytes[8 + i] = source[127 - 8 * i -: 8];
      bytes[24 + i] = sid[127 - 8 * i -: 8];
    end

    // Segment routing header, segment list entry 0 is the active SID
    if (segments > 0) begin
      bytes[40] = 8'((srh_next_header >= 0) ? srh_next_header : inner_type);
      bytes[41] = 8'(ext_len);
      bytes[42] = 8'(routing_type);
      bytes[43] = 8'(segments_left);
      bytes[44] = 8'(entry_last);
      bytes[45] = 8'h00;
      bytes[46] = 8'h00;
      bytes[47] = 8'h00;
      for (int i = 48; i < offset && i < 256; i++)
        bytes[i] = 8'h00;
      for (int i = 0; i < 16; i++) begin
        if (48 + 8 * ext_len > i + 48)
          bytes[48 + i] = sid[127 - 8 * i -: 8];
        if (segments > 1 && 8 * ext_len > 16 + i)
          bytes[64 + i] = second_segment[127 - 8 * i -: 8];
      end
    end

    // Inner header
    if (offset < 200) begin
      case (inner_type)
        NEXT_IPV4: begin
          logic [159:0] header;
          header = {4'(version), 4'd5, 8'h00, 16'd84, 16'h1234, 16'h0000, 8'd64, 8'd17, 16'h0000,
                    32'hC000_0201, inner_da[31:0]};
          checksum = '0;
          for (int i = 0; i < 10; i++)
            checksum += 32'(header[159 - 16 * i -: 16]);
          checksum = (checksum & 32'hFFFF) + (checksum >> 16);
          checksum = (checksum & 32'hFFFF) + (checksum >> 16);
          header[79:64] = ~checksum[15:0];
          for (int i = 0; i < 20; i++)
            bytes[offset + i] = header[159 - 8 * i -: 8];
        end
        NEXT_IPV6: begin
          logic [319:0] header;
          header = {4'(version), 28'h0, 16'd64, 8'd59, 8'd64,
                    128'h2001_0db8_ffff_0000_0000_0000_0000_0002, inner_da};
          for (int i = 0; i < 40; i++)
            bytes[offset + i] = header[319 - 8 * i -: 8];
        end
        default: begin
          logic [111:0] header;
          header = {inner_da[47:0], 48'h0200_0000_0001, 16'h0800};
          for (int i = 0; i < 14; i++)
            bytes[offset + i] = header[111 - 8 * i -: 8];
        end
      endcase
    end

    for (int i = 0; i < WINDOW_BYTES; i++)
      window[i] = bytes[i];
    return window;
  endfunction

  // ---------------------------------------------------------------------------
  // Route loader
  // ---------------------------------------------------------------------------

  function sre_route_loader::new(int root_stride = 6, int level1_stride = 8, int level2_stride = 8);
    this.root_stride = root_stride;
    this.level1_stride = level1_stride;
    this.level2_stride = level2_stride;
    for (int i = 0; i < 3; i++)
      first_free[i] = 0;
  endfunction

  // Top count key bits of two keys agree
  function automatic bit sre_keys_agree(logic [128:0] first, logic [128:0] second, int count);
    for (int i = 0; i < count; i++)
      if (first[128 - i] != second[128 - i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Key holding value in its top bits and zeros after them
  function automatic logic [128:0] sre_key_from_bits(logic [31:0] value, int count);
    logic [128:0] key;
    key = '0;
    for (int i = 0; i < count; i++)
      key[128 - i] = value[count - 1 - i];
    return key;
  endfunction

  function bit sre_route_loader::load(int vrf_index, int default_next_hop, sre_route_t routes [$],
                                      ref sre_table_write_t writes [$]);
    sre_table_write_t pending [$];
    logic [128:0] keys [$];
    int lengths [$];
    int boundary [4];
    int strides [3];
    int base [3];
    int free_words [3];
    int level1_count;

    boundary[0] = 0;
    boundary[1] = root_stride;
    boundary[2] = root_stride + level1_stride;
    boundary[3] = root_stride + level1_stride + level2_stride;
    strides[0] = root_stride;
    strides[1] = level1_stride;
    strides[2] = level2_stride;
    if (root_stride < 1 || root_stride > 8 || level1_stride < 0 || level1_stride > 8
        || level2_stride < 0 || level2_stride > 8 || vrf_index < 0 || vrf_index > 63)
      return 1'b0;

    // Keys and key lengths, family bit included
    foreach (routes[r]) begin
      if (routes[r].length < 0 || routes[r].length > (routes[r].ipv6 ? 128 : 32))
        return 1'b0;
      if (routes[r].length + 1 > boundary[3] + 16)
        return 1'b0;
      keys.push_back(sre_key(routes[r].ipv6, routes[r].prefix));
      lengths.push_back(routes[r].length + 1);
    end

    for (int i = 0; i < 3; i++)
      free_words[i] = first_free[i];

    // Level 1 block for the root
    level1_count = 1 << root_stride;
    if (free_words[0] + level1_count > 256)
      return 1'b0;
    base[0] = free_words[0];
    free_words[0] += level1_count;

    // Walk the slots breadth first: each entry is a level, a slot prefix and its word
    begin
      int queue_level [$];
      logic [31:0] queue_prefix [$];
      int queue_address [$];
      for (int slot = 0; slot < level1_count; slot++) begin
        queue_level.push_back(1);
        queue_prefix.push_back(32'(slot));
        queue_address.push_back(base[0] + slot);
      end
      while (queue_level.size() > 0) begin
        int level;
        logic [31:0] prefix;
        int address;
        logic [128:0] slot_key;
        int best;
        int best_length;
        int longer;
        int longer_route;
        bit has_children;
        logic [63:0] node;

        level = queue_level.pop_front();
        prefix = queue_prefix.pop_front();
        address = queue_address.pop_front();
        slot_key = sre_key_from_bits(prefix, boundary[level]);

        // Longest route ending inside this slot's stride, and routes below it
        best = -1;
        best_length = -1;
        longer = 0;
        longer_route = -1;
        foreach (keys[r]) begin
          if (lengths[r] > boundary[level - 1] && lengths[r] <= boundary[level]) begin
            if (sre_keys_agree(keys[r], slot_key, lengths[r]) && lengths[r] > best_length) begin
              best = r;
              best_length = lengths[r];
            end
          end else if (lengths[r] > boundary[level]) begin
            if (sre_keys_agree(keys[r], slot_key, boundary[level])) begin
              longer++;
              longer_route = r;
            end
          end
        end

        has_children = (level < 3) && (longer > 0);
        if (level == 3 && longer > 0) begin
          int skip;
          // A level-3 node holds one longer route through its skip bits
          if (longer > 1 || best >= 0)
            return 1'b0;
          skip = lengths[longer_route] - boundary[3];
          node = sre_trie_node(1'b1, 1'b0, 0, 0, skip,
                               16'(sre_key_bits(keys[longer_route], boundary[3], skip) << (16 - skip)),
                               1'b1, routes[longer_route].next_hop);
        end else if (has_children) begin
          int count;
          count = 1 << strides[level];
          if (free_words[level] + count > 256)
            return 1'b0;
          base[level] = free_words[level];
          free_words[level] += count;
          node = sre_trie_node(1'b1, 1'b1, strides[level], base[level], 0, 16'h0,
                               best >= 0, (best >= 0) ? routes[best].next_hop : 0);
          for (int child = 0; child < count; child++) begin
            queue_level.push_back(level + 1);
            queue_prefix.push_back((prefix << strides[level]) | 32'(child));
            queue_address.push_back(base[level] + child);
          end
        end else if (best >= 0) begin
          node = sre_trie_node(1'b1, 1'b0, 0, 0, 0, 16'h0, 1'b1, routes[best].next_hop);
        end else begin
          node = '0;
        end
        pending.push_back('{TABLE_TRIE_LEVEL1 + level - 1, address, node});
      end
    end

    // Nodes first, then the root, so a reload never shows a half-built trie
    foreach (pending[i])
      writes.push_back(pending[i]);
    writes.push_back('{TABLE_VRF, vrf_index, {36'b0, sre_vrf_entry(1'b1, root_stride, base[0], default_next_hop)}});
    for (int i = 0; i < 3; i++)
      first_free[i] = free_words[i];
    return 1'b1;
  endfunction

  function int sre_route_loader::best_match(sre_route_t routes [$], bit ipv6, logic [127:0] destination,
                                            int default_next_hop, output int length);
    int next_hop;
    logic [128:0] key;
    key = sre_key(ipv6, destination);
    next_hop = default_next_hop;
    length = -1;
    foreach (routes[r]) begin
      if (routes[r].ipv6 != ipv6)
        continue;
      if (routes[r].length > length && sre_keys_agree(sre_key(ipv6, routes[r].prefix), key, routes[r].length + 1)) begin
        length = routes[r].length;
        next_hop = routes[r].next_hop;
      end
    end
    return next_hop;
  endfunction

  // ---------------------------------------------------------------------------
  // Random tables
  // ---------------------------------------------------------------------------

  function sre_table_builder::new();
    shadow = new();
    loader = new(4, 4, 4);
    vrf_trap = '{default: 0};
    depth_trap = '{default: 0};
    traps_loaded = 1'b0;
    for (int i = 0; i < LOCATORS; i++) begin
      prefixes[i] = '0;
      lengths[i] = 0;
      offsets[i] = 0;
      valid[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      vrf_loaded[i] = 1'b0;
      vrf_used[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      sid_used[0][i] = 1'b0;
      sid_used[1][i] = 1'b0;
    end
  endfunction

  function void sre_table_builder::emit(int table_number, int address, logic [63:0] data);
    writes.push_back('{table_number, address, data});
    void'(shadow.write(table_number, address, data));
  endfunction

  function void sre_table_builder::clear_tables();
    for (int address = 0; address < 256; address++) begin
      emit(TABLE_SID_WAY0, address, '0);
      emit(TABLE_SID_WAY1, address, '0);
    end
    for (int address = 0; address < 64; address++)
      emit(TABLE_VRF, address, '0);
  endfunction

  // An address inside route, or a random one when the route length is negative
  function logic [127:0] sre_table_builder::random_address(bit ipv6, sre_route_t route);
    logic [127:0] address;
    int width;
    width = ipv6 ? 128 : 32;
    address = {$urandom, $urandom, $urandom, $urandom};
    if (!ipv6)
      address[127:32] = '0;
    for (int b = 0; b < route.length && b < width; b++)
      address[width - 1 - b] = route.prefix[width - 1 - b];
    return address;
  endfunction

  function void sre_table_builder::random_tables(int locator_count, int sid_count, int vrf_count, int routes_per_vrf);
    int attempts;
    int trap_vrf;
    int depth_vrf;
    int trap_base [3];

    // Locators under 2001:db8::/32, some nested in others
    for (int i = 0; i < locator_count && i < LOCATORS; i++) begin
      int length;
      logic [63:0] prefix;
      length = 32 + 8 * int'($urandom_range(0, 4));
      prefix = {32'h2001_0db8, 16'($urandom_range(0, 3)), 16'($urandom)};
      for (int b = length; b < 64; b++)
        prefix[63 - b] = 1'b0;
      prefixes[i] = prefix;
      lengths[i] = length;
      offsets[i] = length + int'($urandom_range(0, 16));
      valid[i] = 1'b1;
      emit(TABLE_LOCATOR, 2 * i, prefix);
      emit(TABLE_LOCATOR, 2 * i + 1, sre_locator_control(1'b1, length, offsets[i]));
    end

    // An invalid VRF and a trie that always needs a fourth level, taken before the routes
    do
      trap_vrf = int'($urandom_range(0, 63));
    while (vrf_used[trap_vrf]);
    vrf_used[trap_vrf] = 1'b1;
    do
      depth_vrf = int'($urandom_range(0, 63));
    while (vrf_used[depth_vrf]);
    vrf_used[depth_vrf] = 1'b1;
    for (int level = 0; level < 3; level++)
      trap_base[level] = loader.first_free[level];
    emit(TABLE_TRIE_LEVEL3, trap_base[2], sre_trie_node(1'b1, 1'b1, 0, 0, 0, 16'h0, 1'b0, 0));
    emit(TABLE_TRIE_LEVEL2, trap_base[1], sre_trie_node(1'b1, 1'b1, 0, trap_base[2], 0, 16'h0, 1'b0, 0));
    emit(TABLE_TRIE_LEVEL1, trap_base[0], sre_trie_node(1'b1, 1'b1, 0, trap_base[1], 0, 16'h0, 1'b0, 0));
    emit(TABLE_TRIE_LEVEL1, trap_base[0] + 1, sre_trie_node(1'b1, 1'b1, 0, trap_base[1], 0, 16'h0, 1'b0, 0));
    emit(TABLE_VRF, depth_vrf, {36'b0, sre_vrf_entry(1'b1, 1, trap_base[0], 1)});
    emit(TABLE_VRF, trap_vrf, '0);
    loader.first_free[0] += 2;
    loader.first_free[1] += 1;
    loader.first_free[2] += 1;

    // VRFs with routes of both families, some sharing their first 32 bits
    for (int v = 0; v < vrf_count && v < 62; v++) begin
      int vrf_index;
      sre_route_t kept [$];
      do
        vrf_index = int'($urandom_range(0, 63));
      while (vrf_used[vrf_index]);
      vrf_used[vrf_index] = 1'b1;
      for (int r = 0; r < 4 * routes_per_vrf && kept.size() < routes_per_vrf; r++) begin
        sre_route_t route;
        sre_route_t trial [$];
        sre_table_write_t scratch [$];
        int saved [3];
        bit fits;
        route.ipv6 = $urandom_range(0, 1) == 1;
        route.length = route.ipv6 ? int'($urandom_range(0, 40)) : int'($urandom_range(0, 32));
        route.next_hop = int'($urandom_range(1, 65535));
        if (kept.size() > 0 && $urandom_range(0, 2) == 0) begin
          // Same leading bits as a kept route, in the other family
          sre_route_t other;
          other = kept[$urandom_range(0, kept.size() - 1)];
          route.ipv6 = !other.ipv6;
          route.prefix = other.ipv6 ? {96'b0, other.prefix[127:96]} : {other.prefix[31:0], 96'b0};
          route.length = (other.length > 32) ? 32 : other.length;
        end else begin
          route.prefix = {$urandom, $urandom, $urandom, $urandom};
          if (!route.ipv6)
            route.prefix[127:32] = '0;
        end
        for (int b = route.length; b < (route.ipv6 ? 128 : 32); b++)
          route.prefix[(route.ipv6 ? 127 : 31) - b] = 1'b0;
        trial = kept;
        trial.push_back(route);
        saved = loader.first_free;
        fits = loader.load(vrf_index, 0, trial, scratch);
        loader.first_free = saved;
        if (fits)
          kept.push_back(route);
      end
      begin
        sre_table_write_t loaded [$];
        int default_next_hop;
        default_next_hop = int'($urandom_range(1, 65535));
        if (loader.load(vrf_index, default_next_hop, kept, loaded)) begin
          foreach (loaded[i])
            emit(loaded[i].table_number, loaded[i].address, loaded[i].data);
          routes[vrf_index] = kept;
          vrf_loaded[vrf_index] = 1'b1;
          vrf_list.push_back(vrf_index);
        end
      end
    end

    // SIDs on the locators
    attempts = 0;
    while (sids.size() < sid_count && attempts < 4 * sid_count && locator_count > 0) begin
      sre_sid_t entry;
      int behavior;
      attempts++;
      behavior = (vrf_list.size() == 0) ? BEHAV_DX2 : int'($urandom_range(0, 2));
      if (add_sid(behavior, (behavior == BEHAV_DX2) ? int'($urandom_range(0, 255))
                                                   : vrf_list[$urandom_range(0, vrf_list.size() - 1)], entry))
        sids.push_back(entry);
    end

    // SIDs of the two traps
    traps_loaded = locator_count > 0 && add_sid(BEHAV_DT6, trap_vrf, vrf_trap) && add_sid(BEHAV_DT4, depth_vrf, depth_trap);
  endfunction

  // Installs one SID in whichever way is free at its hash
  function bit sre_table_builder::add_sid(int behavior, int vrf_index, output sre_sid_t entry);
    entry = '{default: 0};
    for (int attempt = 0; attempt < 50; attempt++) begin
      int chosen;
      int index;
      logic [15:0] func;
      logic [127:0] address;
      bit duplicate;
      int way0;
      int way1;
      chosen = int'($urandom_range(0, LOCATORS - 1));
      if (!valid[chosen])
        continue;
      address = {prefixes[chosen], $urandom, $urandom};
      for (int b = lengths[chosen]; b < 64; b++)
        address[127 - b] = ($urandom_range(0, 1) == 1);
      if (!shadow.match_locator(address, index, func))
        continue;
      duplicate = 1'b0;
      foreach (sids[i])
        if (sids[i].locator_index == index && sids[i].func == func)
          duplicate = 1'b1;
      if ((vrf_trap.sid != 0 && vrf_trap.locator_index == index && vrf_trap.func == func)
          || (depth_trap.sid != 0 && depth_trap.locator_index == index && depth_trap.func == func))
        duplicate = 1'b1;
      if (duplicate)
        continue;
      entry.sid = address;
      entry.locator_index = index;
      entry.func = func;
      entry.behavior = behavior;
      entry.vrf = vrf_index;
      way0 = int'(sre_hash_way0(4'(index), func));
      way1 = int'(sre_hash_way1(4'(index), func));
      if (!sid_used[0][way0] && (sid_used[1][way1] || $urandom_range(0, 3) != 0)) begin
        entry.way = 1;
        sid_used[0][way0] = 1'b1;
        emit(TABLE_SID_WAY0, way0, sre_sid_entry(1'b1, index, func, behavior, vrf_index));
        return 1'b1;
      end
      if (!sid_used[1][way1]) begin
        // An unused way 0 word is written invalid so that the miss there is known
        if (!sid_used[0][way0])
          emit(TABLE_SID_WAY0, way0, '0);
        entry.way = 2;
        sid_used[1][way1] = 1'b1;
        emit(TABLE_SID_WAY1, way1, sre_sid_entry(1'b1, index, func, behavior, vrf_index));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function sre_window_t sre_table_builder::random_packet(output int sid_index);
    sid_index = int'($urandom_range(0, sids.size() - 1));
    return packet_for(sids[sid_index], -1);
  endfunction

  // Packet for a SID, inner type by its behavior unless given
  function sre_window_t sre_table_builder::packet_for(sre_sid_t entry, int inner_type);
    sre_packet_builder builder;
    sre_route_t route;
    int segment_count;
    int family;

    builder = new();
    segment_count = int'($urandom_range(0, 2));
    family = inner_type;
    if (family < 0)
      family = (entry.behavior == BEHAV_DT4) ? NEXT_IPV4 : (entry.behavior == BEHAV_DT6) ? NEXT_IPV6 : NEXT_ETHERNET;
    route.ipv6 = family == NEXT_IPV6;
    route.prefix = '0;
    route.length = 0;
    route.next_hop = 0;
    if (family != NEXT_ETHERNET && vrf_loaded[entry.vrf % 64] && $urandom_range(0, 3) != 0) begin
      sre_route_t family_routes [$];
      foreach (routes[entry.vrf % 64][r])
        if (routes[entry.vrf % 64][r].ipv6 == route.ipv6)
          family_routes.push_back(routes[entry.vrf % 64][r]);
      if (family_routes.size() > 0)
        route = family_routes[$urandom_range(0, family_routes.size() - 1)];
    end
    case (family)
      NEXT_IPV4: builder.end_dt4(entry.sid, random_address(1'b0, route)[31:0], segment_count);
      NEXT_IPV6: builder.end_dt6(entry.sid, random_address(1'b1, route), segment_count);
      default:   builder.end_dx2(entry.sid, 48'({$urandom, $urandom}), segment_count);
    endcase
    builder.random_fill = 1'b1;
    return builder.build();
  endfunction

  function sre_window_t sre_table_builder::punt_packet(int reason);
    sre_sid_t entry;
    sre_packet_builder builder;
    int index;
    logic [15:0] func;

    if (sids.size() == 0 || !traps_loaded)
      $fatal(1, "sre_table_builder: punt_packet needs random_tables() first");
    entry = sids[$urandom_range(0, sids.size() - 1)];
    builder = new();
    case (reason)
      PUNT_OUTER, PUNT_NEXTHDR, PUNT_SRH, PUNT_SEGLEFT, PUNT_WINDOW, PUNT_INNER: begin
        case (entry.behavior)
          BEHAV_DT4: builder.end_dt4(entry.sid, $urandom, int'($urandom_range(0, 2)));
          BEHAV_DT6: builder.end_dt6(entry.sid, {$urandom, $urandom, $urandom, $urandom}, int'($urandom_range(0, 2)));
          default:   builder.end_dx2(entry.sid, 48'({$urandom, $urandom}), int'($urandom_range(0, 2)));
        endcase
        builder.malform(reason, int'($urandom_range(0, 2)));
        builder.random_fill = 1'b1;
        return builder.build();
      end
      PUNT_LOCATOR: begin
        // Every random locator lies under 2001:db8::/32
        entry.sid = {16'h3fff, 16'($urandom), $urandom, $urandom, $urandom};
        return packet_for(entry, -1);
      end
      PUNT_SIDMISS: begin
        for (int attempt = 0; attempt < 1000; attempt++) begin
          bit taken;
          int chosen;
          chosen = int'($urandom_range(0, LOCATORS - 1));
          if (!valid[chosen])
            continue;
          entry.sid = {prefixes[chosen], $urandom, $urandom};
          for (int b = lengths[chosen]; b < 64; b++)
            entry.sid[127 - b] = ($urandom_range(0, 1) == 1);
          if (!shadow.match_locator(entry.sid, index, func))
            continue;
          taken = (vrf_trap.locator_index == index && vrf_trap.func == func)
                  || (depth_trap.locator_index == index && depth_trap.func == func);
          foreach (sids[i])
            if (sids[i].locator_index == index && sids[i].func == func)
              taken = 1'b1;
          if (!taken)
            return packet_for(entry, -1);
        end
        $fatal(1, "sre_table_builder: every function of the locators is installed");
      end
      PUNT_BEHAVIOR: begin
        case (entry.behavior)
          BEHAV_DT4: return packet_for(entry, ($urandom_range(0, 1) == 1) ? NEXT_IPV6 : NEXT_ETHERNET);
          BEHAV_DT6: return packet_for(entry, ($urandom_range(0, 1) == 1) ? NEXT_IPV4 : NEXT_ETHERNET);
          default:   return packet_for(entry, ($urandom_range(0, 1) == 1) ? NEXT_IPV4 : NEXT_IPV6);
        endcase
      end
      PUNT_VRF:
        return packet_for(vrf_trap, -1);
      PUNT_DEPTH:
        return packet_for(depth_trap, -1);
      default:
        $fatal(1, "sre_table_builder: no packet for punt reason %0d", reason);
    endcase
    return '0;
  endfunction

endpackage
