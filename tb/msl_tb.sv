// ----------------------------------------------------------------------------
// msl_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module msl_tb;

  import msl_tb_pkg::*;

  localparam int LANES          = 4;
  localparam int CASE_DEPTH     = 16384;
  localparam int RST_CYCLES     = 128;
  localparam int REG_RST_CYCLES = 16;
  localparam int LANE_CLEAR     = 256;
  localparam int ENGINE_CLEAR   = 2048;
  localparam int LATENCY        = 9;
  localparam int SLOT_PERIOD    = 32;
  localparam int SLOT_PHASE     = 7;
  localparam int RING           = 32;
  localparam int ACK_TIMEOUT    = 400;
  localparam int MAX_ERRORS     = 40;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  clk_period_ns = 0.678;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         key_slot  = 1'b0;
  logic         key_valid [LANES];
  logic [11:0]  key_vlan  [LANES];
  logic [127:0] key_src   [LANES];
  logic [127:0] key_grp   [LANES];
  logic [7:0]   key_tag   [LANES];
  wire          res_valid  [LANES];
  wire  [7:0]   res_tag    [LANES];
  wire          res_hit    [LANES];
  wire  [15:0]  res_index  [LANES];
  wire  [3:0]   res_status [LANES];
  wire  [39:0]  scan_out;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      key_valid[n] = 1'b0;
      key_vlan[n]  = '0;
      key_src[n]   = '0;
      key_grp[n]   = '0;
      key_tag[n]   = '0;
    end
  end

  msl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .key_slot      (key_slot),
    .key0_valid    (key_valid[0]),
    .key0_vlan     (key_vlan[0]),
    .key0_src      (key_src[0]),
    .key0_grp      (key_grp[0]),
    .key0_tag      (key_tag[0]),
    .key1_valid    (key_valid[1]),
    .key1_vlan     (key_vlan[1]),
    .key1_src      (key_src[1]),
    .key1_grp      (key_grp[1]),
    .key1_tag      (key_tag[1]),
    .key2_valid    (key_valid[2]),
    .key2_vlan     (key_vlan[2]),
    .key2_src      (key_src[2]),
    .key2_grp      (key_grp[2]),
    .key2_tag      (key_tag[2]),
    .key3_valid    (key_valid[3]),
    .key3_vlan     (key_vlan[3]),
    .key3_src      (key_src[3]),
    .key3_grp      (key_grp[3]),
    .key3_tag      (key_tag[3]),
    .res0_valid    (res_valid[0]),
    .res0_tag      (res_tag[0]),
    .res0_hit      (res_hit[0]),
    .res0_index    (res_index[0]),
    .res0_status   (res_status[0]),
    .res1_valid    (res_valid[1]),
    .res1_tag      (res_tag[1]),
    .res1_hit      (res_hit[1]),
    .res1_index    (res_index[1]),
    .res1_status   (res_status[1]),
    .res2_valid    (res_valid[2]),
    .res2_tag      (res_tag[2]),
    .res2_hit      (res_hit[2]),
    .res2_index    (res_index[2]),
    .res2_status   (res_status[2]),
    .res3_valid    (res_valid[3]),
    .res3_tag      (res_tag[3]),
    .res3_hit      (res_hit[3]),
    .res3_index    (res_index[3]),
    .res3_status   (res_status[3]),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Errors and run end
  // ==========================================================================

  string test_name = "";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  // Checks made every cycle report their first failure and count the rest
  int repeats [string];

  function automatic void fail_once(input string kind, input string message);
    if (repeats.exists(kind)) begin
      repeats[kind]++;
    end else begin
      repeats[kind] = 0;
      fail(message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  task automatic end_run();
    foreach (repeats[kind])
      if (repeats[kind] > 0)
        $display("ERROR %s: %0d more times", kind, repeats[kind]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(negedge clk)
    if (errors > MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("[%t] ERROR watchdog: test %s still running after %0.0f us", $realtime, test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_address();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic key_t random_key();
    key_t key;
    key.vlan = random32();
    key.src  = random_address();
    key.grp  = random_address();
    return key;
  endfunction

  function automatic string key_text(input key_t key);
    return $sformatf("(vlan %03h, src %032h, grp %032h)", key.vlan, key.src, key.grp);
  endfunction

  // ==========================================================================
  // Cycle count and reset tracking
  // ==========================================================================

  longint cycle       = 0;
  bit     lanes_armed = 1'b0;
  bit     reg_armed   = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core resets by the cycle in which rst_n fell and rose (-1 while low)
  typedef struct {
    longint fall;
    longint rise;
  } reset_event_t;

  reset_event_t reset_events [$];

  // How a key's result must look around a core reset
  typedef enum int {
    KEY_LOOKUP,
    KEY_IN_FLIGHT,
    KEY_EDGE_DROP,
    KEY_DROPPED,
    KEY_EDGE_CLEAR,
    KEY_CLEARING,
    KEY_EDGE_LOOKUP
  } key_class_t;

  // Cycle j is f + 1 (or f + 2 for a synchronizer that resolves late), j' alike from r
  function automatic key_class_t key_class(input longint k);
    for (int i = reset_events.size() - 1; i >= 0; i--) begin
      longint f;
      longint r;
      f = reset_events[i].fall;
      r = reset_events[i].rise;
      if (k < f - LATENCY)
        continue;
      if (k <= f - 5)
        return KEY_IN_FLIGHT;
      if (k == f - 4)
        return KEY_EDGE_DROP;
      if (r < 0 || k <= r + 3)
        return KEY_DROPPED;
      if (k == r + 4)
        return KEY_EDGE_CLEAR;
      if (k <= r + 2 + LANE_CLEAR + 1)
        return KEY_CLEARING;
      if (k == r + 2 + LANE_CLEAR + 2)
        return KEY_EDGE_LOOKUP;
      return KEY_LOOKUP;
    end
    return KEY_LOOKUP;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Stored keys and fold tables as the host sees them
  logic [15:0]  stored_index  [key_t];
  bit           stored_stash  [key_t];
  int           fold_id_of    [logic [128:0]];
  logic [127:0] fold_addr_of  [int];
  int           fold_count    [logic [128:0]];
  int           stash_size    = -1;

  // Valid cuckoo words by {way, index} and by stash entry
  logic [63:0]  cuckoo_table  [int];
  logic [63:0]  cuckoo_stash  [int];

  typedef struct {
    int          version;
    key_t        key;
    bit          had;
    bit          has;
    logic [15:0] index_before;
    logic [15:0] index_after;
    bit          src_before;
    bit          src_after;
    bit          grp_before;
    bit          grp_after;
  } delta_t;

  int     version      = 0;
  bit     pending      = 1'b0;
  bit     engine_waits = 1'b0;
  delta_t pending_delta;
  delta_t history [$];

  function automatic bit address_present(input int table_sel, input logic [127:0] address);
    return address != '0 && fold_count.exists({table_sel[0], address});
  endfunction

  function automatic delta_t make_delta(input int op, input key_t key, input logic [15:0] index, input int code);
    delta_t d;
    d.version      = version + 1;
    d.key          = key;
    d.had          = stored_index.exists(key);
    d.index_before = d.had ? stored_index[key] : 16'h0;
    d.has          = d.had;
    d.index_after  = d.index_before;
    d.src_before   = address_present(0, key.src);
    d.grp_before   = address_present(1, key.grp);
    d.src_after    = d.src_before;
    d.grp_after    = d.grp_before;
    if (op == OP_INSERT && (code == CODE_INSERTED || code == CODE_UPDATED)) begin
      d.has         = 1'b1;
      d.index_after = index;
      d.src_after   = 1'b1;
      d.grp_after   = 1'b1;
    end
    if (op == OP_DELETE && code == CODE_DELETED) begin
      d.has         = 1'b0;
      d.index_after = 16'h0;
      d.src_after   = fold_count.exists({1'b0, key.src}) && fold_count[{1'b0, key.src}] > 1;
      d.grp_after   = fold_count.exists({1'b1, key.grp}) && fold_count[{1'b1, key.grp}] > 1;
    end
    return d;
  endfunction

  function automatic void scoreboard_clear();
    stored_index.delete();
    stored_stash.delete();
    fold_id_of.delete();
    fold_addr_of.delete();
    fold_count.delete();
    history.delete();
    cuckoo_table.delete();
    cuckoo_stash.delete();
    pending = 1'b0;
    version++;
  endfunction

  // Key, index and presence of its addresses at one version
  function automatic void scoreboard_eval(input key_t key, input int at_version, output bit hit,
                                          output logic [15:0] index, output bit src_found,
                                          output bit grp_found);
    hit       = stored_index.exists(key);
    index     = hit ? stored_index[key] : 16'h0;
    src_found = address_present(0, key.src);
    grp_found = address_present(1, key.grp);
    if (at_version > version) begin
      if (pending && pending_delta.key == key) begin
        hit   = pending_delta.has;
        index = pending_delta.index_after;
      end
      if (pending && pending_delta.key.src == key.src && key.src != '0)
        src_found = pending_delta.src_after;
      if (pending && pending_delta.key.grp == key.grp && key.grp != '0)
        grp_found = pending_delta.grp_after;
    end else begin
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].version <= at_version)
          break;
        if (history[i].key == key) begin
          hit   = history[i].had;
          index = history[i].index_before;
        end
        if (history[i].key.src == key.src && key.src != '0)
          src_found = history[i].src_before;
        if (history[i].key.grp == key.grp && key.grp != '0)
          grp_found = history[i].grp_before;
      end
    end
  endfunction

  // Fold ID that the engine must give an address: its own, a free candidate or a stash entry
  function automatic int predict_fold_id(input int table_sel, input logic [127:0] address);
    logic [7:0] row0;
    logic [7:0] row1;
    int         candidate [4];
    if (fold_id_of.exists({table_sel[0], address}))
      return fold_id_of[{table_sel[0], address}];
    row0 = fold_row_of_way(address, 0);
    row1 = fold_row_of_way(address, 1);
    candidate[0] = row0;
    candidate[1] = 256 + row0;
    candidate[2] = 512 + row1;
    candidate[3] = 768 + row1;
    for (int i = 0; i < 4; i++)
      if (!fold_addr_of.exists(table_sel * 4096 + candidate[i]))
        return candidate[i];
    for (int i = 0; i < stash_size; i++)
      if (!fold_addr_of.exists(table_sel * 4096 + 1024 + i))
        return 1024 + i;
    return -1;
  endfunction

  // ==========================================================================
  // Cuckoo placement
  // ==========================================================================

  // Places are RESULT_LOC values: {stash, way[1:0], index[9:0]}. The loop bounds are variables so
  // that the search is not unrolled at every command.
  int cuckoo_ways = 4;
  int max_moves   = 4;

  function automatic logic [33:0] word_key(input logic [63:0] word);
    return word[61:28];
  endfunction

  function automatic logic [12:0] table_place(input int way, input logic [33:0] key);
    return {1'b0, 2'(way), cuckoo_index(key[33:22], key[21:11], key[10:0], way)};
  endfunction

  function automatic bit place_taken(input logic [12:0] place);
    if (place[12])
      return cuckoo_stash.exists(int'(place[9:0]));
    return cuckoo_table.exists(int'(place[11:0]));
  endfunction

  function automatic logic [63:0] place_word(input logic [12:0] place);
    if (!place_taken(place))
      return 64'h0;
    return place[12] ? cuckoo_stash[int'(place[9:0])] : cuckoo_table[int'(place[11:0])];
  endfunction

  function automatic void place_write(input logic [12:0] place, input logic [63:0] word);
    int entry;
    entry = place[12] ? int'(place[9:0]) : int'(place[11:0]);
    if (place[12]) begin
      if (word[62])
        cuckoo_stash[entry] = word;
      else
        cuckoo_stash.delete(entry);
    end else begin
      if (word[62])
        cuckoo_table[entry] = word;
      else
        cuckoo_table.delete(entry);
    end
  endfunction

  function automatic bit cuckoo_find(input logic [33:0] key, output logic [12:0] place);
    for (int way = 0; way < cuckoo_ways; way++) begin
      place = table_place(way, key);
      if (place_taken(place) && word_key(place_word(place)) == key)
        return 1'b1;
    end
    for (int i = 0; i < 2 * stash_size; i++) begin
      place = {3'b100, 10'(i)};
      if (place_taken(place) && word_key(place_word(place)) == key)
        return 1'b1;
    end
    place = '0;
    return 1'b0;
  endfunction

  // Alternatives of the entry at path[depth - 1] that are not on the path; 1 when one is free
  function automatic bit path_alternatives(input logic [12:0] path [5], input int depth,
                                           output logic [12:0] alternative [3], output int count,
                                           output logic [12:0] free_place);
    logic [33:0] key;
    logic [12:0] place;
    bit          on_path;
    key        = word_key(place_word(path[depth - 1]));
    count      = 0;
    free_place = '0;
    for (int way = 0; way < cuckoo_ways; way++) begin
      if (way == int'(path[depth - 1][11:10]))
        continue;
      place   = table_place(way, key);
      on_path = 1'b0;
      for (int k = 0; k < depth; k++)
        if (path[k] == place)
          on_path = 1'b1;
      if (on_path)
        continue;
      alternative[count] = place;
      count++;
    end
    for (int i = 0; i < count; i++)
      if (!place_taken(alternative[i])) begin
        free_place = alternative[i];
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Free slot at level 0, else the first path of at most four moves in depth-first order, else the
  // lowest free stash entry; path[0] is the key's place and path[length - 1] the free one
  function automatic bit cuckoo_plan(input logic [33:0] key, output logic [12:0] path [5], output int length);
    logic [12:0] alternative [5][3];
    int          count [5];
    int          next  [5];
    logic [12:0] free_place;
    int          depth;
    length = 0;
    path = '{default: '0};
    for (int way = 0; way < cuckoo_ways; way++)
      if (!place_taken(table_place(way, key))) begin
        path[0] = table_place(way, key);
        length  = 1;
        return 1'b1;
      end
    for (int way = 0; way < cuckoo_ways; way++) begin
      path[0] = table_place(way, key);
      depth   = 1;
      if (path_alternatives(path, depth, alternative[depth], count[depth], free_place)) begin
        path[depth] = free_place;
        length      = depth + 1;
        return 1'b1;
      end
      next[depth] = 0;
      while (depth > 0) begin
        if (depth == max_moves || next[depth] >= count[depth]) begin
          depth--;
          continue;
        end
        path[depth] = alternative[depth][next[depth]];
        next[depth]++;
        depth++;
        if (path_alternatives(path, depth, alternative[depth], count[depth], free_place)) begin
          path[depth] = free_place;
          length      = depth + 1;
          return 1'b1;
        end
        next[depth] = 0;
      end
    end
    for (int i = 0; i < 2 * stash_size; i++)
      if (!place_taken({3'b100, 10'(i)})) begin
        path[0] = {3'b100, 10'(i)};
        length  = 1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Place that a command must report, and the words it leaves
  function automatic logic [12:0] cuckoo_apply(input int op, input key_t key, input int sid, input int gid,
                                               input logic [15:0] index, input logic [11:0] flags,
                                               input int code);
    logic [33:0] cuckoo_key;
    logic [12:0] place;
    cuckoo_key = {key.vlan, 11'(sid), 11'(gid)};
    place      = '0;
    if (op == OP_INSERT && code == CODE_INSERTED) begin
      if (planned_room && planned_length > 0 && plan_key == cuckoo_key) begin
        for (int step = planned_length - 1; step > 0; step--)
          place_write(planned_path[step], place_word(planned_path[step - 1]));
        place = planned_path[0];
        place_write(place, cuckoo_word(key.vlan, 11'(sid), 11'(gid), index, flags));
      end
    end else if (op == OP_INSERT && code == CODE_UPDATED) begin
      if (cuckoo_find(cuckoo_key, place))
        place_write(place, cuckoo_word(key.vlan, 11'(sid), 11'(gid), index, flags));
    end else if (op == OP_DELETE && code == CODE_DELETED) begin
      if (cuckoo_find(cuckoo_key, place))
        place_write(place, 64'h0);
    end
    return place;
  endfunction

  // The search runs in a process of its own, so that it is compiled once and not at every command.
  // plan_command() leaves the placement of the key that the next insert would store.
  bit          plan_request = 1'b0;
  logic [33:0] plan_key;
  logic [12:0] planned_path [5];
  int          planned_length = 0;
  bit          planned_room   = 1'b1;

  initial
    forever begin
      wait (plan_request);
      planned_room = cuckoo_plan(plan_key, planned_path, planned_length);
      plan_request = 1'b0;
    end

  task automatic plan_command(input int op, input key_t key);
    planned_room   = 1'b1;
    planned_length = 0;
    if (op != OP_INSERT || key.src == '0 || key.grp == '0 || stored_index.exists(key) ||
        predict_fold_id(0, key.src) < 0 || predict_fold_id(1, key.grp) < 0)
      return;
    plan_key     = {key.vlan, 11'(predict_fold_id(0, key.src)), 11'(predict_fold_id(1, key.grp))};
    plan_request = 1'b1;
    wait (!plan_request);
  endtask

  function automatic int predict_code(input int op, input key_t key);
    if (op != OP_INSERT && op != OP_DELETE)
      return CODE_OPCODE;
    if (key.src == '0 || key.grp == '0)
      return CODE_ZERO;
    if (op == OP_DELETE)
      return stored_index.exists(key) ? CODE_DELETED : CODE_NOT_FOUND;
    if (stored_index.exists(key))
      return CODE_UPDATED;
    if (predict_fold_id(0, key.src) < 0 || predict_fold_id(1, key.grp) < 0)
      return CODE_FOLD_FULL;
    if (!planned_room)
      return CODE_CUCKOO;
    return CODE_INSERTED;
  endfunction

  function automatic void fold_reference(input int table_sel, input logic [127:0] address, input int id);
    logic [128:0] name;
    name = {table_sel[0], address};
    if (!fold_count.exists(name)) begin
      fold_count[name]                   = 0;
      fold_id_of[name]                   = id;
      fold_addr_of[table_sel * 4096 + id] = address;
    end
    fold_count[name]++;
  endfunction

  function automatic void fold_release(input int table_sel, input logic [127:0] address);
    logic [128:0] name;
    name = {table_sel[0], address};
    if (!fold_count.exists(name))
      return;
    fold_count[name]--;
    if (fold_count[name] == 0) begin
      fold_addr_of.delete(table_sel * 4096 + fold_id_of[name]);
      fold_id_of.delete(name);
      fold_count.delete(name);
    end
  endfunction

  function automatic void open_pending(input int op, input key_t key, input logic [15:0] index, input int code);
    pending_delta = make_delta(op, key, index, code);
    pending       = 1'b1;
    engine_waits  = 1'b0;
  endfunction

  function automatic void close_pending(input int op, input key_t key, input logic [15:0] index,
                                        input logic [11:0] flags, input int code, input int sid, input int gid,
                                        input logic [12:0] location);
    delta_t      d;
    bit          in_stash;
    logic [12:0] place;
    d        = make_delta(op, key, index, code);
    in_stash = location[12];
    place    = cuckoo_apply(op, key, sid, gid, index, flags, code);
    if (code <= CODE_DELETED && location != place)
      fail($sformatf("%s %s: RESULT_LOC %04h, the placement rules give %04h", op == OP_INSERT ? "insert" : "delete",
                     key_text(key), location, place));
    if (op == OP_INSERT && code == CODE_INSERTED) begin
      fold_reference(0, key.src, sid);
      fold_reference(1, key.grp, gid);
      stored_index[key] = index;
      stored_stash[key] = in_stash;
    end else if (op == OP_INSERT && code == CODE_UPDATED) begin
      stored_index[key] = index;
    end else if (op == OP_DELETE && code == CODE_DELETED) begin
      stored_index.delete(key);
      stored_stash.delete(key);
      fold_release(0, key.src);
      fold_release(1, key.grp);
    end
    version++;
    d.version = version;
    history.push_back(d);
    if (history.size() > 64)
      void'(history.pop_front());
    pending      = 1'b0;
    engine_waits = 1'b1;
  endfunction

  // ==========================================================================
  // Key driver
  // ==========================================================================

  typedef struct {
    longint      cycle;
    bit          valid;
    bit          slot;
    bit          probe;
    key_t        key;
    logic [7:0]  tag;
    int          version;
  } presented_t;

  presented_t presented [LANES][RING];
  logic [7:0] next_tag  [LANES];
  longint     tag_cycle [LANES][256];

  bit   slots_on       = 1'b1;
  bit   stream_on      = 1'b0;
  key_t pool [$];
  key_t focus [$];
  bit   probe_request  = 1'b0;
  bit   probe_in_slot  = 1'b0;
  key_t probe_key;
  int   probe_seen     = 0;
  bit          probe_valid  [LANES];
  logic [7:0]  probe_tag    [LANES];
  bit          probe_hit    [LANES];
  logic [15:0] probe_index  [LANES];
  logic [3:0]  probe_status [LANES];

  initial
    for (int n = 0; n < LANES; n++) begin
      next_tag[n] = 8'(n * 64);
      for (int i = 0; i < RING; i++)
        presented[n][i].cycle = -1;
    end

  function automatic key_t stream_key();
    key_t key;
    int   choice;
    if (pool.size() == 0)
      return random_key();
    if (focus.size() > 0 && random32() % 2 == 0)
      key = focus[random32() % focus.size()];
    else
      key = pool[random32() % pool.size()];
    choice = random32() % 32;
    case (choice)
      20, 21: key.vlan = key.vlan ^ 12'h001;
      22, 23: key.src  = pool[random32() % pool.size()].src;
      24, 25: key.grp  = pool[random32() % pool.size()].grp;
      26:     key.src  = random_address();
      27:     key.grp  = random_address();
      28:     key.src  = '0;
      29:     key.grp  = '0;
      default: ;
    endcase
    return key;
  endfunction

  always @(negedge clk) begin
    bit   slot;
    bit   take_probe;
    key_t key;
    slot       = slots_on && (cycle % SLOT_PERIOD == SLOT_PHASE);
    take_probe = probe_request && (slot == probe_in_slot);
    key_slot   = slot;
    if (take_probe) begin
      probe_request = 1'b0;
      probe_seen    = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      presented_t p;
      p.cycle   = cycle;
      p.slot    = slot;
      p.probe   = take_probe;
      p.version = version;
      p.valid   = 1'b0;
      if (take_probe) begin
        key     = probe_key;
        p.valid = 1'b1;
      end else if (stream_on && !slot) begin
        key     = stream_key();
        p.valid = 1'b1;
      end else begin
        key = random_key();
      end
      p.key        = key;
      p.tag        = next_tag[n];
      key_valid[n] = p.valid;
      key_vlan[n]  = key.vlan;
      key_src[n]   = key.src;
      key_grp[n]   = key.grp;
      key_tag[n]   = next_tag[n];
      if (p.valid) begin
        tag_cycle[n][next_tag[n]] = cycle;
        next_tag[n]               = next_tag[n] + 8'd1;
      end
      presented[n][cycle % RING] = p;
    end
  end

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  longint count_from      = -1;
  longint results_counted = 0;
  longint hits_table      = 0;
  longint hits_fold_stash = 0;
  longint hits_cuckoo_stash = 0;
  longint misses          = 0;
  longint slot_results    = 0;
  longint count_boundary  = -1;
  longint counted_at_boundary = 0;
  longint latency_min     = 1000;
  longint latency_max     = -1;

  function automatic void check_lookup(input int n, input presented_t p);
    bit          hit_ok;
    bit          src_ok;
    bit          grp_ok;
    bit          hit;
    logic [15:0] index;
    bit          src_found;
    bit          grp_found;
    int          top_version;
    string       seen;
    seen = $sformatf("lane %0d key at cycle %0d %s: hit %b index %04h status %04b", n, p.cycle,
                     key_text(p.key), res_hit[n], res_index[n], res_status[n]);
    if (res_status[n][3:2] != 2'b00)
      fail({seen, ": status bits 3:2 set"});
    if (res_hit[n] && res_status[n][1:0] != 2'b00)
      fail({seen, ": hit with a fold miss"});
    if (!res_hit[n] && res_index[n] != 16'h0)
      fail({seen, ": index without a hit"});
    top_version = version + (pending ? 1 : 0);
    hit_ok = 1'b0;
    src_ok = 1'b0;
    grp_ok = 1'b0;
    for (int v = p.version; v <= top_version; v++) begin
      scoreboard_eval(p.key, v, hit, index, src_found, grp_found);
      if (res_hit[n] == hit && (!hit || res_index[n] == index))
        hit_ok = 1'b1;
      if (res_status[n][0] == !src_found)
        src_ok = 1'b1;
      if (res_status[n][1] == !grp_found)
        grp_ok = 1'b1;
    end
    if (!(hit_ok && src_ok && grp_ok)) begin
      scoreboard_eval(p.key, top_version, hit, index, src_found, grp_found);
      fail($sformatf("%s: expected hit %b index %04h status %02b", seen, hit, index,
                     {!grp_found, !src_found}));
    end
    if (res_hit[n]) begin
      if (fold_id_of.exists({1'b0, p.key.src}) && fold_id_of[{1'b0, p.key.src}] >= 1024 ||
          fold_id_of.exists({1'b1, p.key.grp}) && fold_id_of[{1'b1, p.key.grp}] >= 1024)
        hits_fold_stash++;
      else if (stored_stash.exists(p.key) && stored_stash[p.key])
        hits_cuckoo_stash++;
      else
        hits_table++;
    end else begin
      misses++;
    end
  endfunction

  always @(negedge clk) begin
    if (count_from >= 0 && cycle >= count_from && (cycle - count_from) % SLOT_PERIOD == 0) begin
      count_boundary      = cycle;
      counted_at_boundary = results_counted;
    end
    if (lanes_armed)
      for (int n = 0; n < LANES; n++) begin
        presented_t p;
        key_class_t kind;
        p = presented[n][(cycle - LATENCY) % RING];
        if ($isunknown({res_valid[n], res_hit[n], res_status[n]}))
          fail($sformatf("lane %0d: unknown result outputs valid %b hit %b status %b", n, res_valid[n],
                         res_hit[n], res_status[n]));
        else if (res_valid[n] !== 1'b1 && {res_tag[n], res_hit[n], res_index[n], res_status[n]} !== '0)
          fail($sformatf("lane %0d: outputs tag %02h hit %b index %04h status %04b while res_valid is 0", n,
                         res_tag[n], res_hit[n], res_index[n], res_status[n]));
        // Latency from the cycle in which the returned tag was on the pins
        if (res_valid[n] === 1'b1 && key_class(tag_cycle[n][res_tag[n]]) == KEY_LOOKUP) begin
          longint latency;
          latency = cycle - tag_cycle[n][res_tag[n]];
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (res_valid[n] === 1'b1 && count_from >= 0 && cycle >= count_from)
          results_counted++;
        if (p.cycle != cycle - LATENCY)
          continue;
        kind = key_class(p.cycle);
        if (kind == KEY_DROPPED || (kind == KEY_EDGE_DROP || kind == KEY_EDGE_CLEAR) && res_valid[n] !== 1'b1) begin
          if (res_valid[n] !== 1'b0)
            fail($sformatf("lane %0d: result for a key of cycle %0d, which a core reset drops", n, p.cycle));
          continue;
        end
        if (res_valid[n] !== p.valid) begin
          fail($sformatf("lane %0d: res_valid %b nine cycles after key_valid %b (key cycle %0d)", n,
                         res_valid[n], p.valid, p.cycle));
          continue;
        end
        if (!p.valid)
          continue;
        if (res_tag[n] !== p.tag)
          fail($sformatf("lane %0d: tag %02h returned for key tag %02h (key cycle %0d)", n, res_tag[n],
                         p.tag, p.cycle));
        if (kind == KEY_IN_FLIGHT || kind == KEY_EDGE_DROP)
          continue;
        if (p.slot) begin
          slot_results++;
          if (res_hit[n] !== 1'b0 || res_index[n] !== 16'h0 || res_status[n] !== 4'b0100)
            fail($sformatf("lane %0d: key in a slot gave hit %b index %04h status %04b, expected 0 0000 0100",
                           n, res_hit[n], res_index[n], res_status[n]));
        end else if (kind == KEY_CLEARING || kind == KEY_EDGE_CLEAR ||
                     kind == KEY_EDGE_LOOKUP && {res_hit[n], res_index[n], res_status[n]} == {1'b0, 16'h0, 4'b0011}) begin
          if ({res_hit[n], res_index[n], res_status[n]} !== {1'b0, 16'h0, 4'b0011})
            fail($sformatf("lane %0d: key of cycle %0d while the lane clears gave hit %b index %04h status %04b", n,
                           p.cycle, res_hit[n], res_index[n], res_status[n]));
        end else begin
          check_lookup(n, p);
        end
        if (p.probe) begin
          probe_valid[n]  = res_valid[n];
          probe_tag[n]    = res_tag[n];
          probe_hit[n]    = res_hit[n];
          probe_index[n]  = res_index[n];
          probe_status[n] = res_status[n];
          probe_seen++;
        end
      end
  end

  // ==========================================================================
  // Register port host and protocol monitor
  // ==========================================================================

  // Read at the fall of reg_clk: reg_edge numbers the rise before, whose inputs the host set up half a cycle
  // earlier and whose outputs are now settled
  longint reg_edge        = 0;
  longint reg_reset_g     = -100;
  longint reg_reset_f     = -100;
  bit     in_reg_reset    = 1'b0;
  longint core_low_edge   = -100;
  longint core_fall_edge  = -100;
  bit     a_taken         = 1'b0;
  bit     answer_fallen   = 1'b1;
  longint edge_a          = -1;
  longint edge_d          = -1;
  bit     ack_seen        = 1'b0;
  bit     transfer_we     = 1'b0;
  logic [11:0] transfer_addr = '0;
  logic [31:0] rdata_held = '0;

  // The request as the block sampled it, since a reset may drop it right after the rise
  logic        req_sampled  = 1'b0;
  logic        we_sampled   = 1'b0;
  logic [11:0] addr_sampled = '0;
  logic        rst_sampled  = 1'b0;

  always @(posedge reg_clk) begin
    req_sampled  = reg_req;
    we_sampled   = reg_we;
    addr_sampled = reg_addr;
    rst_sampled  = reg_rst_n;
  end

  function automatic bit reg_quiet(input longint since);
    return !in_reg_reset && reg_reset_f + 2 <= since && core_low_edge < since - 4 && rst_n === 1'b1;
  endfunction

  always @(negedge reg_clk) begin
    reg_edge++;
    // G and F are the rises at which the synchronizer samples reg_rst_n, so a
    // reset that falls in the high phase counts from the next rise.
    if (rst_sampled !== 1'b1 && !in_reg_reset) begin
      in_reg_reset = 1'b1;
      reg_reset_g  = reg_edge;
    end else if (rst_sampled === 1'b1 && in_reg_reset) begin
      in_reg_reset = 1'b0;
      reg_reset_f  = reg_edge;
    end
    if (rst_n !== 1'b1) begin
      if (core_low_edge != reg_edge - 1)
        core_fall_edge = reg_edge;
      core_low_edge = reg_edge;
    end
    if (reg_armed) begin
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail($sformatf("reg_ack %b or reg_rdata %08h unknown", reg_ack, reg_rdata));
      end else begin
        // S samples a new request once the last answer fell (A is S or S + 1), D its fall after the acknowledge
        if (!req_sampled)
          a_taken = 1'b0;
        if (req_sampled && !a_taken && answer_fallen && reg_edge >= reg_reset_f + 2 && !in_reg_reset) begin
          a_taken       = 1'b1;
          answer_fallen = 1'b0;
          edge_a        = reg_edge;
          edge_d        = -1;
          transfer_we   = we_sampled;
          transfer_addr = addr_sampled;
        end
        if (!req_sampled && ack_seen && edge_d < 0)
          edge_d = reg_edge;
        if (reg_ack && !ack_seen) begin
          if (!req_sampled)
            fail("reg_ack raised without a request");
          if (in_reg_reset && reg_edge >= reg_reset_g + 2)
            fail("reg_ack raised while reg_rst_n is low");
          if (rst_n !== 1'b1 && reg_edge >= core_fall_edge + 5)
            fail("reg_ack raised while rst_n is low");
          if (edge_a >= 0 && reg_quiet(edge_a - 2)) begin
            int earliest;
            int latest;
            earliest = transfer_we && transfer_addr == ADDR_WIN_INDEX ? 4 : 3;
            latest   = transfer_we && transfer_addr == ADDR_WIN_INDEX && !engine_waits ? 1000000 : earliest + 2;
            if (reg_edge < edge_a + earliest || reg_edge > edge_a + latest)
              fail($sformatf("reg_ack rose at edge %0d after the request was sampled, for the %s of %03h",
                             reg_edge - edge_a, transfer_we ? "write" : "read", transfer_addr));
          end
          if (transfer_we && reg_rdata != 32'h0)
            fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
          rdata_held = reg_rdata;
        end else if (in_reg_reset && reg_edge <= reg_reset_g + 2) begin
          rdata_held = reg_rdata;
        end else if (reg_rdata !== rdata_held) begin
          fail_once("rdata changed", $sformatf("reg_rdata changed from %08h to %08h without an acknowledge",
                                               rdata_held, reg_rdata));
          rdata_held = reg_rdata;
        end
        if (!reg_ack && ack_seen) begin
          answer_fallen = 1'b1;
          if (req_sampled && !in_reg_reset && reg_edge > reg_reset_f + 3)
            fail("reg_ack dropped before the request");
          if (edge_d >= 0 && reg_quiet(edge_d - 2) && reg_edge != edge_d)
            fail($sformatf("reg_ack fell %0d edges after the edge that sampled req_sampled = 0", reg_edge - edge_d));
        end
        if (in_reg_reset && reg_edge >= reg_reset_g + 2) begin
          answer_fallen = 1'b1;
          if (reg_ack || reg_rdata != 32'h0)
            fail_once("answer in reg reset", $sformatf("reg_ack %b reg_rdata %08h two edges into reg_rst_n",
                                                       reg_ack, reg_rdata));
        end
      end
    end
    ack_seen = reg_ack;
  end

  longint accesses = 0;

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int waited;
    aborted = 1'b0;
    rdata   = '0;
    @(negedge reg_clk);
    #0.5;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      #0.5;
      if (++waited > ACK_TIMEOUT) begin
        fail("reg_ack stuck high before a request");
        aborted = 1'b1;
        return;
      end
    end
    if (!reg_rst_n) begin
      aborted = 1'b1;
      return;
    end
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      #0.5;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %03h", we ? "write" : "read", addr));
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      #0.5;
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (++waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the %s of %03h", we ? "write" : "read", addr));
        aborted = 1'b1;
        return;
      end
    end while (reg_ack !== 1'b0);
    reg_we    = random32() & 1;
    reg_addr  = random32();
    reg_wdata = random32();
    accesses++;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit          aborted;
    reg_access(1'b1, addr, data, ignored, aborted);
    if (aborted)
      fail($sformatf("write of %03h did not complete", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, addr, 32'h0, data, aborted);
    if (aborted)
      fail($sformatf("read of %03h did not complete", addr));
    if ($isunknown(data))
      fail($sformatf("read of %03h returned unknown bits %08h", addr, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (stash_size < 0) begin
      stash_size = status[15:8];
      note($sformatf("STATUS gives S = %0d", stash_size));
      if (stash_size < 4 || stash_size > 20)
        fail($sformatf("STATUS %08h: S is outside 4 to 20", status));
    end else if (status[15:8] != 8'(stash_size)) begin
      fail($sformatf("STATUS %08h: S field is not %0d", status, stash_size));
    end
    if (status[31:16] != 16'h0 || status[3] != 1'b0)
      fail($sformatf("STATUS %08h: reserved bits set", status));
  endtask

  // Staged arguments as last written, so that unchanged ones are not written again
  logic [31:0] arg_value [16];
  bit          arg_known [16];

  function automatic void forget_arguments();
    for (int i = 0; i < 16; i++)
      arg_known[i] = 1'b0;
  endfunction

  // rst_n returns every ARG register to 0
  function automatic void arguments_reset();
    for (int i = 0; i < 16; i++) begin
      arg_value[i] = 32'h0;
      arg_known[i] = i >= ADDR_ARG_VLAN && i != 6 && i != 7;
    end
  endfunction

  task automatic write_argument(input logic [11:0] addr, input logic [31:0] value);
    if (!arg_known[addr[3:0]] || arg_value[addr[3:0]] != value) begin
      reg_write(addr, value);
      arg_value[addr[3:0]] = value;
      arg_known[addr[3:0]] = 1'b1;
    end
  endtask

  task automatic stage_arguments(input key_t key, input logic [15:0] index, input logic [11:0] flags);
    write_argument(ADDR_ARG_VLAN, {20'h0, key.vlan});
    write_argument(ADDR_ARG_INDEX, {16'h0, index});
    write_argument(ADDR_ARG_FLAGS, {20'h0, flags});
    for (int i = 0; i < 4; i++) begin
      write_argument(ADDR_ARG_SRC0 + 12'(i), key.src[32 * i +: 32]);
      write_argument(ADDR_ARG_GRP0 + 12'(i), key.grp[32 * i +: 32]);
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(status);
      if (++reads > 200) begin
        fail($sformatf("engine still busy after %0d STATUS reads (STATUS %08h)", reads, status));
        return;
      end
    end while (status[0]);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint      waited;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      if (++reads > 400) begin
        fail($sformatf("engine not ready after reset (STATUS %08h)", status));
        return;
      end
    end while (status[0] || !status[1]);
    engine_waits = !pending;
    waited       = cycle - reset_events[$].rise;
    if (waited < ENGINE_CLEAR)
      fail($sformatf("engine ready %0d cycles after reset, before its %0d-cycle clear", waited, ENGINE_CLEAR));
    if (waited > ENGINE_CLEAR + 400)
      fail($sformatf("engine ready only %0d cycles after reset", waited));
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  typedef struct {
    int          code;
    int          sid;
    int          gid;
    logic [12:0] location;
    logic [31:0] status;
  } outcome_t;

  longint commands = 0;

  // RESULT_LOC that a case record gives for its command (-1: none)
  int case_location = -1;

  // expect_code -1: the bench's own rules; expect_sid/gid -1: none given
  task automatic run_command(input int op, input key_t key, input logic [15:0] index, input logic [11:0] flags,
                             input int expect_code, input int expect_sid, input int expect_gid,
                             input string origin, output outcome_t outcome);
    int          predicted;
    int          planned;
    int          want_sid;
    int          want_gid;
    logic [31:0] result;
    bit          in_stash;
    string       what;
    what      = $sformatf("%s: %s %s index %04h flags %03h", origin, op == OP_INSERT ? "insert" :
                          op == OP_DELETE ? "delete" : "command", key_text(key), index, flags);
    plan_command(op, key);
    predicted = predict_code(op, key);
    want_sid  = -1;
    want_gid  = -1;
    if (predicted == CODE_INSERTED || predicted == CODE_UPDATED || predicted == CODE_DELETED) begin
      want_sid = predict_fold_id(0, key.src);
      want_gid = predict_fold_id(1, key.grp);
    end
    planned = expect_code;
    if (expect_code < 0) begin
      expect_code = predicted;
      planned     = predicted;
    end else if (expect_code != predicted) begin
      fail($sformatf("%s: record expects code %0d, the specified rules give %0d", what, expect_code, predicted));
      planned = predicted;
    end
    if (expect_sid >= 0 && want_sid >= 0 && expect_sid != want_sid && expect_code == predicted)
      fail($sformatf("%s: record expects source ID %0d, the specified allocation gives %0d", what, expect_sid,
                     want_sid));
    if (expect_gid >= 0 && want_gid >= 0 && expect_gid != want_gid && expect_code == predicted)
      fail($sformatf("%s: record expects group ID %0d, the specified allocation gives %0d", what, expect_gid,
                     want_gid));
    if (expect_sid < 0 && expect_code == predicted)
      expect_sid = want_sid;
    if (expect_gid < 0 && expect_code == predicted)
      expect_gid = want_gid;

    stage_arguments(key, index, flags);
    // Lookups during the command are judged by the rules where a record disagrees with them
    open_pending(op, key, index, planned);
    reg_write(ADDR_COMMAND, 32'(op));
    commands++;
    wait_idle(outcome.status);
    reg_read(ADDR_RESULT, result);
    outcome.code     = result[3:0];
    outcome.sid      = result[14:4];
    outcome.gid      = result[25:15];
    outcome.location = '0;
    in_stash         = 1'b0;
    if (outcome.status[2])
      fail({what, ": refused flag set"});
    if (outcome.status[7:4] != result[3:0])
      fail($sformatf("%s: STATUS code %0d differs from RESULT code %0d", what, outcome.status[7:4], result[3:0]));
    if (result[31:26] != 6'h0)
      fail($sformatf("%s: RESULT %08h has reserved bits set", what, result));
    if (outcome.code != expect_code)
      fail($sformatf("%s: code %0d, expected %0d", what, outcome.code, expect_code));
    if (outcome.code == expect_code && expect_sid >= 0 && outcome.sid != expect_sid)
      fail($sformatf("%s: source ID %0d, expected %0d", what, outcome.sid, expect_sid));
    if (outcome.code == expect_code && expect_gid >= 0 && outcome.gid != expect_gid)
      fail($sformatf("%s: group ID %0d, expected %0d", what, outcome.gid, expect_gid));

    // Location: a candidate slot of the key in its way, or a cuckoo stash entry
    if (outcome.code == CODE_INSERTED || outcome.code == CODE_UPDATED || outcome.code == CODE_DELETED) begin
      reg_read(ADDR_RESULT_LOC, result);
      outcome.location = result[12:0];
      in_stash         = result[12];
      if (result[31:13] != '0)
        fail($sformatf("%s: RESULT_LOC %08h has reserved bits set", what, result));
      if (in_stash && (result[11:10] != 2'b00 || result[9:0] >= 2 * stash_size))
        fail($sformatf("%s: RESULT_LOC %08h is no cuckoo stash entry", what, result));
      if (!in_stash && result[9:0] != cuckoo_index(key.vlan, outcome.sid, outcome.gid, result[11:10]))
        fail($sformatf("%s: RESULT_LOC %08h is not the key's slot in way %0d (index %03h)", what, result,
                       result[11:10], cuckoo_index(key.vlan, outcome.sid, outcome.gid, result[11:10])));
      if (case_location >= 0 && outcome.code == expect_code && result[12:0] != 13'(case_location))
        fail($sformatf("%s: RESULT_LOC %04h, the record gives %04h", what, result[12:0], case_location));
    end
    close_pending(op, key, index, flags, outcome.code, outcome.sid, outcome.gid, outcome.location);
  endtask

  // ==========================================================================
  // Probes and window reads
  // ==========================================================================

  task automatic probe(input key_t key, input bit in_slot, input string origin, output bit hit,
                       output logic [15:0] index, output logic [3:0] status);
    int waited;
    probe_key     = key;
    probe_in_slot = in_slot;
    probe_request = 1'b1;
    waited        = 0;
    @(negedge clk);
    while (probe_request || probe_seen < LANES) begin
      @(negedge clk);
      if (++waited > 4 * SLOT_PERIOD) begin
        fail({origin, ": probe result missing"});
        probe_request = 1'b0;
        break;
      end
    end
    for (int n = 1; n < LANES; n++)
      if ({probe_hit[n], probe_index[n], probe_status[n]} != {probe_hit[0], probe_index[0], probe_status[0]})
        fail($sformatf("%s: lane %0d gives hit %b index %04h status %04b, lane 0 hit %b index %04h status %04b",
                       origin, n, probe_hit[n], probe_index[n], probe_status[n], probe_hit[0], probe_index[0],
                       probe_status[0]));
    hit    = probe_hit[0];
    index  = probe_index[0];
    status = probe_status[0];
  endtask

  task automatic window_read(input int space, input int entry, input int words, output logic [127:0] data);
    logic [31:0] word;
    reg_write(ADDR_WIN_INDEX, {13'h0, 3'(space), 4'h0, 12'(entry)});
    data = '0;
    for (int i = 0; i < words; i++) begin
      reg_read(ADDR_WIN_DATA0 + 12'(i), word);
      data[32 * i +: 32] = word;
    end
  endtask

  // Fold entries, counts and the cuckoo word of a stored key
  task automatic check_tables(input key_t key, input outcome_t outcome, input logic [15:0] index,
                              input logic [11:0] flags, input string origin);
    logic [127:0] data;
    logic [63:0]  word;
    int           count;
    window_read(outcome.sid >= 1024 ? SPACE_SRC_STASH : SPACE_SRC_FOLD, outcome.sid % 1024, 4, data);
    if (data != key.src)
      fail($sformatf("%s: source fold entry %0d holds %032h", origin, outcome.sid, data));
    window_read(outcome.gid >= 1024 ? SPACE_GRP_STASH : SPACE_GRP_FOLD, outcome.gid % 1024, 4, data);
    if (data != key.grp)
      fail($sformatf("%s: group fold entry %0d holds %032h", origin, outcome.gid, data));
    window_read(SPACE_COUNTS, outcome.sid, 2, data);
    count = 0;
    if (fold_count.exists({1'b0, key.src}))
      count = fold_count[{1'b0, key.src}];
    if (data[12:0] != 13'(count) || data[63:39] != '0)
      fail($sformatf("%s: count word of ID %0d is %010h, source count should be %0d", origin, outcome.sid,
                     data[38:0], count));
    window_read(SPACE_COUNTS, outcome.gid, 2, data);
    count = 0;
    if (fold_count.exists({1'b1, key.grp}))
      count = fold_count[{1'b1, key.grp}];
    if (data[25:13] != 13'(count) || data[63:39] != '0)
      fail($sformatf("%s: count word of ID %0d is %010h, group count should be %0d", origin, outcome.gid,
                     data[38:0], count));
    if (outcome.location[12])
      window_read(SPACE_CUCKOO_STASH, outcome.location[9:0], 2, data);
    else
      window_read(SPACE_CUCKOO, outcome.location[11:0], 2, data);
    word = cuckoo_word(key.vlan, outcome.sid, outcome.gid, index, flags);
    if (data[63:0] != word || data[127:64] != '0)
      fail($sformatf("%s: cuckoo entry %04h holds %016h, expected %016h", origin, outcome.location,
                     data[63:0], word));
  endtask

  // Source and group counts that an ID must hold
  function automatic logic [38:0] count_word(input int id);
    logic [12:0] source;
    logic [12:0] group;
    source = 13'h0;
    group  = 13'h0;
    if (fold_addr_of.exists(id))
      source = 13'(fold_count[{1'b0, fold_addr_of[id]}]);
    if (fold_addr_of.exists(4096 + id))
      group = 13'(fold_count[{1'b1, fold_addr_of[4096 + id]}]);
    return {13'h0, group, source};
  endfunction

  typedef struct {
    int           space;
    int           entry;
    int           words;
    logic [127:0] data;
  } window_item_t;

  window_item_t window_items [$];

  function automatic void expect_window(input int space, input int entry, input int words, input logic [127:0] data);
    window_item_t item;
    item.space = space;
    item.entry = entry;
    item.words = words;
    item.data  = data;
    window_items.push_back(item);
  endfunction

  function automatic logic [127:0] fold_expected(input int table_sel, input int id);
    logic [127:0] value;
    value = '0;
    if (fold_addr_of.exists(table_sel * 4096 + id))
      value = fold_addr_of[table_sel * 4096 + id];
    return value;
  endfunction

  // Every occupied entry of the shadows, counts and stash copies (every stride-th in the workload), the
  // other banks of their rows and a few empty entries
  localparam int EMPTY_SAMPLES = 4;

  function automatic void table_expectations(input int stride);
    int ids [$];
    int entry;
    int seen;
    window_items.delete();
    seen = 0;
    for (int table_sel = 0; table_sel < 2; table_sel++) begin
      for (int id = 0; id < 1024 + stash_size; id++) begin
        if (!fold_addr_of.exists(table_sel * 4096 + id))
          continue;
        seen++;
        if (seen % stride == 0) begin
          if (id < 1024)
            expect_window(table_sel, id, 4, fold_addr_of[table_sel * 4096 + id]);
          else
            expect_window(table_sel == 0 ? SPACE_SRC_STASH : SPACE_GRP_STASH, id - 1024, 4,
                          fold_addr_of[table_sel * 4096 + id]);
          if (id < 1024 && !fold_addr_of.exists(table_sel * 4096 + (id ^ 256)))
            expect_window(table_sel, id ^ 256, 4, '0);
          ids.push_back(id);
        end
      end
      for (int i = 0; i < EMPTY_SAMPLES; i++) begin
        entry = random32() % 1024;
        expect_window(table_sel, entry, 4, fold_expected(table_sel, entry));
        entry = random32() % stash_size;
        expect_window(table_sel == 0 ? SPACE_SRC_STASH : SPACE_GRP_STASH, entry, 4,
                      fold_expected(table_sel, 1024 + entry));
      end
    end
    for (int i = 0; i < EMPTY_SAMPLES; i++)
      ids.push_back(random32() % 2048);
    foreach (ids[i])
      expect_window(SPACE_COUNTS, ids[i], 2, 128'(count_word(ids[i])));
    foreach (cuckoo_table[place]) begin
      seen++;
      if (seen % stride == 0) begin
        expect_window(SPACE_CUCKOO, place, 2, 128'(cuckoo_table[place]));
        entry = place ^ (12'h100 << (random32() % 2));
        if (!cuckoo_table.exists(entry))
          expect_window(SPACE_CUCKOO, entry, 2, '0);
      end
    end
    foreach (cuckoo_stash[entry])
      expect_window(SPACE_CUCKOO_STASH, entry, 2, 128'(cuckoo_stash[entry]));
    for (int i = 0; i < EMPTY_SAMPLES; i++) begin
      entry = random32() % 4096;
      if (cuckoo_table.exists(entry))
        expect_window(SPACE_CUCKOO, entry, 2, 128'(cuckoo_table[entry]));
      else
        expect_window(SPACE_CUCKOO, entry, 2, '0);
      entry = random32() % (2 * stash_size);
      if (cuckoo_stash.exists(entry))
        expect_window(SPACE_CUCKOO_STASH, entry, 2, 128'(cuckoo_stash[entry]));
      else
        expect_window(SPACE_CUCKOO_STASH, entry, 2, '0);
    end
  endfunction

  // The tables through the window, then every stored key in all four lanes
  task automatic check_all_tables(input string origin, input int stride = 1);
    logic [127:0] data;
    key_t         keys [$];
    table_expectations(stride);
    foreach (window_items[i]) begin
      window_read(window_items[i].space, window_items[i].entry, window_items[i].words, data);
      if (data != window_items[i].data)
        fail($sformatf("%s: window space %0d entry %0d holds %032h, expected %032h", origin, window_items[i].space,
                       window_items[i].entry, data, window_items[i].data));
    end
    foreach (stored_index[key])
      keys.push_back(key);
    foreach (keys[i])
      expect_probe(keys[i], 1'b0, {origin, " stored key"});
    note($sformatf("%s: %0d window entries and %0d stored keys compared", origin, window_items.size(), keys.size()));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n changes a tenth of a nanosecond after a clk fall, never on an edge of either clock
  task automatic core_reset_fall();
    reset_event_t e;
    @(negedge clk);
    #0.1;
    rst_n  = 1'b0;
    e.fall = cycle;
    e.rise = -1;
    reset_events.push_back(e);
    if (reset_events.size() > 8)
      void'(reset_events.pop_front());
    scoreboard_clear();
    arguments_reset();
    engine_waits = 1'b0;
  endtask

  task automatic core_reset_rise();
    @(negedge clk);
    #0.1;
    rst_n               = 1'b1;
    reset_events[$].rise = cycle;
  endtask

  // Each reset held for its minimum length
  task automatic core_reset_pulse();
    core_reset_fall();
    repeat (RST_CYCLES) @(posedge clk);
    core_reset_rise();
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (REG_RST_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
    lanes_armed = 1'b1;
    reg_armed   = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %08h", data));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  record_t records [CASE_DEPTH];
  int      record_count;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".mem"};
    for (int i = 0; i < CASE_DEPTH; i++)
      records[i] = '0;
    $readmemh(path, records);
    record_count = 0;
    while (record_count < CASE_DEPTH && record_kind(records[record_count]) != KIND_END) begin
      if (!(record_kind(records[record_count]) inside {KIND_INSERT, KIND_DELETE, KIND_PROBE})) begin
        fail($sformatf("%s record %0d: kind %02h", path, record_count, record_kind(records[record_count])));
        break;
      end
      record_count++;
    end
    if (record_count == CASE_DEPTH || record_kind(records[record_count]) != KIND_END)
      fail($sformatf("%s has no end record", path));
    if (record_count == 0)
      fail($sformatf("%s holds no records", path));
    note($sformatf("%s: %0d records", path, record_count));
  endtask

  function automatic key_t record_key(input record_t r);
    key_t key;
    key.vlan = record_vlan(r);
    key.src  = record_src(r);
    key.grp  = record_grp(r);
    return key;
  endfunction

  function automatic void pool_from_records();
    pool.delete();
    for (int i = 0; i < record_count; i++)
      pool.push_back(record_key(records[i]));
  endfunction

  task automatic replay_record(input string name, input int i);
    record_t     r;
    key_t        key;
    outcome_t    outcome;
    bit          hit;
    logic [15:0] index;
    logic [3:0]  status;
    bit          model_hit;
    logic [15:0] model_index;
    bit          src_found;
    bit          grp_found;
    string       origin;
    r      = records[i];
    key    = record_key(r);
    origin = $sformatf("%s record %0d", name, i);
    if (record_kind(r) == KIND_PROBE) begin
      scoreboard_eval(key, version, model_hit, model_index, src_found, grp_found);
      if (record_expect(r)[4] != model_hit || record_expect(r)[3:0] != {2'b00, !grp_found, !src_found} ||
          record_index(r) != (model_hit ? model_index : 16'h0))
        fail($sformatf("%s: record expects hit %b index %04h status %04b, the stored keys give %b %04h %04b",
                       origin, record_expect(r)[4], record_index(r), record_expect(r)[3:0], model_hit,
                       model_hit ? model_index : 16'h0, {2'b00, !grp_found, !src_found}));
      probe(key, 1'b0, origin, hit, index, status);
      if (hit != record_expect(r)[4] || index != record_index(r) || status != record_expect(r)[3:0])
        fail($sformatf("%s: probe %s gives hit %b index %04h status %04b, expected %b %04h %04b", origin,
                       key_text(key), hit, index, status, record_expect(r)[4], record_index(r),
                       record_expect(r)[3:0]));
    end else begin
      case_location = record_located(r) ? int'(record_location(r)) : -1;
      run_command(record_kind(r) == KIND_INSERT ? OP_INSERT : OP_DELETE, key, record_index(r), record_flags(r),
                  record_expect(r), record_sid(r) == 16'hFFFF ? -1 : record_sid(r),
                  record_gid(r) == 16'hFFFF ? -1 : record_gid(r), origin, outcome);
      case_location = -1;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start_stream();
    stream_on = 1'b1;
  endtask

  task automatic drain();
    stream_on = 1'b0;
    repeat (2 * LATENCY) @(negedge clk);
  endtask

  // Full-rate lookups while the case's commands run, then own stash keys
  task automatic test_workload();
    outcome_t     outcome;
    key_t         key;
    logic [127:0] base;
    longint       periods;
    longint       figure;
    load_case("workload");
    pool_from_records();
    reset_both();
    start_stream();
    wait_ready();
    count_from = cycle + (SLOT_PERIOD - cycle % SLOT_PERIOD);
    for (int i = 0; i < record_count; i++)
      replay_record("workload", i);

    // Sources alike in both fold rows fill all four candidates, then the fold stash
    base     = random_address();
    key.vlan = 12'h5A5;
    key.grp  = random_address();
    for (int i = 0; i < 6; i++) begin
      key.src = base ^ (128'(FOLD_KERNEL) << (7 * i));
      pool.push_back(key);
      focus.push_back(key);
      run_command(OP_INSERT, key, 16'(16'hA000 + i), 12'h0, -1, -1, -1, "workload stash", outcome);
      if (i >= 4 && outcome.sid < 1024)
        fail($sformatf("workload: source %0d of six alike took slot %0d, not a stash entry", i, outcome.sid));
    end
    repeat (16 * SLOT_PERIOD) @(negedge clk);
    periods = (count_boundary - count_from) / SLOT_PERIOD;
    check_all_tables("workload", 3);
    figure  = counted_at_boundary * 1000 / (count_boundary - count_from);
    drain();
    note($sformatf("workload: %0d commands, %0d slot periods, %0d results counted", commands, periods,
                   counted_at_boundary));
    note($sformatf("workload: hits %0d in tables, %0d with a fold stash ID, %0d in the cuckoo stash; %0d misses",
                   hits_table, hits_fold_stash, hits_cuckoo_stash, misses));
    if (hits_table == 0 || hits_fold_stash == 0 || misses == 0)
      fail("workload: the lookups miss a kind of answer (table hit, fold stash hit, miss)");
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE lookups_per_kcycle %0d", figure);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_cases();
    string list;
    string name;
    int    start;
    if (!$value$plusargs("case=%s", list))
      fail("no +case= list");
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() == 0)
          continue;
        load_case(name);
        pool_from_records();
        reset_both();
        start_stream();
        wait_ready();
        for (int j = 0; j < record_count; j++)
          replay_record(name, j);
        check_all_tables(name);
        drain();
        note($sformatf("%s: %0d commands so far, %0d accesses", name, commands, accesses));
      end
    end
  endtask

  // STATUS, RESULT and ARG registers hold their reset values
  task automatic check_reset_values(input string origin);
    logic [31:0] data;
    read_status(data);
    if (data[7:0] != 8'b0000_0001)
      fail($sformatf("%s: STATUS %08h, expected busy 1, ready 0, refused 0, code 0", origin, data));
    reg_read(ADDR_RESULT, data);
    if (data != 32'h0)
      fail($sformatf("%s: RESULT %08h after rst_n", origin, data));
    reg_read(ADDR_RESULT_LOC, data);
    if (data != 32'h0)
      fail($sformatf("%s: RESULT_LOC %08h after rst_n", origin, data));
    reg_read(ADDR_ARG_VLAN, data);
    if (data != 32'h0)
      fail($sformatf("%s: ARG_VLAN %08h after rst_n", origin, data));
    reg_read(ADDR_ARG_SRC0 + 12'd3, data);
    if (data != 32'h0)
      fail($sformatf("%s: ARG_SRC3 %08h after rst_n", origin, data));
  endtask

  task automatic clear_refused(input string origin);
    logic [31:0] data;
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    read_status(data);
    if (!data[2])
      fail($sformatf("%s: writing 0 to STATUS.refused cleared it", origin));
    reg_write(ADDR_STATUS, 32'h0000_0004);
    read_status(data);
    if (data[2])
      fail($sformatf("%s: writing 1 to STATUS.refused left it set", origin));
  endtask

  // Counts, fold entries and the cuckoo word after a delete
  task automatic check_deleted(input key_t key, input outcome_t outcome, input string origin);
    logic [127:0] data;
    int           count;
    window_read(SPACE_COUNTS, outcome.sid, 2, data);
    count = 0;
    if (fold_count.exists({1'b0, key.src}))
      count = fold_count[{1'b0, key.src}];
    if (data[12:0] != 13'(count))
      fail($sformatf("%s: source count of ID %0d is %0d after the delete, expected %0d", origin, outcome.sid,
                     data[12:0], count));
    if (count == 0) begin
      window_read(outcome.sid >= 1024 ? SPACE_SRC_STASH : SPACE_SRC_FOLD, outcome.sid % 1024, 4, data);
      if (data != '0)
        fail($sformatf("%s: source fold entry %0d holds %032h after its last key went", origin, outcome.sid, data));
    end
    window_read(SPACE_COUNTS, outcome.gid, 2, data);
    count = 0;
    if (fold_count.exists({1'b1, key.grp}))
      count = fold_count[{1'b1, key.grp}];
    if (data[25:13] != 13'(count))
      fail($sformatf("%s: group count of ID %0d is %0d after the delete, expected %0d", origin, outcome.gid,
                     data[25:13], count));
    if (count == 0) begin
      window_read(outcome.gid >= 1024 ? SPACE_GRP_STASH : SPACE_GRP_FOLD, outcome.gid % 1024, 4, data);
      if (data != '0)
        fail($sformatf("%s: group fold entry %0d holds %032h after its last key went", origin, outcome.gid, data));
    end
    if (outcome.location[12])
      window_read(SPACE_CUCKOO_STASH, outcome.location[9:0], 2, data);
    else
      window_read(SPACE_CUCKOO, outcome.location[11:0], 2, data);
    if (data[62] != 1'b0)
      fail($sformatf("%s: cuckoo entry %04h still valid after the delete (%016h)", origin, outcome.location,
                     data[63:0]));
  endtask

  task automatic expect_probe(input key_t key, input bit in_slot, input string origin);
    bit          hit;
    logic [15:0] index;
    logic [3:0]  status;
    probe(key, in_slot, origin, hit, index, status);
  endtask

  // Register map, refusals, back-to-back commands and window reads while a command waits
  task automatic test_directed();
    outcome_t     outcome;
    outcome_t     first;
    key_t         keys [8];
    key_t         key;
    logic [31:0]  data;
    logic [127:0] wide;
    logic [127:0] base;
    logic [11:0]  unmapped [8];
    int           predicted;

    for (int i = 0; i < 8; i++) begin
      keys[i] = random_key();
      pool.push_back(keys[i]);
    end
    keys[1].src = keys[0].src;
    keys[2].grp = keys[0].grp;
    keys[3].vlan = 12'h000;
    pool[1] = keys[1];
    pool[2] = keys[2];
    pool[3] = keys[3];

    // While the top clears its tables
    reset_both();
    start_stream();
    check_reset_values("after reset");
    reg_write(ADDR_COMMAND, OP_INSERT);
    read_status(data);
    if (!data[2] || !data[0])
      fail($sformatf("COMMAND during the clearing: STATUS %08h, expected busy and refused", data));
    clear_refused("clearing");
    window_read(SPACE_SRC_FOLD, 0, 4, wide);
    if (wide != '0)
      fail($sformatf("window fetch during the clearing returned %032h", wide));
    wait_ready();

    // Register map
    check_identity();
    unmapped = '{12'h006, 12'h007, 12'h012, 12'h01F, 12'h021, 12'h02C, 12'h400, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], data);
      if (data != 32'h0)
        fail($sformatf("unmapped address %03h reads %08h", unmapped[i], data));
    end
    reg_write(ADDR_ID, 32'h0);
    check_identity();
    reg_write(ADDR_RESULT, 32'hFFFF_FFFF);
    reg_read(ADDR_RESULT, data);
    if (data != 32'h0)
      fail($sformatf("RESULT took a write: %08h", data));
    reg_read(ADDR_COMMAND, data);
    if (data != 32'h0)
      fail($sformatf("COMMAND reads %08h", data));
    for (int addr = ADDR_ARG_VLAN; addr <= ADDR_ARG_GRP0 + 3; addr++) begin
      logic [31:0] mask;
      if (addr == 6 || addr == 7)
        continue;
      mask = addr == ADDR_ARG_VLAN || addr == ADDR_ARG_FLAGS ? 32'h0000_0FFF :
             addr == ADDR_ARG_INDEX ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      reg_write(12'(addr), 32'hFFFF_FFFF);
      reg_read(12'(addr), data);
      if (data != mask)
        fail($sformatf("ARG register %03h reads %08h after all ones, expected %08h", addr, data, mask));
      reg_write(12'(addr), 32'h5A5A_A5A5);
      reg_read(12'(addr), data);
      if (data != (32'h5A5A_A5A5 & mask))
        fail($sformatf("ARG register %03h reads %08h, expected %08h", addr, data, 32'h5A5A_A5A5 & mask));
    end
    forget_arguments();
    reg_write(ADDR_WIN_INDEX, 32'hFFFF_FFFF);
    reg_read(ADDR_WIN_INDEX, data);
    if (data != 32'h0007_0FFF)
      fail($sformatf("WIN_INDEX reads %08h after all ones", data));
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_WIN_DATA0 + 12'(i), data);
      if (data != 32'h0)
        fail($sformatf("space 7 entry FFF: WIN_DATA%0d reads %08h", i, data));
    end

    // Opcodes 0 and 3, and all-zero addresses
    for (int op = 0; op < 4; op += 3) begin
      run_command(op, keys[0], 16'h0, 12'h0, CODE_OPCODE, -1, -1, $sformatf("opcode %0d", op), outcome);
      reg_read(ADDR_RESULT, data);
      if (data != 32'h7)
        fail($sformatf("opcode %0d: RESULT %08h, expected 00000007", op, data));
      reg_read(ADDR_RESULT_LOC, data);
      if (data != 32'h0)
        fail($sformatf("opcode %0d: RESULT_LOC %08h", op, data));
    end
    key     = keys[0];
    key.src = '0;
    run_command(OP_INSERT, key, 16'h1, 12'h0, CODE_ZERO, -1, -1, "zero source", outcome);
    reg_read(ADDR_RESULT, data);
    if (data != 32'h4)
      fail($sformatf("zero source: RESULT %08h, expected 00000004", data));
    key     = keys[0];
    key.grp = '0;
    run_command(OP_INSERT, key, 16'h1, 12'h0, CODE_ZERO, -1, -1, "zero group", outcome);

    // Insert, look up, read the tables back
    for (int i = 0; i < 4; i++) begin
      run_command(OP_INSERT, keys[i], 16'(16'h1000 + i), 12'(12'h100 + i), -1, -1, -1,
                  $sformatf("key %0d", i), outcome);
      check_tables(keys[i], outcome, 16'(16'h1000 + i), 12'(12'h100 + i), $sformatf("key %0d", i));
      expect_probe(keys[i], 1'b0, $sformatf("key %0d", i));
    end

    // Keys in a slot, and keys with an all-zero address
    expect_probe(keys[0], 1'b1, "stored key in a slot");
    expect_probe(keys[7], 1'b1, "absent key in a slot");
    key     = keys[0];
    key.src = '0;
    expect_probe(key, 1'b0, "zero source key");
    key     = keys[0];
    key.grp = '0;
    expect_probe(key, 1'b0, "zero group key");
    key.src = '0;
    expect_probe(key, 1'b0, "zero source and group key");

    // A command while busy is refused and changes nothing; ARG writes only affect the next command.
    // Without slots the engine holds its first write, so the command stays busy for certain.
    slots_on = 1'b0;
    stage_arguments(keys[4], 16'h4444, 12'h444);
    plan_command(OP_INSERT, keys[4]);
    predicted = predict_code(OP_INSERT, keys[4]);
    open_pending(OP_INSERT, keys[4], 16'h4444, predicted);
    reg_write(ADDR_COMMAND, OP_INSERT);
    commands++;
    write_argument(ADDR_ARG_INDEX, 32'h0000_7777);
    reg_write(ADDR_COMMAND, OP_DELETE);
    read_status(data);
    if (data[2:0] != 3'b111)
      fail($sformatf("second COMMAND while busy: STATUS %08h, expected busy, ready and refused", data));
    reg_read(ADDR_RESULT, data);
    if (data[3:0] != CODE_INSERTED || data[14:4] != fold_id_of[{1'b0, keys[3].src}])
      fail($sformatf("RESULT %08h changed while the command runs", data));

    // Window reads of the waiting insert's entries: old or new contents only
    window_read(SPACE_SRC_FOLD, predict_fold_id(0, keys[4].src), 4, wide);
    if (wide != '0 && wide != keys[4].src)
      fail($sformatf("window read during the insert: source entry holds %032h", wide));
    window_read(SPACE_COUNTS, predict_fold_id(1, keys[4].grp), 2, wide);
    if (wide[25:13] > 1)
      fail($sformatf("window read during the insert: group count %0d", wide[25:13]));
    repeat (200) @(negedge clk);
    read_status(data);
    if (!data[0])
      fail("command completed without a slot");
    slots_on = 1'b1;
    wait_idle(data);
    reg_read(ADDR_RESULT, data);
    first.code = data[3:0];
    first.sid  = data[14:4];
    first.gid  = data[25:15];
    reg_read(ADDR_RESULT_LOC, data);
    first.location = data[12:0];
    if (first.code != predicted || first.sid != predict_fold_id(0, keys[4].src) ||
        first.gid != predict_fold_id(1, keys[4].grp))
      fail($sformatf("insert behind a refused COMMAND: code %0d IDs %0d %0d, expected %0d %0d %0d", first.code,
                     first.sid, first.gid, predicted, predict_fold_id(0, keys[4].src),
                     predict_fold_id(1, keys[4].grp)));
    close_pending(OP_INSERT, keys[4], 16'h4444, 12'h444, first.code, first.sid, first.gid, first.location);
    check_tables(keys[4], first, 16'h4444, 12'h444, "insert behind a refused COMMAND");
    expect_probe(keys[4], 1'b0, "insert behind a refused COMMAND");
    read_status(data);
    if (!data[2])
      fail("STATUS.refused did not stay set");
    clear_refused("after a refusal");

    // Back-to-back: only COMMAND changes between these, so each follows the previous at once
    run_command(OP_INSERT, keys[4], 16'h7777, 12'h444, CODE_UPDATED, -1, -1, "update", outcome);
    check_tables(keys[4], outcome, 16'h7777, 12'h444, "update");
    run_command(OP_DELETE, keys[4], 16'h7777, 12'h444, CODE_DELETED, -1, -1, "back-to-back delete", outcome);
    check_deleted(keys[4], outcome, "back-to-back delete");
    run_command(OP_DELETE, keys[4], 16'h7777, 12'h444, CODE_NOT_FOUND, -1, -1, "second delete", outcome);
    reg_read(ADDR_RESULT_LOC, data);
    if (data != 32'h0)
      fail($sformatf("delete of an absent key: RESULT_LOC %08h", data));
    run_command(OP_INSERT, keys[4], 16'h7777, 12'h444, CODE_INSERTED, -1, -1, "insert again", outcome);
    run_command(OP_INSERT, keys[4], 16'h7778, 12'h444, CODE_UPDATED, -1, -1, "update again", outcome);
    expect_probe(keys[4], 1'b0, "update again");

    // Deletes that leave one address in use
    run_command(OP_DELETE, keys[1], 16'h0, 12'h0, CODE_DELETED, -1, -1, "delete sharing a source", outcome);
    check_deleted(keys[1], outcome, "delete sharing a source");
    expect_probe(keys[1], 1'b0, "deleted key");
    expect_probe(keys[0], 1'b0, "key of the shared source");
    run_command(OP_DELETE, keys[3], 16'h0, 12'h0, CODE_DELETED, -1, -1, "delete of VLAN 0", outcome);
    check_deleted(keys[3], outcome, "delete of VLAN 0");
    expect_probe(keys[3], 1'b0, "deleted VLAN 0 key");

    // Six sources alike in both rows: four slots, then the fold stash; the window shows the stash
    base = random_address();
    key  = keys[5];
    for (int i = 0; i < 6; i++) begin
      key.src = base ^ (128'(FOLD_KERNEL) << (9 * i));
      pool.push_back(key);
      focus.push_back(key);
      run_command(OP_INSERT, key, 16'(16'hB000 + i), 12'(i), -1, -1, -1, $sformatf("alike source %0d", i), outcome);
      check_tables(key, outcome, 16'(16'hB000 + i), 12'(i), $sformatf("alike source %0d", i));
    end
    run_command(OP_DELETE, key, 16'h0, 12'h0, CODE_DELETED, -1, -1, "stash source delete", outcome);
    check_deleted(key, outcome, "stash source delete");
    expect_probe(key, 1'b0, "deleted stash source");

    // Out-of-range window entries fetch zeros
    window_read(SPACE_SRC_STASH, stash_size, 4, wide);
    if (wide != '0)
      fail($sformatf("source stash entry S fetches %032h", wide));
    window_read(SPACE_CUCKOO_STASH, 2 * stash_size, 4, wide);
    if (wide != '0)
      fail($sformatf("cuckoo stash entry 2S fetches %032h", wide));
    window_read(SPACE_SRC_FOLD, 1024 + fold_id_of[{1'b0, keys[0].src}], 4, wide);
    if (wide != '0)
      fail($sformatf("source fold entry beyond 1023 fetches %032h", wide));
    repeat (8 * SLOT_PERIOD) @(negedge clk);
    check_all_tables("directed");
    drain();
  endtask


  // Reset kinds of the sweep
  localparam int RESET_REG  = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  // Phases of a transfer in which a reset starts: req raised, ack raised, req dropped, ack dropped
  int phase_hits [3][4];

  task automatic apply_reset(input int kind);
    if (kind == RESET_REG)
      reg_reset_pulse();
    else if (kind == RESET_CORE)
      core_reset_pulse();
    else
      fork
        core_reset_pulse();
        reg_reset_pulse();
      join
  endtask

  // Stage and start an insert, with slots held off so that it is still waiting for its writes
  task automatic start_insert(input key_t key, input logic [15:0] index, output int predicted);
    stage_arguments(key, index, 12'h0);
    plan_command(OP_INSERT, key);
    predicted = predict_code(OP_INSERT, key);
    open_pending(OP_INSERT, key, index, predicted);
    reg_write(ADDR_COMMAND, OP_INSERT);
    commands++;
  endtask

  task automatic finish_insert(input key_t key, input logic [15:0] index, input int predicted, input string origin);
    logic [31:0] data;
    outcome_t    outcome;
    wait_idle(data);
    reg_read(ADDR_RESULT, data);
    outcome.code = data[3:0];
    outcome.sid  = data[14:4];
    outcome.gid  = data[25:15];
    reg_read(ADDR_RESULT_LOC, data);
    outcome.location = data[12:0];
    if (outcome.code != predicted)
      fail($sformatf("%s: code %0d, expected %0d", origin, outcome.code, predicted));
    close_pending(OP_INSERT, key, index, 12'h0, outcome.code, outcome.sid, outcome.gid, outcome.location);
    check_tables(key, outcome, index, 12'h0, origin);
  endtask

  // Every ARG register still holds what was last written
  task automatic check_arguments_kept(input string origin);
    logic [31:0] data;
    for (int addr = ADDR_ARG_VLAN; addr <= ADDR_ARG_GRP0 + 3; addr++)
      if (arg_known[addr[3:0]]) begin
        reg_read(12'(addr), data);
        if (data != arg_value[addr[3:0]])
          fail($sformatf("%s: ARG register %03h reads %08h, written %08h", origin, addr, data, arg_value[addr[3:0]]));
      end
  endtask

  // One reset started a given number of reg_clk cycles into a transfer
  task automatic reset_in_transfer(input int kind, input int offset);
    logic [31:0] data;
    logic [31:0] flags_before;
    logic [31:0] flags_written;
    bit          flags_known;
    bit          is_write;
    bit          aborted;
    bit          completed;
    string       origin;
    origin        = $sformatf("%s reset %0d half cycles into a %s", kind == RESET_REG ? "reg_rst_n" :
                              kind == RESET_CORE ? "rst_n" : "double", offset, offset % 4 < 2 ? "write" : "read");
    is_write      = offset % 4 < 2;
    flags_known   = arg_known[ADDR_ARG_FLAGS];
    flags_before  = arg_value[ADDR_ARG_FLAGS];
    flags_written = {20'h0, random32() & 32'hFFF};
    completed     = 1'b0;
    fork
      begin
        reg_access(is_write, is_write ? ADDR_ARG_FLAGS : ADDR_ID, flags_written, data, aborted);
        completed = !aborted;
        if (!aborted && !is_write && data != ID_VALUE)
          fail($sformatf("%s: the read of ID returned %08h", origin, data));
      end
      begin
        @(negedge reg_clk);
        #1.0;
        while (reg_req !== 1'b1) begin
          @(negedge reg_clk);
          #1.0;
        end
        for (int i = 0; i < offset; i++) begin
          if (i % 2 == 0)
            @(posedge reg_clk);
          else
            @(negedge reg_clk);
        end
        #1.0;
        if (reg_req && !reg_ack)
          phase_hits[kind][0]++;
        else if (reg_req && reg_ack)
          phase_hits[kind][1]++;
        else if (!reg_req && reg_ack)
          phase_hits[kind][2]++;
        else
          phase_hits[kind][3]++;
        apply_reset(kind);
      end
    join
    if (kind == RESET_CORE && !completed)
      fail({origin, ": the held transfer was not served"});

    // Access in the first cycle after the reset, then a write that must not meet a stale acknowledge
    check_identity();
    if (kind != RESET_REG) begin
      read_status(data);
      if (data[7:0] != 8'b0000_0001)
        fail($sformatf("%s: STATUS %08h after rst_n, expected busy 1, ready 0, refused 0, code 0", origin, data));
    end
    reg_read(ADDR_ARG_FLAGS, data);
    if (kind == RESET_REG) begin
      if (!(flags_known && data == flags_before) && !(is_write && data == flags_written))
        fail($sformatf("%s: ARG_FLAGS reads %08h, before %08h, written %08h", origin, data, flags_before,
                       flags_written));
    end else if (data != 32'h0 && !(is_write && data == flags_written)) begin
      fail($sformatf("%s: ARG_FLAGS reads %08h, expected 0 or %08h", origin, data, flags_written));
    end
    arg_value[ADDR_ARG_FLAGS] = data;
    arg_known[ADDR_ARG_FLAGS] = 1'b1;
    flags_written             = random32() & 32'hFFF;
    reg_write(ADDR_ARG_VLAN, flags_written);
    reg_read(ADDR_ARG_VLAN, data);
    if (data != flags_written)
      fail($sformatf("%s: ARG_VLAN reads %08h after a write of %08h", origin, data, flags_written));
    arg_value[ADDR_ARG_VLAN] = data;
    arg_known[ADDR_ARG_VLAN] = 1'b1;
  endtask

  // Each reset alone and both together, in mid-traffic, during commands and in every cycle of a transfer
  task automatic test_resets();
    key_t        keys [6];
    logic [31:0] data;
    outcome_t    outcome;
    int          predicted;
    int          length;
    longint      start;
    string       names [4];

    for (int i = 0; i < 6; i++) begin
      keys[i] = random_key();
      pool.push_back(keys[i]);
    end
    reset_both();
    start_stream();
    wait_ready();
    for (int i = 0; i < 3; i++)
      run_command(OP_INSERT, keys[i], 16'(16'h2000 + i), 12'h0, -1, -1, -1, $sformatf("key %0d", i), outcome);

    // reg_rst_n during a command: the command completes, lookups and ARG registers are untouched
    slots_on = 1'b0;
    start_insert(keys[3], 16'h2003, predicted);
    reg_reset_pulse();
    check_identity();
    read_status(data);
    if (data[2:0] != 3'b011)
      fail($sformatf("reg_rst_n during a command: STATUS %08h, expected busy and ready", data));
    slots_on = 1'b1;
    finish_insert(keys[3], 16'h2003, predicted, "reg_rst_n during a command");
    check_arguments_kept("reg_rst_n during a command");
    for (int i = 0; i < 4; i++)
      expect_probe(keys[i], 1'b0, $sformatf("key %0d after reg_rst_n", i));

    // rst_n during a command: it is abandoned and every table and register is cleared
    slots_on = 1'b0;
    start_insert(keys[4], 16'h2004, predicted);
    slots_on = 1'b1;
    core_reset_pulse();
    check_reset_values("rst_n during a command");
    window_read(SPACE_SRC_FOLD, fold_row_of_way(keys[0].src, 0), 4, data);
    for (int i = 0; i < 5; i++)
      expect_probe(keys[i], 1'b0, $sformatf("key %0d after rst_n", i));
    wait_ready();
    for (int i = 0; i < 5; i++)
      expect_probe(keys[i], 1'b0, $sformatf("key %0d after the clearing", i));
    run_command(OP_INSERT, keys[4], 16'h2004, 12'h0, CODE_INSERTED, -1, -1, "insert after rst_n", outcome);
    run_command(OP_INSERT, keys[0], 16'h2000, 12'h0, CODE_INSERTED, -1, -1, "insert after rst_n", outcome);

    // Both resets during a command
    slots_on = 1'b0;
    start_insert(keys[5], 16'h2005, predicted);
    slots_on = 1'b1;
    reset_both();
    check_reset_values("both resets during a command");
    wait_ready();
    for (int i = 0; i < 6; i++)
      expect_probe(keys[i], 1'b0, $sformatf("key %0d after both resets", i));

    // Transfer length, then a reset in every cycle of a transfer
    start = reg_edge;
    check_identity();
    length = reg_edge - start;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 2 * length + 3; offset++)
        reset_in_transfer(kind, offset);

    // The phase between the two clocks moves from one transfer to the next,
    // so a phase that the sweep missed is tried again from other starts.
    for (int retry = 0; retry < 8; retry++)
      for (int kind = 0; kind < 3; kind++)
        if (phase_hits[kind][0] == 0 || phase_hits[kind][1] == 0 || phase_hits[kind][2] == 0 ||
            phase_hits[kind][3] == 0)
          for (int offset = 0; offset <= 2 * length + 3; offset++) begin
            repeat (retry + 1) @(posedge clk);
            reset_in_transfer(kind, offset);
          end
    names = '{"req raised", "ack raised", "req dropped", "ack dropped"};
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 4; phase++)
        if (phase_hits[kind][phase] == 0)
          fail($sformatf("no %s reset started with %s", kind == RESET_REG ? "reg_rst_n" :
                         kind == RESET_CORE ? "rst_n" : "double", names[phase]));

    // The engine works after all of them
    wait_ready();
    for (int i = 0; i < 3; i++) begin
      run_command(OP_INSERT, keys[i], 16'(16'h3000 + i), 12'h0, CODE_INSERTED, -1, -1, $sformatf("final key %0d", i),
                  outcome);
      check_tables(keys[i], outcome, 16'(16'h3000 + i), 12'h0, $sformatf("final key %0d", i));
      expect_probe(keys[i], 1'b0, $sformatf("final key %0d", i));
    end
    drain();
  endtask


  // A WIN_INDEX write cut by reg_rst_n while its fetch waits for the engine,
  // then a read of ARG_FLAGS raised in the first reg_clk cycle after the
  // reset and held: the read is launched at edge F + 2 and acknowledged after
  // edge F + 5 or F + 6 (section 3.2 with A = F + 2, section 6.2), whatever the
  // engine does with the cut fetch. The engine must still be at the work that
  // held the fetch back when the read is answered, or the case was not met.
  task automatic cut_fetch(input string origin, input logic [31:0] win_index, input logic [31:0] flags,
                           input bit planning);
    logic [31:0] data;
    longint      ack_edge;
    int          waited;
    @(negedge reg_clk);
    #0.5;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      #0.5;
    end
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDR_WIN_INDEX;
    reg_wdata = win_index;
    repeat (10) @(posedge reg_clk);
    #1.0;
    if (reg_ack !== 1'b0)
      fail({origin, ": the WIN_INDEX write was acknowledged before the cut, so its fetch did not wait"});
    reg_reset_pulse();
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = ADDR_ARG_FLAGS;
    reg_wdata = random32();
    waited    = 0;
    do begin
      @(negedge reg_clk);
      #0.5;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 10 * ACK_TIMEOUT);
    ack_edge = reg_edge;
    data     = reg_rdata;
    reg_req  = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: no reg_ack for the read of ARG_FLAGS %0d reg_clk cycles after reg_rst_n", origin, waited));
      return;
    end
    note($sformatf("%s: the read after reg_rst_n is acknowledged after edge F + %0d", origin, ack_edge - reg_reset_f));
    if (ack_edge < reg_reset_f + 5 || ack_edge > reg_reset_f + 6)
      fail($sformatf("%s: the read after reg_rst_n is acknowledged after edge F + %0d, not F + 5 or F + 6", origin,
                     ack_edge - reg_reset_f));
    if (data != flags)
      fail($sformatf("%s: the read after reg_rst_n returns ARG_FLAGS %08h, written %08h", origin, data, flags));
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      #0.5;
    end
    accesses++;
    read_status(data);
    if (planning && !data[0])
      fail($sformatf("%s: STATUS %08h, the command ended before the read was answered", origin, data));
    if (!planning && data[1])
      fail($sformatf("%s: STATUS %08h, the clearing ended before the read was answered", origin, data));
  endtask

  // WIN_INDEX and WIN_DATA after a cut fetch that the engine had not started
  task automatic check_cut_window(input string origin, input logic [31:0] win_index, input logic [127:0] kept);
    logic [31:0] data;
    reg_read(ADDR_WIN_INDEX, data);
    if (data != win_index)
      fail($sformatf("%s: WIN_INDEX reads %08h after the cut write of %08h", origin, data, win_index));
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_WIN_DATA0 + 12'(i), data);
      if (data != kept[32 * i +: 32])
        fail($sformatf("%s: WIN_DATA%0d reads %08h, before the cut %08h", origin, i, data, kept[32 * i +: 32]));
    end
  endtask

  // A cut fetch frees the register port: once while the top clears its tables
  // after rst_n, once while the engine plans an insert whose cuckoo search
  // fails after visiting every entry within four moves
  task automatic test_cut_fetch();
    logic [31:0]  data;
    logic [127:0] kept;
    logic [127:0] data128;
    int           full;
    int           predicted;
    key_t         key;
    load_case("cuckoo_fill");
    pool_from_records();
    full = -1;
    for (int i = 0; i < record_count && full < 0; i++)
      if (record_kind(records[i]) == KIND_INSERT && record_expect(records[i]) == CODE_CUCKOO)
        full = i;
    if (full < 0) begin
      fail("cut fetch: cuckoo_fill holds no insert that ends with cuckoo table full");
      return;
    end
    reset_both();

    // During the clearing after rst_n
    write_argument(ADDR_ARG_FLAGS, 32'h9A5);
    cut_fetch("cut fetch during the clearing", 32'h000101AD, 32'h9A5, 1'b0);
    check_cut_window("cut fetch during the clearing", 32'h000101AD, 128'h0);
    wait_ready();
    window_read(SPACE_GRP_FOLD, 12'h1AD, 4, kept);
    if (kept != 128'h0)
      fail($sformatf("cut fetch: group fold entry 1AD reads %032h after the clearing", kept));

    // During the planning of a failing insert
    for (int i = 0; i < full; i++)
      replay_record("cuckoo_fill", i);
    window_read(SPACE_CUCKOO_STASH, 0, 4, kept);
    key = record_key(records[full]);
    start_insert(key, record_index(records[full]), predicted);
    if (predicted != CODE_CUCKOO)
      fail($sformatf("cut fetch: the bench predicts code %0d for the failing insert", predicted));
    write_argument(ADDR_ARG_FLAGS, 32'h3C6);
    cut_fetch("cut fetch during a planning", 32'h000101AD, 32'h3C6, 1'b1);
    check_cut_window("cut fetch during a planning", 32'h000101AD, kept);
    wait_idle(data);
    reg_read(ADDR_RESULT, data);
    if (data[3:0] != CODE_CUCKOO)
      fail($sformatf("cut fetch: the failing insert ends with RESULT %08h, expected code %0d", data, CODE_CUCKOO));
    close_pending(OP_INSERT, key, record_index(records[full]), 12'h0, data[3:0], data[14:4], data[25:15], '0);
    window_read(SPACE_CUCKOO_STASH, 0, 4, data128);
    if (data128 != kept)
      fail($sformatf("cut fetch: cuckoo stash entry 0 reads %032h after the failing insert, before it %032h",
                     data128, kept));
  endtask

  // Control outputs stay known from reset on in a four-state simulator
  task automatic test_xcheck();
    outcome_t    outcome;
    key_t        key;
    bit          hit;
    logic [15:0] index;
    logic [3:0]  status;
    logic [31:0] data;
    reset_both();
    start_stream();
    check_identity();
    read_status(data);
    wait_ready();
    key = random_key();
    pool.push_back(key);
    run_command(OP_INSERT, key, 16'h1234, 12'h056, -1, -1, -1, "xcheck", outcome);
    probe(key, 1'b0, "xcheck", hit, index, status);
    probe(key, 1'b1, "xcheck slot", hit, index, status);
    check_tables(key, outcome, 16'h1234, 12'h056, "xcheck");
    run_command(OP_DELETE, key, 16'h0, 12'h0, -1, -1, -1, "xcheck", outcome);
    probe(key, 1'b0, "xcheck", hit, index, status);
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'(seed) ^ 32'h2545_F491;
    end
    $timeformat(-9, 3, " ns", 12);
    forget_arguments();
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period_ns));
    case (test_name)
      "workload": test_workload();
      "cases":    test_cases();
      "directed": test_directed();
      "resets":   test_resets();
      "xcheck":   test_xcheck();
      "cut_fetch": test_cut_fetch();
      default:    fail({"unknown test ", test_name});
    endcase
    note($sformatf("%0d register accesses, %0d commands, %0d cycles", accesses, commands, cycle));
    $display("FIGURE cycles %0d", cycle);
    end_run();
  end

endmodule
