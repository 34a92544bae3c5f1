diff -ruN a/rtl/msl_cuckoo_table.v b/rtl/msl_cuckoo_table.v
--- a/rtl/msl_cuckoo_table.v	2026-12-24 08:47:38.181092036 +0000
+++ b/rtl/msl_cuckoo_table.v	2026-12-24 08:47:48.313573639 +0000
@@ -25,6 +25,7 @@
   input  wire [7:0]  clear_row,
 
   output reg         hit,
+  output reg         parity_error,
   output reg  [15:0] index
 );
 
@@ -100,6 +101,7 @@
   // ==========================================================================
 
   wire [3:0]  way_hit;
+  wire [3:0]  way_parity_error;
   wire [15:0] way_index [0:3];
 
   genvar way;
@@ -143,6 +145,7 @@
         .macro_write      (bank_write),
         .macro_write_data (hold_data),
         .hit              (way_hit[way]),
+        .parity_error     (way_parity_error[way]),
         .index            (way_index[way])
       );
     end
@@ -174,20 +177,24 @@
   // ==========================================================================
 
   // A key moved by the update engine can sit in two places for a while, with
-  // the same word in both, so the lowest way wins.
+  // the same word in both, so the lowest way wins. A way whose word failed
+  // its parity check never hits, and the stash is not checked.
   reg  [15:0] select_index;
   reg         r6_lookup;
   reg         r5_lookup;
+  wire [3:0]  way_found;
   wire        select_clock;
 
+  assign way_found = way_hit & ~way_parity_error;
+
   always @(*) begin
-    if (way_hit[0]) begin
+    if (way_found[0]) begin
       select_index = way_index[0];
-    end else if (way_hit[1]) begin
+    end else if (way_found[1]) begin
       select_index = way_index[1];
-    end else if (way_hit[2]) begin
+    end else if (way_found[2]) begin
       select_index = way_index[2];
-    end else if (way_hit[3]) begin
+    end else if (way_found[3]) begin
       select_index = way_index[3];
     end else begin
       select_index = stash_index;
@@ -205,7 +212,8 @@
   end
 
   always @(posedge clk) begin
-    hit <= (|way_hit) | stash_hit;
+    hit          <= (|way_found) | stash_hit;
+    parity_error <= |way_parity_error;
   end
 
   msl_clock_gate u_select_gate (
diff -ruN a/rtl/msl_cuckoo_way.v b/rtl/msl_cuckoo_way.v
--- a/rtl/msl_cuckoo_way.v	2026-12-24 08:47:38.180714969 +0000
+++ b/rtl/msl_cuckoo_way.v	2026-12-24 10:27:22.107443391 +0000
@@ -18,6 +18,7 @@
   input  wire [63:0] macro_write_data,
 
   output reg         hit,
+  output reg         parity_error,
   output reg  [15:0] index
 );
 
@@ -57,13 +58,10 @@
   // Banks
   // ==========================================================================
 
-  // Parity [63] and flags [11:0] are not used by the lookup.
-  /* verilator lint_off UNUSEDSIGNAL */
   wire [63:0] bank0_data;
   wire [63:0] bank1_data;
   wire [63:0] bank2_data;
   wire [63:0] bank3_data;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   msl_sram_256x64 u_bank0 (
     .clk        (clk),
@@ -102,13 +100,14 @@
   );
 
   // ==========================================================================
-  // R6: compare and bank select
+  // R6: compare, parity and bank select
   // ==========================================================================
 
   // Every bank is compared and the bank is chosen after the compare, which
   // keeps the wide select out of the path from the macros. The select also
   // keeps the unknown data of idle banks out of the result.
   wire [3:0]  bank_match;
+  wire [3:0]  bank_parity;
   wire [15:0] selected_index;
   wire        index_clock;
 
@@ -117,13 +116,22 @@
   assign bank_match[2] = bank2_data[62] & (bank2_data[61:28] == compare_key);
   assign bank_match[3] = bank3_data[62] & (bank3_data[61:28] == compare_key);
 
+  // Each bank's parity tree sits beside its macro pins, so that one wire per
+  // bank crosses to the select. The check has a register of its own and is
+  // applied to the hit in R7, which keeps it off the compare path.
+  assign bank_parity[0] = ^bank0_data;
+  assign bank_parity[1] = ^bank1_data;
+  assign bank_parity[2] = ^bank2_data;
+  assign bank_parity[3] = ^bank3_data;
+
   assign selected_index = ({16{compare_bank[0]}} & bank0_data[27:12])
                         | ({16{compare_bank[1]}} & bank1_data[27:12])
                         | ({16{compare_bank[2]}} & bank2_data[27:12])
                         | ({16{compare_bank[3]}} & bank3_data[27:12]);
 
   always @(posedge clk) begin
-    hit <= compare_valid & (|(compare_bank & bank_match));
+    hit          <= compare_valid & (|(compare_bank & bank_match));
+    parity_error <= compare_valid & (|(compare_bank & bank_parity));
   end
 
   msl_clock_gate u_index_gate (
diff -ruN a/rtl/msl_lane.v b/rtl/msl_lane.v
--- a/rtl/msl_lane.v	2026-12-24 08:47:38.181496384 +0000
+++ b/rtl/msl_lane.v	2026-12-24 08:47:50.437729752 +0000
@@ -307,6 +307,7 @@
 
   wire        r4_lookup;
   wire        cuckoo_hit;
+  wire        cuckoo_parity_error;
   wire [15:0] cuckoo_index;
 
   assign r4_lookup = r4_valid & ~r4_slot & ~r4_cleared & source_found & group_found;
@@ -327,6 +328,7 @@
     .clear_write     (clear_write),
     .clear_row       (clear_row),
     .hit             (cuckoo_hit),
+    .parity_error    (cuckoo_parity_error),
     .index           (cuckoo_index)
   );
 
@@ -432,22 +434,23 @@
   // ==========================================================================
 
   msl_lane_result u_result (
-    .clk         (clk),
-    .reset       (reset),
-    .scan_en     (scan_en),
-    .valid       (r7_valid),
-    .tag         (r7_tag),
-    .slot        (r7_slot),
-    .cleared     (r7_cleared),
-    .source_miss (r7_source_miss),
-    .group_miss  (r7_group_miss),
-    .hit         (cuckoo_hit),
-    .index       (cuckoo_index),
-    .res_valid   (res_valid),
-    .res_tag     (res_tag),
-    .res_hit     (res_hit),
-    .res_index   (res_index),
-    .res_status  (res_status)
+    .clk          (clk),
+    .reset        (reset),
+    .scan_en      (scan_en),
+    .valid        (r7_valid),
+    .tag          (r7_tag),
+    .slot         (r7_slot),
+    .cleared      (r7_cleared),
+    .source_miss  (r7_source_miss),
+    .group_miss   (r7_group_miss),
+    .hit          (cuckoo_hit),
+    .parity_error (cuckoo_parity_error),
+    .index        (cuckoo_index),
+    .res_valid    (res_valid),
+    .res_tag      (res_tag),
+    .res_hit      (res_hit),
+    .res_index    (res_index),
+    .res_status   (res_status)
   );
 
 endmodule
diff -ruN a/rtl/msl_lane_result.v b/rtl/msl_lane_result.v
--- a/rtl/msl_lane_result.v	2026-12-24 08:47:38.181332877 +0000
+++ b/rtl/msl_lane_result.v	2026-12-24 08:47:48.313962818 +0000
@@ -15,6 +15,7 @@
   input  wire        source_miss,
   input  wire        group_miss,
   input  wire        hit,
+  input  wire        parity_error,
   input  wire [15:0] index,
 
   output reg         res_valid,
@@ -42,7 +43,7 @@
     end else if (cleared) begin
       status = 4'b0011;
     end else begin
-      status = {2'b00, group_miss, source_miss};
+      status = {parity_error, 1'b0, group_miss, source_miss};
     end
   end
 
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 08:47:38.182247392 +0000
+++ b/doc/interface.rst	2026-12-24 09:18:30.194770215 +0000
@@ -94,8 +94,7 @@
 0    source missed  The source is in neither its four candidate slots nor the source stash
 1    group missed   The group is in neither its four candidate slots nor the group stash
 2    slot           The key arrived with key_slot and was not looked up
-3    reserved       Reads 0. The later parity change reports a bad cuckoo entry here
-                    (section 2.5)
+3    parity error   A cuckoo word read for the key failed its parity check (section 2.5)
 ===  =============  ======================================================================
 
 2.3 Result rules
@@ -109,7 +108,8 @@
 ====  ==================================================  =========  =========  ====================================
 1     ``key_slot`` = 1 in the key's cycle                 0          0          4'b0100
 2     Lane clearing its tables after reset (section 6.1)  0          0          4'b0011
-3     Otherwise                                           see below  see below  {2'b00, group missed, source missed}
+3     Otherwise                                           see below  see below  {parity error, 1'b0, group missed,
+                                                                                  source missed}
 ====  ==================================================  =========  =========  ====================================
 
 Under rule 3 an all-zero source or group always misses, because zero marks an
@@ -145,11 +145,22 @@
 2.5 Parity change
 -----------------
 
-The frozen design reads status bit 3 as 0. A later change, delivered as an
-ECO, will make each lane check the parity bit of the cuckoo entries that it
-reads and report a bad entry as a miss in bit 3. Its exact rule will be
-given with the change. Ports, latency and every other rule stay as they
-are.
+A lookup under rule 3 reads one 64-bit word in each of the four cuckoo ways,
+at the key's candidate index. Each word is checked for even parity, so it
+passes when the XOR of all its 64 bits is 0. The engine writes every word
+with bit 63 set to the XOR of bits 62:0, and an empty word (all zeros)
+passes. The check follows these rules:
+
+* A way whose word fails never hits, whatever its valid bit and key fields
+  hold. The key can still hit in another way or in the cuckoo stash, and
+  then returns that entry's index.
+* Status bit 3 is set when at least one of the four words fails, whether or
+  not the key hits.
+* The cuckoo stash is held in flip-flops and is not checked.
+* No cuckoo word is read under rules 1 and 2 or after a fold miss, so those
+  results keep bit 3 at 0.
+
+The check adds no cycle, and the ports and every other rule are unchanged.
 
 3 Register port
 ===============
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-24 08:47:38.182489316 +0000
+++ b/doc/plan.rst	2026-12-24 09:18:30.194182983 +0000
@@ -101,8 +101,10 @@
 
 An entry matches a key when its valid bit is 1 and bits 61:28 equal the key,
 which is a 35-bit compare. A delete writes the whole word to zero, whose
-parity is also zero. The frozen design carries the parity bit without
-checking it.
+parity is also zero. Every cuckoo word that a lookup reads is checked for
+even parity. A word that fails never hits, and the result reports it in
+status bit 3 (Interface Specification, section 2.5). Stash entries are
+flip-flops and are not checked.
 
 2.4 Shadows and counts
 ----------------------
@@ -201,16 +203,20 @@
        Cuckoo stash compare (2S entries). Key copies beside each
        way
 R6     Cuckoo read and 35-bit compare in each bank, then bank      Cuckoo pin channels    490 ps, 120 ps of slack kept
-       select per way. Each way's hit and index registered
-R7     Way select, merged with the stash hit and the fold misses   Cuckoo region          450 ps
+       select per way. Parity of each way's selected word. Each
+       way's hit, parity error and index registered
+R7     Way select of the ways without a parity error, merged with  Cuckoo region          450 ps
+       the stash hit and the fold misses. Parity errors merged
 R8     Status and result formation                                 East strip             400 ps
 R9     Output registers                                            East edge              270 ps from clock pin to output pin
 =====  ==========================================================  =====================  =======================================
 
-R6 is the tightest stage, and the later parity check lands there, so it keeps
+R6 is the tightest stage, and the parity check lands there, so it keeps
 120 ps of setup slack at SS after routing, and the cuckoo pin channels are
-placed below 55% local density. The parity tree of that change runs beside
-the 35-bit compare and joins it in the last gate before the R6 registers.
+placed below 55% local density. The parity tree of each way runs beside the
+35-bit compare on the word of the selected bank and ends in a register of
+its own, so the compare path gains no gate. The parity errors mask the way
+hits in R7. The check was added to the frozen lane as an ECO (section 11).
 Work may move between stages as long as the latency stays exactly nine
 cycles and no budget above is exceeded.
 
