// ----------------------------------------------------------------------------
// msl_bus_check_test.sv
// Write bus checks against good and bad sequences
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module msl_bus_check_test;

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         key_slot     = 1'b0;
  logic         fold_en      = 1'b0;
  logic         fold_table   = 1'b0;
  logic [10:0]  fold_id      = '0;
  logic [127:0] fold_data    = '0;
  logic         cuckoo_en    = 1'b0;
  logic         cuckoo_stash = 1'b0;
  logic [1:0]   cuckoo_way   = '0;
  logic [9:0]   cuckoo_index = '0;
  logic [63:0]  cuckoo_data  = '0;
  int           violations;
  int           failures     = 0;

  always #0.339 clk = ~clk;

  msl_bus_check u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_slot     (key_slot),
    .fold_en      (fold_en),
    .fold_table   (fold_table),
    .fold_id      (fold_id),
    .fold_data    (fold_data),
    .cuckoo_en    (cuckoo_en),
    .cuckoo_stash (cuckoo_stash),
    .cuckoo_way   (cuckoo_way),
    .cuckoo_index (cuckoo_index),
    .cuckoo_data  (cuckoo_data),
    .violations   (violations)
  );

  // Bus changes just after a rising edge, as the engine's registers do
  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // One fold write: data two cycles ahead of the enable, held to the slot
  task automatic fold_write(input logic [10:0] id, input logic [127:0] data, input int load_to_enable,
                            input bit change_in_hold);
    fold_id   = id;
    fold_data = data;
    idle(load_to_enable);
    fold_en = 1'b1;
    next_cycle();
    if (change_in_hold)
      fold_data = ~data;
    next_cycle();
    key_slot = 1'b1;
    next_cycle();
    key_slot = 1'b0;
    fold_en  = 1'b0;
    next_cycle();
  endtask

  task automatic cuckoo_write(input logic [9:0] index, input logic [63:0] data, input bit change_in_hold);
    cuckoo_index = index;
    cuckoo_data  = data;
    idle(2);
    cuckoo_en = 1'b1;
    next_cycle();
    if (change_in_hold)
      cuckoo_index = index + 10'd1;
    next_cycle();
    key_slot = 1'b1;
    next_cycle();
    key_slot  = 1'b0;
    cuckoo_en = 1'b0;
    next_cycle();
  endtask

  task automatic expect_count(input string what, input int earlier, input int expected);
    if (violations - earlier != expected) begin
      $display("FAIL %s: %0d violations, expected %0d", what, violations - earlier, expected);
      failures++;
    end else begin
      $display("ok   %s: %0d violations", what, violations - earlier);
    end
  endtask

  initial begin
    int earlier;
    idle(4);
    rst_n = 1'b1;
    idle(12);

    // Legal traffic
    earlier = violations;
    fold_write(11'h012, 128'h1, 2, 1'b0);
    idle(11);
    cuckoo_write(10'h044, 64'h5, 1'b0);
    idle(11);
    fold_write(11'h012, 128'h0, 2, 1'b0);
    idle(11);
    fold_write(11'h012, 128'h2, 2, 1'b0);
    expect_count("legal writes, reuse 16 cycles after the delete", earlier, 0);

    // Data that changes with the enable or during its hold
    idle(11);
    earlier = violations;
    fold_write(11'h013, 128'h3, 0, 1'b0);
    expect_count("fold data loaded with the enable", earlier, 1);
    idle(11);
    earlier = violations;
    fold_write(11'h014, 128'h4, 2, 1'b1);
    expect_count("fold data changed during the hold", earlier, 1);
    idle(11);
    earlier = violations;
    cuckoo_write(10'h045, 64'h6, 1'b1);
    expect_count("cuckoo index changed during the hold", earlier, 1);

    // A freed ID given a new address too soon
    idle(11);
    earlier = violations;
    fold_write(11'h020, 128'h0, 2, 1'b0);
    fold_write(11'h020, 128'h7, 2, 1'b0);
    expect_count("ID reused six cycles after its delete", earlier, 1);

    if (failures == 0)
      $display("PASS write bus checks: every bad sequence caught, legal ones clean");
    else
      $display("FAIL write bus checks: %0d sequences judged wrongly", failures);
    if (failures != 0)
      $error("write bus checks judged %0d sequences wrongly", failures);
    $finish;
  end

endmodule
