// ----------------------------------------------------------------------------
// msl_bus_check.sv
// Write bus stability and ID reuse checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module msl_bus_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_slot,
  input  logic         fold_en,
  input  logic         fold_table,
  input  logic [10:0]  fold_id,
  input  logic [127:0] fold_data,
  input  logic         cuckoo_en,
  input  logic         cuckoo_stash,
  input  logic [1:0]   cuckoo_way,
  input  logic [9:0]   cuckoo_index,
  input  logic [63:0]  cuckoo_data,
  output int           violations
);

  // The next write of a freed ID may commit this many cycles after the delete
  localparam int REUSE_GAP = 10;
  localparam int SETTLE    = 8;

  typedef struct {
    logic         fold_en;
    logic [139:0] fold_word;
    logic         cuckoo_en;
    logic [76:0]  cuckoo_word;
  } bus_t;

  longint cycle      = 0;
  int     high_count = 0;
  bus_t   current;
  bus_t   previous;
  bit     have_previous = 1'b0;
  longint freed_at [int];

  initial violations = 0;

  function automatic void report(input string message);
    violations++;
    if (violations <= 20)
      $display("BUS CHECK FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // Reset tracking
  // The checks start a few cycles after rst_n rises, once the engine's
  // synchronized reset has cleared the bus registers.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      high_count <= 0;
      freed_at.delete();
    end else if (high_count < SETTLE) begin
      high_count <= high_count + 1;
    end
  end

  // Bus of the cycle, sampled at mid-cycle where every output has settled
  always @(negedge clk) begin
    current.fold_en     = fold_en;
    current.fold_word   = {fold_table, fold_id, fold_data};
    current.cuckoo_en   = cuckoo_en;
    current.cuckoo_word = {cuckoo_stash, cuckoo_way, cuckoo_index, cuckoo_data};
    if (high_count >= SETTLE) begin
      if ($isunknown({current.fold_en, current.cuckoo_en}))
        report($sformatf("write enables unknown (fold %b, cuckoo %b)", current.fold_en, current.cuckoo_en));
      // The data lines are timed as two-cycle paths to the lanes, so they may
      // change only in a cycle whose enable is low.
      if (have_previous && current.fold_en === 1'b1 && current.fold_word !== previous.fold_word)
        report($sformatf("fold data changed while wr_fold_en is 1 (id %03h)", fold_id));
      if (have_previous && current.cuckoo_en === 1'b1 && current.cuckoo_word !== previous.cuckoo_word)
        report($sformatf("cuckoo data changed while wr_cuckoo_en is 1 (way %0d index %03h)", cuckoo_way,
                         cuckoo_index));
    end
    previous      = current;
    have_previous = (high_count >= SETTLE - 1);
  end

  // Committed fold writes: the lanes commit the bus of a cycle whose key_slot
  // is 1, so the slot is sampled at the edge that ends the cycle.
  always @(posedge clk) begin
    if (high_count >= SETTLE && have_previous && key_slot === 1'b1 && current.fold_en === 1'b1) begin
      int name;
      name = {current.fold_word[139:128]};
      if (current.fold_word[127:0] === 128'd0) begin
        freed_at[name] = cycle;
      end else if (freed_at.exists(name) && cycle - freed_at[name] < REUSE_GAP) begin
        report($sformatf("%s ID %03h given a new address %0d cycles after its delete write",
                         current.fold_word[139] ? "group" : "source", current.fold_word[138:128],
                         cycle - freed_at[name]));
      end
    end
  end

endmodule
