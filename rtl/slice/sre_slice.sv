// SRv6 endpoint lookup slice, the hardened partition.
//
// Header beats are framed and parsed at the outer edge, and a whole packet then
// reads the SID ways, the VRF word and three trie levels at fixed offsets from
// its ending beat, so its result leaves twelve cycles after that beat. Tables
// are reached from the ring through a mailbox in the core domain. For memory
// BIST the slice closes its header port, drains, and only then hands its macros
// to the collars.
module sre_slice #(
  parameter int LOCATORS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_first,
  input  logic         hdr_last,
  input  logic [255:0] hdr_data,
  input  logic [15:0]  hdr_tag,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [15:0]  res_tag,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [79:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [79:0]  ring_out_data,
  input  logic         bist_en,
  input  logic [13:0]  bist_cmd,
  input  logic         bist_status_shift,
  output logic         bist_status_out,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic ring_port_rst_n;
  logic ring_logic_rst_n;

  sre_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  sre_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (ring_port_rst_n),
    .logic_rst_n (ring_logic_rst_n)
  );

  // MBIST inputs
  logic        bist_mode_q;
  logic [13:0] bist_cmd_q;
  logic        status_shift_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_mode_q <= 1'b0;
      status_shift_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_en;
      status_shift_q <= bist_status_shift;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_q <= bist_cmd;
  end

  // parser
  logic [127:0] outer_destination;
  logic         slot_valid;
  logic         slot_lookup;
  logic [15:0]  slot_tag;
  logic [3:0]   slot_punt;
  logic [7:0]   slot_strip;
  logic [1:0]   slot_segments;
  logic [1:0]   slot_inner;
  logic [71:0]  slot_key;
  logic         parser_busy;

  sre_parser u_parser (
    .clk               (clk),
    .port_rst_n        (core_port_rst_n),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_mode         (bist_mode_q),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_first         (hdr_first),
    .hdr_last          (hdr_last),
    .hdr_data          (hdr_data),
    .hdr_tag           (hdr_tag),
    .outer_destination (outer_destination),
    .slot_valid        (slot_valid),
    .slot_lookup       (slot_lookup),
    .slot_tag          (slot_tag),
    .slot_punt         (slot_punt),
    .slot_strip        (slot_strip),
    .slot_segments     (slot_segments),
    .slot_inner        (slot_inner),
    .slot_key          (slot_key),
    .busy              (parser_busy)
  );

  // locator match
  logic        collar_mode;
  logic        locator_write;
  logic [7:0]  access_address;
  logic [63:0] access_write_data;
  logic [63:0] locator_read_data;
  logic        locator_hit;
  logic [3:0]  locator_index;
  logic [15:0] sid_function;
  logic [7:0]  way0_address;
  logic [7:0]  way1_address;

  sre_locator_match #(.LOCATORS(LOCATORS)) u_locator_match (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (collar_mode),
    .destination  (outer_destination),
    .write        (locator_write),
    .address      (access_address),
    .write_data   (access_write_data),
    .read_data    (locator_read_data),
    .hit          (locator_hit),
    .index        (locator_index),
    .sid_function (sid_function),
    .way0_address (way0_address),
    .way1_address (way1_address)
  );

  // SID table
  logic [5:0]  sram_request;
  logic        sram_write;
  logic [5:0]  sram_grant;
  logic [63:0] way0_read_data;
  logic [63:0] way1_read_data;
  logic        sid_status;
  logic        vrf_status;
  logic        trie_status;
  logic        sid_valid;
  logic [3:0]  sid_punt;
  logic [1:0]  sid_behavior;
  logic [57:0] sid_carry;
  logic [71:0] sid_key;
  logic        sid_busy;

  sre_sid_table u_sid_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_lookup     (slot_lookup),
    .slot_tag        (slot_tag),
    .slot_punt       (slot_punt),
    .slot_strip      (slot_strip),
    .slot_segments   (slot_segments),
    .slot_inner      (slot_inner),
    .slot_key        (slot_key),
    .locator_hit     (locator_hit),
    .locator_index   (locator_index),
    .sid_function    (sid_function),
    .way0_address    (way0_address),
    .way1_address    (way1_address),
    .ring_request    (sram_request[1:0]),
    .ring_write      (sram_write),
    .ring_address    (access_address),
    .ring_write_data (access_write_data),
    .ring_grant      (sram_grant[1:0]),
    .way0_read_data  (way0_read_data),
    .way1_read_data  (way1_read_data),
    .bist_mode       (collar_mode),
    .bist_cmd        (bist_cmd_q),
    .status_shift    (status_shift_q),
    .status_in       (vrf_status),
    .status_out      (sid_status),
    .out_valid       (sid_valid),
    .out_punt        (sid_punt),
    .out_behavior    (sid_behavior),
    .out_carry       (sid_carry),
    .out_key         (sid_key),
    .busy            (sid_busy)
  );

  // VRF table
  logic [27:0] vrf_read_data;
  logic        vrf_valid;
  logic [3:0]  vrf_punt;
  logic        vrf_walking;
  logic [57:0] vrf_carry;
  logic [71:0] vrf_key;
  logic        root_valid;
  logic [3:0]  root_stride;
  logic [7:0]  root_base;
  logic [15:0] root_default;
  logic        vrf_busy;

  sre_vrf_table u_vrf_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (sid_valid),
    .in_punt         (sid_punt),
    .in_behavior     (sid_behavior),
    .in_carry        (sid_carry),
    .in_key          (sid_key),
    .ring_request    (sram_request[2]),
    .ring_write      (sram_write),
    .ring_address    (access_address[5:0]),
    .ring_write_data (access_write_data[27:0]),
    .ring_grant      (sram_grant[2]),
    .read_data       (vrf_read_data),
    .bist_mode       (collar_mode),
    .bist_cmd        (bist_cmd_q),
    .status_shift    (status_shift_q),
    .status_in       (trie_status),
    .status_out      (vrf_status),
    .out_valid       (vrf_valid),
    .out_punt        (vrf_punt),
    .out_walking     (vrf_walking),
    .out_carry       (vrf_carry),
    .out_key         (vrf_key),
    .root_valid      (root_valid),
    .root_stride     (root_stride),
    .root_base       (root_base),
    .root_default    (root_default),
    .busy            (vrf_busy)
  );

  // trie
  logic [63:0] level1_read_data;
  logic [63:0] level2_read_data;
  logic [63:0] level3_read_data;
  logic        leaf_valid;
  logic [3:0]  leaf_punt;
  logic [57:0] leaf_carry;
  logic [15:0] leaf_best;
  logic [1:0]  leaf_best_level;
  logic        trie_busy;

  sre_trie u_trie (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (vrf_valid),
    .in_punt          (vrf_punt),
    .in_walking       (vrf_walking),
    .in_carry         (vrf_carry),
    .in_key           (vrf_key),
    .root_valid       (root_valid),
    .root_stride      (root_stride),
    .root_base        (root_base),
    .root_default     (root_default),
    .ring_request     (sram_request[5:3]),
    .ring_write       (sram_write),
    .ring_address     (access_address),
    .ring_write_data  (access_write_data),
    .ring_grant       (sram_grant[5:3]),
    .level1_read_data (level1_read_data),
    .level2_read_data (level2_read_data),
    .level3_read_data (level3_read_data),
    .bist_mode        (collar_mode),
    .bist_cmd         (bist_cmd_q),
    .status_shift     (status_shift_q),
    .status_out       (trie_status),
    .out_valid        (leaf_valid),
    .out_punt         (leaf_punt),
    .out_carry        (leaf_carry),
    .out_best         (leaf_best),
    .out_best_level   (leaf_best_level),
    .busy             (trie_busy)
  );

  // result
  logic result_busy;

  sre_result_format u_result_format (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (leaf_valid),
    .in_punt       (leaf_punt),
    .in_carry      (leaf_carry),
    .in_best       (leaf_best),
    .in_best_level (leaf_best_level),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .busy          (result_busy)
  );

  // ring node and mailbox
  logic        mailbox_request;
  logic        mailbox_write;
  logic [2:0]  mailbox_table;
  logic [7:0]  mailbox_address;
  logic [63:0] mailbox_write_data;
  logic        mailbox_acknowledge;
  logic        response_error;
  logic [63:0] response_data;
  logic        access_busy;

  sre_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .port_rst_n          (ring_port_rst_n),
    .rst_n               (ring_logic_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .core_rst_n          (core_rst_n),
    .mailbox_request     (mailbox_request),
    .mailbox_write       (mailbox_write),
    .mailbox_table       (mailbox_table),
    .mailbox_address     (mailbox_address),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  sre_table_access #(.LOCATORS(LOCATORS)) u_table_access (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_mode           (bist_mode_q | collar_mode),
    .mailbox_request     (mailbox_request),
    .mailbox_write       (mailbox_write),
    .mailbox_table       (mailbox_table),
    .mailbox_address     (mailbox_address),
    .mailbox_write_data  (mailbox_write_data),
    .mailbox_acknowledge (mailbox_acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .locator_write       (locator_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .locator_read_data   (locator_read_data),
    .sram_request        (sram_request),
    .sram_write          (sram_write),
    .sram_grant          (sram_grant),
    .way0_read_data      (way0_read_data),
    .way1_read_data      (way1_read_data),
    .vrf_read_data       (vrf_read_data),
    .level1_read_data    (level1_read_data),
    .level2_read_data    (level2_read_data),
    .level3_read_data    (level3_read_data),
    .busy                (access_busy)
  );

  // MBIST idle and status
  // The collars take the macros only once the slice is idle, so packets that
  // were in the pipeline when bist_en rose still read real tables while they
  // drain. The locator valid bits are cleared from that point on.
  logic slice_idle;

  assign slice_idle = bist_mode_q & !hdr_ready & !parser_busy & !sid_busy & !vrf_busy & !trie_busy
                    & !result_busy & !access_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      collar_mode <= 1'b0;
      bist_status_out <= 1'b0;
    end else begin
      collar_mode <= bist_mode_q & (collar_mode | slice_idle);
      bist_status_out <= status_shift_q ? sid_status : collar_mode;
    end
  end

  // output rules
  // Each domain's checks start once its logic reset has been seen low, since
  // from a random start the output flops hold random state until then. They
  // stay on in reset, because a data flop that loads at the reset edge shows
  // only in the cycle after it. Synthesis drops the assertions and with them
  // the two arming flops.
  logic core_asserts_armed = 1'b0;
  logic ring_asserts_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_asserts_armed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_logic_rst_n) begin
      ring_asserts_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_asserts_armed && !res_valid) begin
      result_zero_while_invalid: assert (res_data == 64'd0 && res_tag == 16'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_asserts_armed && !ring_out_valid) begin
      ring_frame_zero_while_invalid: assert (ring_out_data == 80'd0);
    end
  end

endmodule
