// Result counters by slice and behavior, with a snapshot read from the ring
// domain. Counter 4 x slice + behavior counts the results that leave the
// output register. The ring master raises snapshot_request with the counter
// address held, and we copy that counter into snapshot_data, hold it, and
// raise snapshot_ack until the request falls. core_alive tells the ring
// domain that the core domain is out of reset.
module sre_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  result_valid,
  input  logic [15:0] result_behavior,
  input  logic        snapshot_request,
  input  logic [4:0]  snapshot_addr,
  output logic        snapshot_ack,
  output logic [47:0] snapshot_data,
  output logic        core_alive
);

  localparam int COUNTERS = 32;

  // Increment enables, registered to keep the adders off the output wires
  logic [COUNTERS-1:0] increment;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] <= rst_n && result_valid[c/4] && (result_behavior[2*(c/4) +: 2] == 2'(c % 4));
    end
  end

  // The upper half takes its carry from a flag registered with the lower
  // half, so no adder is longer than 24 bits.
  logic [23:0] count_low [COUNTERS];
  logic [23:0] count_high [COUNTERS];
  logic        low_full [COUNTERS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        count_low[c]  <= '0;
        count_high[c] <= '0;
        low_full[c]   <= 1'b0;
      end else if (increment[c]) begin
        count_low[c] <= count_low[c] + 24'd1;
        low_full[c]  <= (count_low[c] == 24'hff_fffe);
        if (low_full[c]) begin
          count_high[c] <= count_high[c] + 24'd1;
        end
      end
    end
  end

  // Snapshot handshake
  logic request;

  sre_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request;
    end
  end

  // The address is held by the ring master while the request is high.
  always_ff @(posedge clk) begin
    if (request && !snapshot_ack) begin
      snapshot_data <= {count_high[snapshot_addr], count_low[snapshot_addr]};
    end
  end

  always_ff @(posedge clk) begin
    core_alive <= rst_n;
  end

endmodule
