// ----------------------------------------------------------------------------
// msl_engine.v
// Update engine with shadows, counts and stash copies
// ----------------------------------------------------------------------------

module msl_engine #(
  parameter S = 20
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         key_slot,
  input  wire         command_start,
  input  wire [1:0]   command_opcode,
  input  wire [11:0]  arg_vlan,
  input  wire [15:0]  arg_index,
  input  wire [11:0]  arg_flags,
  input  wire [127:0] arg_source,
  input  wire [127:0] arg_group,
  output wire         busy,
  output wire         ready,
  output wire [3:0]   result_code,
  output wire [10:0]  result_source,
  output wire [10:0]  result_group,
  output wire [12:0]  result_location,
  input  wire         window_request,
  input  wire [2:0]   window_space,
  input  wire [11:0]  window_entry,
  output wire         window_done,
  output wire         window_busy,
  output reg  [127:0] window_data,
  output wire         wr_fold_en,
  output wire         wr_fold_table,
  output wire [10:0]  wr_fold_id,
  output wire [127:0] wr_fold_data,
  output wire         wr_cuckoo_en,
  output wire         wr_cuckoo_stash,
  output wire [1:0]   wr_cuckoo_way,
  output wire [9:0]   wr_cuckoo_index,
  output wire [63:0]  wr_cuckoo_data
);

  // Command copy
  reg  [11:0]  vlan;
  reg  [15:0]  index;
  reg  [11:0]  flags;
  reg  [127:0] source;
  reg  [127:0] group;
  wire         copy;
  wire         copy_clk;

  // Control
  reg          source_zero;
  reg          group_zero;
  wire         clear;
  wire         clear_rows;
  wire [10:0]  clear_address;
  wire         fold_lookup;
  wire         scan_start;
  wire         fold_scan_compare;
  wire [5:0]   scan_index_next;
  wire         scan_shift;
  wire         window_load;
  wire [1:0]   fold_access_read;
  wire [1:0]   fold_access_write;
  wire [1:0]   fold_stash_write;
  wire [9:0]   fold_access_id;
  wire [10:0]  source_id;
  wire [10:0]  group_id;
  wire         window_zero;

  // Fold tables
  wire         source_found;
  wire [10:0]  source_found_id;
  wire         source_allocate_ok;
  wire [10:0]  source_allocate_id;
  wire [127:0] source_read_entry;
  wire [127:0] source_stash_entry;
  wire         group_found;
  wire [10:0]  group_found_id;
  wire         group_allocate_ok;
  wire [10:0]  group_allocate_id;
  wire [127:0] group_read_entry;
  wire [127:0] group_stash_entry;

  // Cuckoo table
  wire [33:0]  key;
  wire [39:0]  key_index;
  wire         probe_key;
  wire         probe_single;
  wire [1:0]   single_way;
  wire [9:0]   single_index;
  reg  [3:0]   probe_ways;
  reg  [39:0]  probe_index;
  wire [3:0]   key_match;
  wire [3:0]   slot_free;
  wire [63:0]  probe_word;
  wire [135:0] slot_keys;
  wire         cuckoo_scan_compare;
  wire         stash_found;
  wire [5:0]   stash_found_index;
  wire         stash_free_any;
  wire [5:0]   stash_free_index;
  wire [63:0]  cuckoo_stash_entry;
  wire         cuckoo_access_write;
  wire         cuckoo_stash_write;

  // Path search
  wire         search_start;
  wire         search_set_first;
  wire [1:0]   first_way;
  wire [2:0]   path_select;
  wire         search_probe;
  wire [3:0]   search_probe_ways;
  wire [39:0]  search_probe_index;
  wire         search_done;
  wire         search_found;
  wire [2:0]   path_length;
  wire [1:0]   path_way;
  wire [9:0]   path_index;

  // Counts
  wire         count_read;
  wire         count_update;
  wire         count_update_group;
  wire         count_update_down;
  wire [10:0]  count_address;
  wire [25:0]  count_word;
  wire         source_one;
  wire         source_full;
  wire         group_one;
  wire         group_full;

  // Write bus
  wire         load_fold;
  wire         fold_table;
  wire [10:0]  fold_id;
  wire         fold_zero;
  wire [127:0] fold_data;
  wire         load_cuckoo;
  wire         cuckoo_stash;
  wire [1:0]   cuckoo_way;
  wire [9:0]   cuckoo_index;
  wire         cuckoo_from_probe;
  wire         cuckoo_zero;
  wire [63:0]  cuckoo_data;
  wire [62:0]  key_word;
  reg  [63:0]  key_entry;
  wire         send;
  wire         write_idle;

  // Command copy
  // The gate is open during reset, so the copy follows the staging registers
  // and reaches zero with them.
  msl_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    vlan   <= arg_vlan;
    index  <= arg_index;
    flags  <= arg_flags;
    source <= arg_source;
    group  <= arg_group;
  end

  // Zero checks, registered off the copy's fan-out
  always @(posedge clk) begin
    source_zero <= ~(|source);
    group_zero  <= ~(|group);
  end

  assign key         = {vlan, source_id, group_id};

  // Sequencer
  msl_engine_control #(
    .S (S)
  ) u_control (
    .clk                 (clk),
    .reset               (reset),
    .command_start       (command_start),
    .command_opcode      (command_opcode),
    .copy                (copy),
    .source_zero         (source_zero),
    .group_zero          (group_zero),
    .busy                (busy),
    .ready               (ready),
    .result_code         (result_code),
    .result_source       (result_source),
    .result_group        (result_group),
    .result_location     (result_location),
    .clear               (clear),
    .clear_rows          (clear_rows),
    .clear_address       (clear_address),
    .fold_lookup         (fold_lookup),
    .scan_start          (scan_start),
    .fold_scan_compare   (fold_scan_compare),
    .scan_index_next     (scan_index_next),
    .scan_shift          (scan_shift),
    .window_load         (window_load),
    .fold_access_read    (fold_access_read),
    .fold_access_write   (fold_access_write),
    .fold_stash_write    (fold_stash_write),
    .fold_access_id      (fold_access_id),
    .source_found        (source_found),
    .source_found_id     (source_found_id),
    .source_allocate_ok  (source_allocate_ok),
    .source_allocate_id  (source_allocate_id),
    .group_found         (group_found),
    .group_found_id      (group_found_id),
    .group_allocate_ok   (group_allocate_ok),
    .group_allocate_id   (group_allocate_id),
    .source_id           (source_id),
    .group_id            (group_id),
    .probe_key           (probe_key),
    .probe_single        (probe_single),
    .single_way          (single_way),
    .single_index        (single_index),
    .key_match           (key_match),
    .slot_free           (slot_free),
    .cuckoo_scan_compare (cuckoo_scan_compare),
    .stash_found         (stash_found),
    .stash_found_index   (stash_found_index),
    .stash_free_any      (stash_free_any),
    .stash_free_index    (stash_free_index),
    .cuckoo_access_write (cuckoo_access_write),
    .cuckoo_stash_write  (cuckoo_stash_write),
    .search_start        (search_start),
    .search_set_first    (search_set_first),
    .first_way           (first_way),
    .path_select         (path_select),
    .search_done         (search_done),
    .search_found        (search_found),
    .path_length         (path_length),
    .path_way            (path_way),
    .path_index          (path_index),
    .count_read          (count_read),
    .count_update        (count_update),
    .count_update_group  (count_update_group),
    .count_update_down   (count_update_down),
    .count_address       (count_address),
    .source_one          (source_one),
    .source_full         (source_full),
    .group_one           (group_one),
    .group_full          (group_full),
    .load_fold           (load_fold),
    .fold_table          (fold_table),
    .fold_id             (fold_id),
    .fold_zero           (fold_zero),
    .load_cuckoo         (load_cuckoo),
    .cuckoo_stash        (cuckoo_stash),
    .cuckoo_way          (cuckoo_way),
    .cuckoo_index        (cuckoo_index),
    .cuckoo_from_probe   (cuckoo_from_probe),
    .cuckoo_zero         (cuckoo_zero),
    .send                (send),
    .write_idle          (write_idle),
    .wr_fold_table       (wr_fold_table),
    .wr_fold_id          (wr_fold_id),
    .wr_cuckoo_stash     (wr_cuckoo_stash),
    .wr_cuckoo_way       (wr_cuckoo_way),
    .wr_cuckoo_index     (wr_cuckoo_index),
    .window_request      (window_request),
    .window_space        (window_space),
    .window_entry        (window_entry),
    .window_done         (window_done),
    .window_busy         (window_busy),
    .window_zero         (window_zero)
  );

  // Source fold table
  msl_engine_fold #(
    .S (S)
  ) u_source (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (clear),
    .clear_rows      (clear_rows),
    .clear_row       (clear_address[7:0]),
    .address         (source),
    .lookup          (fold_lookup),
    .scan_start      (scan_start),
    .scan_compare    (fold_scan_compare),
    .scan_index_next (scan_index_next[4:0]),
    .scan_shift      (scan_shift),
    .window_load     (window_load),
    .window_entry    (window_entry[4:0]),
    .access_read     (fold_access_read[0]),
    .access_write    (fold_access_write[0]),
    .access_id       (fold_access_id),
    .stash_write     (fold_stash_write[0]),
    .write_data      (wr_fold_data),
    .found           (source_found),
    .found_id        (source_found_id),
    .allocate_ok     (source_allocate_ok),
    .allocate_id     (source_allocate_id),
    .read_entry      (source_read_entry),
    .stash_entry     (source_stash_entry)
  );

  // Group fold table
  msl_engine_fold #(
    .S (S)
  ) u_group (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (clear),
    .clear_rows      (clear_rows),
    .clear_row       (clear_address[7:0]),
    .address         (group),
    .lookup          (fold_lookup),
    .scan_start      (scan_start),
    .scan_compare    (fold_scan_compare),
    .scan_index_next (scan_index_next[4:0]),
    .scan_shift      (scan_shift),
    .window_load     (window_load),
    .window_entry    (window_entry[4:0]),
    .access_read     (fold_access_read[1]),
    .access_write    (fold_access_write[1]),
    .access_id       (fold_access_id),
    .stash_write     (fold_stash_write[1]),
    .write_data      (wr_fold_data),
    .found           (group_found),
    .found_id        (group_found_id),
    .allocate_ok     (group_allocate_ok),
    .allocate_id     (group_allocate_id),
    .read_entry      (group_read_entry),
    .stash_entry     (group_stash_entry)
  );

  // Cuckoo probe sources
  always @(*) begin
    if (search_probe) begin
      probe_ways  = search_probe_ways;
      probe_index = search_probe_index;
    end else if (probe_key) begin
      probe_ways  = 4'b1111;
      probe_index = key_index;
    end else begin
      probe_ways             = 4'd0;
      probe_ways[single_way] = probe_single;
      probe_index            = {4{single_index}};
    end
  end

  // Cuckoo table
  msl_engine_cuckoo #(
    .S (S)
  ) u_cuckoo (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .clear             (clear),
    .clear_rows        (clear_rows),
    .clear_row         (clear_address[7:0]),
    .key               (key),
    .key_index         (key_index),
    .probe_ways        (probe_ways),
    .probe_index       (probe_index),
    .key_match         (key_match),
    .slot_free         (slot_free),
    .probe_word        (probe_word),
    .slot_keys         (slot_keys),
    .scan_start        (scan_start),
    .scan_compare      (cuckoo_scan_compare),
    .scan_index_next   (scan_index_next),
    .scan_shift        (scan_shift),
    .window_load       (window_load),
    .window_entry      (window_entry[5:0]),
    .stash_found       (stash_found),
    .stash_found_index (stash_found_index),
    .stash_free_any    (stash_free_any),
    .stash_free_index  (stash_free_index),
    .stash_entry       (cuckoo_stash_entry),
    .access_write      (cuckoo_access_write),
    .stash_write       (cuckoo_stash_write),
    .write_way         (wr_cuckoo_way),
    .write_index       (wr_cuckoo_index),
    .write_data        (wr_cuckoo_data)
  );

  // Path search
  msl_engine_search u_search (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (search_start),
    .set_first   (search_set_first),
    .first_way   (first_way),
    .key_index   (key_index),
    .probe       (search_probe),
    .probe_ways  (search_probe_ways),
    .probe_index (search_probe_index),
    .slot_keys   (slot_keys),
    .slot_free   (slot_free),
    .done        (search_done),
    .found       (search_found),
    .path_length (path_length),
    .path_select (path_select),
    .path_way    (path_way),
    .path_index  (path_index)
  );

  // Reference counts
  msl_engine_count u_count (
    .clk           (clk),
    .reset         (reset),
    .clear         (clear),
    .clear_address (clear_address),
    .read          (count_read),
    .update        (count_update),
    .update_group  (count_update_group),
    .update_down   (count_update_down),
    .address       (count_address),
    .count_word    (count_word),
    .source_one    (source_one),
    .source_full   (source_full),
    .group_one     (group_one),
    .group_full    (group_full)
  );

  // Write data
  // Every cuckoo word carries even parity over all 64 bits.
  assign fold_data   = fold_zero ? 128'd0 : (fold_table ? group : source);
  assign key_word    = {1'b1, vlan, source_id, group_id, index, flags};
  assign cuckoo_data = cuckoo_from_probe ? probe_word : (cuckoo_zero ? 64'd0 : key_entry);

  // The key's word with its parity is registered. Its IDs are settled at
  // the fold decision, many cycles before the key's write is formed.
  always @(posedge clk) begin
    key_entry <= {^key_word, key_word};
  end

  msl_engine_write u_write (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .key_slot        (key_slot),
    .load_fold       (load_fold),
    .fold_table      (fold_table),
    .fold_id         (fold_id),
    .fold_data       (fold_data),
    .load_cuckoo     (load_cuckoo),
    .cuckoo_stash    (cuckoo_stash),
    .cuckoo_way      (cuckoo_way),
    .cuckoo_index    (cuckoo_index),
    .cuckoo_data     (cuckoo_data),
    .send            (send),
    .idle            (write_idle),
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

  // Window data
  always @(*) begin
    case (window_space)
      3'd0:    window_data = source_read_entry;
      3'd1:    window_data = group_read_entry;
      3'd2:    window_data = {64'd0, probe_word};
      3'd3:    window_data = {102'd0, count_word};
      3'd4:    window_data = source_stash_entry;
      3'd5:    window_data = group_stash_entry;
      3'd6:    window_data = {64'd0, cuckoo_stash_entry};
      default: window_data = 128'd0;
    endcase
    if (window_zero) begin
      window_data = 128'd0;
    end
  end

endmodule
