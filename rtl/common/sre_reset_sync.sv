// Reset synchronizer with ordered port and logic resets.
// The raw reset is sampled by two flops and a third flop delays it once
// more. The port reset is the AND of the last two stages, so it falls first
// and rises last, and the logic reset is their OR. In test mode both
// outputs follow the pin so that scan patterns control the resets.
module sre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic meta;
  logic synced;
  logic delayed;

  always_ff @(posedge clk) begin
    meta    <= rst_n;
    synced  <= meta;
    delayed <= synced;
  end

  assign port_rst_n  = test_mode ? rst_n : (synced & delayed);
  assign logic_rst_n = test_mode ? rst_n : (synced | delayed);

endmodule
