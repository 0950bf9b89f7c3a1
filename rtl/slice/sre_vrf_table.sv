// VRF table: one 64x28 word per VRF, holding the trie's root node.
module sre_vrf_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_punt,
  input  logic [1:0]  in_behavior,
  input  logic [57:0] in_carry,
  input  logic [71:0] in_key,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [5:0]  ring_address,
  input  logic [27:0] ring_write_data,
  output logic        ring_grant,
  output logic [27:0] read_data,
  input  logic        bist_mode,
  input  logic [13:0] bist_cmd,
  input  logic        status_shift,
  input  logic        status_in,
  output logic        status_out,
  output logic        out_valid,
  output logic [3:0]  out_punt,
  output logic        out_walking,
  output logic [57:0] out_carry,
  output logic [71:0] out_key,
  output logic        root_valid,
  output logic [3:0]  root_stride,
  output logic [7:0]  root_base,
  output logic [15:0] root_default,
  output logic        busy
);

  localparam logic [1:0] BEHAVIOR_DX2 = 2'd2;

  // The VRF index sits in carry bits 31:24, and bits 29:24 select the entry.
  logic       pipe_request;
  logic       sram_request;
  logic       sram_write;
  logic [5:0] sram_address;

  assign pipe_request = in_valid & (in_punt == 4'd0) & (in_behavior != BEHAVIOR_DX2);
  assign ring_grant = ring_request & !pipe_request;

  assign sram_request = pipe_request | ring_request;
  assign sram_write = ring_grant & ring_write;
  assign sram_address = pipe_request ? in_carry[29:24] : ring_address;

  sre_sram_64x28 u_vrf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (sram_request),
    .we           (sram_write),
    .addr         (sram_address),
    .wdata        (ring_write_data),
    .rdata        (read_data),
    .bist_mode    (bist_mode),
    .bist_cmd     (bist_cmd),
    .status_shift (status_shift),
    .status_in    (status_in),
    .status_out   (status_out)
  );

  // read stage
  logic        read_valid;
  logic [3:0]  read_punt;
  logic        read_walking;
  logic [57:0] read_carry;
  logic [71:0] read_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_punt <= in_punt;
    read_walking <= pipe_request;
    read_carry <= in_carry;
    read_key <= in_key;
  end

  // root node
  always_ff @(posedge clk) begin
    out_punt <= read_punt;
    out_walking <= read_walking;
    out_carry <= read_carry;
    out_key <= read_key;
    root_valid <= read_data[27];
    root_stride <= {1'b0, read_data[26:24]} + 4'd1;
    root_base <= read_data[23:16];
    root_default <= read_data[15:0];
  end

  assign busy = read_valid | out_valid;

endmodule
