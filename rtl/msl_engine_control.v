// ----------------------------------------------------------------------------
// msl_engine_control.v
// Update engine command sequencer
// ----------------------------------------------------------------------------

module msl_engine_control #(
  parameter S = 20
) (
  input  wire        clk,
  input  wire        reset,

  // Command and result
  input  wire        command_start,
  input  wire [1:0]  command_opcode,
  output wire        copy,
  input  wire        source_zero,
  input  wire        group_zero,
  output wire        busy,
  output reg         ready,
  output reg  [3:0]  result_code,
  output reg  [10:0] result_source,
  output reg  [10:0] result_group,
  output reg  [12:0] result_location,

  // Clear after reset
  output wire        clear,
  output wire        clear_rows,
  output reg  [10:0] clear_address,

  // Fold shadows and stash copies
  output wire        fold_lookup,
  output wire        scan_start,
  output wire        fold_scan_compare,
  output reg  [5:0]  scan_index_next,
  output wire        scan_shift,
  output wire        window_load,
  output wire [1:0]  fold_access_read,
  output wire [1:0]  fold_access_write,
  output wire [1:0]  fold_stash_write,
  output wire [9:0]  fold_access_id,
  input  wire        source_found,
  input  wire [10:0] source_found_id,
  input  wire        source_allocate_ok,
  input  wire [10:0] source_allocate_id,
  input  wire        group_found,
  input  wire [10:0] group_found_id,
  input  wire        group_allocate_ok,
  input  wire [10:0] group_allocate_id,
  output reg  [10:0] source_id,
  output reg  [10:0] group_id,

  // Cuckoo shadows and stash copy
  output wire        probe_key,
  output wire        probe_single,
  output reg  [1:0]  single_way,
  output reg  [9:0]  single_index,
  input  wire [3:0]  key_match,
  input  wire [3:0]  slot_free,
  output wire        cuckoo_scan_compare,
  input  wire        stash_found,
  input  wire [5:0]  stash_found_index,
  input  wire        stash_free_any,
  input  wire [5:0]  stash_free_index,
  output wire        cuckoo_access_write,
  output wire        cuckoo_stash_write,

  // Path search
  output wire        search_start,
  output wire        search_set_first,
  output reg  [1:0]  first_way,
  output reg  [2:0]  path_select,
  input  wire        search_done,
  input  wire        search_found,
  input  wire [2:0]  path_length,
  input  wire [1:0]  path_way,
  input  wire [9:0]  path_index,

  // Reference counts
  output wire        count_read,
  output wire        count_update,
  output wire        count_update_group,
  output wire        count_update_down,
  output wire [10:0] count_address,
  input  wire        source_one,
  input  wire        source_full,
  input  wire        group_one,
  input  wire        group_full,

  // Write bus
  output wire        load_fold,
  output reg         fold_table,
  output reg  [10:0] fold_id,
  output wire        fold_zero,
  output wire        load_cuckoo,
  output reg         cuckoo_stash,
  output reg  [1:0]  cuckoo_way,
  output reg  [9:0]  cuckoo_index,
  output wire        cuckoo_from_probe,
  output wire        cuckoo_zero,
  output wire        send,
  input  wire        write_idle,
  input  wire        wr_fold_table,
  input  wire [10:0] wr_fold_id,
  input  wire        wr_cuckoo_stash,
  input  wire [1:0]  wr_cuckoo_way,
  input  wire [9:0]  wr_cuckoo_index,

  // Window
  input  wire        window_request,
  input  wire [2:0]  window_space,
  input  wire [11:0] window_entry,
  output reg         window_done,
  output wire        window_busy,
  output reg         window_zero
);

  // States
  localparam [4:0] CLEAR        = 5'd0;
  localparam [4:0] IDLE         = 5'd1;
  localparam [4:0] DECODE       = 5'd2;
  localparam [4:0] FOLD_HASH    = 5'd3;
  localparam [4:0] FOLD_LOOKUP  = 5'd4;
  localparam [4:0] FOLD_SCAN    = 5'd5;
  localparam [4:0] FOLD_SETTLE  = 5'd6;
  localparam [4:0] FOLD_LATE    = 5'd7;
  localparam [4:0] FOLD_DECIDE  = 5'd8;
  localparam [4:0] KEY_HASH     = 5'd9;
  localparam [4:0] KEY_INDEX    = 5'd10;
  localparam [4:0] KEY_LOOKUP   = 5'd11;
  localparam [4:0] KEY_SCAN     = 5'd12;
  localparam [4:0] KEY_SETTLE   = 5'd13;
  localparam [4:0] KEY_LATE     = 5'd14;
  localparam [4:0] KEY_DECIDE   = 5'd15;
  localparam [4:0] SEARCH       = 5'd16;
  localparam [4:0] COUNT_READ   = 5'd17;
  localparam [4:0] COUNT_WAIT   = 5'd18;
  localparam [4:0] COUNT_CHECK  = 5'd19;
  localparam [4:0] COUNT_WRITE  = 5'd20;
  localparam [4:0] STEP         = 5'd21;
  localparam [4:0] MOVE_READ    = 5'd22;
  localparam [4:0] MOVE_WAIT    = 5'd23;
  localparam [4:0] MOVE_LOAD    = 5'd24;
  localparam [4:0] SHADOW_READ  = 5'd25;
  localparam [4:0] SHADOW_WRITE = 5'd26;
  localparam [4:0] SEND         = 5'd27;
  localparam [4:0] HOLD         = 5'd28;
  localparam [4:0] FINISH       = 5'd29;
  localparam [4:0] FOLD_WAIT    = 5'd30;
  localparam [4:0] KEY_WAIT     = 5'd31;

  // Operations
  localparam [1:0] INSERT = 2'd0;
  localparam [1:0] UPDATE = 2'd1;
  localparam [1:0] DELETE = 2'd2;

  // Write steps
  localparam [2:0] STEP_SOURCE       = 3'd0;
  localparam [2:0] STEP_GROUP        = 3'd1;
  localparam [2:0] STEP_MOVE         = 3'd2;
  localparam [2:0] STEP_KEY          = 3'd3;
  localparam [2:0] STEP_FREE_SOURCE  = 3'd4;
  localparam [2:0] STEP_FREE_GROUP   = 3'd5;
  localparam [2:0] STEP_END          = 3'd6;

  // Result codes
  localparam [3:0] CODE_INSERTED  = 4'd0;
  localparam [3:0] CODE_UPDATED   = 4'd1;
  localparam [3:0] CODE_DELETED   = 4'd2;
  localparam [3:0] CODE_NOT_FOUND = 4'd3;
  localparam [3:0] CODE_ZERO      = 4'd4;
  localparam [3:0] CODE_FOLD_FULL = 4'd5;
  localparam [3:0] CODE_KEY_FULL  = 4'd6;
  localparam [3:0] CODE_OPCODE    = 4'd7;
  localparam [3:0] CODE_OVERFLOW  = 4'd8;

  reg  [4:0]  state;
  reg  [5:0]  scan_index;
  reg         in_key_lookup;
  reg         in_move_read;
  reg         in_shadow_read;
  reg         in_shadow_write;
  wire        move_next;
  reg  [1:0]  opcode;
  reg  [1:0]  operation;
  reg  [3:0]  code;
  reg         source_new;
  reg         group_new;
  reg         place_stash;
  reg  [5:0]  place_index;
  reg  [1:0]  count_step;
  reg         source_flag;
  reg         group_flag;
  reg  [2:0]  write_step;
  reg  [2:0]  move_level;
  reg         pending_fold;
  reg         window_active;
  reg         window_late;
  reg         window_issue;
  reg  [1:0]  match_way;
  reg  [1:0]  free_way;
  wire        deleting;
  wire        window_start;
  wire        window_fold;
  wire        window_cuckoo;
  wire        window_count;
  wire        window_in_range;
  wire        stored;

  assign deleting = (opcode == 2'd2);

  // Busy and command acceptance
  assign busy = ~ready | (state != IDLE);
  assign copy = (state == IDLE) & ready & command_start;

  // Clear sweep
  assign clear      = (state == CLEAR);
  assign clear_rows = clear & (clear_address[10:8] == 3'd0);

  // Fold lookup and stash scans
  assign fold_lookup         = (state == FOLD_LOOKUP);
  assign scan_start          = (state == FOLD_LOOKUP) | (state == KEY_LOOKUP);
  assign scan_shift          = (state == FOLD_SCAN) | (state == KEY_SCAN);
  assign window_load         = window_start;
  assign fold_scan_compare   = (state == FOLD_SCAN);
  assign cuckoo_scan_compare = (state == KEY_SCAN);
  assign probe_key           = in_key_lookup;

  // Shadow accesses
  // A window fetch uses the same ports as the engine's own read-modify-write
  // and is only started while the engine holds a write or is idle.
  assign window_fold   = (window_space == 3'd0) | (window_space == 3'd1);
  assign window_cuckoo = (window_space == 3'd2);
  assign window_count  = (window_space == 3'd3);

  assign fold_access_id         = window_issue ? window_entry[9:0] : wr_fold_id[9:0];
  assign fold_access_read[0]    = (window_issue & window_fold & window_in_range & ~window_space[0]) |
                                  (in_shadow_read & ~wr_fold_table & ~wr_fold_id[10] & pending_fold);
  assign fold_access_read[1]    = (window_issue & window_fold & window_in_range & window_space[0]) |
                                  (in_shadow_read & wr_fold_table & ~wr_fold_id[10] & pending_fold);
  assign fold_access_write[0]   = in_shadow_write & ~wr_fold_table & pending_fold;
  assign fold_access_write[1]   = in_shadow_write & wr_fold_table & pending_fold;
  assign fold_stash_write[0]    = in_shadow_read & ~wr_fold_table & wr_fold_id[10] & pending_fold;
  assign fold_stash_write[1]    = in_shadow_read & wr_fold_table & wr_fold_id[10] & pending_fold;

  assign probe_single           = (window_issue & window_cuckoo) |
                                  in_move_read |
                                  (in_shadow_read & ~wr_cuckoo_stash & ~pending_fold);
  assign cuckoo_access_write    = in_shadow_write & ~pending_fold;
  assign cuckoo_stash_write     = in_shadow_read & wr_cuckoo_stash & ~pending_fold;

  always @(*) begin
    if (window_issue) begin
      single_way   = window_entry[11:10];
      single_index = window_entry[9:0];
    end else if (in_move_read) begin
      single_way   = path_way;
      single_index = path_index;
    end else begin
      single_way   = wr_cuckoo_way;
      single_index = wr_cuckoo_index;
    end
  end

  // Counts
  assign count_read         = (state == COUNT_READ) | (window_issue & window_count & window_in_range);
  assign count_update       = (state == COUNT_WRITE);
  assign count_update_group = count_step[0];
  assign count_update_down  = deleting;
  assign count_address      = window_issue ? window_entry[10:0] : (count_step[0] ? group_id : source_id);

  // Path search
  assign search_start     = (state == KEY_DECIDE) & ~deleting & ~stored & ~(|slot_free);
  assign search_set_first = (state == KEY_DECIDE) & ((|key_match & stored) | (~stored & (|slot_free)));

  always @(*) begin
    match_way = key_match[0] ? 2'd0 : (key_match[1] ? 2'd1 : (key_match[2] ? 2'd2 : 2'd3));
    free_way  = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : (slot_free[2] ? 2'd2 : 2'd3));
    first_way = stored ? match_way : free_way;
  end

  always @(*) begin
    if (in_move_read) begin
      path_select = move_level;
    end else if (state == MOVE_LOAD) begin
      path_select = move_level + 3'd1;
    end else begin
      path_select = 3'd1;
    end
  end

  assign stored = ~source_new & ~group_new & ((|key_match) | stash_found);

  // Write bus loads
  assign load_fold         = (state == STEP) & (((write_step == STEP_SOURCE) & (operation == INSERT) & source_new) |
                                                ((write_step == STEP_GROUP) & (operation == INSERT) & group_new) |
                                                ((write_step == STEP_FREE_SOURCE) & (operation == DELETE) & source_flag) |
                                                ((write_step == STEP_FREE_GROUP) & (operation == DELETE) & group_flag));
  assign fold_zero         = (operation == DELETE);
  assign load_cuckoo       = ((state == STEP) & (write_step == STEP_KEY)) | (state == MOVE_LOAD);
  assign cuckoo_from_probe = (state == MOVE_LOAD);
  assign cuckoo_zero       = (operation == DELETE);
  assign send              = (state == SEND);

  always @(*) begin
    fold_table = (write_step == STEP_GROUP) | (write_step == STEP_FREE_GROUP);
    fold_id    = fold_table ? group_id : source_id;
    if (state == MOVE_LOAD) begin
      cuckoo_stash = 1'b0;
      cuckoo_way   = path_way;
      cuckoo_index = path_index;
    end else if (place_stash) begin
      cuckoo_stash = 1'b1;
      cuckoo_way   = 2'd0;
      cuckoo_index = {4'd0, place_index};
    end else begin
      cuckoo_stash = 1'b0;
      cuckoo_way   = path_way;
      cuckoo_index = path_index;
    end
  end

  // Window fetch
  assign window_in_range = (window_fold & (window_entry[11:10] == 2'd0)) |
                           window_cuckoo |
                           (window_count & ~window_entry[11]) |
                           (((window_space == 3'd4) | (window_space == 3'd5)) & (window_entry < S)) |
                           ((window_space == 3'd6) & (window_entry < 2 * S));

  // A fetch is in flight from its start to window_done.
  assign window_busy = window_active;

  assign window_start = window_request & ~window_active & ~window_done & ready &
                        (((state == IDLE) & ~command_start) | (state == HOLD));

  always @(posedge clk) begin
    if (reset) begin
      window_active <= 1'b0;
      window_issue  <= 1'b0;
      window_late   <= 1'b0;
      window_done   <= 1'b0;
      window_zero   <= 1'b0;
    end else begin
      window_issue <= window_start;
      window_done  <= 1'b0;
      if (window_start) begin
        window_active <= 1'b1;
        window_zero   <= ~window_in_range | (window_space == 3'd7);
      end
      window_late <= window_issue & (window_cuckoo | window_count);
      if ((window_issue & ~window_cuckoo & ~window_count) | window_late) begin
        window_done   <= 1'b1;
        window_active <= 1'b0;
      end
    end
  end

  // Stash scan pointer
  // Each table keeps its own copy of the pointer beside its stash, loaded
  // from this next value.
  always @(*) begin
    if (window_start) begin
      scan_index_next = window_entry[5:0];
    end else if ((state == FOLD_LOOKUP) | (state == KEY_LOOKUP)) begin
      scan_index_next = 6'd0;
    end else if ((state == FOLD_SCAN) | (state == KEY_SCAN)) begin
      scan_index_next = scan_index + 6'd1;
    end else begin
      scan_index_next = scan_index;
    end
  end

  // Shadow access states, registered
  // The shadows' enables and addresses start from these flags, set on the
  // same transitions as the sequencer below, so no state decode lies in
  // front of the macros.
  assign move_next = (write_step == STEP_MOVE) & (operation == INSERT) & (move_level != 3'd0);

  always @(posedge clk) begin
    if (reset) begin
      in_key_lookup   <= 1'b0;
      in_move_read    <= 1'b0;
      in_shadow_read  <= 1'b0;
      in_shadow_write <= 1'b0;
    end else begin
      in_key_lookup   <= (state == KEY_INDEX);
      in_move_read    <= (state == STEP) & (write_step != STEP_END) & ~load_fold & move_next;
      in_shadow_read  <= ((state == STEP) & (write_step != STEP_END) &
                          (load_fold | (~move_next & (write_step == STEP_KEY)))) |
                         (state == MOVE_LOAD);
      in_shadow_write <= (state == SHADOW_READ) & ~(pending_fold ? wr_fold_id[10] : wr_cuckoo_stash);
    end
  end

  // Sequencer
  always @(posedge clk) begin
    if (reset) begin
      state           <= CLEAR;
      ready           <= 1'b0;
      clear_address   <= 11'd0;
      scan_index      <= 6'd0;
      opcode          <= 2'd0;
      operation       <= INSERT;
      code            <= CODE_INSERTED;
      source_new      <= 1'b0;
      group_new       <= 1'b0;
      source_id       <= 11'd0;
      group_id        <= 11'd0;
      place_stash     <= 1'b0;
      place_index     <= 6'd0;
      count_step      <= 2'd0;
      source_flag     <= 1'b0;
      group_flag      <= 1'b0;
      write_step      <= STEP_SOURCE;
      move_level      <= 3'd0;
      pending_fold    <= 1'b0;
      result_code     <= 4'd0;
      result_source   <= 11'd0;
      result_group    <= 11'd0;
      result_location <= 13'd0;
    end else begin
      scan_index <= scan_index_next;
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 11'd1;
          if (clear_address == 11'd2047) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (copy) begin
            opcode <= command_opcode;
            state  <= DECODE;
          end
        end

        // Opcode and zero address checks
        // The zero flags are registered from the copy, so they are taken in
        // the cycle after the opcode.
        DECODE: begin
          source_new <= 1'b0;
          group_new  <= 1'b0;
          if ((opcode == 2'd0) | (opcode == 2'd3)) begin
            code  <= CODE_OPCODE;
            state <= FINISH;
          end else begin
            state <= FOLD_HASH;
          end
        end

        // Fold lookup of source and group
        // The row hashes take two cycles from the copy, and stash matches
        // land three cycles after their index.
        FOLD_HASH: begin
          if (source_zero | group_zero) begin
            code  <= CODE_ZERO;
            state <= FINISH;
          end else begin
            state <= FOLD_LOOKUP;
          end
        end
        FOLD_LOOKUP: begin
          state <= FOLD_SCAN;
        end
        FOLD_SCAN: begin
          if (scan_index == S - 1) begin
            state <= FOLD_WAIT;
          end
        end
        FOLD_WAIT: begin
          state <= FOLD_SETTLE;
        end
        FOLD_SETTLE: begin
          state <= FOLD_LATE;
        end
        FOLD_LATE: begin
          state <= FOLD_DECIDE;
        end
        FOLD_DECIDE: begin
          source_id  <= source_found ? source_found_id : source_allocate_id;
          group_id   <= group_found ? group_found_id : group_allocate_id;
          source_new <= ~source_found;
          group_new  <= ~group_found;
          if (deleting & ~(source_found & group_found)) begin
            code  <= CODE_NOT_FOUND;
            state <= FINISH;
          end else if (~deleting & ((~source_found & ~source_allocate_ok) | (~group_found & ~group_allocate_ok))) begin
            code  <= CODE_FOLD_FULL;
            state <= FINISH;
          end else begin
            state <= KEY_HASH;
          end
        end

        // Cuckoo lookup of the key
        KEY_HASH: begin
          state <= KEY_INDEX;
        end
        KEY_INDEX: begin
          state <= KEY_LOOKUP;
        end
        KEY_LOOKUP: begin
          state <= KEY_SCAN;
        end
        KEY_SCAN: begin
          if (scan_index == 2 * S - 1) begin
            state <= KEY_WAIT;
          end
        end
        KEY_WAIT: begin
          state <= KEY_SETTLE;
        end
        KEY_SETTLE: begin
          state <= KEY_LATE;
        end
        KEY_LATE: begin
          state <= KEY_DECIDE;
        end
        KEY_DECIDE: begin
          place_stash <= ~(|key_match);
          place_index <= stash_found_index;
          count_step  <= 2'd0;
          if (stored & ~deleting) begin
            operation  <= UPDATE;
            code       <= CODE_UPDATED;
            write_step <= STEP_KEY;
            state      <= STEP;
          end else if (stored) begin
            operation <= DELETE;
            code      <= CODE_DELETED;
            state     <= COUNT_READ;
          end else if (deleting) begin
            code  <= CODE_NOT_FOUND;
            state <= FINISH;
          end else begin
            operation <= INSERT;
            code      <= CODE_INSERTED;
            if (|slot_free) begin
              place_stash <= 1'b0;
              state       <= COUNT_READ;
            end else begin
              state <= SEARCH;
            end
          end
        end

        // Path search, then the cuckoo stash
        SEARCH: begin
          if (search_done) begin
            place_index <= stash_free_index;
            if (search_found) begin
              place_stash <= 1'b0;
              state       <= COUNT_READ;
            end else if (stash_free_any) begin
              place_stash <= 1'b1;
              state       <= COUNT_READ;
            end else begin
              code  <= CODE_KEY_FULL;
              state <= FINISH;
            end
          end
        end

        // Counts: check both, then update both
        COUNT_READ: begin
          state <= COUNT_WAIT;
        end
        COUNT_WAIT: begin
          state <= COUNT_CHECK;
        end
        COUNT_CHECK: begin
          count_step <= count_step + 2'd1;
          state      <= COUNT_READ;
          case (count_step)
            2'd0: begin
              source_flag <= deleting ? source_one : source_full;
            end
            2'd1: begin
              group_flag <= deleting ? group_one : group_full;
              if (~deleting & (source_flag | group_full)) begin
                code  <= CODE_OVERFLOW;
                state <= FINISH;
              end
            end
            default: begin
              count_step <= count_step;
              state      <= COUNT_WRITE;
            end
          endcase
        end
        COUNT_WRITE: begin
          count_step <= count_step + 2'd1;
          if (count_step == 2'd3) begin
            write_step <= STEP_SOURCE;
            move_level <= place_stash ? 3'd0 : path_length;
            state      <= STEP;
          end else begin
            state <= COUNT_READ;
          end
        end

        // Writes, one per slot
        STEP: begin
          if (write_step == STEP_END) begin
            state <= FINISH;
          end else if (load_fold) begin
            pending_fold <= 1'b1;
            write_step   <= write_step + 3'd1;
            state        <= SHADOW_READ;
          end else if (move_next) begin
            state <= MOVE_READ;
          end else if (write_step == STEP_KEY) begin
            pending_fold <= 1'b0;
            write_step   <= (operation == DELETE) ? STEP_FREE_SOURCE : STEP_END;
            state        <= SHADOW_READ;
          end else begin
            write_step <= write_step + 3'd1;
          end
        end
        MOVE_READ: begin
          state <= MOVE_WAIT;
        end
        MOVE_WAIT: begin
          state <= MOVE_LOAD;
        end
        MOVE_LOAD: begin
          pending_fold <= 1'b0;
          move_level   <= move_level - 3'd1;
          state        <= SHADOW_READ;
        end
        SHADOW_READ: begin
          if (pending_fold ? wr_fold_id[10] : wr_cuckoo_stash) begin
            state <= SEND;
          end else begin
            state <= SHADOW_WRITE;
          end
        end
        SHADOW_WRITE: begin
          state <= SEND;
        end
        SEND: begin
          state <= HOLD;
        end
        HOLD: begin
          if (write_idle & ~window_active & ~window_start) begin
            state <= STEP;
          end
        end

        // Result
        default: begin
          result_code <= code;
          if (code <= CODE_DELETED) begin
            result_source   <= source_id;
            result_group    <= group_id;
            result_location <= place_stash ? {3'b100, 4'd0, place_index} : {1'b0, path_way, path_index};
          end else begin
            result_source   <= 11'd0;
            result_group    <= 11'd0;
            result_location <= 13'd0;
          end
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
