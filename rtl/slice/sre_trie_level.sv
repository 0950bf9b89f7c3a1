// One level of the trie walk.
//
// A level takes two cycles from its address to the next level's address. In the
// cycle of the read we shift the key to the level's start position alongside
// the node SRAM, and once the node word arrives we compare its skip bits and
// cut the child index out of the shifted key. In the second cycle we only add
// the child base and hand the address to the next level, whose select sits in
// that same cycle.
module sre_trie_level #(
  parameter logic [1:0] LEVEL = 2'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [7:0]  address,
  input  logic [6:0]  position,
  input  logic [71:0] key,
  input  logic [15:0] best,
  input  logic [1:0]  best_level,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  output logic        ring_grant,
  output logic        sram_request,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  input  logic [63:12] read_data,
  output logic        walked,
  output logic        deeper,
  output logic [7:0]  next_address,
  output logic [6:0]  next_position,
  output logic [71:0] next_key,
  output logic [15:0] next_best,
  output logic [1:0]  next_best_level
);

  // node select
  assign ring_grant = ring_request & !request;
  assign sram_request = request | ring_request;
  assign sram_write = ring_grant & ring_write;
  assign sram_address = request ? address : ring_address;

  // read stage
  logic        read_requested;
  logic [6:0]  read_position;
  logic [71:0] read_key;
  logic [15:0] read_best;
  logic [1:0]  read_best_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_requested <= 1'b0;
    end else begin
      read_requested <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= position;
    read_key <= key;
    read_best <= best;
    read_best_level <= best_level;
  end

  // skip compare
  // Key position 0 is bit 71. The 24-bit window covers the longest skip and
  // the widest stride that follow the start position.
  logic [23:0] key_window;
  logic [4:0]  skip_length;
  logic [15:0] skip_mask;
  logic        skip_match;
  logic [3:0]  node_stride;
  logic [4:0]  index_shift;
  logic [7:0]  stride_mask;
  logic [7:0]  child_index;

  assign key_window = 24'(({read_key, 24'd0} << read_position) >> 72);
  assign skip_length = (read_data[49:45] > 5'd16) ? 5'd16 : read_data[49:45];
  assign skip_mask = ~(16'hffff >> skip_length);
  assign skip_match = ((key_window[23:8] ^ read_data[44:29]) & skip_mask) == 16'd0;
  assign node_stride = (read_data[61:58] > 4'd8) ? 4'd8 : read_data[61:58];

  // child index
  // The index is key[p + skip +: stride], so it sits 24 - skip - stride bits
  // above the bottom of the window. Cutting it out here keeps the second
  // cycle, which also carries the next level's select, down to one add.
  assign index_shift = 5'd24 - skip_length - {1'b0, node_stride};
  assign stride_mask = ~(8'hff << node_stride);
  assign child_index = 8'(key_window >> index_shift) & stride_mask;

  // node stage
  logic        node_requested;
  logic        node_hit;
  logic        node_children;
  logic [7:0]  node_index;
  logic [7:0]  node_base;
  logic        node_has_next_hop;
  logic [15:0] node_next_hop;
  logic [6:0]  node_next_position;
  logic [71:0] node_key;
  logic [15:0] node_best;
  logic [1:0]  node_best_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_requested <= 1'b0;
    end else begin
      node_requested <= read_requested;
    end
  end

  always_ff @(posedge clk) begin
    node_hit <= read_data[63] & skip_match;
    node_children <= read_data[62];
    node_base <= read_data[57:50];
    node_has_next_hop <= read_data[28];
    node_next_hop <= read_data[27:12];
    node_index <= child_index;
    node_next_position <= read_position + {2'd0, skip_length} + {3'd0, node_stride};
    node_key <= read_key;
    node_best <= read_best;
    node_best_level <= read_best_level;
  end

  // child address
  logic take_next_hop;

  assign next_address = node_base + node_index;
  assign next_position = node_next_position;
  assign next_key = node_key;

  assign take_next_hop = node_requested & node_hit & node_has_next_hop;
  assign next_best = take_next_hop ? node_next_hop : node_best;
  assign next_best_level = take_next_hop ? LEVEL : node_best_level;

  assign walked = node_requested;
  assign deeper = node_requested & node_hit & node_children;

endmodule
