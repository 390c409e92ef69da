WINDOW_ERRORS (0x01C, read only): counters of the acks and naks that the
window logic ignores, for link bring-up, where a far end whose numbers drift
out of the window otherwise looks like a quiet link. ACK_IGNORED (15:0) counts
a captured ack that is not accepted, NAK_IGNORED (31:16) a captured nak that
neither starts a replay nor names the next number, both 16 bits and wrapping,
read as core word 7 through the status handshake. The reference model and the
testbench follow. This is a late change to the signed-off release 1.1, so it
is a patch applied to a copy and an ECO on the routed database.

diff --git a/design.json b/design.json
diff --git a/design.json b/design.json
index 0864aef..c5b4304 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
       "+test=wake",
       "+test=cdc",
       "+test=regs",
-      "+test=idle"
+      "+test=idle",
+      "+test=window"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/fpk_regs.sv b/rtl/fpk_regs.sv
index 40f1b32..d972b4b 100644
--- a/rtl/fpk_regs.sv
+++ b/rtl/fpk_regs.sv
@@ -60,7 +60,7 @@ module fpk_regs (
   assign select_id     = word_in_range && (word == 4'd0);
   assign select_ctrl   = word_in_range && (word == 4'd1);
   assign select_status = word_in_range && (word == 4'd2);
-  assign select_core   = word_in_range && (word >= 4'd4) && (word <= 4'd6);
+  assign select_core   = word_in_range && (word >= 4'd4) && (word <= 4'd7);
 
   logic [31:0] local_data;
 
@@ -87,7 +87,7 @@ module fpk_regs (
 
   state_t     state_q;
   logic       ack_q;
-  logic [2:0] address_q;                // core words 4 to 6 only
+  logic [2:0] address_q;                // core words 4 to 7 only
 
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
diff --git a/rtl/fpk_replay.sv b/rtl/fpk_replay.sv
index 52ec8d3..56078d6 100644
--- a/rtl/fpk_replay.sv
+++ b/rtl/fpk_replay.sv
@@ -349,6 +349,8 @@ module fpk_replay (
   // STATUS READ
   logic [31:0] flit_count_q;
   logic [31:0] nak_count_q;
+  logic [15:0] ack_ignored_q;           // captured acks outside the window
+  logic [15:0] nak_ignored_q;           // captured naks neither accepted nor of the next number
   logic        status_acknowledge_q;
   logic [31:0] status_data_q;
   logic [31:0] status_value;
@@ -358,6 +360,7 @@ module fpk_replay (
       4'd4: status_value = flit_count_q;
       4'd5: status_value = nak_count_q;
       4'd6: status_value = {6'd0, oldest_q, 6'd0, next_seq_q};
+      4'd7: status_value = {nak_ignored_q, ack_ignored_q};
       default: status_value = 32'd0;
     endcase
   end
@@ -366,6 +369,8 @@ module fpk_replay (
     if (!rst_n) begin
       flit_count_q         <= '0;
       nak_count_q          <= '0;
+      ack_ignored_q        <= '0;
+      nak_ignored_q        <= '0;
       status_acknowledge_q <= 1'b0;
       status_data_q        <= '0;
     end else begin
@@ -375,6 +380,12 @@ module fpk_replay (
       if (nak_accept) begin
         nak_count_q <= nak_count_q + 32'd1;
       end
+      if (ack_valid_q && !ack_accept) begin
+        ack_ignored_q <= ack_ignored_q + 16'd1;
+      end
+      if (nak_valid_q && !nak_accept && !nak_names_next) begin
+        nak_ignored_q <= nak_ignored_q + 16'd1;
+      end
       if (status_request_sync && !status_acknowledge_q) begin
         status_acknowledge_q <= 1'b1;
         status_data_q        <= status_value;
diff --git a/tb/fpk_ref.sv b/tb/fpk_ref.sv
index d888f94..d85ff9f 100644
--- a/tb/fpk_ref.sv
+++ b/tb/fpk_ref.sv
@@ -218,6 +218,19 @@ package fpk_ref_pkg;
     // A nak naming the next number is taken, as when the test knows that number is launched or is next
     bit    nak_at_next_taken;
 
+    // Window errors as WINDOW_ERRORS counts them
+    bit [15:0] ack_ignored;
+    bit [15:0] nak_ignored;
+    int    ack_undecided;           // named a flit that may be launched but not yet sent
+    int    nak_undecided;
+
+    // Set by a test that knows every launched flit has been delivered, so next is delivered_next.
+    // A captured acknowledgement request or credit, or an accepted response, clears it.
+    bit    next_known;
+
+    bit    log_headers;
+    bit [15:0] payload_headers [$];
+
     // Link-layer reset: 0 running, 1 core in reset, 2 released and waiting for an idle flit
     int    epoch_state;
 
@@ -253,6 +266,7 @@ package fpk_ref_pkg;
     realtime worst_drs_latency;
     realtime last_new_flit_time;
     realtime last_payload_time;
+    realtime last_old_epoch_time;
     int    last_new_number;
     bit    trace;
 
@@ -295,11 +309,13 @@ package fpk_ref_pkg;
 
     // WEST SIDE
     function void offer_ndr(bit [47:0] header, realtime when);
+      next_known = 0;
       ndr_expected.push_back(header);
       ndr_time.push_back(when);
     endfunction
 
     function void offer_drs(bit [47:0] header, bit [511:0] line, realtime when);
+      next_known = 0;
       drs_expected.push_back(header);
       drs_line.push_back(line);
       drs_time.push_back(when);
@@ -322,6 +338,11 @@ package fpk_ref_pkg;
       discarding = 0;
       credit_floor.delete();
       credit_expiry.delete();
+      ack_ignored = 0;
+      nak_ignored = 0;
+      ack_undecided = 0;
+      nak_undecided = 0;
+      next_known = 0;
     endfunction
 
     // The far end resets with the core, and flits of the old link are dropped until an idle flit shows the drain.
@@ -355,17 +376,42 @@ package fpk_ref_pkg;
       return seq_distance(oldest, number) < seq_distance(oldest, delivered_next);
     endfunction
 
+    // Outside every window the design can hold. Unless next is known, up to 128 flits may have been
+    // launched from oldest. A nak one past the newest launched flit names next, hence the margin.
+    function bit beyond_launched(int number, int margin);
+      if (next_known)
+        return seq_distance(oldest, number) >= seq_distance(oldest, delivered_next) + margin;
+      return seq_distance(oldest, number) >= 128 + margin;
+    endfunction
+
     function void north_event(bit ack_valid, int ack_number, bit nak_valid, int nak_number,
                               bit txack_valid, int txack_number, bit credit_valid, int credit_count,
                               realtime now, output bit nak_taken);
       nak_taken = 0;
       if (epoch_state == 1)
         return;
-      if (ack_valid && in_window(ack_number))
-        oldest = (ack_number + 1) & 1023;
-      if (nak_valid && (in_window(nak_number) || (nak_at_next_taken && nak_number == delivered_next))) begin
+
+      // ack first, then the nak against the window it leaves
+      if (ack_valid) begin
+        if (in_window(ack_number))
+          oldest = (ack_number + 1) & 1023;
+        else if (beyond_launched(ack_number, 0))
+          ack_ignored++;
+        else
+          ack_undecided++;
+      end
+      if (nak_valid && !in_window(nak_number) && nak_number != delivered_next) begin
+        if (beyond_launched(nak_number, 1))
+          nak_ignored++;
+        else
+          nak_undecided++;
+      end
+
+      if (nak_valid && (in_window(nak_number)
+                        || ((nak_at_next_taken || next_known) && nak_number == delivered_next))) begin
+        if (in_window(nak_number) || !next_known)
+          naks_accepted++;
         oldest = nak_number;
-        naks_accepted++;
         nak_taken = 1;
         discarding = 1;
         discard_from_received = in_window(nak_number);
@@ -378,6 +424,8 @@ package fpk_ref_pkg;
         txack_requests.push_back(txack_number);
       if (credit_valid)
         credits_sent += credit_count;
+      if (txack_valid || credit_valid)
+        next_known = 0;
     endfunction
 
     // EAST SIDE, one half per tx_clk cycle
@@ -458,9 +506,12 @@ package fpk_ref_pkg;
 
       if (epoch_state != 0) begin
         old_epoch_flits++;
+        last_old_epoch_time = time_a;
         return;
       end
 
+      if (log_headers)
+        payload_headers.push_back(header);
       sequence_flit(command, number, time_a, time_b);
     endfunction
 
diff --git a/tb/fpk_tb.sv b/tb/fpk_tb.sv
index c423ce2..4501e78 100644
--- a/tb/fpk_tb.sv
+++ b/tb/fpk_tb.sv
@@ -25,6 +25,7 @@ module fpk_tb;
   localparam bit [11:0] ADDR_FLIT_COUNT = 12'h010;
   localparam bit [11:0] ADDR_NAK_COUNT = 12'h014;
   localparam bit [11:0] ADDR_SEQ_STATE = 12'h018;
+  localparam bit [11:0] ADDR_WINDOW_ERRORS = 12'h01C;
   localparam bit [31:0] ID_VALUE = 32'h4650_4B01;
 
   // CLOCKS AND RESETS
@@ -366,6 +367,21 @@ module fpk_tb;
     end
   end
 
+  // Stale acks and naks alongside traffic, far enough behind the window that no window holds them.
+  // They draw on their own generator, so the rest of a run's stimulus does not move.
+  bit window_noise = 0;
+  fpk_rng noise_rng;
+  always @(posedge core_clk) begin
+    if (window_noise && core_rst_n && rx.epoch_state == 0 && north_queue.size() == 0 && noise_rng.chance(1)) begin
+      automatic north_event_t value = '0;
+      value.ack_valid = noise_rng.chance(50);
+      value.ack_seq = 10'((rx.oldest - int'(noise_rng.range(1, 700))) & 1023);
+      value.nak_valid = !value.ack_valid || noise_rng.chance(30);
+      value.nak_seq = 10'((rx.oldest - int'(noise_rng.range(1, 700))) & 1023);
+      north_queue.push_back(value);
+    end
+  end
+
   // REGISTER MASTER
   bit cfg_cut = 0;
   bit cfg_ack_last = 0;
@@ -695,10 +711,31 @@ module fpk_tb;
       #2;
   endtask
 
+  // An ack or nak that may name a launched flit not yet seen on pipe_tx cannot be judged, so each
+  // count is then held only between the judged count and that plus the undecided events.
+  task automatic check_window_errors(string what);
+    bit [31:0] value;
+    wait_core(8);
+    cfg_read(ADDR_WINDOW_ERRORS, value);
+    if (rx.ack_undecided == 0 && rx.nak_undecided == 0) begin
+      if (value !== {rx.nak_ignored, rx.ack_ignored})
+        bench_error($sformatf("WINDOW_ERRORS %s reads ACK_IGNORED %0d and NAK_IGNORED %0d, the model counts %0d and %0d",
+                              what, value[15:0], value[31:16], rx.ack_ignored, rx.nak_ignored));
+    end else begin
+      $display("note: WINDOW_ERRORS %s held to bounds, %0d acks and %0d naks named flits that may have been launched but not sent",
+               what, rx.ack_undecided, rx.nak_undecided);
+      if (16'(value[15:0] - rx.ack_ignored) > rx.ack_undecided || 16'(value[31:16] - rx.nak_ignored) > rx.nak_undecided)
+        bench_error($sformatf("WINDOW_ERRORS %s reads ACK_IGNORED %0d and NAK_IGNORED %0d, the model allows %0d to %0d and %0d to %0d",
+                              what, value[15:0], value[31:16], rx.ack_ignored, rx.ack_ignored + rx.ack_undecided,
+                              rx.nak_ignored, rx.nak_ignored + rx.nak_undecided));
+    end
+  endtask
+
   task automatic finish_run(bit expect_all_delivered = 1);
     if (expect_all_delivered)
       quiesce(6000);
     rx.final_checks(expect_all_delivered);
+    check_window_errors("at the end of the run");
     if (rx.credits_sent != rx.credits_received)
       bench_error($sformatf("credits returned %0d, sent by the receive side %0d",
                             rx.credits_received, rx.credits_sent));
@@ -709,6 +746,8 @@ module fpk_tb;
              test_name, rx.full_ndr_halves, rx.replay_idle_least);
     $display("run %s: %0d halves checked, %0d rate switches, shortest pipe_tx_clk pulses %0.3f ns high, %0.3f ns low",
              test_name, rx.halves_seen, switch_count, shortest_high, shortest_low);
+    $display("run %s: %0d acks and %0d naks ignored since the last core reset",
+             test_name, rx.ack_ignored, rx.nak_ignored);
     if (bench_errors != 0)
       $display("BENCH FAIL %s with %0d errors", test_name, bench_errors);
     else
@@ -937,6 +976,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 1;
+    window_noise = 1;
     for (int phase = 0; phase < 20; phase++) begin
       ndr_percent = levels[rng.range(0, 4)];
       drs_percent = levels[rng.range(0, 4)];
@@ -958,6 +998,7 @@ module fpk_tb;
     if (ndr_stalled_cycles == 0)
       bench_error("the NDR port never pushed back");
     north_noise = 0;
+    window_noise = 0;
 
     // pool fill behind a full window
     quiesce(6000);
@@ -1171,6 +1212,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 1;
+    window_noise = 1;
     drs_percent = 100;
     ndr_percent = 30;
     wait_ns(400);
@@ -1230,6 +1272,7 @@ module fpk_tb;
     rate_write(0);
     rate_settle(0, 400);
     north_noise = 0;
+    window_noise = 0;
     finish_run();
   endtask
 
@@ -1507,6 +1550,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 0;
+    window_noise = 1;
     for (int trial = 0; trial < 12; trial++) begin
       int kind = trial % 3;
       int step = trial / 3;
@@ -1536,6 +1580,8 @@ module fpk_tb;
       auto_ack = 1;
       wait_ns(200);
     end
+    wait_ns(600);
+    window_noise = 0;
     finish_run();
   endtask
 
@@ -1553,9 +1599,10 @@ module fpk_tb;
     cfg_expect(ADDR_FLIT_COUNT, 0, "FLIT_COUNT reset value");
     cfg_expect(ADDR_NAK_COUNT, 0, "NAK_COUNT reset value");
     cfg_expect(ADDR_SEQ_STATE, 0, "SEQ_STATE reset value");
+    cfg_expect(ADDR_WINDOW_ERRORS, 0, "WINDOW_ERRORS reset value");
 
     begin
-      bit [11:0] unmapped [6] = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
+      bit [11:0] unmapped [6] = '{12'h00C, 12'h020, 12'h03C, 12'h100, 12'h800, 12'hFFC};
       foreach (unmapped[i]) begin
         cfg_write(unmapped[i], 32'hFFFF_FFFF);
         cfg_expect(unmapped[i], 0, "unmapped address");
@@ -1565,10 +1612,12 @@ module fpk_tb;
     cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     cfg_write(ADDR_FLIT_COUNT, 32'hFFFF_FFFF);
     cfg_write(ADDR_SEQ_STATE, 32'hFFFF_FFFF);
+    cfg_write(ADDR_WINDOW_ERRORS, 32'hFFFF_FFFF);
     cfg_expect(ADDR_ID, ID_VALUE, "ID after writes");
     cfg_expect(ADDR_STATUS, 0, "STATUS after writes");
     cfg_expect(ADDR_FLIT_COUNT, 0, "FLIT_COUNT after writes");
     cfg_expect(ADDR_SEQ_STATE, 0, "SEQ_STATE after writes");
+    cfg_expect(ADDR_WINDOW_ERRORS, 0, "WINDOW_ERRORS after writes");
     cfg_write(ADDR_CTRL, 32'hFFFF_FFFE);
     cfg_expect(ADDR_CTRL, 0, "CTRL after writing all ones but RATE");
     wait_ns(100);
@@ -1643,6 +1692,335 @@ module fpk_tb;
     finish_run(0);
   endtask
 
+  // TEST: WINDOW
+  function automatic north_event_t window_event(bit ack_valid, int ack_number, bit nak_valid, int nak_number);
+    north_event_t value = '0;
+    value.ack_valid = ack_valid;
+    value.ack_seq = 10'(ack_number);
+    value.nak_valid = nak_valid;
+    value.nak_seq = 10'(nak_number);
+    return value;
+  endfunction
+
+  // Every launched flit sent and no replay pending, so the next number is the one after the last flit seen
+  task automatic settle_link();
+    realtime start = $realtime;
+    wait_core(4);
+    while (rx.discarding || rx.outstanding() != 0 || north_queue.size() != 0
+           || $realtime - rx.last_payload_time < 80) begin
+      #2;
+      if ($realtime - start > 2000) begin
+        bench_error("bench: the link did not settle");
+        break;
+      end
+    end
+    rx.next_known = 1;
+  endtask
+
+  task automatic window_expect(int ack_count, int nak_count, string what);
+    bit [31:0] value;
+    wait_core(6);
+    if (rx.ack_ignored != 16'(ack_count) || rx.nak_ignored != 16'(nak_count))
+      bench_error($sformatf("bench: %s: the model counts %0d acks and %0d naks ignored, the case %0d and %0d",
+                            what, rx.ack_ignored, rx.nak_ignored, ack_count, nak_count));
+    cfg_read(ADDR_WINDOW_ERRORS, value);
+    if (value !== {16'(nak_count), 16'(ack_count)})
+      bench_error($sformatf("%s: WINDOW_ERRORS reads ACK_IGNORED %0d and NAK_IGNORED %0d, expected %0d and %0d",
+                            what, value[15:0], value[31:16], ack_count, nak_count));
+  endtask
+
+  task automatic seq_expect(int oldest, int next, string what);
+    cfg_expect(ADDR_SEQ_STATE, {6'd0, 10'(oldest), 6'd0, 10'(next)}, $sformatf("SEQ_STATE %s", what));
+  endtask
+
+  // One credit at a time, each launching one new flit
+  task automatic make_flits(int count);
+    int next_before;
+    realtime start;
+    for (int i = 0; i < count; i++) begin
+      next_before = rx.delivered_next;
+      start = $realtime;
+      send_credit(1);
+      while (rx.delivered_next == next_before) begin
+        #1;
+        if ($realtime - start > 300) begin
+          bench_error("bench: a credit at idle launched no flit");
+          return;
+        end
+      end
+    end
+    settle_link();
+  endtask
+
+  // An acknowledgement request launches the next new flit, which carries SEQ only if a nak forced it
+  task automatic expect_seq_flit(int number, string what);
+    int logged = rx.payload_headers.size();
+    realtime start = $realtime;
+    bit [15:0] header;
+    send_txack((number + 300) & 1023);
+    while (rx.payload_headers.size() == logged) begin
+      #1;
+      if ($realtime - start > 400) begin
+        bench_error($sformatf("%s: no new flit after an acknowledgement request", what));
+        return;
+      end
+    end
+    header = rx.payload_headers[logged];
+    if (header[3:2] != 0 || header[15:6] != 10'(number))
+      bench_error($sformatf("%s: the next new flit carries %s %0d, expected SEQ %0d",
+                            what, header[3:2] == 0 ? "SEQ" : "ACK", header[15:6], number));
+  endtask
+
+  // The whole header is compared, so SEQ 0 is 0001
+  task automatic first_header_expect(bit [15:0] expected, string what);
+    realtime start = $realtime;
+    while (rx.payload_headers.size() == 0) begin
+      #1;
+      if ($realtime - start > 400) begin
+        bench_error($sformatf("%s: no flit within 400 ns", what));
+        return;
+      end
+    end
+    if (rx.payload_headers[0] != expected)
+      bench_error($sformatf("%s has header %04h, expected %04h", what, rx.payload_headers[0], expected));
+  endtask
+
+  task automatic flits_expect(int first, int count, string what);
+    if (rx.payload_headers.size() != count)
+      bench_error($sformatf("%s: %0d flits sent, expected %0d", what, rx.payload_headers.size(), count));
+    foreach (rx.payload_headers[i])
+      if (i < count && (rx.payload_headers[i][3:2] != 0 || rx.payload_headers[i][15:6] != 10'(first + i)))
+        bench_error($sformatf("%s: flit %0d of the replay has header %04h, expected SEQ %0d",
+                              what, i, rx.payload_headers[i], first + i));
+  endtask
+
+  task automatic test_window();
+    bit [31:0] value, naks_before;
+    bit [15:0] offset, low_ack, high_ack;
+    int number, reads;
+    realtime ready_time, events_time;
+    start_up();
+    auto_ack = 0;
+    rx.log_headers = 1;
+    settle_link();
+    window_expect(0, 0, "after reset");
+
+    // nak of next with an empty window at 37
+    make_flits(37);
+    send_ack(36);
+    seq_expect(37, 37, "with every flit up to 36 acknowledged");
+    send_nak(37);
+    window_expect(0, 0, "nak of next with an empty window");
+    expect_seq_flit(37, "nak of next with an empty window");
+    settle_link();
+
+    // nak of next with flits unacknowledged
+    number = rx.delivered_next;
+    send_nak(number);
+    window_expect(0, 0, "nak of next with flits unacknowledged");
+    expect_seq_flit(number, "nak of next with flits unacknowledged");
+    settle_link();
+    seq_expect(number, rx.delivered_next, "after a nak of next");
+
+    // an accepted ack with a nak of next in one cycle
+    make_flits(2);
+    number = rx.delivered_next;
+    north_send(window_event(1, rx.oldest, 1, number));
+    window_expect(0, 0, "ack of the oldest flit with nak of next");
+    expect_seq_flit(number, "ack of the oldest flit with nak of next");
+    settle_link();
+    seq_expect(number, rx.delivered_next, "after an ack with a nak of next");
+    cfg_expect(ADDR_NAK_COUNT, 0, "NAK_COUNT after naks of next, which start no replay");
+
+    // flits 100 to 109 unacknowledged
+    send_ack(last_received());
+    make_flits(100 - rx.delivered_next);
+    send_ack(99);
+    make_flits(10);
+    seq_expect(100, 110, "with flits 100 to 109 unacknowledged");
+
+    // acks at the edge, far outside and just below the window
+    rx.payload_headers.delete();
+    send_ack(110);
+    send_ack(700);
+    send_ack(99);
+    window_expect(3, 0, "acks 110, 700 and 99 against flits 100 to 109");
+    send_nak(300);
+    send_nak(111);
+    send_nak(99);
+    window_expect(3, 3, "naks 300, 111 and 99 against flits 100 to 109");
+    wait_ns(100);
+    flits_expect(0, 0, "ignored acks and naks");
+    seq_expect(100, 110, "after ignored acks and naks");
+
+    // ack 103 and nak 105 in one cycle
+    cfg_read(ADDR_NAK_COUNT, naks_before);
+    north_send(window_event(1, 103, 1, 105));
+    window_expect(3, 3, "ack 103 with nak 105");
+    wait_discard_end(2000, "ack 103 with nak 105");
+    settle_link();
+    flits_expect(105, 5, "replay after ack 103 with nak 105");
+    cfg_expect(ADDR_NAK_COUNT, naks_before + 1, "NAK_COUNT after ack 103 with nak 105");
+    seq_expect(105, 110, "after ack 103 with nak 105");
+
+    // a nak inside the flits that the same cycle's ack frees
+    rx.payload_headers.delete();
+    north_send(window_event(1, 108, 1, 106));
+    window_expect(3, 4, "ack 108 with nak 106");
+    wait_ns(150);
+    flits_expect(0, 0, "ack 108 with nak 106");
+    seq_expect(109, 110, "after ack 108 with nak 106");
+
+    // one flit unacknowledged
+    send_ack(110);
+    window_expect(4, 4, "ack 110 against flit 109");
+    send_ack(109);
+    window_expect(4, 4, "ack 109 against flit 109");
+    seq_expect(110, 110, "after ack 109");
+
+    cfg_write(ADDR_WINDOW_ERRORS, 32'h0);
+    cfg_write(ADDR_WINDOW_ERRORS, 32'hFFFF_FFFF);
+    window_expect(4, 4, "after writes");
+
+    // Both counts rise every cycle up to 65,535 while the register is read. Each read must show one
+    // edge, where the counts differ as they did before the run.
+    cfg_read(ADDR_WINDOW_ERRORS, value);
+    offset = value[15:0] - value[31:16];
+    for (int i = 0; i < 65535 - 4; i++)
+      north_queue.push_back(window_event(1, 500, 1, 600));
+    wait_core(20);
+    reads = 0;
+    while (north_queue.size() > 60) begin
+      low_ack = rx.ack_ignored;
+      cfg_read(ADDR_WINDOW_ERRORS, value);
+      high_ack = rx.ack_ignored;
+      reads++;
+      if (16'(value[15:0] - value[31:16]) != offset)
+        bench_error($sformatf("WINDOW_ERRORS read %0d during increments gives ACK_IGNORED %0d with NAK_IGNORED %0d, not from one edge",
+                              reads, value[15:0], value[31:16]));
+      else if (16'(value[15:0] - low_ack + 16'd8) > 16'(high_ack - low_ack + 16'd8))
+        bench_error($sformatf("WINDOW_ERRORS read %0d during increments gives ACK_IGNORED %0d, outside %0d to %0d",
+                              reads, value[15:0], low_ack, high_ack));
+    end
+    while (north_queue.size() != 0)
+      @(posedge core_clk);
+    $display("window: %0d reads while both counts rose", reads);
+    window_expect(65535, 65535, "after 65,531 more of each");
+    send_ack(501);
+    window_expect(0, 65535, "one more ack");
+    send_nak(601);
+    window_expect(0, 0, "one more nak");
+
+    // each reset alone
+    north_send(window_event(1, 501, 1, 601));
+    north_send(window_event(1, 502, 1, 602));
+    north_send(window_event(0, 0, 1, 603));
+    window_expect(2, 3, "before the resets");
+
+    // word decode with both counts set and unequal
+    for (int address = 12'h01D; address <= 12'h01F; address++)
+      cfg_expect(12'(address), {16'd3, 16'd2}, "WINDOW_ERRORS with address bits 1:0 set");
+    for (int address = 12'h020; address < 12'h040; address += 4)
+      cfg_expect(12'(address), 0, "unmapped address with WINDOW_ERRORS set");
+    for (int bit_index = 6; bit_index < 12; bit_index++)
+      cfg_expect(12'h01C | (12'd1 << bit_index), 0, "unmapped alias of WINDOW_ERRORS");
+
+    pulse_tx_reset(TX_RESET_MIN);
+    wait_framed(200);
+    wait_ns(100);
+    window_expect(2, 3, "after tx_rst_n alone");
+    pulse_cfg_reset(CFG_RESET_MIN);
+    wait_ns(50);
+    window_expect(2, 3, "after cfg_rst_n alone");
+
+    // core_rst_n alone, with events all through it and a read raised during it
+    fork
+      pulse_core_reset(CORE_RESET_MIN + 30);
+      begin
+        realtime fall;
+        int count = 0;
+        wait (!core_rst_n);
+        fall = $realtime;
+        while ($realtime - fall < CORE_RESET_MIN + 30 - 5) begin
+          north_queue.push_back(window_event(1, 5 + count, 1, (count % 2) ? 0 : 9));
+          count++;
+          @(posedge core_clk);
+        end
+      end
+      begin
+        wait (!core_rst_n);
+        cfg_expect(ADDR_WINDOW_ERRORS, 0, "WINDOW_ERRORS read raised during core_rst_n");
+      end
+    join
+    if (north_queue.size() != 0)
+      bench_error("bench: events meant for the core reset were still queued at its release");
+    window_expect(0, 0, "after core_rst_n with events during it");
+
+    // Without a nak after the reset, the first new flit carries the requested ACK, so the case below
+    // shows a nak of 0 and not the reset forcing SEQ.
+    rx.payload_headers.delete();
+    send_txack(300);
+    first_header_expect({10'd300, 6'b000101}, "first new flit after core_rst_n with no nak");
+    settle_link();
+
+    // At 32 GT/s under load the FIFO still holds flits at the core reset. The tx side finishes the flit
+    // it is reading before it starts the first drain, and drain_done must then cross back to the core,
+    // so an old flit that starts after the nak shows that the nak came before the first drain.
+    rate_write(1);
+    rate_settle(1, 400);
+    auto_ack = 1;
+    drs_percent = 100;
+    ndr_percent = 50;
+    wait_ns(300);
+    stop_traffic();
+    auto_ack = 0;
+    wait_ns(0.5);
+    pulse_core_reset(CORE_RESET_MIN);
+    do begin
+      @(posedge core_clk);
+      #0.1;
+    end while (mc_ndr_ready !== 1'b1);
+    ready_time = $realtime;
+    rx.next_known = 1;
+    rx.payload_headers.delete();
+    north_queue.push_back(window_event(1, 700, 1, 0));
+    @(posedge core_clk);
+    @(posedge core_clk);
+    events_time = $realtime;
+    north_queue.push_back(window_event(1, 0, 1, 5));
+    window_expect(2, 1, "ack 700 with nak 0, then ack 0 with nak 5, before the first drain");
+    if (rx.last_old_epoch_time <= events_time)
+      bench_error($sformatf("bench: no flit queued before core_rst_n started after nak 0 (the last %0.3f ns before it), so the nak may have followed the first drain",
+                            events_time - rx.last_old_epoch_time));
+    send_txack(300);
+    first_header_expect(16'h0001, "first new flit after core_rst_n and nak 0");
+    wait_discard_end(1000, "nak 0 before the first drain");
+    settle_link();
+    $display("window: nak 0 %0.3f ns after west ready, last queued flit %0.3f ns after the nak",
+             events_time - ready_time, rx.last_old_epoch_time - events_time);
+    seq_expect(0, rx.delivered_next, "after the first flits following core_rst_n");
+    rate_write(0);
+    rate_settle(0, 400);
+
+    // events with the core clock stopped at idle
+    settle_link();
+    wait_ns(300);
+    send_ack(900);
+    wait_ns(300);
+    north_queue.push_back(window_event(0, 0, 1, 901));
+    north_queue.push_back(window_event(0, 0, 1, 902));
+    north_queue.push_back(window_event(1, 903, 1, 904));
+    north_queue.push_back(window_event(1, last_received(), 0, 0));
+    while (north_queue.size() != 0)
+      @(posedge core_clk);
+    window_expect(4, 4, "events at idle");
+    seq_expect(rx.delivered_next, rx.delivered_next, "after an ack at idle");
+    wait_ns(300);
+    send_nak(905);
+    window_expect(4, 5, "nak at idle");
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1653,6 +2031,7 @@ module fpk_tb;
       core_period = 0.952;
     void'($value$plusargs("pool_entries=%d", pool_entries));
     rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
+    noise_rng = new(64'(seed) * 64'd1000033 + 64'(test_name.len()) * 64'd104729 + 64'(test_name[0]));
     rx = new();
     rx.core_period = core_period;
     $display("run %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
@@ -1667,6 +2046,7 @@ module fpk_tb;
       "cdc":      begin run_limit = 16000; test_cdc(); end
       "regs":     begin run_limit = 20000; test_regs(); end
       "idle":     begin run_limit = 5000;  test_idle(); end
+      "window":   begin run_limit = 90000; test_window(); end
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
