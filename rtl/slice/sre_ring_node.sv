// Ring node of a slice, on ring_clk.
//
// Every frame passes through one register. A request whose hop count is zero is
// taken, any other request moves on with its count less one, and responses move
// on unchanged. A taken request is held for the core domain behind a level
// request and answered when the acknowledge comes back, or at once with an
// error while the slice's core logic is in reset.
module sre_ring_node (
  input  logic        ring_clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [79:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [79:0] ring_out_data,
  input  logic        core_rst_n,
  output logic        mailbox_request,
  output logic        mailbox_write,
  output logic [2:0]  mailbox_table,
  output logic [7:0]  mailbox_address,
  output logic [63:0] mailbox_write_data,
  input  logic        mailbox_acknowledge,
  input  logic        response_error,
  input  logic [63:0] response_data
);

  // crossings
  logic acknowledge_seen;
  logic core_running;

  sre_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (mailbox_acknowledge),
    .q     (acknowledge_seen)
  );

  sre_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // incoming frame
  logic       frame_valid;
  logic       frame_response;
  logic [2:0] frame_hops;
  logic       frame_taken;
  logic       frame_forwarded;

  assign frame_valid = ring_in_valid & port_rst_n;
  assign frame_response = ring_in_data[79];
  assign frame_hops = ring_in_data[77:75];
  assign frame_taken = frame_valid & !frame_response & (frame_hops == 3'd0);
  assign frame_forwarded = frame_valid & !frame_taken;

  // held request
  logic held_valid;
  logic response_pending;
  logic response_error_q;
  logic [63:0] response_data_q;
  logic acknowledged;
  logic refused;

  assign acknowledged = mailbox_request & acknowledge_seen;
  assign refused = !core_running & (mailbox_request | (held_valid & !response_pending));

  always_ff @(posedge ring_clk) begin
    if (frame_taken && !held_valid) begin
      mailbox_write <= ring_in_data[78];
      mailbox_table <= ring_in_data[74:72];
      mailbox_address <= ring_in_data[71:64];
      mailbox_write_data <= ring_in_data[63:0];
    end
  end

  // handshake
  // A request is raised only once the acknowledge of the previous one has
  // fallen, so the four phases never overlap.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      mailbox_request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (frame_taken && !held_valid) begin
        held_valid <= 1'b1;
      end else if (refused && !acknowledged) begin
        mailbox_request <= 1'b0;
        response_pending <= 1'b1;
      end else if (acknowledged) begin
        mailbox_request <= 1'b0;
        response_pending <= 1'b1;
      end else if (held_valid && !mailbox_request && !response_pending && !acknowledge_seen) begin
        mailbox_request <= 1'b1;
      end else if (response_pending && !frame_forwarded) begin
        response_pending <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (acknowledged) begin
      response_error_q <= response_error;
      response_data_q <= response_data;
    end else if (refused) begin
      response_error_q <= 1'b1;
      response_data_q <= 64'd0;
    end
  end

  // outgoing frame
  logic response_sent;

  assign response_sent = response_pending & !frame_forwarded;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= frame_forwarded | response_sent;
    end
  end

  // The frame takes reset as ring_out_valid does, so it is zero whenever
  // ring_out_valid is low.
  always_ff @(posedge ring_clk) begin
    if (rst_n && frame_forwarded) begin
      ring_out_data <= {ring_in_data[79:78], frame_response ? frame_hops : frame_hops - 3'd1, ring_in_data[74:0]};
    end else if (rst_n && response_sent) begin
      ring_out_data <= {1'b1, response_error_q, 3'd0, mailbox_table, mailbox_address, response_data_q};
    end else begin
      ring_out_data <= 80'd0;
    end
  end

endmodule
