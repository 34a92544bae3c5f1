diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst	2026-12-25 16:09:58.714479765 +0000
+++ b/doc/integration.rst	2026-12-25 16:09:58.724437958 +0000
@@ -210,14 +210,14 @@
 8 Parity change
 ===============
 
-After sign-off, one change will arrive as an ECO on the signed-off lane.
-Each lane will check the parity bit of the cuckoo entries that it reads,
-which the engine already writes, and report a bad entry as a miss with
-status bit 3 set. The change sits in R6 beside the cuckoo macros, where
-120 ps of setup slack are kept for it. The outline, the pins, the macro
-placement, the 9-cycle latency and the abstract (LEF) stay as they are, and
-the four lanes keep one abstract. The ECO meets the same limits as the
-frozen design at both levels, including flat timing.
+After sign-off, one change arrived as an ECO on the signed-off lane. Each
+lane checks the parity bit of the cuckoo entries that it reads, which the
+engine already writes, and reports a bad entry as a miss with status bit 3
+set (Interface Specification, section 2.5). The change sits in R6 beside the
+cuckoo macros, where 120 ps of setup slack were kept for it. The outline,
+the pins, the macro placement, the 9-cycle latency and the abstract (LEF)
+stay as they are, and the four lanes keep one abstract. The ECO must meet
+the same limits as the frozen design at both levels, including flat timing.
 
 For the chip, the ECO brings a new netlist, GDS, SPEF and Liberty of both
 levels, and no change of pins, budgets or floorplan. The chip re-reads those
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 16:09:58.714613215 +0000
+++ b/doc/interface.rst	2026-12-25 16:09:58.724717722 +0000
@@ -94,8 +94,7 @@
 0    source missed  The source is in neither its four candidate slots nor the source stash
 1    group missed   The group is in neither its four candidate slots nor the group stash
 2    slot           The key arrived with key_slot and was not looked up
-3    reserved       Reads 0. The later parity change reports a bad cuckoo entry here
-                    (section 2.5)
+3    parity error   A cuckoo word read for the key failed its parity check (section 2.5)
 ===  =============  ======================================================================
 
 2.3 Result rules
@@ -109,14 +108,16 @@
 ====  ==================================================  =========  =========  ====================================
 1     ``key_slot`` = 1 in the key's cycle                 0          0          4'b0100
 2     Lane clearing its tables after reset (section 6.1)  0          0          4'b0011
-3     Otherwise                                           see below  see below  {2'b00, group missed, source missed}
+3     Otherwise                                           see below  see below  {parity error, 1'b0, group missed,
+                                                                                  source missed}
 ====  ==================================================  =========  =========  ====================================
 
 Under rule 3 an all-zero source or group always misses, because zero marks an
 empty fold entry. ``hit`` is 1 when the source and the group are both found
 and a cuckoo entry with valid bit 1 and key {vlan, source ID, group ID} is
 found, either at the key's candidate index in one of the four ways or in the
-cuckoo stash. ``index`` is then bits 27:12 of that entry, and otherwise 0. A
+cuckoo stash, and no cuckoo word read for the key fails its parity check
+(section 2.5). ``index`` is then bits 27:12 of that entry, and otherwise 0. A
 fold miss forces ``hit`` = 0 and ``index`` = 0. The IDs, the hashes and the
 entry format are given in the Design Plan, sections 2 and 3.
 
@@ -142,14 +143,24 @@
 * An ID is never given to a new address while a key that read the old
   address is still in a lane.
 
-2.5 Parity change
------------------
+2.5 Parity check
+----------------
 
-The frozen design reads status bit 3 as 0. A later change, delivered as an
-ECO, will make each lane check the parity bit of the cuckoo entries that it
-reads and report a bad entry as a miss in bit 3. Its exact rule will be
-given with the change. Ports, latency and every other rule stay as they
-are.
+A lookup under rule 3 reads one 64-bit word in each of the four cuckoo ways,
+at the key's candidate index. Each word is checked for even parity, and it
+passes when the XOR of all its 64 bits is 0. The engine writes bit 63 of
+every word as the XOR of bits 62:0, and an empty word (all zeros) passes.
+
+When at least one of the four words fails, the lookup is a miss whatever the
+ways and the cuckoo stash hold: ``hit`` = 0, ``index`` = 0 and status bit 3
+is 1. The other status bits follow rule 3. Status bit 3 is therefore never 1
+together with a hit. When all four words pass, bit 3 is 0.
+
+The cuckoo stash is held in flip-flops and is not checked. No cuckoo word is
+read under rules 1 and 2 or after a fold miss, so those results keep bit 3
+at 0. A word with an even number of flipped bits passes and is used as it
+reads. The check was added to the signed-off lane as an ECO. It adds no
+cycle, and the ports and every other rule are unchanged.
 
 3 Register port
 ===============
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-25 16:09:58.714365150 +0000
+++ b/doc/plan.rst	2026-12-25 16:09:58.870465128 +0000
@@ -101,8 +101,10 @@
 
 An entry matches a key when its valid bit is 1 and bits 61:28 equal the key,
 which is a 35-bit compare. A delete writes the whole word to zero, whose
-parity is also zero. The frozen design carries the parity bit without
-checking it.
+parity is also zero. Every cuckoo word that a lookup reads is checked for
+even parity, and a lookup that reads a failing word misses and sets status
+bit 3 (Interface Specification, section 2.5). The stash entries are
+flip-flops and are not checked.
 
 2.4 Shadows and counts
 ----------------------
@@ -200,17 +202,22 @@
        macro addresses, or the held write when R4 holds the slot.  region
        Cuckoo stash compare (2S entries). Key copies beside each
        way
-R6     Cuckoo read and 35-bit compare in each bank, then bank      Cuckoo pin channels    490 ps, 120 ps of slack kept
-       select per way. Each way's hit and index registered
-R7     Way select, merged with the stash hit and the fold misses   Cuckoo region          450 ps
+R6     Cuckoo read, 35-bit compare and parity in each bank, then   Cuckoo pin channels    490 ps, 120 ps of slack kept
+       bank select per way. Each way's hit, parity error and
+       index registered
+R7     Way select, merged with the stash hit and the fold misses.  Cuckoo region          450 ps
+       A parity error in any way clears the hit
 R8     Status and result formation                                 East strip             400 ps
 R9     Output registers                                            East edge              270 ps from clock pin to output pin
 =====  ==========================================================  =====================  =======================================
 
-R6 is the tightest stage, and the later parity check lands there, so it keeps
+R6 is the tightest stage, and the parity check lands there, so it keeps
 120 ps of setup slack at SS after routing, and the cuckoo pin channels are
-placed below 55% local density. The parity tree of that change runs beside
-the 35-bit compare and joins it in the last gate before the R6 registers.
+placed below 55% local density. The parity tree of each bank runs beside its
+35-bit compare, and each way's parity error ends in a register of its own
+rather than in the last gate of the compare, so that the ECO leaves the
+compare path as it was routed. The errors of the four ways clear the hit in
+R7, which has the slack for one more gate.
 Work may move between stages as long as the latency stays exactly nine
 cycles and no budget above is exceeded.
 
diff -ruN a/rtl/msl_cuckoo_table.v b/rtl/msl_cuckoo_table.v
--- a/rtl/msl_cuckoo_table.v	2026-12-25 16:09:58.713291837 +0000
+++ b/rtl/msl_cuckoo_table.v	2026-12-25 16:09:58.722866020 +0000
@@ -28,6 +28,7 @@
   input  wire [7:0]  clear_row,
 
   output reg         hit,
+  output reg         parity_error,
   output reg  [15:0] index
 );
 
@@ -143,6 +144,7 @@
   // ==========================================================================
 
   wire [3:0]  way_hit;
+  wire [3:0]  way_parity_error;
   wire [15:0] way_index [0:3];
 
   generate
@@ -174,6 +176,7 @@
         .macro_write      (bank_write),
         .macro_write_data (hold_data),
         .hit              (way_hit[way]),
+        .parity_error     (way_parity_error[way]),
         .index            (way_index[way])
       );
     end
@@ -201,7 +204,7 @@
   );
 
   // ==========================================================================
-  // R7: way select
+  // R7: way select and parity
   // ==========================================================================
 
   // A key moved by the update engine can sit in two places for a while, with
@@ -235,8 +238,12 @@
     end
   end
 
+  // A word that fails its parity check in any way turns the lookup into a
+  // miss, even where another way or the stash holds the key. The index needs
+  // no mask, since R8 clears it without a hit.
   always @(posedge clk) begin
-    hit <= (|way_hit) | stash_hit;
+    hit          <= ((|way_hit) | stash_hit) & ~(|way_parity_error);
+    parity_error <= |way_parity_error;
   end
 
   msl_clock_gate u_select_gate (
diff -ruN a/rtl/msl_cuckoo_way.v b/rtl/msl_cuckoo_way.v
--- a/rtl/msl_cuckoo_way.v	2026-12-25 16:09:58.713035657 +0000
+++ b/rtl/msl_cuckoo_way.v	2026-12-25 16:09:58.723591761 +0000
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
--- a/rtl/msl_lane.v	2026-12-25 16:09:58.713615885 +0000
+++ b/rtl/msl_lane.v	2026-12-25 16:09:58.723915819 +0000
@@ -317,6 +317,7 @@
 
   wire        r4_lookup;
   wire        cuckoo_hit;
+  wire        cuckoo_parity_error;
   wire [15:0] cuckoo_index;
 
   assign r4_lookup = r4_valid & ~r4_slot & ~r4_cleared & source_found & group_found;
@@ -339,6 +340,7 @@
     .clear_write     (clear_write),
     .clear_row       (clear_row),
     .hit             (cuckoo_hit),
+    .parity_error    (cuckoo_parity_error),
     .index           (cuckoo_index)
   );
 
@@ -444,22 +446,23 @@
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
--- a/rtl/msl_lane_result.v	2026-12-25 16:09:58.713512100 +0000
+++ b/rtl/msl_lane_result.v	2026-12-25 16:09:58.724213647 +0000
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
 
