diff -ru a/rtl/partition/ispm_bank.sv b/rtl/partition/ispm_bank.sv
--- a/rtl/partition/ispm_bank.sv	2026-12-21 01:01:15.620012129 +0000
+++ b/rtl/partition/ispm_bank.sv	2026-12-21 01:01:21.678091420 +0000
@@ -23,6 +23,7 @@
   logic         fill_grant;
   logic         fill_pending;
   logic         head_valid;
+  logic         tail_valid;
   logic [8:0]   head_index;
   logic [127:0] head_data;
   logic [8:0]   read_index;
@@ -55,7 +56,8 @@
 
   // grant, cycle 4
   // fill writes are held off in reset cycles, so that a write still buffered
-  // when reset takes effect is lost as a whole
+  // when reset takes effect is lost as a whole. A write that has waited
+  // FILL_WAIT_LIMIT cycles takes the bank whatever the cores request.
   assign fill_pending = head_valid & rst_n;
 
   ispm_bank_arbiter u_arbiter (
@@ -63,6 +65,7 @@
     .rst_n          (rst_n),
     .request        (request_valid),
     .fill_request   (fill_pending),
+    .fill_second    (tail_valid),
     .next_arb_fixed (cfg_arb_fixed),
     .next_arb_first (cfg_arb_first),
     .grant          (grant),
@@ -81,6 +84,7 @@
     .head_valid         (head_valid),
     .head_index         (head_index),
     .head_data          (head_data),
+    .tail_valid         (tail_valid),
     .fill_credit_return (fill_credit_return)
   );
 
diff -ru a/rtl/partition/ispm_bank_arbiter.sv b/rtl/partition/ispm_bank_arbiter.sv
--- a/rtl/partition/ispm_bank_arbiter.sv	2026-12-21 01:01:15.620082287 +0000
+++ b/rtl/partition/ispm_bank_arbiter.sv	2026-12-21 01:01:21.677655710 +0000
@@ -1,8 +1,11 @@
-module ispm_bank_arbiter (
+module ispm_bank_arbiter #(
+  parameter logic [4:0] FILL_WAIT_LIMIT = 5'd16
+) (
   input  logic       clk,
   input  logic       rst_n,
   input  logic [7:0] request,
   input  logic       fill_request,
+  input  logic       fill_second,
   input  logic       next_arb_fixed,
   input  logic [2:0] next_arb_first,
   output logic [7:0] grant,
@@ -29,6 +32,14 @@
   logic [7:0]  newly_listed;
   logic [7:0]  replay_due;
 
+  logic [4:0]  head_age;
+  logic [4:0]  second_age;
+  logic        fill_forced;
+  logic [7:0]  chosen;
+  logic        head_stays;
+  logic        second_up;
+  logic        second_stays;
+
   // bit of pair_older that is set when core low is older than core high
   function automatic int pair_index(int low, int high);
     return 7 * low - (low * (low - 1)) / 2 + high - low - 1;
@@ -76,9 +87,38 @@
   end
 
   assign priority_grant = (|upper_request) ? upper_grant : lower_grant;
-  assign grant          = (|listed_request) ? age_grant : priority_grant;
-  assign grant_valid    = |request;
-  assign fill_grant     = fill_request & ~grant_valid;
+  assign chosen         = (|listed_request) ? age_grant : priority_grant;
+
+  // a forced cycle writes the head and nothing else: every requesting core
+  // is denied, so the list and the replay counts move as in any conflict
+  assign fill_forced = fill_request & (head_age == FILL_WAIT_LIMIT);
+  assign grant       = chosen & ~{8{fill_forced}};
+  assign grant_valid = (|request) & ~fill_forced;
+  assign fill_grant  = fill_request & (~(|request) | fill_forced);
+
+  // write ages, counted from the cycle after fill_in_valid
+  assign head_stays   = fill_request & ~fill_grant;
+  assign second_up    = fill_grant & fill_second;
+  assign second_stays = fill_second & ~fill_grant;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_age   <= '0;
+      second_age <= '0;
+    end else begin
+      if (second_up)
+        head_age <= second_age + 5'd1;
+      else if (head_stays)
+        head_age <= head_age + 5'd1;
+      else
+        head_age <= '0;
+
+      if (second_stays)
+        second_age <= second_age + 5'd1;
+      else
+        second_age <= '0;
+    end
+  end
 
   // denied list
   assign denied       = request & ~grant;
diff -ru a/rtl/partition/ispm_fill_buffer.sv b/rtl/partition/ispm_fill_buffer.sv
--- a/rtl/partition/ispm_fill_buffer.sv	2026-12-21 01:01:15.620138084 +0000
+++ b/rtl/partition/ispm_fill_buffer.sv	2026-12-21 01:01:21.677912855 +0000
@@ -9,10 +9,10 @@
   output logic         head_valid,
   output logic [8:0]   head_index,
   output logic [127:0] head_data,
+  output logic         tail_valid,
   output logic         fill_credit_return
 );
 
-  logic         tail_valid;
   logic [8:0]   tail_index;
   logic [127:0] tail_data;
   logic         write_done;
