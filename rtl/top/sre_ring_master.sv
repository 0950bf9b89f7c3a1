// Ring master on the ring clock. It takes one host request at a time,
// sends a slice request around the ring with the slice's ring position as
// hop count, and answers the host when the response frame returns. Counter
// reads go to the core domain as a snapshot request and acknowledge.
// Targets 9 to 15, counter writes, counter addresses from 32 up, and counter
// reads while the core domain is in reset are refused at once.
module sre_ring_master (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [3:0]  ring_req_target,
  input  logic [2:0]  ring_req_table,
  input  logic [7:0]  ring_req_addr,
  input  logic [63:0] ring_req_data,
  output logic        ring_rsp_valid,
  output logic        ring_rsp_error,
  output logic [63:0] ring_rsp_data,
  output logic        ring_out_valid,
  output logic [79:0] ring_out_data,
  input  logic        ring_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] ring_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        snapshot_request,
  output logic [4:0]  snapshot_addr,
  input  logic        snapshot_ack,
  input  logic [47:0] snapshot_data,
  input  logic        core_alive
);

  typedef enum logic [1:0] {
    IDLE,
    RING,
    SNAPSHOT,
    RELEASE
  } state_t;

  // Core domain status
  logic ack;
  logic alive;

  sre_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snapshot_ack, core_alive}),
    .q     ({ack, alive})
  );

  // Request decode
  logic       accept;
  logic       to_slice;
  logic       to_counters;
  logic       counter_ok;
  logic [2:0] hop_count;

  assign accept      = ring_req_valid && ring_req_ready;
  assign to_slice    = !ring_req_target[3];
  assign to_counters = (ring_req_target == 4'd8);
  assign counter_ok  = !ring_req_write && (ring_req_addr[7:5] == 3'd0) && alive;

  // Slices 4 to 7 sit on the ring in reverse order after slice 3.
  assign hop_count = {ring_req_target[2], ring_req_target[1:0] ^ {2{ring_req_target[2]}}};

  // Response frame from the ring
  logic ring_response;

  assign ring_response = ring_in_valid && ring_in_data[79];

  state_t      state;
  logic        write_pending;
  logic        error_pending;
  logic [47:0] count_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      write_pending    <= 1'b0;
      error_pending    <= 1'b0;
      snapshot_request <= 1'b0;
      ring_out_valid   <= 1'b0;
      ring_out_data    <= '0;
      ring_rsp_valid   <= 1'b0;
      ring_rsp_error   <= 1'b0;
      ring_rsp_data    <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_error <= 1'b0;
      ring_rsp_data  <= '0;
      unique case (state)
        IDLE: begin
          if (accept) begin
            write_pending <= ring_req_write;
            if (to_slice) begin
              ring_out_valid <= 1'b1;
              ring_out_data  <= {1'b0, ring_req_write, hop_count, ring_req_table, ring_req_addr,
                                 ring_req_write ? ring_req_data : 64'd0};
              state          <= RING;
            end else if (to_counters && counter_ok) begin
              snapshot_request <= 1'b1;
              state            <= SNAPSHOT;
            end else begin
              ring_rsp_valid <= 1'b1;
              ring_rsp_error <= 1'b1;
            end
          end
        end

        RING: begin
          if (ring_response) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= ring_in_data[78];
            ring_rsp_data  <= (ring_in_data[78] || write_pending) ? 64'd0 : ring_in_data[63:0];
            state          <= IDLE;
          end
        end

        // The core domain may enter reset before it acknowledges, and then
        // the request is dropped and refused.
        SNAPSHOT: begin
          if (ack || !alive) begin
            snapshot_request <= 1'b0;
            error_pending    <= !ack;
            state            <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_error <= error_pending;
            ring_rsp_data  <= error_pending ? 64'd0 : {16'd0, count_pending};
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Counter address and value, held across the crossing
  always_ff @(posedge clk) begin
    if (state == IDLE && accept) begin
      snapshot_addr <= ring_req_addr[4:0];
    end
    if (state == SNAPSHOT && ack) begin
      count_pending <= snapshot_data;
    end
  end

  // Ready again in the cycle after the response
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ring_req_ready <= 1'b0;
    end else begin
      ring_req_ready <= (state == IDLE) && !accept;
    end
  end

endmodule
