WINDOW_ERRORS (0x01C, read only): counters of the acks and naks that the
window logic ignores, for link bring-up, where a far end whose numbers drift
out of the window otherwise looks like a quiet link. ACK_IGNORED (15:0) counts
a captured ack that is not accepted, NAK_IGNORED (31:16) a captured nak that
neither starts a replay nor names the next number, both 16 bits and wrapping,
read as core word 7 through the status handshake. The reference model and the
testbench follow. The testbench also gains a run of replay corner cases (an
ack that frees the window during a replay, a second nak across the drain).
This is a late change to the signed-off release 1.1, so it is a patch applied
to a copy and an ECO on the routed database.

diff --git a/design.json b/design.json
index 0864aef..1d92fad 100644
--- a/design.json
+++ b/design.json
@@ -84,9 +84,11 @@
       "+test=rate",
       "+test=resets",
       "+test=wake",
+      "+test=corners",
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
index d888f94..8cd1dc4 100644
--- a/tb/fpk_ref.sv
+++ b/tb/fpk_ref.sv
@@ -218,8 +218,22 @@ package fpk_ref_pkg;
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
+    bit    capturing;               // rxl_ events are sampled, from the edge after the reset synchronizer's
 
     // Offered traffic
     bit [47:0]  ndr_expected [$];
@@ -253,6 +267,7 @@ package fpk_ref_pkg;
     realtime worst_drs_latency;
     realtime last_new_flit_time;
     realtime last_payload_time;
+    realtime last_old_epoch_time;
     int    last_new_number;
     bit    trace;
 
@@ -295,11 +310,13 @@ package fpk_ref_pkg;
 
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
@@ -322,13 +339,21 @@ package fpk_ref_pkg;
       discarding = 0;
       credit_floor.delete();
       credit_expiry.delete();
+      ack_ignored = 0;
+      nak_ignored = 0;
+      ack_undecided = 0;
+      nak_undecided = 0;
+      next_known = 0;
+      capturing = 0;
     endfunction
 
     // The far end resets with the core, and flits of the old link are dropped until an idle flit shows the drain.
+    // Nothing is launched before the first drain, so next is 0 until a response, credit or request arrives.
     function void core_reset_released();
       if (epoch_state == 1) begin
         link_reset();
         epoch_state = 2;
+        next_known = 1;
       end
     endfunction
 
@@ -355,17 +380,52 @@ package fpk_ref_pkg;
       return seq_distance(oldest, number) < seq_distance(oldest, delivered_next);
     endfunction
 
+    // Next is delivered_next while no launched flit can still be unseen: a full window launches no
+    // more, and with nothing accepted, waiting or replayed nothing is launched. A response taken on
+    // this same edge cannot have been launched yet, so it does not count.
+    function bit next_exact(realtime now);
+      if (next_known || seq_distance(oldest, delivered_next) == 128)
+        return 1;
+      return epoch_state == 0 && !discarding && txack_requests.size() == 0 && credits_sent == credits_received
+             && (ndr_time.size() == 0 || ndr_time[0] >= now) && (drs_time.size() == 0 || drs_time[0] >= now);
+    endfunction
+
+    // Outside every window the design can hold. Unless next is exact, up to 128 flits may have been
+    // launched from oldest. A nak one past the newest launched flit names next, hence the margin.
+    function bit beyond_launched(int number, int margin, realtime now);
+      if (next_exact(now))
+        return seq_distance(oldest, number) >= seq_distance(oldest, delivered_next) + margin;
+      return seq_distance(oldest, number) >= 128 + margin;
+    endfunction
+
     function void north_event(bit ack_valid, int ack_number, bit nak_valid, int nak_number,
                               bit txack_valid, int txack_number, bit credit_valid, int credit_count,
                               realtime now, output bit nak_taken);
       nak_taken = 0;
-      if (epoch_state == 1)
+      if (epoch_state == 1 || !capturing)
         return;
-      if (ack_valid && in_window(ack_number))
-        oldest = (ack_number + 1) & 1023;
-      if (nak_valid && (in_window(nak_number) || (nak_at_next_taken && nak_number == delivered_next))) begin
+
+      // ack first, then the nak against the window it leaves
+      if (ack_valid) begin
+        if (in_window(ack_number))
+          oldest = (ack_number + 1) & 1023;
+        else if (beyond_launched(ack_number, 0, now))
+          ack_ignored++;
+        else
+          ack_undecided++;
+      end
+      if (nak_valid && !in_window(nak_number) && nak_number != delivered_next) begin
+        if (beyond_launched(nak_number, 1, now))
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
@@ -378,6 +438,8 @@ package fpk_ref_pkg;
         txack_requests.push_back(txack_number);
       if (credit_valid)
         credits_sent += credit_count;
+      if (txack_valid || credit_valid)
+        next_known = 0;
     endfunction
 
     // EAST SIDE, one half per tx_clk cycle
@@ -458,9 +520,12 @@ package fpk_ref_pkg;
 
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
index c423ce2..f5f0966 100644
--- a/tb/fpk_tb.sv
+++ b/tb/fpk_tb.sv
@@ -25,6 +25,7 @@ module fpk_tb;
   localparam bit [11:0] ADDR_FLIT_COUNT = 12'h010;
   localparam bit [11:0] ADDR_NAK_COUNT = 12'h014;
   localparam bit [11:0] ADDR_SEQ_STATE = 12'h018;
+  localparam bit [11:0] ADDR_WINDOW_ERRORS = 12'h01C;
   localparam bit [31:0] ID_VALUE = 32'h4650_4B01;
 
   // CLOCKS AND RESETS
@@ -259,6 +260,8 @@ module fpk_tb;
     bit [9:0] txack_seq;
     bit       crd_valid;
     bit [7:0] crd_count;
+    bit [1:0] ack_edge;           // 1 just below the oldest, 2 at next
+    bit [1:0] nak_edge;           // 1 just below the oldest, 2 one past next
   } north_event_t;
 
   north_event_t north_queue [$];
@@ -268,11 +271,48 @@ module fpk_tb;
   realtime last_nak_time = 0;
   bit last_nak_taken = 0;
 
+  bit edge_driven = 0;
+
+  // Core reset ends with the synchronizer
+  localparam int CORE_SYNC_EDGES = 2;   // edges in reset after the release
+  realtime core_release_time = -1;
+  realtime core_edge_time = -1;
+  int  edges_since_release = 0;
+  bit  release_on_edge = 0;       // release and clock edge at one instant, so the synchronizer may take three edges
+  bit  core_reset_seen = 0;       // ready is judged only once a reset has acted
+
+  always @(negedge core_rst_n)
+    core_reset_seen = 1;
+
+  always @(posedge core_rst_n) begin
+    core_release_time = $realtime;
+    edges_since_release = 0;
+    release_on_edge = core_edge_time == $realtime;
+  end
+
   always @(posedge core_clk) begin
     north_event_t next_event;
     bit nak_taken;
+    int undecided;
+
+    // The model captures rxl_ events from the edge after the synchronizer's, and west ready
+    // must stay low through that edge, so no transfer comes before the next.
+    if (core_rst_n && !rx.capturing) begin
+      if ($realtime == core_release_time)
+        release_on_edge = 1;
+      else
+        edges_since_release++;
+      if (core_reset_seen && (mc_ndr_ready === 1'b1 || mc_drs_ready === 1'b1))
+        bench_error($sformatf("west ready high on edge %0d after the release of core_rst_n, before the core captures rxl_ events",
+                              edges_since_release));
+      if (edges_since_release + int'(release_on_edge) > CORE_SYNC_EDGES)
+        rx.capturing = 1;
+    end
+    core_edge_time = $realtime;
+
     if (rxl_ack_valid || rxl_nak_valid || rxl_txack_valid || rxl_crd_valid) begin
       if (core_rst_n) begin
+        undecided = rx.ack_undecided + rx.nak_undecided;
         rx.north_event(rxl_ack_valid, rxl_ack_seq, rxl_nak_valid, rxl_nak_seq,
                        rxl_txack_valid, rxl_txack_seq, rxl_crd_valid, rxl_crd_count,
                        $realtime, nak_taken);
@@ -280,6 +320,9 @@ module fpk_tb;
           last_nak_time = $realtime;
           last_nak_taken = nak_taken;
         end
+        if (edge_driven && rx.ack_undecided + rx.nak_undecided != undecided)
+          bench_error($sformatf("bench: stale ack %0d or nak %0d at the window's edge left undecided (oldest %0d, next %0d)",
+                                rxl_ack_seq, rxl_nak_seq, rx.oldest, rx.delivered_next));
       end
     end
 
@@ -302,6 +345,13 @@ module fpk_tb;
     if (north_queue.size() > 0)
       next_event = north_queue.pop_front();
     #(INPUT_DELAY);
+    edge_driven = (next_event.ack_edge != 0 || next_event.nak_edge != 0) && core_rst_n && rx.epoch_state == 0;
+    if (edge_driven)
+      next_event = at_window_edge(next_event);
+    else if (next_event == 0) begin
+      next_event = beside_next();
+      edge_driven = next_event != 0;
+    end
     rxl_ack_valid = next_event.ack_valid;
     rxl_ack_seq = next_event.ack_seq;
     rxl_nak_valid = next_event.nak_valid;
@@ -366,8 +416,89 @@ module fpk_tb;
     end
   end
 
+  // Stale acks and naks alongside traffic, far enough behind the window that no window holds them.
+  // They draw on their own generator, so the rest of a run's stimulus does not move.
+  bit window_noise = 0;
+  fpk_rng noise_rng;
+  fpk_rng edge_rng;
+  fpk_rng next_rng;
+  longint stale_events = 0;
+  always @(posedge core_clk) begin
+    if (window_noise && core_rst_n && rx.epoch_state == 0 && north_queue.size() == 0 && noise_rng.chance(1)) begin
+      automatic north_event_t value = '0;
+      value.ack_valid = noise_rng.chance(50);
+      value.ack_seq = 10'((rx.oldest - int'(noise_rng.range(1, 700))) & 1023);
+      value.nak_valid = !value.ack_valid || noise_rng.chance(30);
+      value.nak_seq = 10'((rx.oldest - int'(noise_rng.range(1, 700))) & 1023);
+      value.ack_edge = 2'(edge_rng.range(0, 2));
+      value.nak_edge = 2'(edge_rng.range(0, 2));
+      north_queue.push_back(value);
+      stale_events++;
+    end
+  end
+
+  // STALE EVENTS AT THE WINDOW'S EDGE
+  // Numbers are placed as the event is driven, from the model as it stands then. Next is used only
+  // where the model knows it, else the number falls back to just below the oldest. A nak of next
+  // itself is never drawn: it is taken.
+  longint edge_acks_next = 0;
+  longint edge_naks_past_next = 0;
+  longint edge_acks_below = 0;
+  longint edge_naks_below = 0;
+
+  longint next_slots = 0;
+  longint slot_acks_next = 0;
+  longint slot_naks_past_next = 0;
+
+  // A response taken on the sampling edge is not launched by then, so next as the model knows it
+  // at the drive still holds when the design samples the event.
+  function automatic north_event_t at_window_edge(north_event_t value);
+    int below = (rx.oldest - 1) & 1023;
+    bit next_exact = rx.next_exact($realtime);
+    if (value.ack_valid && value.ack_edge == 2 && next_exact) begin
+      value.ack_seq = 10'(rx.delivered_next);
+      edge_acks_next++;
+    end else if (value.ack_valid && value.ack_edge != 0) begin
+      value.ack_seq = 10'(below);
+      edge_acks_below++;
+    end
+    if (value.nak_valid && value.nak_edge == 2 && next_exact) begin
+      value.nak_seq = 10'((rx.delivered_next + 1) & 1023);
+      edge_naks_past_next++;
+    end else if (value.nak_valid && value.nak_edge != 0) begin
+      value.nak_seq = 10'(below);
+      edge_naks_below++;
+    end
+    return value;
+  endfunction
+
+  // Stale events at next, driven in cycles that the queue leaves empty while the model knows next,
+  // as with a full window or a settled link. They draw on a generator of their own and are always
+  // ignored, so the flits and the other draws of a run stay as they were.
+  localparam int NEXT_DRAW_PERCENT = 20;
+
+  function automatic north_event_t beside_next();
+    north_event_t value = '0;
+    if (!window_noise || !core_rst_n || rx.epoch_state != 0 || !rx.capturing || !rx.next_exact($realtime))
+      return value;
+    next_slots++;
+    if (!next_rng.chance(NEXT_DRAW_PERCENT))
+      return value;
+    value.ack_valid = next_rng.chance(50);
+    value.ack_seq = 10'(rx.delivered_next);
+    value.nak_valid = !value.ack_valid || next_rng.chance(30);
+    value.nak_seq = 10'((rx.delivered_next + 1) & 1023);
+    slot_acks_next += value.ack_valid;
+    slot_naks_past_next += value.nak_valid;
+    return value;
+  endfunction
+
   // REGISTER MASTER
   bit cfg_cut = 0;
+  realtime cfg_req_time = 0;
+
+  always @(posedge cfg_req)
+    cfg_req_time = $realtime;
   bit cfg_ack_last = 0;
   longint cfg_acks = 0;
   realtime cfg_ack_time = 0;
@@ -695,10 +826,31 @@ module fpk_tb;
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
@@ -709,6 +861,16 @@ module fpk_tb;
              test_name, rx.full_ndr_halves, rx.replay_idle_least);
     $display("run %s: %0d halves checked, %0d rate switches, shortest pipe_tx_clk pulses %0.3f ns high, %0.3f ns low",
              test_name, rx.halves_seen, switch_count, shortest_high, shortest_low);
+    $display("run %s: %0d acks and %0d naks ignored since the last core reset",
+             test_name, rx.ack_ignored, rx.nak_ignored);
+    $display("run %s: %0d stale events, at the window's edge %0d acks of next, %0d naks past next, %0d acks and %0d naks below the oldest",
+             test_name, stale_events, edge_acks_next, edge_naks_past_next, edge_acks_below, edge_naks_below);
+    $display("run %s: %0d free cycles with next known, %0d acks of next and %0d naks past next driven in them",
+             test_name, next_slots, slot_acks_next, slot_naks_past_next);
+    if (stale_events > 20 && edge_acks_below + edge_naks_below == 0)
+      bench_error("bench: no stale event fell at the window's edge");
+    if (next_slots >= 100 && (edge_acks_next + slot_acks_next == 0 || edge_naks_past_next + slot_naks_past_next == 0))
+      bench_error($sformatf("bench: no stale ack of next or nak past next, with next known in %0d free cycles", next_slots));
     if (bench_errors != 0)
       $display("BENCH FAIL %s with %0d errors", test_name, bench_errors);
     else
@@ -937,6 +1099,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 1;
+    window_noise = 1;
     for (int phase = 0; phase < 20; phase++) begin
       ndr_percent = levels[rng.range(0, 4)];
       drs_percent = levels[rng.range(0, 4)];
@@ -958,6 +1121,7 @@ module fpk_tb;
     if (ndr_stalled_cycles == 0)
       bench_error("the NDR port never pushed back");
     north_noise = 0;
+    window_noise = 0;
 
     // pool fill behind a full window
     quiesce(6000);
@@ -1171,6 +1335,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 1;
+    window_noise = 1;
     drs_percent = 100;
     ndr_percent = 30;
     wait_ns(400);
@@ -1230,6 +1395,7 @@ module fpk_tb;
     rate_write(0);
     rate_settle(0, 400);
     north_noise = 0;
+    window_noise = 0;
     finish_run();
   endtask
 
@@ -1507,6 +1673,7 @@ module fpk_tb;
     start_up();
     auto_ack = 1;
     north_noise = 0;
+    window_noise = 1;
     for (int trial = 0; trial < 12; trial++) begin
       int kind = trial % 3;
       int step = trial / 3;
@@ -1536,6 +1703,139 @@ module fpk_tb;
       auto_ack = 1;
       wait_ns(200);
     end
+    wait_ns(600);
+    window_noise = 0;
+    finish_run();
+  endtask
+
+  // TEST: CORNERS
+  localparam int QUEUED_FLITS_MAX = 35;   // 32 in the TX FIFO, the rest in stages S to W
+
+  // Every flit is SEQ here, since the test sends no acknowledgement requests
+  function automatic int logged_number(int index);
+    return rx.payload_headers[index][15:6];
+  endfunction
+
+  // Launched flits all seen, none acknowledged
+  task automatic unacked_flits(int ndr_count, int drs_count);
+    realtime start = $realtime;
+    quiesce(3000);
+    auto_ack = 0;
+    ndr_left = ndr_count;
+    drs_left = drs_count;
+    ndr_percent = 100;
+    drs_percent = 100;
+    while (ndr_left != 0 || drs_left != 0 || mc_ndr_valid || mc_drs_valid || rx.outstanding() != 0) begin
+      #2;
+      if ($realtime - start > 3000) begin
+        bench_error("bench: the offered responses were not delivered");
+        break;
+      end
+    end
+    ndr_percent = 0;
+    drs_percent = 0;
+    ndr_left = -1;
+    drs_left = -1;
+    wait_idle_link(60);
+  endtask
+
+  // An ack of the newest flit ends a replay, so only flits already queued may follow it
+  task automatic replay_cut_by_ack();
+    int first, newest, late;
+    realtime start;
+    quiesce(3000);
+    auto_ack = 0;
+    ndr_percent = 50;
+    drs_percent = 100;
+    start = $realtime;
+    while (seq_distance(rx.oldest, rx.delivered_next) < 110) begin
+      #2;
+      if ($realtime - start > 3000) begin
+        bench_error("bench: 110 flits were not left unacknowledged");
+        break;
+      end
+    end
+    stop_traffic();
+    wait_idle_link(60);
+    first = rx.oldest;
+    newest = last_received();
+    send_nak(first);
+    if (!last_nak_taken)
+      bench_error("bench: the nak before the ending ack fell outside the window");
+    wait_discard_end(3000, "nak before an ack of the whole window");
+
+    rx.payload_headers.delete();
+    rx.log_headers = 1;
+    send_ack(newest);
+    wait_idle_link(200);
+    rx.log_headers = 0;
+    late = 0;
+    foreach (rx.payload_headers[i])
+      if (seq_distance(first, logged_number(i)) <= seq_distance(first, newest))
+        late++;
+    $display("replay of %0d flits from %0d ended by an ack: %0d flits followed the ack", seq_distance(first, newest) + 1,
+             first, late);
+    if (late > QUEUED_FLITS_MAX)
+      bench_error($sformatf("%0d replayed flits followed an ack of the whole window, at most %0d were queued",
+                            late, QUEUED_FLITS_MAX));
+    auto_ack = 1;
+    quiesce(3000);
+  endtask
+
+  // A second nak of the same flit, offset cycles after the first, lands somewhere in the first one's drain.
+  // However they meet, every flit from the nak to the newest must be sent again, in order.
+  task automatic nak_across_drain(int offset);
+    int first, newest, start_index;
+    north_event_t value = '0;
+    unacked_flits(5, 6);
+    first = rx.oldest;
+    newest = last_received();
+    rx.payload_headers.delete();
+    rx.log_headers = 1;
+    value.nak_valid = 1;
+    value.nak_seq = 10'(first);
+    north_queue.push_back(value);
+    repeat (offset)
+      north_queue.push_back('0);
+    north_send(value);
+    if (!last_nak_taken)
+      bench_error("bench: the second nak fell outside the window");
+    wait_discard_end(3000, $sformatf("two naks %0d cycles apart", offset + 1));
+    wait_idle_link(120);
+    rx.log_headers = 0;
+
+    start_index = -1;
+    foreach (rx.payload_headers[i])
+      if (logged_number(i) == first)
+        start_index = i;
+    if (start_index < 0) begin
+      bench_error($sformatf("two naks of %0d, %0d cycles apart: the flit was not sent again", first, offset + 1));
+    end else if (rx.payload_headers.size() - start_index != seq_distance(first, newest) + 1) begin
+      bench_error($sformatf("two naks of %0d, %0d cycles apart: %0d flits followed the last replay start, flits %0d to %0d were unacknowledged",
+                            first, offset + 1, rx.payload_headers.size() - start_index, first, newest));
+    end else begin
+      for (int i = start_index; i < rx.payload_headers.size(); i++)
+        if (rx.payload_headers[i][3:0] != 4'b0001 || logged_number(i) != ((first + i - start_index) & 1023)) begin
+          bench_error($sformatf("two naks of %0d, %0d cycles apart: replayed flit %0d has header %04h",
+                                first, offset + 1, i - start_index, rx.payload_headers[i]));
+          break;
+        end
+    end
+    auto_ack = 1;
+  endtask
+
+  task automatic test_corners();
+    start_up();
+    auto_ack = 1;
+    ack_interval = 8;
+
+    // replay ended by an ack
+    replay_cut_by_ack();
+
+    // second nak across the drain
+    for (int offset = 0; offset < 24; offset++)
+      nak_across_drain(offset);
+
     finish_run();
   endtask
 
@@ -1553,9 +1853,10 @@ module fpk_tb;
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
@@ -1565,10 +1866,12 @@ module fpk_tb;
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
@@ -1643,6 +1946,443 @@ module fpk_tb;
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
+  // Loads the FIFO at the rate in effect, then pulses core_rst_n with its release on a falling core_clk
+  // edge. The design samples events[i] on the rising edge i + 1 after the release. ready_edge is the
+  // first edge with west ready high, and no event may fall after it.
+  task automatic reset_with_events(north_event_t events [$], output realtime last_sample, output int ready_edge);
+    ready_edge = 0;
+    auto_ack = 1;
+    drs_percent = 100;
+    ndr_percent = 50;
+    wait_ns(300);
+    stop_traffic();
+    auto_ack = 0;
+    while (north_queue.size() != 0)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_n = 0;
+    #(CORE_RESET_MIN);
+    @(negedge core_clk);
+    foreach (events[i])
+      north_queue.push_back(events[i]);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    rx.payload_headers.delete();
+    last_sample = 0;
+    for (int edge_index = 1; edge_index <= events.size() || ready_edge == 0; edge_index++) begin
+      if (ready_edge == 0 && mc_ndr_ready === 1'b1)
+        ready_edge = edge_index;
+      if (edge_index <= events.size() && events[edge_index - 1] != 0 && ready_edge != 0 && ready_edge < edge_index)
+        bench_error($sformatf("bench: the event on edge %0d after the release follows edge %0d, the first with west ready high",
+                              edge_index, ready_edge));
+      @(posedge core_clk);
+      if (edge_index <= events.size() && events[edge_index - 1] != 0)
+        last_sample = $realtime;
+      @(negedge core_clk);
+      if (edge_index > 40) begin
+        bench_error("bench: west port not ready after core_rst_n");
+        break;
+      end
+    end
+  endtask
+
+  task automatic reset_case_expect(int ack_count, int nak_count, bit seq_first, realtime sample_time, string what);
+    window_expect(ack_count, nak_count, what);
+    if (rx.last_old_epoch_time <= sample_time)
+      bench_error($sformatf("bench: %s: no flit queued before core_rst_n started after the events, so they may have followed the first drain",
+                            what));
+    send_txack(300);
+    first_header_expect(seq_first ? 16'h0001 : {10'd300, 6'b000101}, $sformatf("first new flit after %s", what));
+    if (seq_first)
+      wait_discard_end(1000, what);
+    settle_link();
+    cfg_expect(ADDR_NAK_COUNT, 0, $sformatf("NAK_COUNT after %s", what));
+    seq_expect(0, rx.delivered_next, $sformatf("after %s", what));
+  endtask
+
+  // Model counts after each core_clk edge, kept while a register read is in flight
+  bit count_log_on = 0;
+  bit [31:0] count_log [$];
+  realtime count_log_edge [$];
+
+  always @(negedge core_clk)
+    if (count_log_on) begin
+      count_log.push_back({rx.nak_ignored, rx.ack_ignored});
+      count_log_edge.push_back($realtime - core_period / 2.0);
+    end
+
+  task automatic test_window();
+    bit [31:0] value, naks_before;
+    int number, reads, ready_edge, capture_edge, reset_acks, reset_naks;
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
+    // Both counts rise every cycle up to 65,535 while the register is read. Each read must give the
+    // model's pair after one single edge from the request to the acknowledge, never halves of two.
+    for (int i = 0; i < 65535 - 4; i++)
+      north_queue.push_back(window_event(1, 500, 1, 600));
+    wait_core(20);
+    reads = 0;
+    while (north_queue.size() > 60) begin
+      int match = -1;
+      int first = -1;
+      int last = -1;
+      count_log.delete();
+      count_log_edge.delete();
+      count_log_on = 1;
+      cfg_read(ADDR_WINDOW_ERRORS, value);
+      count_log_on = 0;
+      reads++;
+      foreach (count_log[k]) begin
+        if (count_log_edge[k] < cfg_req_time || count_log_edge[k] > cfg_ack_time)
+          continue;
+        if (first < 0)
+          first = k;
+        last = k;
+        if (match < 0 && count_log[k] == value)
+          match = k;
+      end
+      if (first < 0 || count_log[first] == count_log[last])
+        bench_error($sformatf("bench: WINDOW_ERRORS read %0d met no increment", reads));
+      else if (match < 0)
+        bench_error($sformatf("WINDOW_ERRORS read %0d during increments gives ACK_IGNORED %0d with NAK_IGNORED %0d, which the model held at no edge from %0d/%0d to %0d/%0d",
+                              reads, value[15:0], value[31:16], count_log[first][15:0], count_log[first][31:16],
+                              count_log[last][15:0], count_log[last][31:16]));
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
+
+    // One event per reset, on each edge after the release up to the first with west ready high,
+    // which each reset measures again. Before the capture edge the core is still in reset and the
+    // event leaves no trace. From it on, ack 0 at next and nak 1 past it are counted, and so is ack
+    // 1023 below the empty window, while nak 0 names next and forces SEQ.
+    capture_edge = CORE_SYNC_EDGES + 1;
+    ready_edge = 1;
+    reset_acks = 0;
+    reset_naks = 0;
+    for (int edge_index = 1; edge_index <= ready_edge; edge_index++)
+      for (int kind = 0; kind < 2; kind++) begin
+        north_event_t events [$];
+        realtime sample_time;
+        bit captured;
+        string what = kind ? $sformatf("ack 1023 with nak 0 on edge %0d after core_rst_n", edge_index)
+                           : $sformatf("ack 0 with nak 1 on edge %0d after core_rst_n", edge_index);
+        repeat (edge_index - 1)
+          events.push_back('0);
+        events.push_back(kind ? window_event(1, 1023, 1, 0) : window_event(1, 0, 1, 1));
+        reset_with_events(events, sample_time, ready_edge);
+        if (ready_edge <= capture_edge)
+          bench_error($sformatf("%s: west ready from edge %0d, not after edge %0d, the first that captures rxl_ events",
+                                what, ready_edge, capture_edge));
+        captured = edge_index >= capture_edge;
+        if (captured)
+          $display("window: %s, capture from edge %0d, west ready from edge %0d, captured", what, capture_edge, ready_edge);
+        else
+          $display("window: %s, capture from edge %0d, west ready from edge %0d, in the core reset", what, capture_edge, ready_edge);
+        reset_acks = int'(captured);
+        reset_naks = int'(captured && !kind);
+        reset_case_expect(reset_acks, reset_naks, captured && kind, sample_time, what);
+      end
+    rate_write(0);
+    rate_settle(0, 400);
+
+    // events with the core clock stopped at idle, counted on from the last reset's case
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
+    window_expect(reset_acks + 2, reset_naks + 3, "events at idle");
+    seq_expect(rx.delivered_next, rx.delivered_next, "after an ack at idle");
+    wait_ns(300);
+    send_nak(905);
+    window_expect(reset_acks + 2, reset_naks + 4, "nak at idle");
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1653,6 +2393,9 @@ module fpk_tb;
       core_period = 0.952;
     void'($value$plusargs("pool_entries=%d", pool_entries));
     rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
+    noise_rng = new(64'(seed) * 64'd1000033 + 64'(test_name.len()) * 64'd104729 + 64'(test_name[0]));
+    edge_rng = new(64'(seed) * 64'd1000039 + 64'(test_name.len()) * 64'd130363 + 64'(test_name[0]));
+    next_rng = new(64'(seed) * 64'd1000081 + 64'(test_name.len()) * 64'd155921 + 64'(test_name[0]));
     rx = new();
     rx.core_period = core_period;
     $display("run %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
@@ -1664,9 +2407,11 @@ module fpk_tb;
       "rate":     begin run_limit = 20000; test_rate(); end
       "resets":   begin run_limit = 40000; test_resets(); end
       "wake":     begin run_limit = 12000; test_wake(); end
+      "corners":  begin run_limit = 40000; test_corners(); end
       "cdc":      begin run_limit = 16000; test_cdc(); end
       "regs":     begin run_limit = 20000; test_regs(); end
       "idle":     begin run_limit = 5000;  test_idle(); end
+      "window":   begin run_limit = 90000; test_window(); end
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
