// Core side of the ring mailbox: table reads and writes between packets.
//
// The ring node holds a request level high with its fields held steady; we see
// it through a two-flop synchronizer, copy the fields and decode them. Locator
// words are flops and are written or read at once. An SRAM access waits until a
// cycle in which the pipeline does not use that SRAM, and the acknowledge then
// stays high, with the response held, until the request falls.
module sre_table_access #(
  parameter int LOCATORS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        mailbox_request,
  input  logic        mailbox_write,
  input  logic [2:0]  mailbox_table,
  input  logic [7:0]  mailbox_address,
  input  logic [63:0] mailbox_write_data,
  output logic        mailbox_acknowledge,
  output logic        response_error,
  output logic [63:0] response_data,
  output logic        locator_write,
  output logic [7:0]  access_address,
  output logic [63:0] access_write_data,
  input  logic [63:0] locator_read_data,
  output logic [5:0]  sram_request,
  output logic        sram_write,
  input  logic [5:0]  sram_grant,
  input  logic [63:0] way0_read_data,
  input  logic [63:0] way1_read_data,
  input  logic [27:0] vrf_read_data,
  input  logic [63:0] level1_read_data,
  input  logic [63:0] level2_read_data,
  input  logic [63:0] level3_read_data,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_SLOT,
    READ,
    ACKNOWLEDGE
  } state_t;

  localparam logic [2:0] TABLE_LOCATORS = 3'd0;
  localparam logic [2:0] TABLE_VRF = 3'd3;
  localparam logic [2:0] TABLE_NONE = 3'd7;

  // request crossing
  logic request_seen;

  sre_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mailbox_request),
    .q     (request_seen)
  );

  // request copy
  state_t state;
  logic   access_write;
  logic [2:0] access_table;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && !mailbox_acknowledge) begin
      access_write <= mailbox_write;
      access_table <= mailbox_table;
      access_address <= mailbox_address;
      access_write_data <= mailbox_write_data;
    end
  end

  // decode
  logic       refused;
  logic [5:0] sram_select;

  assign refused = bist_mode
                 | (access_table == TABLE_NONE)
                 | ((access_table == TABLE_LOCATORS) && (access_address >= 8'(2 * LOCATORS)))
                 | ((access_table == TABLE_VRF) && (access_address >= 8'd64));

  always_comb begin
    sram_select = '0;
    for (int i = 0; i < 6; i++) begin
      sram_select[i] = access_table == 3'(i + 1);
    end
  end

  assign locator_write = (state == DECODE) & !refused & (access_table == TABLE_LOCATORS) & access_write;
  assign sram_request = (state == WAIT_SLOT) ? sram_select : 6'd0;
  assign sram_write = access_write;

  // read data
  logic [63:0] sram_read_data;

  always_comb begin
    unique case (access_table)
      3'd1: sram_read_data = way0_read_data;
      3'd2: sram_read_data = way1_read_data;
      3'd3: sram_read_data = {36'd0, vrf_read_data};
      3'd4: sram_read_data = level1_read_data;
      3'd5: sram_read_data = level2_read_data;
      default: sram_read_data = level3_read_data;
    endcase
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mailbox_acknowledge <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (request_seen && !mailbox_acknowledge) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused || access_table == TABLE_LOCATORS) begin
            state <= ACKNOWLEDGE;
            mailbox_acknowledge <= 1'b1;
          end else begin
            state <= WAIT_SLOT;
          end
        end
        WAIT_SLOT: begin
          if ((sram_grant & sram_select) != 6'd0) begin
            if (access_write) begin
              state <= ACKNOWLEDGE;
              mailbox_acknowledge <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          state <= ACKNOWLEDGE;
          mailbox_acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            mailbox_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // response
  // Held from the acknowledge until the next request is decoded, so the ring
  // side can sample it after its synchronizer.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_error <= refused;
      response_data <= (refused || access_write) ? 64'd0 : locator_read_data;
    end
    if (state == READ) begin
      response_data <= sram_read_data;
    end
  end

  assign busy = (state == DECODE) | (state == WAIT_SLOT) | (state == READ);

endmodule
