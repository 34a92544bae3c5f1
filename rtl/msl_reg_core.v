// ----------------------------------------------------------------------------
// msl_reg_core.v
// Core side of the register port handshake
// ----------------------------------------------------------------------------

module msl_reg_core (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        request,
  input  wire        request_sequence,
  input  wire        request_write,
  input  wire [11:0] request_address,
  input  wire [31:0] request_data,
  output reg         answer,
  output reg         answer_sequence,
  output reg         core_alive,
  output reg  [31:0] answer_data,
  output wire        abandon,
  output reg         access,
  output reg         access_write,
  output reg  [11:0] access_address,
  output reg  [31:0] access_data,
  input  wire        access_done,
  input  wire [31:0] access_read_data
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] SERVE   = 2'd1;
  localparam [1:0] ABANDON = 2'd2;
  localparam [1:0] ANSWER  = 2'd3;

  reg  [1:0] state;
  reg        request_held;
  reg  [1:0] access_pending;
  wire       request_sync;
  wire       request_sequence_sync;
  wire       start;
  wire       access_clk;
  wire       answer_data_clk;

  // Request crossing
  msl_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({request_sequence, request}),
    .q   ({request_sequence_sync, request_sync})
  );

  // Handshake
  // The sequence bit toggles on the same reg_clk edge as the request rises, so
  // it is taken only after the request has been seen high for two cycles.
  // Handshake state is cleared only while the request is low: a request that
  // falls before its access is done is finished without an answer.
  assign start = (state == IDLE) & request_sync & request_held;

  // The register file withdraws a window fetch that the engine has not
  // started while its request is abandoned, so the handshake is free for the
  // next request within a few cycles.
  assign abandon = (state == ABANDON);

  always @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      request_held    <= 1'b0;
      answer          <= 1'b0;
      answer_sequence <= 1'b0;
      core_alive      <= 1'b0;
      access_pending  <= 2'd0;
      access          <= 1'b0;
    end else begin
      request_held   <= request_sync;
      core_alive     <= 1'b1;
      access_pending <= {access_pending[0], start};
      access         <= access_pending[1];
      case (state)
        IDLE: begin
          if (start) begin
            answer_sequence <= request_sequence_sync;
            state           <= SERVE;
          end
        end
        SERVE: begin
          if (access_done & request_sync) begin
            answer <= 1'b1;
            state  <= ANSWER;
          end else if (access_done) begin
            state <= IDLE;
          end else if (~request_sync) begin
            state <= ABANDON;
          end
        end
        ABANDON: begin
          if (access_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (~request_sync) begin
            answer <= 1'b0;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

  // Access fields
  // Loaded two cycles before the access, which the register file uses to
  // decode its read select and to gather its read value into registers.
  msl_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write   <= request_write;
    access_address <= request_address;
    access_data    <= request_data;
  end

  // Answer data
  // Held, never reset, so that an answer already on its way to the front end
  // when the core is reset still carries the data that was read. The gate is
  // open in reset like every other, which reloads the same value because the
  // register file's read data changes only with an access.
  msl_clock_gate u_answer_data_gate (
    .clk         (clk),
    .enable      (access_done | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_data_clk)
  );

  always @(posedge answer_data_clk) begin
    answer_data <= access_read_data;
  end

endmodule
