// Result word and the slice result flops.
module sre_result_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_punt,
  input  logic [57:0] in_carry,
  input  logic [15:0] in_best,
  input  logic [1:0]  in_best_level,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [15:0] res_tag,
  output logic        busy
);

  localparam logic [1:0] BEHAVIOR_DX2 = 2'd2;

  // carry fields
  logic [15:0] tag;
  logic [1:0]  behavior;
  logic [7:0]  strip;
  logic [7:0]  vrf;
  logic [3:0]  locator;
  logic [15:0] sid_function;
  logic [1:0]  segments;
  logic [1:0]  way;

  assign {tag, behavior, strip, vrf, locator, sid_function, segments, way} = in_carry;

  // word
  logic        port_lookup;
  logic [63:0] forwarded_word;
  logic [63:0] punted_word;

  assign port_lookup = behavior == BEHAVIOR_DX2;
  assign forwarded_word = {4'd0, behavior, strip, vrf, port_lookup ? 16'd0 : in_best, locator, sid_function,
                           segments, port_lookup ? 2'd0 : in_best_level, way};
  assign punted_word = {in_punt, 2'd3, 58'd0};

  // result flops
  // Data and tag load every cycle and take reset as res_valid does, so they
  // are zero whenever res_valid is low.
  logic take;

  assign take = rst_n & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!take) begin
      res_data <= 64'd0;
    end else if (in_punt != 4'd0) begin
      res_data <= punted_word;
    end else begin
      res_data <= forwarded_word;
    end
    res_tag <= take ? tag : 16'd0;
  end

  assign busy = res_valid;

endmodule
