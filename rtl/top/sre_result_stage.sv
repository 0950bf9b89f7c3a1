// Two result register stages, the first under the slice and the second at
// the east edge. Data and tag are zero whenever valid is low, in reset too.
module sre_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [15:0] in_tag,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [15:0] out_tag
);

  // Stage under the slice
  logic        near_take;
  logic        near_valid;
  logic [63:0] near_data;
  logic [15:0] near_tag;

  assign near_take = rst_n & in_valid;

  always_ff @(posedge clk) begin
    near_valid <= near_take;
    near_data  <= near_take ? in_data : '0;
    near_tag   <= near_take ? in_tag : '0;
  end

  // Stage at the east edge
  logic east_take;

  assign east_take = rst_n & near_valid;

  always_ff @(posedge clk) begin
    out_valid <= east_take;
    out_data  <= east_take ? near_data : '0;
    out_tag   <= east_take ? near_tag : '0;
  end

endmodule
