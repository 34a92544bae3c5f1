// ----------------------------------------------------------------------------
// msl_engine_write.v
// Lane write bus registers and slot handshake
// ----------------------------------------------------------------------------

module msl_engine_write (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         key_slot,
  input  wire         load_fold,
  input  wire         fold_table,
  input  wire [10:0]  fold_id,
  input  wire [127:0] fold_data,
  input  wire         load_cuckoo,
  input  wire         cuckoo_stash,
  input  wire [1:0]   cuckoo_way,
  input  wire [9:0]   cuckoo_index,
  input  wire [63:0]  cuckoo_data,
  input  wire         send,
  output wire         idle,
  output reg          wr_fold_en,
  output reg          wr_fold_table,
  output reg  [10:0]  wr_fold_id,
  output reg  [127:0] wr_fold_data,
  output reg          wr_cuckoo_en,
  output reg          wr_cuckoo_stash,
  output reg  [1:0]   wr_cuckoo_way,
  output reg  [9:0]   wr_cuckoo_index,
  output reg  [63:0]  wr_cuckoo_data
);

  reg        slot;
  reg        held;
  reg        pending_fold;
  reg  [3:0] wait_count;
  wire       transfer;
  wire       fold_clk;
  wire       cuckoo_clk;

  // Slot marker, captured on the same edge as the lanes' R1
  always @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= key_slot;
    end
  end

  // Fold part
  msl_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (load_fold | reset),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always @(posedge fold_clk) begin
    if (reset) begin
      wr_fold_table <= 1'b0;
      wr_fold_id    <= 11'd0;
      wr_fold_data  <= 128'd0;
    end else begin
      wr_fold_table <= fold_table;
      wr_fold_id    <= fold_id;
      wr_fold_data  <= fold_data;
    end
  end

  // Cuckoo part
  msl_clock_gate u_cuckoo_gate (
    .clk         (clk),
    .enable      (load_cuckoo | reset),
    .test_enable (scan_en),
    .gated_clk   (cuckoo_clk)
  );

  always @(posedge cuckoo_clk) begin
    if (reset) begin
      wr_cuckoo_stash <= 1'b0;
      wr_cuckoo_way   <= 2'd0;
      wr_cuckoo_index <= 10'd0;
      wr_cuckoo_data  <= 64'd0;
    end else begin
      wr_cuckoo_stash <= cuckoo_stash;
      wr_cuckoo_way   <= cuckoo_way;
      wr_cuckoo_index <= cuckoo_index;
      wr_cuckoo_data  <= cuckoo_data;
    end
  end

  // Slot handshake
  // A slot counts only when the enable was already up in the cycle before
  // the slot was registered, since the lanes took the bus on that edge. The
  // enables drop in the next cycle and no write follows for nine cycles.
  assign transfer = slot & held;
  assign idle     = ~wr_fold_en & ~wr_cuckoo_en & (wait_count == 4'd0);

  always @(posedge clk) begin
    if (reset) begin
      wr_fold_en   <= 1'b0;
      wr_cuckoo_en <= 1'b0;
      held         <= 1'b0;
      pending_fold <= 1'b0;
      wait_count   <= 4'd0;
    end else begin
      held <= wr_fold_en | wr_cuckoo_en;
      if (load_fold) begin
        pending_fold <= 1'b1;
      end else if (load_cuckoo) begin
        pending_fold <= 1'b0;
      end
      if (send) begin
        wr_fold_en   <= pending_fold;
        wr_cuckoo_en <= ~pending_fold;
      end else if (transfer) begin
        wr_fold_en   <= 1'b0;
        wr_cuckoo_en <= 1'b0;
        wait_count   <= 4'd9;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  // Bus rules
  // The data is loaded only while no write is pending or being sent, so it
  // stands two edges before its enable (the lanes take it as a two-cycle
  // path), and a write is sent only once the gap after the last transfer
  // has run out, which keeps a freed ID out of use for nine cycles.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!((load_fold | load_cuckoo) & (send | wr_fold_en | wr_cuckoo_en)));
      assert (!(send & ~idle));
    end
  end

endmodule
