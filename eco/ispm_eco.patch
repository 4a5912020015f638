diff -ruN a/rtl/partition/ispm_bank.sv b/rtl/partition/ispm_bank.sv
--- a/rtl/partition/ispm_bank.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/rtl/partition/ispm_bank.sv	2026-12-21 05:54:27.560741974 +0000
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
 
diff -ruN a/rtl/partition/ispm_bank_arbiter.sv b/rtl/partition/ispm_bank_arbiter.sv
--- a/rtl/partition/ispm_bank_arbiter.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/rtl/partition/ispm_bank_arbiter.sv	2026-12-21 05:54:27.561231997 +0000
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
diff -ruN a/rtl/partition/ispm_fill_buffer.sv b/rtl/partition/ispm_fill_buffer.sv
--- a/rtl/partition/ispm_fill_buffer.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/rtl/partition/ispm_fill_buffer.sv	2026-12-21 05:54:27.561623242 +0000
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
diff -ruN a/tb/ispm_partition_tb.sv b/tb/ispm_partition_tb.sv
--- a/tb/ispm_partition_tb.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/tb/ispm_partition_tb.sv	2026-12-21 05:54:27.565862098 +0000
@@ -3,9 +3,9 @@
   localparam int MAX_WRITES = 1 << 16;
   localparam int HISTORY = 64;
   localparam int REPLAY_DELAY = 6;
-  localparam int WAIT_BOUND = 48;
+  localparam int WAIT_BOUND = 96;
   localparam int WINDOW = 8;
-  localparam int FILL_IDLE_LIMIT = 24;
+  localparam int FILL_WAIT_LIMIT = 16;
 
   localparam int KIND_IDLE = 0;
   localparam int KIND_RANDOM = 1;
@@ -137,7 +137,15 @@
   int write_count = 0;
   int fifo_serial [2];
   int fifo_length = 0;
-  int head_idle_count = 0;
+  int buffer_serial [2];
+  int buffer_length = 0;
+  bit credit_due [HISTORY];
+  int credit_serial [HISTORY];
+  logic [7:0] request_pins [HISTORY];
+  bit fixed_pins [HISTORY];
+  int worst_fill_wait = 0;
+  int forced_rotating = 0;
+  int forced_fixed = 0;
   int fills_sent = 0;
   int credits_seen = 0;
   bit fill_pending [512];
@@ -149,7 +157,6 @@
   int read_cycle_log [512][8];
   int read_serial_log [512][8];
   int read_log_next [512];
-  bit idle_cycle [HISTORY];
 
   function automatic logic [127:0] bundle_data(int index, int serial);
     logic [31:0] mix;
@@ -184,16 +191,17 @@
     first_core = 0;
   endfunction
 
-  function automatic int arbitrate(int at, logic [7:0] request);
+  // a forced fill cycle grants no core and denies every requesting one
+  function automatic int arbitrate(int at, logic [7:0] request, bit forced);
     int winner;
     int kept;
     int kept_core [8];
 
     winner = -1;
     for (int position = 0; position < list_length; position++)
-      if (winner < 0 && request[listed_core[position]])
+      if (!forced && winner < 0 && request[listed_core[position]])
         winner = listed_core[position];
-    if (winner < 0 && request != 0) begin
+    if (!forced && winner < 0 && request != 0) begin
       if (fixed_mode) begin
         for (int step = 7; step >= 0; step--)
           if (request[(first_core + step) % 8])
@@ -385,9 +393,9 @@
     fill_pending[index] = 1'b1;
     newest_serial[index] = write_count;
     fifo_serial[fifo_length] = write_count;
-    if (fifo_length == 0)
-      head_idle_count = 0;
     fifo_length++;
+    buffer_serial[buffer_length] = write_count;
+    buffer_length++;
     fills_sent++;
     fill_in_valid = 1'b1;
     fill_in_index = 9'(index);
@@ -403,6 +411,7 @@
   task automatic tick();
     int winner;
     int slot;
+    bit forced;
 
     reset_pin_high[cycle % HISTORY] = !reset_plan;
     rst_n = !reset_plan;
@@ -429,10 +438,13 @@
 
     plan_fill();
 
-    // arbitration of the next cycle
+    // arbitration of the next cycle; the head write is made in a cycle with
+    // no request, or forced when it has waited FILL_WAIT_LIMIT cycles
     slot = (cycle + 3) % HISTORY;
-    idle_cycle[(cycle + 1) % HISTORY] = 1'b0;
     expect_valid[slot] = 1'b0;
+    credit_due[(cycle + 2) % HISTORY] = 1'b0;
+    request_pins[cycle % HISTORY] = plan_valid;
+    fixed_pins[cycle % HISTORY] = cfg_arb_fixed;
     if (in_reset(cycle + 1)) begin
       reset_reference();
       winner = -1;
@@ -441,8 +453,14 @@
         fixed_mode = cfg_arb_fixed;
         first_core = int'(cfg_arb_first);
       end
-      winner = arbitrate(cycle + 1, plan_valid);
-      idle_cycle[(cycle + 1) % HISTORY] = plan_valid == 0;
+      forced = buffer_length > 0 && cycle + 1 == write_arrival[buffer_serial[0]] + FILL_WAIT_LIMIT + 1;
+      winner = arbitrate(cycle + 1, plan_valid, forced);
+      if (buffer_length > 0 && (forced || plan_valid == 0)) begin
+        credit_due[(cycle + 2) % HISTORY] = 1'b1;
+        credit_serial[(cycle + 2) % HISTORY] = buffer_serial[0];
+        buffer_serial[0] = buffer_serial[1];
+        buffer_length--;
+      end
       if (winner >= 0) begin
         expect_valid[slot] = 1'b1;
         expect_core[slot] = winner;
@@ -484,10 +502,14 @@
     read_log_next[index] = (read_log_next[index] + 1) % 8;
   endfunction
 
+  // the credit of a write made in cycle w is at the pins in cycle w + 1; the
+  // write waited from the cycle after its fill_in_valid to the cycle before
+  // it was made, and it was forced if the bank had a request in cycle w
   function automatic void credit_arrived();
     int serial;
     int index;
-    int last_idle;
+    int written;
+    int wait_cycles;
 
     if (fifo_length == 0) begin
       fail("fill_credit_return with no fill write outstanding");
@@ -496,35 +518,40 @@
     serial = fifo_serial[0];
     fifo_serial[0] = fifo_serial[1];
     fifo_length--;
-    head_idle_count = 0;
     credits_seen++;
     credit_cycle = cycle;
     index = write_index[serial];
     fill_pending[index] = 1'b0;
+    if (!credit_due[cycle % HISTORY] || credit_serial[cycle % HISTORY] != serial)
+      fail($sformatf("credit of fill write %0d to index %0d not predicted in this cycle", serial, index));
 
-    // the write took the last idle bank cycle before the credit at the latest
-    last_idle = -1;
-    for (int at = cycle - 1; at > write_arrival[serial] && at > cycle - HISTORY + 4; at--)
-      if (last_idle < 0 && idle_cycle[at % HISTORY])
-        last_idle = at;
-    if (last_idle < 0) begin
-      fail($sformatf("fill write %0d to index %0d returned its credit with no idle bank cycle since it arrived",
-                     serial, index));
-      return;
+    written = cycle - 1;
+    wait_cycles = cycle - write_arrival[serial] - 2;
+    if (wait_cycles > worst_fill_wait)
+      worst_fill_wait = wait_cycles;
+    if (wait_cycles > FILL_WAIT_LIMIT)
+      fail($sformatf("fill write %0d to index %0d waited %0d cycles", serial, index, wait_cycles));
+    if (request_pins[(cycle - 2) % HISTORY] != 0) begin
+      if (fixed_pins[(cycle - 2) % HISTORY])
+        forced_fixed++;
+      else
+        forced_rotating++;
     end
-    floor_from[index][floor_next[index]] = last_idle + 1;
+
+    floor_from[index][floor_next[index]] = written + 1;
     floor_serial[index][floor_next[index]] = serial;
     floor_next[index] = (floor_next[index] + 1) % 4;
     for (int entry = 0; entry < 8; entry++)
-      if (read_cycle_log[index][entry] > last_idle && read_serial_log[index][entry] < serial)
-        fail($sformatf("read of index %0d in cycle %0d returned write %0d after write %0d took bank cycle %0d or earlier",
-                       index, read_cycle_log[index][entry], read_serial_log[index][entry], serial, last_idle));
+      if (read_cycle_log[index][entry] > written && read_serial_log[index][entry] < serial)
+        fail($sformatf("read of index %0d in cycle %0d returned write %0d after write %0d was made in cycle %0d",
+                       index, read_cycle_log[index][entry], read_serial_log[index][entry], serial, written));
   endfunction
 
   function automatic void lose_fill_writes();
     for (int entry = 0; entry < fifo_length; entry++)
       fill_pending[write_index[fifo_serial[entry]]] = 1'b0;
     fifo_length = 0;
+    buffer_length = 0;
     fill_index_plan = -1;
   endfunction
 
@@ -567,17 +594,16 @@
         credit_arrived();
       else if (fill_credit_return !== 1'b0)
         fail("fill_credit_return unknown");
-      if (fifo_length > 0 && idle_cycle[(cycle - 1) % HISTORY]) begin
-        head_idle_count++;
-        if (head_idle_count > FILL_IDLE_LIMIT)
-          fail($sformatf("fill write %0d not written after %0d idle bank cycles", fifo_serial[0], head_idle_count));
-      end
+      else if (credit_due[cycle % HISTORY])
+        fail($sformatf("credit of fill write %0d predicted in this cycle, not returned", credit_serial[cycle % HISTORY]));
     end
   endtask
 
   task automatic finish_run();
     $display("cycles %0d, grants %0d, denials %0d, list exits %0d, fill writes %0d, credits %0d, worst wait %0d",
              cycle, grants, denials, list_exits, fills_sent, credits_seen, worst_wait);
+    $display("forced fill writes %0d rotating and %0d fixed, worst fill wait %0d at the pins",
+             forced_rotating, forced_fixed, worst_fill_wait);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -738,6 +764,40 @@
     drain_fills();
   endtask
 
+  // every core requests in every cycle, so each fill write is forced; the
+  // mode changes while writes wait, and a reset falls in a wait
+  task automatic run_fill_starve(int length);
+    int rotating_before;
+    int fixed_before;
+    rotating_before = forced_rotating;
+    fixed_before = forced_fixed;
+    set_kinds(KIND_DIRECTED);
+    fill_enable = 1'b1;
+    fill_percent = 100;
+    for (int step = 0; step < length; step++) begin
+      if (step == length / 4 || step == 3 * length / 4) begin
+        config_plan = 1'b1;
+        config_fixed = 1'b1;
+        config_first = pick(8);
+      end
+      if (step == length / 2) begin
+        reset_plan = 1'b1;
+        tick();
+        reset_plan = 1'b0;
+      end
+      directed_mask = 8'hff;
+      for (int core = 0; core < 8; core++)
+        directed_index[core] = pick(512);
+      tick();
+    end
+    set_kinds(KIND_IDLE);
+    settle(200);
+    drain_fills();
+    if (forced_rotating == rotating_before || forced_fixed == fixed_before)
+      fail($sformatf("%0d forced fill writes in rotating mode and %0d in fixed mode under full requests",
+                     forced_rotating - rotating_before, forced_fixed - fixed_before));
+  endtask
+
   task automatic run_random(int length);
     set_kinds(KIND_RANDOM);
     fill_enable = 1'b1;
@@ -806,7 +866,9 @@
     end
     for (int at = 0; at < HISTORY; at++) begin
       reset_pin_high[at] = 1'b0;
-      idle_cycle[at] = 1'b0;
+      credit_due[at] = 1'b0;
+      request_pins[at] = '0;
+      fixed_pins[at] = 1'b0;
       expect_valid[at] = 1'b0;
     end
     set_kinds(KIND_IDLE);
@@ -826,6 +888,8 @@
     set_mode(1'b1, seed % 8);
     run_review_patterns();
     set_mode(1'b0, 0);
+    run_fill_starve(800);
+    set_mode(1'b0, 0);
     run_random(6000);
     idle_cycles(8);
     finish_run();
diff -ruN a/tb/ispm_ref_model.sv b/tb/ispm_ref_model.sv
--- a/tb/ispm_ref_model.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/tb/ispm_ref_model.sv	2026-12-21 05:54:27.565573576 +0000
@@ -3,6 +3,7 @@
   input  logic [31:0]       cycle,
   input  logic              strict,
   input  logic              stats_clear,
+  input  logic              keep_going,
   input  logic              rst_n,
   input  logic [7:0]        redirect_valid,
   input  logic [7:0][31:0]  redirect_target,
@@ -30,20 +31,29 @@
   output logic [31:0]       loop_hit_count,
   output logic [31:0]       error_count,
   output logic [31:0]       loose_count,
+  output logic [31:0]       worst_fill_wait,
+  output logic [31:0]       fill_writes,
+  output logic [31:0]       forced_writes,
+  output logic [7:0]        forced_rotating,
+  output logic [7:0]        forced_fixed,
   output logic [31:0]       failures
 );
 
   localparam int LB_DEPTH = 14;
   localparam int BANK_LATENCY = 8;
   localparam int LOOP_LATENCY = 2;
-  localparam int WAIT_BOUND = 48;
-  localparam int GAP_BOUND = 49;
+  localparam int WAIT_BOUND = 96;
+  localparam int GAP_BOUND = 97;
   localparam int CONVERT_LATENCY = 8;
   localparam int WINDOW_BUNDLES = 9;
   localparam int CONFIG_SLOTS = 4;
   localparam int QUIET_CYCLES = 32;
   localparam int REPLAY_DELAY = 6;
   localparam int ISSUE_SLOTS = 8;
+  localparam int FILL_WAIT_LIMIT = 16;
+  localparam int CREDITS = 2;
+  localparam int INPUT_BEATS = 2;
+  localparam int PRINT_LIMIT = 20;
   localparam logic [31:0] NEVER = 32'hffff_ffff;
 
   typedef enum logic [1:0] {MODE_IDLE, MODE_FIRST, MODE_ACTIVE} mode_t;
@@ -127,6 +137,27 @@
   logic         bank_fixed;
   logic [2:0]   bank_first;
 
+  // fill path: decoder input buffer, packet state, credits and fence
+  logic [127:0] decode_data [INPUT_BEATS];
+  logic         decode_last [INPUT_BEATS];
+  logic         decode_user [INPUT_BEATS];
+  int           decode_count;
+  fill_state_t  decode_state;
+  logic [11:0]  decode_address;
+  int           credit [8];
+  logic         fence;
+  logic         ready_due;
+  logic         ready_known;
+
+  // fill path: writes on the spine, in each bank's write buffer, and
+  // credits on their way back, each by cycle
+  logic [31:0]  travel_cycle [8][CREDITS];
+  int           travel_count [8];
+  logic [31:0]  arrival_cycle [8][CREDITS];
+  int           buffered [8];
+  logic [31:0]  credit_cycle [8][CREDITS];
+  int           returning [8];
+
   logic trace = 1'b0;
   int quiet = 0;
   logic rst_delay1 = 1'b1;
@@ -147,6 +178,11 @@
     worst_bank_latency = 0;
     worst_loop_latency = 0;
     worst_gap = 0;
+    worst_fill_wait = 0;
+    fill_writes = 0;
+    forced_writes = 0;
+    forced_rotating = '0;
+    forced_fixed = '0;
     transfers = '0;
     last_latency = '0;
     port_idle = '1;
@@ -164,11 +200,16 @@
 
   task automatic fail(input int core, input string what);
     failures = failures + 1;
+    if (failures > PRINT_LIMIT)
+      return;
     if (core < 0)
       $display("BENCH FAIL cycle %0d: %s", cycle, what);
     else
       $display("BENCH FAIL cycle %0d core %0d: %s", cycle, core, what);
-    $error("reference model mismatch");
+    if (failures == PRINT_LIMIT)
+      $display("further mismatches are counted, not printed");
+    if (!keep_going)
+      $error("reference model mismatch");
   endtask
 
   task automatic reset_state();
@@ -233,6 +274,19 @@
     bank_fixed = 1'b0;
     bank_first = 3'd0;
 
+    decode_count = 0;
+    decode_state = FILL_WAIT;
+    decode_address = 0;
+    fence = 1'b0;
+    ready_due = 1'b0;
+    ready_known = 1'b0;
+    for (int b = 0; b < 8; b++) begin
+      credit[b] = CREDITS;
+      travel_count[b] = 0;
+      buffered[b] = 0;
+      returning[b] = 0;
+    end
+
     // a write still buffered when reset acts may be lost, and its bundle
     // accepts the old and the new value until it is written again
     for (int a = 0; a < 4096; a++)
@@ -526,7 +580,8 @@
 
   // bank arbitration
 
-  function automatic int arbitrate(input int b, input logic [7:0] request);
+  // a forced fill cycle grants no core, and every requesting core is denied
+  function automatic int arbitrate(input int b, input logic [7:0] request, input logic forced);
     int winner;
     int kept;
     int kept_core [8];
@@ -536,10 +591,10 @@
     on_list = '0;
     for (int position = 0; position < list_length[b]; position++) begin
       on_list[list_core[b][position]] = 1'b1;
-      if (winner < 0 && request[list_core[b][position]])
+      if (!forced && winner < 0 && request[list_core[b][position]])
         winner = list_core[b][position];
     end
-    if (winner < 0 && request != '0) begin
+    if (!forced && winner < 0 && request != '0) begin
       if (bank_fixed) begin
         for (int step = 7; step >= 0; step--)
           if (request[(int'(bank_first) + step) % 8])
@@ -579,6 +634,110 @@
     return winner;
   endfunction
 
+  // a write waits from the cycle after its fill_in_valid to the cycle before
+  // it is made, and its credit is usable at the decoder 3 + col cycles later
+  task automatic fill_write(input int b, input logic forced);
+    int wait_cycles;
+    wait_cycles = int'(cycle - arrival_cycle[b][0]) - 1;
+    if (wait_cycles > int'(worst_fill_wait))
+      worst_fill_wait = wait_cycles;
+    fill_writes = fill_writes + 1;
+    if (forced) begin
+      forced_writes = forced_writes + 1;
+      if (bank_fixed)
+        forced_fixed[b] = 1'b1;
+      else
+        forced_rotating[b] = 1'b1;
+    end
+    if (trace)
+      $display("%0d bank %0d fill write after %0d cycles%s", cycle, b, wait_cycles, forced ? ", forced" : "");
+    buffered[b] = buffered[b] - 1;
+    for (int i = 0; i < buffered[b]; i++)
+      arrival_cycle[b][i] = arrival_cycle[b][i + 1];
+    credit_cycle[b][returning[b]] = cycle + 32'(3 + b % 4);
+    returning[b] = returning[b] + 1;
+  endtask
+
+  // the decoder takes one beat a cycle from its input buffer, and a code
+  // beat waits there while its bank has no credit; a write issued in cycle i
+  // is at the fill_in pins of bank b in cycle i + 2 + col
+  task automatic decoder_step();
+    logic push;
+    logic header;
+    logic code_beat;
+    logic settings_beat;
+    logic issue;
+    logic pop;
+    logic home;
+    logic fence_next;
+    int count_next;
+    int b;
+
+    for (int bank = 0; bank < 8; bank++) begin
+      while (returning[bank] > 0 && credit_cycle[bank][0] <= cycle) begin
+        credit[bank] = credit[bank] + 1;
+        returning[bank] = returning[bank] - 1;
+        for (int i = 0; i < returning[bank]; i++)
+          credit_cycle[bank][i] = credit_cycle[bank][i + 1];
+      end
+    end
+    home = 1'b1;
+    for (int bank = 0; bank < 8; bank++)
+      if (credit[bank] != CREDITS)
+        home = 1'b0;
+
+    push = (fill_tvalid === 1'b1 && fill_tready === 1'b1);
+    header = decode_count > 0 && decode_user[0];
+    code_beat = decode_count > 0 && !decode_user[0] && decode_state == FILL_CODE;
+    settings_beat = decode_count > 0 && !decode_user[0] && decode_state == FILL_SETTINGS;
+    b = int'(decode_address[2:0]);
+    issue = code_beat && credit[b] > 0;
+    pop = decode_count > 0 && !(code_beat && credit[b] == 0);
+
+    fence_next = (push && fill_tuser && !fill_tlast && fill_tdata[3:0] == 4'd2)
+                 || (fence && !(decode_count == 0 && home));
+    count_next = decode_count + int'(push) - int'(pop);
+    ready_due = !fence_next && count_next != INPUT_BEATS;
+    ready_known = 1'b1;
+    fence = fence_next;
+
+    if (header) begin
+      if (decode_data[0][3:0] == 4'd1 && !decode_last[0])
+        decode_state = FILL_CODE;
+      else if (decode_data[0][3:0] == 4'd2 && !decode_last[0])
+        decode_state = FILL_SETTINGS;
+      else
+        decode_state = FILL_WAIT;
+      decode_address = decode_data[0][27:16];
+    end else if (pop && (decode_last[0] || settings_beat)) begin
+      decode_state = FILL_WAIT;
+    end
+
+    if (issue) begin
+      credit[b] = credit[b] - 1;
+      travel_cycle[b][travel_count[b]] = cycle + 32'(2 + b % 4);
+      travel_count[b] = travel_count[b] + 1;
+      decode_address = decode_address + 12'd1;
+    end
+
+    if (pop) begin
+      decode_count = decode_count - 1;
+      decode_data[0] = decode_data[1];
+      decode_last[0] = decode_last[1];
+      decode_user[0] = decode_user[1];
+    end
+    if (push) begin
+      if (decode_count == INPUT_BEATS) begin
+        fail(-1, "fill beat taken with the input buffer full");
+      end else begin
+        decode_data[decode_count] = fill_tdata;
+        decode_last[decode_count] = fill_tlast;
+        decode_user[decode_count] = fill_tuser;
+        decode_count = decode_count + 1;
+      end
+    end
+  endtask
+
   // requests reach their bank three cycles after they are issued and the
   // response the core six cycles after; a denied request is issued again in
   // that cycle, ahead of a new one
@@ -591,6 +750,7 @@
     logic issue;
     logic denial;
     logic load;
+    logic forced;
     logic [11:0] index;
 
     now = int'(cycle % ISSUE_SLOTS);
@@ -603,11 +763,22 @@
       if (issued[k][at_bank])
         request[issued_index[k][at_bank][2:0]][k] = 1'b1;
     for (int b = 0; b < 8; b++) begin
-      winner = arbitrate(b, request[b]);
+      forced = buffered[b] > 0 && cycle == arrival_cycle[b][0] + FILL_WAIT_LIMIT + 1;
+      winner = arbitrate(b, request[b], forced);
       for (int k = 0; k < 8; k++)
         if (request[b][k])
           issued_granted[k][at_bank] = (k == winner);
+      if (buffered[b] > 0 && (forced || request[b] == '0))
+        fill_write(b, forced);
+      if (travel_count[b] > 0 && travel_cycle[b][0] == cycle) begin
+        arrival_cycle[b][buffered[b]] = cycle;
+        buffered[b] = buffered[b] + 1;
+        travel_count[b] = travel_count[b] - 1;
+        for (int i = 0; i < travel_count[b]; i++)
+          travel_cycle[b][i] = travel_cycle[b][i + 1];
+      end
     end
+    decoder_step();
 
     for (int k = 0; k < 8; k++) begin
       issue = 1'b0;
@@ -844,6 +1015,8 @@
     end else if (armed) begin
       if (was_in_reset && fill_tready !== 1'b1)
         fail(-1, "fill_tready not high in the first cycle after reset");
+      if (ready_known && fill_tready !== ready_due)
+        fail(-1, $sformatf("fill_tready %b, predicted %b", fill_tready, ready_due));
       for (int k = 0; k < 8; k++)
         port_cycle(k);
       fill_cycle();
diff -ruN a/tb/ispm_tb.sv b/tb/ispm_tb.sv
--- a/tb/ispm_tb.sv	2026-12-21 03:48:03.000000000 +0000
+++ b/tb/ispm_tb.sv	2026-12-21 05:54:27.565090715 +0000
@@ -2,6 +2,9 @@
 
   localparam int FILL_SLOTS = 8192;
   localparam logic [31:0] PARK_TARGET = 32'hdead_0000;
+  localparam int FILL_WAIT_LIMIT = 16;
+  localparam int FENCE_BOUND = 53;
+  localparam int STARVE_CYCLES = 200;
 
   real period_ns = 1.176;
   string test_name = "workload";
@@ -13,6 +16,7 @@
   logic [31:0] cycle = 0;
   logic strict = 1'b0;
   logic stats_clear = 1'b0;
+  logic keep_going = 1'b0;
 
   logic [7:0] redirect_valid = '0;
   logic [7:0][31:0] redirect_target = '0;
@@ -46,6 +50,11 @@
   wire [31:0] loop_hit_count;
   wire [31:0] error_count;
   wire [31:0] loose_count;
+  wire [31:0] worst_fill_wait;
+  wire [31:0] fill_writes;
+  wire [31:0] forced_writes;
+  wire [7:0] forced_rotating;
+  wire [7:0] forced_fixed;
   wire [31:0] failures;
 
   ispm_top dut (
@@ -122,6 +131,7 @@
     .cycle              (cycle),
     .strict             (strict),
     .stats_clear        (stats_clear),
+    .keep_going         (keep_going),
     .rst_n              (rst_n),
     .redirect_valid     (redirect_valid),
     .redirect_target    (redirect_target),
@@ -149,6 +159,11 @@
     .loop_hit_count     (loop_hit_count),
     .error_count        (error_count),
     .loose_count        (loose_count),
+    .worst_fill_wait    (worst_fill_wait),
+    .fill_writes        (fill_writes),
+    .forced_writes      (forced_writes),
+    .forced_rotating    (forced_rotating),
+    .forced_fixed       (forced_fixed),
     .failures           (failures)
   );
 
@@ -176,13 +191,18 @@
   logic queue_last [FILL_SLOTS];
   logic queue_user [FILL_SLOTS];
   logic queue_settings [FILL_SLOTS];
+  logic queue_code [FILL_SLOTS];
   int queue_head = 0;
   int queue_tail = 0;
   int fill_gap_percent = 0;
   logic [31:0] settings_cycle = 0;
   int settings_seen = 0;
   logic [31:0] fire_cycle = 0;
+  logic [31:0] code_cycle = 0;
+  logic [31:0] header_cycle = 0;
+  int headers_seen = 0;
   int bench_failures = 0;
+  int fence_worst_wait = 0;
 
   logic [31:0] rng = 32'h2545_f491;
 
@@ -214,7 +234,8 @@
   task automatic bench_fail(input string what);
     bench_failures = bench_failures + 1;
     $display("BENCH FAIL cycle %0d: %s", cycle, what);
-    $error("testbench check failed");
+    if (!keep_going)
+      $error("testbench check failed");
   endtask
 
   task automatic finish_run();
@@ -224,6 +245,8 @@
       total = total + int'(transfers[k]);
     $display("cycles %0d, bundles %0d, redirects %0d, loop hits %0d, error bundles %0d, settings %0d, data not pinned %0d",
              cycle, total, redirect_count, loop_hit_count, error_count, settings_count, loose_count);
+    if (test_name == "fill_starve")
+      print_fill_wait();
     if (failures == 0 && bench_failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -234,60 +257,77 @@
   endtask
 
   // inputs of cycle n change a quarter period after its rising edge, and
-  // the model samples at the falling edge
-  task automatic tick();
+  // the model samples at the falling edge; tick() waits for one cycle
+  event cycle_done;
+
+  initial begin
     logic fire;
     int index;
-    fire = (fill_tvalid === 1'b1 && fill_tready === 1'b1);
-    for (int k = 0; k < 8; k++)
-      if (bundle_valid[k] === 1'b1 && bundle_ready[k] && !redirect_valid[k])
-        last_transfer_pc[k] = bundle_pc[k];
+    fire = 1'b0;
+    forever begin
+      @(posedge clk);
+      #(period_ns * 0.25 * 1ns);
+      cycle = cycle + 1;
+      stats_clear = 1'b0;
+
+      if (fire) begin
+        index = queue_head % FILL_SLOTS;
+        fire_cycle = cycle - 1;
+        if (queue_code[index])
+          code_cycle = cycle - 1;
+        if (queue_user[index] && !queue_last[index] && queue_data[index][3:0] == 4'd2) begin
+          header_cycle = cycle - 1;
+          headers_seen = headers_seen + 1;
+        end
+        if (queue_settings[index]) begin
+          settings_cycle = cycle - 1;
+          settings_seen = settings_seen + 1;
+        end
+        queue_head = queue_head + 1;
+      end
+      if (queue_head != queue_tail && ((fill_tvalid && !fire) || chance(100 - fill_gap_percent))) begin
+        index = queue_head % FILL_SLOTS;
+        fill_tvalid = 1'b1;
+        fill_tdata = queue_data[index];
+        fill_tlast = queue_last[index];
+        fill_tuser = queue_user[index];
+      end else begin
+        fill_tvalid = 1'b0;
+      end
 
-    @(posedge clk);
-    #(period_ns * 0.25 * 1ns);
-    cycle = cycle + 1;
-    stats_clear = 1'b0;
-
-    if (fire) begin
-      index = queue_head % FILL_SLOTS;
-      fire_cycle = cycle - 1;
-      if (queue_settings[index]) begin
-        settings_cycle = cycle - 1;
-        settings_seen = settings_seen + 1;
+      redirect_valid = '0;
+      for (int k = 0; k < 8; k++) begin
+        if (ready_percent[k] >= 100)
+          bundle_ready[k] = 1'b1;
+        else if (ready_percent[k] <= 0)
+          bundle_ready[k] = 1'b0;
+        else
+          bundle_ready[k] = chance(ready_percent[k]);
+        if (transfer_limit[k] >= 0 && transfers[k] - transfer_base[k] >= transfer_limit[k])
+          bundle_ready[k] = 1'b0;
+        if (loop_on[k] && bundle_valid[k] === 1'b1 && bundle_pc[k] === loop_exit[k])
+          redirect(k, loop_first[k]);
       end
-      queue_head = queue_head + 1;
-    end
-    if (queue_head != queue_tail && ((fill_tvalid && !fire) || chance(100 - fill_gap_percent))) begin
-      index = queue_head % FILL_SLOTS;
-      fill_tvalid = 1'b1;
-      fill_tdata = queue_data[index];
-      fill_tlast = queue_last[index];
-      fill_tuser = queue_user[index];
-    end else begin
-      fill_tvalid = 1'b0;
-    end
 
-    redirect_valid = '0;
-    for (int k = 0; k < 8; k++) begin
-      if (ready_percent[k] >= 100)
-        bundle_ready[k] = 1'b1;
-      else if (ready_percent[k] <= 0)
-        bundle_ready[k] = 1'b0;
-      else
-        bundle_ready[k] = chance(ready_percent[k]);
-      if (transfer_limit[k] >= 0 && transfers[k] - transfer_base[k] >= transfer_limit[k])
-        bundle_ready[k] = 1'b0;
-      if (loop_on[k] && bundle_valid[k] === 1'b1 && bundle_pc[k] === loop_exit[k])
-        redirect(k, loop_first[k]);
-    end
+      if ((failures != 0 || bench_failures != 0) && !keep_going)
+        finish_run();
+      if (cycle > watchdog_cycles) begin
+        bench_fail($sformatf("watchdog after %0d cycles: idle %b, serving %b, fill queue %0d of %0d",
+                             watchdog_cycles, port_idle, port_serving, queue_head, queue_tail));
+        finish_run();
+      end
+      -> cycle_done;
 
-    if (failures != 0 || bench_failures != 0)
-      finish_run();
-    if (cycle > watchdog_cycles) begin
-      bench_fail($sformatf("watchdog after %0d cycles: idle %b, serving %b, fill queue %0d of %0d",
-                           watchdog_cycles, port_idle, port_serving, queue_head, queue_tail));
-      finish_run();
+      @(negedge clk);
+      fire = (fill_tvalid === 1'b1 && fill_tready === 1'b1);
+      for (int k = 0; k < 8; k++)
+        if (bundle_valid[k] === 1'b1 && bundle_ready[k] && !redirect_valid[k])
+          last_transfer_pc[k] = bundle_pc[k];
     end
+  end
+
+  task automatic tick();
+    @(cycle_done);
   endtask
 
   task automatic ticks(input int count);
@@ -351,6 +391,7 @@
     queue_last[index] = last;
     queue_user[index] = user;
     queue_settings[index] = settings;
+    queue_code[index] = 1'b0;
     queue_tail = queue_tail + 1;
   endtask
 
@@ -365,8 +406,10 @@
 
   task automatic send_code(input int start, input int count, input int generation);
     push_beat(code_header(start), 1'b0, 1'b1, 1'b0);
-    for (int i = 0; i < count; i++)
+    for (int i = 0; i < count; i++) begin
       push_beat(code_word((start + i) & 4095, generation), i == count - 1, 1'b0, 1'b0);
+      queue_code[(queue_tail - 1) % FILL_SLOTS] = 1'b1;
+    end
   endtask
 
   task automatic send_config(input logic [15:0] base, input logic fixed, input logic [2:0] first,
@@ -443,14 +486,14 @@
 
   // every bank is requested in every cycle until the cores stop, and the
   // sweep of offsets makes some second write reach its bank in the cycle in
-  // which the first one is made
+  // which the first one is made, at the release or forced
   task automatic write_at_release(input int offset, input int generation);
     int pushed;
     for (int k = 0; k < 8; k++)
       redirect(k, bundle_address(17 * k));
     ticks(8);
     send_code(1000, 8, generation);
-    ticks(30);
+    ticks(8);
     pushed = int'(cycle) + 1;
     do begin
       if (int'(cycle) == pushed)
@@ -468,7 +511,8 @@
   // core k issues its last request, at the end of the window, in cycle
   // last - k, so bank b gets its last request from cycle last - 7 + b; with
   // rst_n low one cycle later the bank has no request in the first reset
-  // cycle but still holds the write
+  // cycle but still holds the write, which reaches the bank late enough not
+  // to be forced before the reset
   task automatic write_lost_in_reset(input int bank);
     int length;
     int bundle;
@@ -480,7 +524,8 @@
       redirect(k, {bench_base[15:0], 16'hfff0} - 32'(16 * (length - k)));
     last = cycle + 32'(1 + length);
     reset_cycle = last - 32'(6 - bank);
-    ticks(4);
+    while (cycle < reset_cycle - 14)
+      tick();
     send_code(bundle, 1, 14 + bank);
     while (cycle < reset_cycle)
       tick();
@@ -766,6 +811,7 @@
 
   task automatic run_fill();
     int earlier;
+    int headers;
     logic [31:0] header_cycle;
     int span;
     start(1024);
@@ -784,16 +830,15 @@
     read_back(256, 128);
     read_back(0, 64);
 
-    // the fence holds while every bank is busy
+    // the fence lifts while every bank is busy, because the writes are forced
     for (int k = 0; k < 8; k++)
       redirect(k, bundle_address(8 * 8 + k));
     ticks(12);
     earlier = settings_seen;
+    headers = headers_seen;
     send_code(768, 16, 4);
     send_config(16'h0000, 1'b0, 3'd0, 8'hff);
-    ticks(40);
-    if (settings_seen != earlier)
-      bench_fail("settings beat taken while its code writes wait behind streaming cores");
+    await_fence(headers, earlier);
     redirect(7, PARK_TARGET);
     wait_settings(earlier, 3);
     redirect(0, bundle_address(768));
@@ -807,11 +852,10 @@
         redirect(k, bundle_address(8 * (8 + 6 * bank) + k));
       ticks(12);
       earlier = settings_seen;
+      headers = headers_seen;
       send_code(832 + bank, 1, 9 + bank);
       send_config(16'h0000, 1'b0, 3'd0, 8'hff);
-      ticks(24);
-      if (settings_seen != earlier)
-        bench_fail($sformatf("settings beat taken while a write to bank %0d waits behind streaming cores", bank));
+      await_fence(headers, earlier);
       park(8'hff);
       wait_settings(earlier, 4);
     end
@@ -1340,6 +1384,128 @@
     read_back(0, 608);
   endtask
 
+  // a fill write is forced when its bank has a request in the cycle it is
+  // made. The model gives each write's cycle, and the ports check it through
+  // fill_tready, the fence and the bundle cycles of the cores it denies.
+  task automatic print_fill_wait();
+    int worst;
+    worst = int'(worst_fill_wait);
+    if (fence_worst_wait > worst)
+      worst = fence_worst_wait;
+    $display("fill writes %0d, forced %0d, worst wait %0d by the model and %0d at the fence",
+             fill_writes, forced_writes, worst_fill_wait, fence_worst_wait);
+    print_figure("worst_fill_wait_cycles", real'(worst), 1'b1);
+  endtask
+
+  // each core streams from a bank of its own in every cycle
+  task automatic stream_everywhere();
+    for (int k = 0; k < 8; k++) begin
+      ready_percent[k] = 100;
+      transfer_limit[k] = -1;
+      loop_on[k] = 1'b0;
+      redirect(k, bundle_address(65 * k));
+    end
+    ticks(12);
+  endtask
+
+  // the cores stop streaming only when the settings beat is still held
+  // STARVE_CYCLES after its header
+  task automatic await_fence(input int headers_before, input int settings_before);
+    while (headers_seen == headers_before)
+      tick();
+    while (settings_seen == settings_before && cycle <= header_cycle + STARVE_CYCLES)
+      tick();
+    if (settings_seen == settings_before) begin
+      park(8'hff);
+      while (settings_seen == settings_before)
+        tick();
+    end
+    if (settings_cycle - header_cycle > FENCE_BOUND)
+      bench_fail($sformatf("settings beat taken %0d cycles after its header, more than %0d",
+                           settings_cycle - header_cycle, FENCE_BOUND));
+  endtask
+
+  // two writes back to back into one bank, then a configuration packet. The
+  // settings beat is taken 4 + col cycles after the second write is made, and
+  // that write was at the bank's fill_in pins 3 + col cycles after its beat.
+  task automatic starve_bank(input int bank, input int bundle, input int generation,
+                             input logic fixed, input logic [2:0] first);
+    int headers_before;
+    int settings_before;
+    int wait_cycles;
+    stream_everywhere();
+    headers_before = headers_seen;
+    settings_before = settings_seen;
+    send_code(bundle, 1, generation);
+    send_code(bundle + 8, 1, generation);
+    send_config(16'h0000, fixed, first, 8'hff);
+    await_fence(headers_before, settings_before);
+    wait_cycles = int'(settings_cycle - code_cycle) - 8 - 2 * (bank % 4);
+    if (wait_cycles > fence_worst_wait)
+      fence_worst_wait = wait_cycles;
+    if (wait_cycles > FILL_WAIT_LIMIT)
+      bench_fail($sformatf("second write to bank %0d waited %0d cycles by the fence", bank, wait_cycles));
+  endtask
+
+  // two writes into every bank, and a configuration that may change the mode
+  task automatic starve_every_bank(input int bundle, input int generation, input logic fixed,
+                                   input logic [2:0] first);
+    int headers_before;
+    int settings_before;
+    stream_everywhere();
+    headers_before = headers_seen;
+    settings_before = settings_seen;
+    send_code(bundle, 16, generation);
+    send_config(16'h0000, fixed, first, 8'hff);
+    await_fence(headers_before, settings_before);
+  endtask
+
+  task automatic run_fill_starve();
+    logic fixed;
+    logic [2:0] first;
+    int generation;
+    start(1024);
+    keep_going = 1'b1;
+    generation = 40;
+
+    // rotating, then fixed from a programmable first core; each mode ends
+    // with a change to the other while the writes wait
+    for (int mode = 0; mode < 2; mode++) begin
+      fixed = (mode == 1);
+      for (int bank = 0; bank < 8; bank++) begin
+        first = 3'((bank + 5) % 8);
+        starve_bank(bank, 2048 + 16 * mode + bank, generation, fixed, first);
+        generation = generation + 1;
+      end
+      starve_every_bank(2080 + 16 * mode, generation, !fixed, 3'd2);
+      generation = generation + 1;
+    end
+
+    // reset while half the writes wait, then a wait that starts from the
+    // cleared ages
+    stream_everywhere();
+    send_code(2112, 16, generation);
+    wait_fill();
+    ticks(8);
+    rst_n = 1'b0;
+    tick();
+    rst_n = 1'b1;
+    ticks(3);
+    bench_base = 0;
+    starve_bank(7, 2135, generation + 1, 1'b0, 3'd0);
+    park(8'hff);
+    send_code(2112, 16, generation + 2);
+    configure(16'h0000, 1'b0, 3'd0, 8'hff);
+    read_back(2048, 96);
+
+    if (forced_rotating != 8'hff || forced_fixed != 8'hff)
+      bench_fail($sformatf("forced writes at banks %b in rotating mode and %b in fixed mode, expected all",
+                           forced_rotating, forced_fixed));
+    if (int'(worst_fill_wait) > FILL_WAIT_LIMIT || fence_worst_wait > FILL_WAIT_LIMIT)
+      bench_fail($sformatf("fill writes waited up to %0d cycles by the model and %0d at the fence, more than %0d",
+                           worst_fill_wait, fence_worst_wait, FILL_WAIT_LIMIT));
+  endtask
+
   initial begin
     for (int k = 0; k < 8; k++) begin
       ready_percent[k] = 100;
@@ -1369,6 +1535,7 @@
       "redirect": begin watchdog_cycles = 3000; run_redirect(); end
       "lbdisable": begin watchdog_cycles = 3000; run_lbdisable(); end
       "random": begin watchdog_cycles = 6000; run_random(); end
+      "fill_starve": begin watchdog_cycles = 8000; run_fill_starve(); end
       default: bench_fail($sformatf("no run named %s", test_name));
     endcase
     ticks(16);
