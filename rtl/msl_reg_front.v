// ----------------------------------------------------------------------------
// msl_reg_front.v
// Register port front end in the reg_clk domain
// ----------------------------------------------------------------------------

module msl_reg_front (
  input  wire        reg_clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         request_sequence,
  output reg         request_write,
  output reg  [11:0] request_address,
  output reg  [31:0] request_data,
  input  wire        answer,
  input  wire        answer_sequence,
  input  wire        core_alive,
  input  wire [31:0] answer_data
);

  wire       answer_sync;
  wire       answer_sequence_sync;
  wire       core_alive_sync;
  wire       launch;
  wire       accept;
  wire       ack_drop;
  wire       withdraw;
  wire       request_clk;
  wire       read_data_clk;

  // Answer crossing
  msl_sync #(
    .WIDTH (3)
  ) u_answer_sync (
    .clk (reg_clk),
    .d   ({core_alive, answer_sequence, answer}),
    .q   ({core_alive_sync, answer_sequence_sync, answer_sync})
  );

  // Handshake
  // A new request waits until the previous answer has fallen. An answer whose
  // sequence bit differs from the request's is left over from before a reset
  // and is ignored, and so is every answer while the core is seen in reset.
  // A request that the host drops before its acknowledge, as it does when it
  // resets the port, is withdrawn and never acknowledged.
  assign launch   = reg_req & ~request & ~reg_ack & ~answer_sync & core_alive_sync;
  assign accept   = request & reg_req & answer_sync & core_alive_sync & (answer_sequence_sync == request_sequence);
  assign withdraw = request & ~reg_req;

  always @(posedge reg_clk) begin
    if (reset) begin
      request          <= 1'b0;
      request_sequence <= 1'b0;
      reg_ack          <= 1'b0;
    end else begin
      if (launch) begin
        request          <= 1'b1;
        request_sequence <= ~request_sequence;
      end
      if (accept) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (withdraw) begin
        request <= 1'b0;
      end
      if (ack_drop) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Request fields
  // Held from launch until the next launch, so the core samples them stable.
  msl_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (launch | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_write   <= reg_we;
    request_address <= reg_addr;
    request_data    <= reg_wdata;
  end

  assign ack_drop = reg_ack & ~reg_req;

  // Read data
  // Held from one acknowledge to the next, so a host that samples it late
  // still reads its own answer.
  msl_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= answer_data;
    end
  end

endmodule
