// ----------------------------------------------------------------------------
// msl_write_rules_test.sv
// Write bus assertions against legal and bad sequences
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module msl_write_rules_test;

  logic         clk          = 1'b0;
  logic         reset        = 1'b1;
  logic         key_slot     = 1'b0;
  logic         load_fold    = 1'b0;
  logic         load_cuckoo  = 1'b0;
  logic         send         = 1'b0;
  logic [127:0] fold_data    = '0;
  wire          idle;
  wire          wr_fold_en;
  wire          wr_fold_table;
  wire  [10:0]  wr_fold_id;
  wire  [127:0] wr_fold_data;
  wire          wr_cuckoo_en;
  wire          wr_cuckoo_stash;
  wire  [1:0]   wr_cuckoo_way;
  wire  [9:0]   wr_cuckoo_index;
  wire  [63:0]  wr_cuckoo_data;
  string        sequence_name = "legal";

  always #0.339 clk = ~clk;

  msl_engine_write dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .key_slot        (key_slot),
    .load_fold       (load_fold),
    .fold_table      (1'b0),
    .fold_id         (11'h012),
    .fold_data       (fold_data),
    .load_cuckoo     (load_cuckoo),
    .cuckoo_stash    (1'b0),
    .cuckoo_way      (2'd1),
    .cuckoo_index    (10'h044),
    .cuckoo_data     (64'h5),
    .send            (send),
    .idle            (idle),
    .wr_fold_en      (wr_fold_en),
    .wr_fold_table   (wr_fold_table),
    .wr_fold_id      (wr_fold_id),
    .wr_fold_data    (wr_fold_data),
    .wr_cuckoo_en    (wr_cuckoo_en),
    .wr_cuckoo_stash (wr_cuckoo_stash),
    .wr_cuckoo_way   (wr_cuckoo_way),
    .wr_cuckoo_index (wr_cuckoo_index),
    .wr_cuckoo_data  (wr_cuckoo_data)
  );

  // Inputs change just after a rising edge, as the engine's control does
  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    next_cycle();
    signal = 1'b0;
  endtask

  // Slot in the cycle after the enable rose, then the enables drop
  task automatic slot();
    next_cycle();
    pulse(key_slot);
    next_cycle();
  endtask

  // One write as the control makes it: load, shadow read, send
  task automatic fold_write(input logic [127:0] data);
    fold_data = data;
    pulse(load_fold);
    next_cycle();
    pulse(send);
    slot();
  endtask

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    repeat (3) next_cycle();
    reset = 1'b0;
    next_cycle();

    fold_write(128'h1);
    while (!idle) next_cycle();
    fold_write(128'h0);
    while (!idle) next_cycle();

    case (sequence_name)
      "legal": begin
        fold_data = 128'h2;
        pulse(load_cuckoo);
        next_cycle();
        pulse(send);
        slot();
      end
      "load_with_send": begin
        fold_data = 128'h3;
        load_fold = 1'b1;
        send      = 1'b1;
        next_cycle();
        load_fold = 1'b0;
        send      = 1'b0;
        slot();
      end
      "load_while_pending": begin
        pulse(load_cuckoo);
        next_cycle();
        pulse(send);
        fold_data = 128'h4;
        pulse(load_fold);
        slot();
      end
      "send_in_gap": begin
        fold_data = 128'h5;
        pulse(load_fold);
        next_cycle();
        pulse(send);
        slot();
        repeat (3) next_cycle();
        pulse(send);
        slot();
      end
      default: $fatal(1, "unknown sequence %s", sequence_name);
    endcase

    repeat (12) next_cycle();
    $display("END write rules sequence %s", sequence_name);
    $finish;
  end

endmodule
