diff -ruN a/tb/fakeram_256x64_fault.sv b/tb/fakeram_256x64_fault.sv
--- a/tb/fakeram_256x64_fault.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/fakeram_256x64_fault.sv	2026-12-24 22:02:07.551475833 +0000
@@ -0,0 +1,42 @@
+// ----------------------------------------------------------------------------
+// fakeram_256x64_fault.sv
+// Cuckoo macro model with planted read faults
+// ----------------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module fakeram_256x64 (
+  input             clk,
+  input             ce_in,
+  input             we_in,
+  input      [7:0]  addr_in,
+  input      [63:0] wd_in,
+  output reg [63:0] rd_out
+);
+
+  reg [63:0] memory [0:255];
+
+  // Lane, way and bank from this instance's own path (u_lane<n>, g_way[<w>],
+  // u_bank<b>), in the RTL and in the netlists alike
+  int lane;
+  int way;
+  int bank;
+
+  initial begin
+    lane = msl_fault_pkg::digit_after($sformatf("%m"), "u_lane");
+    way  = msl_fault_pkg::digit_after($sformatf("%m"), "g_way[");
+    bank = msl_fault_pkg::digit_after($sformatf("%m"), "u_bank");
+  end
+
+  always @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      rd_out <= memory[addr_in] ^ msl_fault_pkg::flips_of(lane, way, bank, addr_in);
+    end else begin
+      rd_out <= 64'bx;
+    end
+  end
+
+endmodule
diff -ruN a/tb/msl_fault_pkg.sv b/tb/msl_fault_pkg.sv
--- a/tb/msl_fault_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/msl_fault_pkg.sv	2026-12-24 22:02:07.551557526 +0000
@@ -0,0 +1,43 @@
+// ----------------------------------------------------------------------------
+// msl_fault_pkg.sv
+// Read faults planted in the cuckoo macro model
+// ----------------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+package msl_fault_pkg;
+
+  // Bits flipped on every read of one cuckoo word, by {lane, way, bank, row}.
+  // The bench plants them here and the macro model applies them, so that
+  // the bench reaches nothing inside the design.
+  logic [63:0] cuckoo_flips [int];
+
+  function automatic int fault_key(int lane, int way, int bank, int row);
+    return ((lane * 4 + way) * 4 + bank) * 256 + row;
+  endfunction
+
+  function automatic void plant(int lane, int way, int bank, int row, logic [63:0] flips);
+    cuckoo_flips[fault_key(lane, way, bank, row)] = flips;
+  endfunction
+
+  function automatic void clear_faults();
+    cuckoo_flips.delete();
+  endfunction
+
+  function automatic logic [63:0] flips_of(int lane, int way, int bank, int row);
+    int key;
+    key = fault_key(lane, way, bank, row);
+    return cuckoo_flips.exists(key) ? cuckoo_flips[key] : 64'd0;
+  endfunction
+
+  // Digit after the first occurrence of a marker in an instance path, or 0
+  function automatic int digit_after(string path, string marker);
+    for (int i = 0; i + marker.len() < path.len(); i++) begin
+      if (path.substr(i, i + marker.len() - 1) == marker) begin
+        return path.getc(i + marker.len()) - "0";
+      end
+    end
+    return 0;
+  endfunction
+
+endpackage
diff -ruN a/tb/msl_tb.sv b/tb/msl_tb.sv
--- a/tb/msl_tb.sv
+++ b/tb/msl_tb.sv
@@ -800,7 +800,43 @@
   longint latency_min     = 1000;
   longint latency_max     = -1;
 
+  // Read faults planted in the cuckoo macro model, and the place of each key
+  // that the parity test inserted
+  logic [12:0] parity_place [key_t];
+
+  function automatic bit word_fails(input int n, input int way, input logic [9:0] entry);
+    return ^msl_fault_pkg::flips_of(n, way, entry[9:8], entry[7:0]);
+  endfunction
+
+  // any_bad: one of the key's four cuckoo words fails, so the key misses;
+  // index_flips: index bits of the key's own word that an even number of
+  // flips changes unseen
+  function automatic void parity_expect(input int n, input key_t key, output bit any_bad,
+                                        output logic [15:0] index_flips);
+    logic [10:0] sid;
+    logic [10:0] gid;
+    logic [63:0] flips;
+    any_bad     = 1'b0;
+    index_flips = 16'h0;
+    if (msl_fault_pkg::cuckoo_flips.num() == 0)
+      return;
+    if (!address_present(0, key.src) || !address_present(1, key.grp))
+      return;
+    sid = 11'(fold_id_of[{1'b0, key.src}]);
+    gid = 11'(fold_id_of[{1'b1, key.grp}]);
+    for (int way = 0; way < 4; way++)
+      if (word_fails(n, way, cuckoo_index(key.vlan, sid, gid, way)))
+        any_bad = 1'b1;
+    if (parity_place.exists(key) && !parity_place[key][12]) begin
+      flips       = msl_fault_pkg::flips_of(n, parity_place[key][11:10], parity_place[key][9:8],
+                                            parity_place[key][7:0]);
+      index_flips = flips[27:12];
+    end
+  endfunction
+
   function automatic void check_lookup(input int n, input presented_t p);
+    bit          parity_bad;
+    logic [15:0] index_flips;
     bit          hit_ok;
     bit          src_ok;
     bit          grp_ok;
@@ -812,8 +848,11 @@
     string       seen;
     seen = $sformatf("lane %0d key at cycle %0d %s: hit %b index %04h status %04b", n, p.cycle,
                      key_text(p.key), res_hit[n], res_index[n], res_status[n]);
-    if (res_status[n][3:2] != 2'b00)
-      fail({seen, ": status bits 3:2 set"});
+    parity_expect(n, p.key, parity_bad, index_flips);
+    if (res_status[n][2] != 1'b0)
+      fail({seen, ": status bit 2 set"});
+    if (res_status[n][3] != parity_bad)
+      fail($sformatf("%s: status bit 3 should be %b for the planted faults", seen, parity_bad));
     if (res_hit[n] && res_status[n][1:0] != 2'b00)
       fail({seen, ": hit with a fold miss"});
     if (!res_hit[n] && res_index[n] != 16'h0)
@@ -824,6 +863,9 @@
     grp_ok = 1'b0;
     for (int v = p.version; v <= top_version; v++) begin
       scoreboard_eval(p.key, v, hit, index, src_found, grp_found);
+      if (parity_bad)
+        hit = 1'b0;
+      index = index ^ index_flips;
       if (res_hit[n] == hit && (!hit || res_index[n] == index))
         hit_ok = 1'b1;
       if (res_status[n][0] == !src_found)
@@ -833,6 +875,9 @@
     end
     if (!(hit_ok && src_ok && grp_ok)) begin
       scoreboard_eval(p.key, top_version, hit, index, src_found, grp_found);
+      if (parity_bad)
+        hit = 1'b0;
+      index = hit ? index ^ index_flips : 16'h0;
       fail($sformatf("%s: expected hit %b index %04h status %02b", seen, hit, index,
                      {!grp_found, !src_found}));
     end
@@ -2397,6 +2442,96 @@
     drain();
   endtask
 
+  // ==========================================================================
+  // Parity check of the cuckoo words
+  // ==========================================================================
+
+  // Faults change only while no key is in a lane, since the model applies
+  // them when a word is read and the monitor when the result leaves.
+  task automatic plant_fault(input logic [12:0] place, input logic [63:0] flips);
+    drain();
+    for (int n = 0; n < LANES; n++)
+      msl_fault_pkg::plant(n, place[11:10], place[9:8], place[7:0], flips);
+    start_stream();
+  endtask
+
+  task automatic clear_faults();
+    drain();
+    msl_fault_pkg::clear_faults();
+    start_stream();
+  endtask
+
+  task automatic expect_result(input key_t key, input bit hit, input logic [15:0] index, input logic [3:0] status,
+                               input string origin);
+    bit          seen_hit;
+    logic [15:0] seen_index;
+    logic [3:0]  seen_status;
+    probe(key, 1'b0, origin, seen_hit, seen_index, seen_status);
+    if ({seen_hit, seen_index, seen_status} != {hit, index, status})
+      fail($sformatf("%s: hit %b index %04h status %04b, expected %b %04h %04b", origin, seen_hit, seen_index,
+                     seen_status, hit, index, status));
+  endtask
+
+  // Bad words planted under stored keys and beside them, in every lane
+  task automatic test_parity();
+    outcome_t    outcome;
+    key_t        keys [4];
+    logic [15:0] indexes [4];
+    logic [12:0] place;
+    logic [15:0] flips;
+    bit          shared;
+    int          other;
+    reset_both();
+    start_stream();
+    wait_ready();
+    for (int i = 0; i < 4; i++) begin
+      keys[i]    = random_key();
+      indexes[i] = 16'h5A00 + 16'(i);
+      run_command(OP_INSERT, keys[i], indexes[i], 12'h3C0, -1, -1, -1, "parity", outcome);
+      if (outcome.location[12])
+        fail("parity: a key of the test went to the cuckoo stash");
+      parity_place[keys[i]] = outcome.location;
+      pool.push_back(keys[i]);
+    end
+    for (int i = 0; i < 4; i++)
+      expect_result(keys[i], 1'b1, indexes[i], 4'b0000, "parity: good word");
+
+    // A flipped index bit under key 0 and a flipped parity bit under key 1
+    plant_fault(parity_place[keys[0]], 64'h0000_0000_0000_1000);
+    expect_result(keys[0], 1'b0, 16'h0, 4'b1000, "parity: index bit flipped");
+    plant_fault(parity_place[keys[1]], 64'h8000_0000_0000_0000);
+    expect_result(keys[1], 1'b0, 16'h0, 4'b1000, "parity: parity bit flipped");
+    parity_expect(0, keys[2], shared, flips);
+    if (shared)
+      note("parity: key 2 reads a planted word itself, so the check of a good word beside bad ones is left out");
+    else
+      expect_result(keys[2], 1'b1, indexes[2], 4'b0000, "parity: good word beside bad ones");
+
+    // Two flipped bits keep even parity, so the word is taken as it reads.
+    clear_faults();
+    plant_fault(parity_place[keys[2]], 64'h0000_0000_0000_3000);
+    expect_result(keys[2], 1'b1, indexes[2] ^ 16'h0003, 4'b0000, "parity: two bits flipped");
+
+    // A bad word in each other way of key 3 makes the key miss, although its
+    // own word is good.
+    for (int step = 1; step < 4; step++) begin
+      clear_faults();
+      other = (parity_place[keys[3]][11:10] + step) % 4;
+      place = {1'b0, 2'(other), cuckoo_index(keys[3].vlan, 11'(fold_id_of[{1'b0, keys[3].src}]),
+                                             11'(fold_id_of[{1'b1, keys[3].grp}]), other)};
+      plant_fault(place, 64'h1);
+      expect_result(keys[3], 1'b0, 16'h0, 4'b1000, $sformatf("parity: bad word in way %0d", other));
+    end
+
+    // Slot results keep bit 3 at 0.
+    expect_probe(keys[3], 1'b1, "parity: key in a slot beside a bad word");
+
+    clear_faults();
+    for (int i = 0; i < 4; i++)
+      expect_result(keys[i], 1'b1, indexes[i], 4'b0000, "parity: faults cleared");
+    drain();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2415,6 +2550,7 @@
       "resets":   test_resets();
       "xcheck":   test_xcheck();
       "cut_fetch": test_cut_fetch();
+      "parity":   test_parity();
       default:    fail({"unknown test ", test_name});
     endcase
     note($sformatf("%0d register accesses, %0d commands, %0d cycles", accesses, commands, cycle));
