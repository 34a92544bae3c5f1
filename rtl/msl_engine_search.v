// ----------------------------------------------------------------------------
// msl_engine_search.v
// Bounded depth-first cuckoo path search
// ----------------------------------------------------------------------------

module msl_engine_search (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         start,
  input  wire         set_first,
  input  wire [1:0]   first_way,
  input  wire [39:0]  key_index,
  output wire         probe,
  output reg  [3:0]   probe_ways,
  output reg  [39:0]  probe_index,
  input  wire [135:0] slot_keys,
  input  wire [3:0]   slot_free,
  output wire         done,
  output reg          found,
  output reg  [2:0]   path_length,
  input  wire [2:0]   path_select,
  output reg  [1:0]   path_way,
  output reg  [9:0]   path_index
);

  localparam [2:0] IDLE          = 3'd0;
  localparam [2:0] DESCEND       = 3'd1;
  localparam [2:0] DESCEND_CHECK = 3'd2;
  localparam [2:0] NODE_HASH     = 3'd3;
  localparam [2:0] ALT_PROBE     = 3'd4;
  localparam [2:0] ALT_WAIT      = 3'd5;
  localparam [2:0] ALT_LATE      = 3'd6;
  localparam [2:0] ALT_CHECK     = 3'd7;

  reg     [2:0]   state;
  reg     [33:0]  node_key_q;
  reg     [2:0]   level;
  reg             finished;
  reg     [1:0]   node_way [1:5];
  reg     [9:0]   node_index [1:5];
  reg     [9:0]   alt_index [1:3][0:3];
  reg     [2:0]   next_way [0:3];
  reg     [9:0]   alternative [0:3];
  reg     [9:0]   lower_alternative [0:3];
  reg     [1:0]   level_way;
  reg     [2:0]   try_way;
  reg     [1:0]   candidate_way;
  reg     [9:0]   candidate_index;
  reg             on_path;
  reg             skip;
  reg             free_any;
  reg     [1:0]   free_way;
  wire    [9:0]   hash_index [0:3];
  wire    [3:0]   key_store;
  wire    [3:0]   key_clk;
  wire    [135:0] level_keys [0:3];
  reg     [33:0]  next_key;
  integer         k;
  integer         w;

  // Keys of the alternatives of each level
  // The alternative probe of a level reads the entries that the search may
  // descend into, so their keys are kept per level and a descent needs no
  // second read. Level 0 keeps the entries read by the key's own lookup.
  assign key_store[0] = (state == IDLE) & start;

  genvar l;
  generate
    for (l = 1; l < 4; l = l + 1) begin : g_store
      localparam [2:0] LEVEL = l;

      assign key_store[l] = (state == ALT_CHECK) & ~free_any & (level == LEVEL);
    end

    for (l = 0; l < 4; l = l + 1) begin : g_level
      reg [135:0] keys;

      msl_clock_gate u_gate (
        .clk         (clk),
        .enable      (key_store[l] | reset),
        .test_enable (scan_en),
        .gated_clk   (key_clk[l])
      );

      always @(posedge key_clk[l]) begin
        keys <= slot_keys;
      end

      assign level_keys[l] = keys;
    end
  endgenerate

  always @(*) begin
    next_key = 34'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (level == k[2:0]) begin
        next_key = level_keys[k][34*candidate_way +: 34];
      end
    end
  end

  // Alternatives of the node being hashed
  // The candidate's key is registered when it is checked and hashed in the
  // next cycle.
  always @(posedge clk) begin
    if (state == DESCEND_CHECK) begin
      node_key_q <= next_key;
    end
  end

  msl_cuckoo_hash #(
    .POLY (10'h233)
  ) u_hash0 (
    .key   (node_key_q),
    .index (hash_index[0])
  );

  msl_cuckoo_hash #(
    .POLY (10'h3D9)
  ) u_hash1 (
    .key   (node_key_q),
    .index (hash_index[1])
  );

  msl_cuckoo_hash #(
    .POLY (10'h175)
  ) u_hash2 (
    .key   (node_key_q),
    .index (hash_index[2])
  );

  msl_cuckoo_hash #(
    .POLY (10'h2B9)
  ) u_hash3 (
    .key   (node_key_q),
    .index (hash_index[3])
  );

  // Alternatives of the level below, taken back when the search backtracks
  // Level 0 is the key itself, whose alternatives are its four candidates.
  // The current level's alternatives are held in their own register.
  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      lower_alternative[w] = key_index[10*w +: 10];
      for (k = 1; k <= 3; k = k + 1) begin
        if (level == k[2:0] + 3'd1) begin
          lower_alternative[w] = alt_index[k][w];
        end
      end
    end
  end

  always @(*) begin
    level_way = 2'd0;
    for (k = 1; k <= 4; k = k + 1) begin
      if (level == k[2:0]) begin
        level_way = node_way[k];
      end
    end
  end

  // Next alternative to descend into
  // The way the node sits in is not an alternative and is passed over at
  // once. Any other is registered as a candidate and checked in the next
  // cycle, where a slot already on the path is skipped.
  always @(*) begin
    try_way = 3'd4;
    for (k = 0; k < 4; k = k + 1) begin
      if (level == k[2:0]) begin
        try_way = next_way[k];
      end
    end
    on_path = 1'b0;
    for (k = 1; k <= 4; k = k + 1) begin
      if ((k[2:0] <= level) & (node_way[k] == candidate_way) & (node_index[k] == candidate_index)) begin
        on_path = 1'b1;
      end
    end
    skip = on_path;
  end

  // First free alternative, ascending way order
  always @(*) begin
    free_any = 1'b0;
    free_way = 2'd0;
    for (w = 3; w >= 0; w = w - 1) begin
      if (slot_free[w] & (w[1:0] != level_way)) begin
        free_any = 1'b1;
        free_way = w[1:0];
      end
    end
  end

  // Probe requests
  assign probe = (state == ALT_PROBE);

  always @(*) begin
    probe_ways  = 4'd0;
    probe_index = {alternative[3], alternative[2], alternative[1], alternative[0]};
    if (state == ALT_PROBE) begin
      probe_ways            = 4'b1111;
      probe_ways[level_way] = 1'b0;
    end
  end

  // Search
  always @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      level       <= 3'd0;
      found       <= 1'b0;
      finished    <= 1'b0;
      path_length <= 3'd0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            level       <= 3'd0;
            next_way[0] <= 3'd0;
            found       <= 1'b0;
            state       <= DESCEND;
            for (w = 0; w < 4; w = w + 1) begin
              alternative[w] <= key_index[10*w +: 10];
            end
          end
          if (set_first) begin
            node_way[1]   <= first_way;
            node_index[1] <= key_index[10*first_way +: 10];
            path_length   <= 3'd0;
          end
        end
        DESCEND: begin
          if (try_way == 3'd4) begin
            if (level == 3'd0) begin
              finished <= 1'b1;
              state    <= IDLE;
            end else begin
              level <= level - 3'd1;
              for (w = 0; w < 4; w = w + 1) begin
                alternative[w] <= lower_alternative[w];
              end
            end
          end else if ((level != 3'd0) & (try_way[1:0] == level_way)) begin
            next_way[level[1:0]] <= try_way + 3'd1;
          end else begin
            next_way[level[1:0]] <= try_way + 3'd1;
            candidate_way        <= try_way[1:0];
            candidate_index      <= alternative[try_way[1:0]];
            state                <= DESCEND_CHECK;
          end
        end
        DESCEND_CHECK: begin
          if (skip) begin
            state <= DESCEND;
          end else begin
            for (k = 1; k <= 4; k = k + 1) begin
              if (level + 3'd1 == k[2:0]) begin
                node_way[k]   <= candidate_way;
                node_index[k] <= candidate_index;
              end
            end
            level <= level + 3'd1;
            state <= NODE_HASH;
            if (level != 3'd3) begin
              next_way[level[1:0] + 2'd1] <= 3'd0;
            end
          end
        end
        NODE_HASH: begin
          for (w = 0; w < 4; w = w + 1) begin
            for (k = 1; k <= 3; k = k + 1) begin
              if (level == k[2:0]) begin
                alt_index[k][w] <= hash_index[w];
              end
            end
            alternative[w] <= hash_index[w];
          end
          state <= ALT_PROBE;
        end
        ALT_PROBE: begin
          state <= ALT_WAIT;
        end
        ALT_WAIT: begin
          state <= ALT_LATE;
        end
        ALT_LATE: begin
          state <= ALT_CHECK;
        end
        default: begin
          if (free_any) begin
            for (k = 2; k <= 5; k = k + 1) begin
              if (level + 3'd1 == k[2:0]) begin
                node_way[k]   <= free_way;
                node_index[k] <= alternative[free_way];
              end
            end
            path_length <= level;
            found       <= 1'b1;
            finished    <= 1'b1;
            state       <= IDLE;
          end else if (level == 3'd4) begin
            level <= 3'd3;
            state <= DESCEND;
            for (w = 0; w < 4; w = w + 1) begin
              alternative[w] <= lower_alternative[w];
            end
          end else begin
            state <= DESCEND;
          end
        end
      endcase
    end
  end

  assign done = finished;

  // Path slots, 1 is the key's own slot and path_length + 1 the free one
  always @(*) begin
    path_way   = 2'd0;
    path_index = 10'd0;
    for (k = 1; k <= 5; k = k + 1) begin
      if (path_select == k[2:0]) begin
        path_way   = node_way[k];
        path_index = node_index[k];
      end
    end
  end

endmodule
