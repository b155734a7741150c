--- a/tb/cck_demod_tb.sv
+++ b/tb/cck_demod_tb.sv
@@ -366,7 +366,7 @@
     int after_tap;      // tap id that must have transferred first
     int lead;           // enabled cycles after the last tap, 0 for none
     bit eighth;
-    int error_slack;    // this chip ends its packet with an error
+    int error_slack;    // this chip is an error and ends its packet
   } chip_entry_t;
 
   typedef struct {
@@ -427,6 +427,22 @@
   int errors_by_edge [0:63];
   int symbols_by_edge [0:63];
 
+  // STATUS ERROR FLAG
+  // Each event that sets or clears the flag acts somewhere in a window of
+  // enabled edges. The bench keeps, for every clk_core edge, the values that
+  // the flag may hold there, and a STATUS read must return one of the values
+  // of the edges that it spans.
+  localparam int FLAG_RING = 256;
+  typedef struct {
+    bit value;
+    longint first;      // enabled edges
+    longint last;
+  } flag_event_t;
+  flag_event_t flag_events [$];         // by last edge
+  bit flag_settled = 1'b0;
+  bit flag_low_at [0:FLAG_RING-1];
+  bit flag_high_at [0:FLAG_RING-1];
+
   // figures
   longint interval_sum = 0;
   int interval_count = 0;
@@ -534,6 +550,73 @@
     end
   endfunction
 
+  // The flag takes value at one enabled edge from first to last.
+  function automatic void flag_event(input bit value, input longint first, input longint last);
+    flag_event_t entry;
+    int place;
+    entry.value = value;
+    entry.first = first;
+    entry.last = last;
+    place = flag_events.size();
+    while (place > 0 && flag_events[place - 1].last > last) place--;
+    flag_events.insert(place, entry);
+    flag_record();
+  endfunction
+
+  // a chip error captured at the coming edge acts at the enabled edge after it
+  function automatic void flag_chip_error();
+    longint captured;
+    captured = enabled_edges + longint'(run_en_before);
+    flag_event(1'b1, captured, captured + 2);
+  endfunction
+
+  // the value once every event has acted
+  function automatic bit flag_final();
+    return flag_events.size() > 0 ? flag_events[flag_events.size() - 1].value : flag_settled;
+  endfunction
+
+  function automatic void flag_clear_all();
+    flag_events.delete();
+    flag_settled = 1'b0;
+    flag_record();
+  endfunction
+
+  // settle the events that have acted and note what the flag may hold now
+  function automatic void flag_record();
+    int slot;
+    while (flag_events.size() > 0 && flag_events[0].last <= enabled_edges) begin
+      flag_settled = flag_events[0].value;
+      void'(flag_events.pop_front());
+    end
+    slot = int'(core_edge % FLAG_RING);
+    flag_low_at[slot] = !flag_settled;
+    flag_high_at[slot] = flag_settled;
+    foreach (flag_events[i]) begin
+      if (flag_events[i].first <= enabled_edges) begin
+        if (flag_events[i].value) flag_high_at[slot] = 1'b1;
+        else flag_low_at[slot] = 1'b1;
+      end
+    end
+  endfunction
+
+  // bit 4 of a STATUS read that started at edge from
+  function automatic void check_flag(input logic flag, input longint from, input string what);
+    bit low;
+    bit high;
+    string expected;
+    low = 1'b0;
+    high = 1'b0;
+    for (longint e = from; e <= core_edge; e++) begin
+      if (core_edge - e < FLAG_RING) begin
+        low |= flag_low_at[int'(e % FLAG_RING)];
+        high |= flag_high_at[int'(e % FLAG_RING)];
+      end
+    end
+    expected = low && high ? "0 or 1" : high ? "1" : "0";
+    if ((flag === 1'b1 && !high) || (flag === 1'b0 && !low) || (flag !== 1'b0 && flag !== 1'b1))
+      fail($sformatf("%s: STATUS error flag %b, expected %s", what, flag, expected));
+  endfunction
+
   // PACKET OPTIONS
   int opt_lead = LEAD;
   int opt_last_at = -1;         // chip with chip_last: -1 the packet's last chip, -2 none
@@ -546,6 +629,7 @@
   int opt_tap_count = 8;
   bit opt_expect = 1'b1;
   int opt_ends_tag = 0;         // packet that the first tap ends with an error
+  bit opt_first_error = 1'b0;   // chip_first comes outside READY
 
   function automatic void reset_options();
     opt_lead = LEAD;
@@ -559,6 +643,7 @@
     opt_tap_count = 8;
     opt_expect = 1'b1;
     opt_ends_tag = 0;
+    opt_first_error = 1'b0;
   endfunction
 
   // Queue taps, chips and expected decisions of packet p; options are cleared after.
@@ -595,6 +680,7 @@
     error_at = 8 * symbols;
     if (opt_last_at >= 0 && opt_last_at % 8 != 7) error_at = opt_last_at;
     if (opt_first_again_at > 0 && opt_first_again_at < error_at) error_at = opt_first_again_at;
+    if (opt_first_error) error_at = 0;
     for (int j = 0; j < 8 * symbols; j++) begin
       push_chip(tag, vectors[chips_at[p] + j][11:0], j == 0 || j == opt_first_again_at,
                 j == 0 ? 2'(phase_of[p]) : 2'(random32()), j == last_at, tag_last_tap[tag],
@@ -636,6 +722,7 @@
 
   // RUN ENABLE POLICY
   bit run_en_low = 1'b0;        // a test holds run_en low
+  longint hold_after = -1;      // run_en_low is set so that this enabled edge is the last before it
   int drop_left = 0;
   bit drop_random = 1'b0;       // alternate random high and low intervals
   int low_max = 1;
@@ -743,6 +830,10 @@
   endfunction
 
   function automatic bit choose_run_en(input bit tap_moves);
+    if (hold_after >= 0 && enabled_edges + longint'(run_en_before) >= hold_after) begin
+      run_en_low = 1'b1;
+      hold_after = -1;
+    end
     if (run_en_low) return 1'b0;
     if (drop_left > 0) begin
       drop_left--;
@@ -827,6 +918,7 @@
   // outputs seen are those of the rising edge before and the inputs set are
   // those of the rising edge after.
   longint enabled_edges = 0;    // rising edges that follow one with run_en high
+  longint chip_hold = 0;        // the next chip is captured no earlier than this enabled edge
   bit run_en_before = 1'b0;
   int chip_going = 0;
   logic [7:0] last_dec_data = '0;
@@ -865,6 +957,7 @@
       end
     end
     if (entry.single) single_latency = latency;
+    if (entry.symbol == tag_symbols[entry.tag] - 1) flag_event(1'b0, enabled_edges, enabled_edges);
     tag_decided[entry.tag] = entry.symbol + 1;
     tag_decision_edge[entry.tag] = core_edge;
     last_decision_time = $realtime;
@@ -886,6 +979,7 @@
     packets_by_edge[int'(core_edge % 64)] = exp_packets;
     errors_by_edge[int'(core_edge % 64)] = exp_errors;
     symbols_by_edge[int'(core_edge % 64)] = decisions_seen;
+    flag_record();
     decision_now = 1'b0;
     if (core_edge > watchdog_cycles) begin
       fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, core_edge));
@@ -948,7 +1042,8 @@
     if (next_run_en && chip_queue.size() > 0) begin
       chip = chip_queue[0];
       if (chip_count >= CHIP_GAP && chip.after_tap <= last_tap
-          && (chip.lead == 0 || (!tap_moves && tap_count >= chip.lead)))
+          && (chip.lead == 0 || (!tap_moves && tap_count >= chip.lead))
+          && enabled_edges + longint'(run_en_before) >= chip_hold)
         chip_offer = 1'b1;
     end
     if (chip_offer) begin
@@ -963,6 +1058,8 @@
       chip_going = chip.id;
       since_chip = 0;
       if (chip.error_slack > 0 && chip.tag > 0) cut_packet(chip.tag, core_edge + 1 + chip.error_slack);
+      if (chip.error_slack > 0) flag_chip_error();
+      chip_hold = 0;
       if (chip.eighth) begin
         since_eighth = 0;
         if (drop_stages) plan_stage_drops(chip.tag, chip.id);
@@ -997,6 +1094,7 @@
       if (tap.ends_tag > 0) begin
         cut_packet(tap.ends_tag, core_edge + 5);
         exp_errors++;
+        flag_event(1'b1, enabled_edges + longint'(run_en_before), enabled_edges + longint'(run_en_before) + 4);
       end
     end
     count_run_en(next_run_en);
@@ -1107,17 +1205,27 @@
     write_ok(ADDR_CTRL, 32'(shift), "template shift");
   endtask
 
-  // STATUS, checking the run enable bit when run_en has been steady
-  task automatic read_state(output int state, input string what);
-    logic [31:0] value;
+  // STATUS read from edge start on, checking the run enable bit when run_en
+  // has been steady
+  function automatic void check_status(input logic [31:0] value, input longint start, input string what);
+    if (value[31:5] !== '0) fail($sformatf("%s: STATUS %08h has bits above 4 set", what, value));
+    if (run_en_change_edge + 8 < start && value[3] !== run_en)
+      fail($sformatf("%s: STATUS run enable bit %b, run_en has been %b for %0d cycles",
+                     what, value[3], run_en, core_edge - run_en_change_edge));
+    check_flag(value[4], start, what);
+  endfunction
+
+  task automatic read_status(output logic [31:0] value, input string what);
     longint start;
     start = core_edge;
     read_ok(ADDR_STATUS, value, what);
+    check_status(value, start, what);
+  endtask
+
+  task automatic read_state(output int state, input string what);
+    logic [31:0] value;
+    read_status(value, what);
     state = int'(value[2:0]);
-    if (value[31:4] !== '0) fail($sformatf("%s: STATUS %08h has bits above 3 set", what, value));
-    if (run_en_change_edge + 8 < start && value[3] !== run_en)
-      fail($sformatf("%s: STATUS run enable bit %b, run_en has been %b for %0d cycles",
-                     what, value[3], run_en, core_edge - run_en_change_edge));
   endtask
 
   task automatic expect_state(input int expected, input string what);
@@ -1396,6 +1504,7 @@
     exp_packets = 0;
     exp_errors = 0;
     decisions_seen = 0;
+    flag_clear_all();
   endfunction
 
   // Hold the chosen resets low for the minimum length, 8 pclk cycles (200 ns,
@@ -1607,6 +1716,7 @@
   task automatic test_resets();
     int tag;
     int next_tag;
+    longint read_start;
     logic [31:0] value;
     bit error;
     bit done;
@@ -1632,9 +1742,11 @@
     clear_sources();
     next_tag = queue_packet(16);
     @(negedge pclk);
+    read_start = core_edge;
     apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, value, error, done, waits);
     if (done && !error && value[2:0] != IDLE && value[2:0] != TAPS && value[2:0] != BUILD)
       fail($sformatf("STATUS %08h in the first cycle after core reset", value));
+    if (done && !error) check_status(value, read_start, "STATUS in the first cycle after core reset");
     settle(next_tag, "packet after core reset");
     check_counters("after core reset in RUN");
 
@@ -2181,6 +2293,7 @@
     set_shift(shift_of[9]);
     opt_lead = build_lower - 2;
     opt_expect = 1'b0;
+    opt_first_error = 1'b1;
     late_lead = opt_lead;
     tag = queue_packet(9);
     exp_errors++;
@@ -2196,6 +2309,7 @@
     set_shift(shift_of[10]);
     opt_lead = 30;
     opt_expect = 1'b0;
+    opt_first_error = 1'b1;
     tag = queue_packet(10);
     exp_errors++;
     wait_chip_sent(tag_last_chip[tag], 20000, "packet 10 with chip_first in BUILD");
@@ -2206,7 +2320,7 @@
     settle(tag, "packet 10 after chip_first in BUILD");
 
     // chip_first in IDLE
-    push_chip(0, 12'h041, 1'b1, 2'd1, 1'b0, 0, 0, 1'b0, 0);
+    push_chip(0, 12'h041, 1'b1, 2'd1, 1'b0, 0, 0, 1'b0, 3);
     exp_errors++;
     wait_chip_sent(next_chip_id - 1, 200, "chip_first in IDLE");
     core_cycles(20);
@@ -2313,7 +2427,7 @@
     // chip_first in FLUSH ends the packet before its last two decisions
     set_shift(shift_of[16]);
     tag = queue_packet(16);
-    push_chip(0, 12'h7C1, 1'b1, 2'd0, 1'b0, 0, 0, 1'b0, 0);
+    push_chip(0, 12'h7C1, 1'b1, 2'd0, 1'b0, 0, 0, 1'b0, 3);
     wait_chip_sent(tag_last_chip[tag], 20000, "packet 16");
     cut_packet(tag, core_edge + 100000);
     wait_chip_sent(next_chip_id - 1, 100, "chip_first in FLUSH");
@@ -2573,6 +2687,474 @@
     $display("abort: in IDLE, TAPS, TAPS with a full buffer, BUILD, READY, RUN, 16 points around chip_last, RUN with run_en low and a buffered tap, across presetn and across core reset");
   endtask
 
+  // TEST: STATUS ERROR FLAG
+  // Packet 8 has four symbols, so its flush holds two decisions: symbol 2
+  // leaves 75 and symbol 3 76 enabled cycles after the last chip.
+  localparam int FLUSH_PACKET = 8;
+  localparam int LAST_DECISION = DECISION_CYCLE + 1;
+
+  // the bench's own expectation first, then STATUS bit 4 and the state
+  task automatic expect_flag(input bit flag, input int state, input string what);
+    logic [31:0] value;
+    longint start;
+    if (flag_final() != flag)
+      fail($sformatf("%s: the bench's flag model gives %b, the test expects %b", what, flag_final(), flag));
+    start = core_edge;
+    read_ok(ADDR_STATUS, value, what);
+    if (value[4] === flag) check_status(value, start, what);
+    else fail($sformatf("%s: STATUS error flag %b, expected %b", what, value[4], flag));
+    if (state >= 0 && int'(value[2:0]) != state)
+      fail($sformatf("%s: packet state %0d, expected %0d", what, value[2:0], state));
+  endtask
+
+  // chip_first outside READY, with chip_last if asked
+  task automatic send_error_chip(input bit last, input string what);
+    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), last, 0, 0, 1'b0, 3);
+    exp_errors++;
+    wait_chip_sent(next_chip_id - 1, 4000, what);
+    core_cycles(8);
+  endtask
+
+  // A whole packet. The flag must hold through its build and its first
+  // decision, and be clear after its last.
+  task automatic flag_packet(input int p, input string what);
+    int tag;
+    bit held;
+    held = flag_final();
+    set_shift(shift_of[p]);
+    tag = queue_packet(p);
+    wait_taps_taken(tag_last_tap[tag], 4000, what);
+    core_cycles(10);
+    expect_flag(held, BUILD, {what, ", build"});
+    if (symbols_of[p] > 2) begin
+      wait_chip_sent(tag_first_chip[tag] + 15, 20000, what);
+      while (tag_decided[tag] == 0 && pending(tag)) @(negedge clk_core);
+      expect_flag(held, RUN, {what, ", after the first decision"});
+    end
+    settle(tag, what);
+    expect_flag(1'b0, IDLE, {what, ", after the last decision"});
+    check_counters(what);
+  endtask
+
+  task automatic clear_by_core_reset(input string what);
+    @(posedge clk_core);
+    #0.3;
+    hold_reset(1'b1, 1'b0);
+    clear_sources();
+    wait_tap_ready(what);
+  endtask
+
+  // STATUS read set up in the first pclk cycle after a reset ends. After a
+  // core reset it may end in error until the pclk side sees the core, and
+  // is then repeated.
+  task automatic status_after_reset(input bit core, input bit flag, input int state, input string what);
+    logic [31:0] value;
+    bit error;
+    bit done;
+    int waits;
+    int reads;
+    longint start;
+    reads = 0;
+    do begin
+      start = core_edge;
+      apb_transfer(1'b0, ADDR_STATUS, '0, reads == 0, value, error, done, waits);
+      reads++;
+    end while (core && (!done || error) && reads < 10);
+    if (!done || error) begin
+      fail($sformatf("%s: STATUS read %0d after the reset gave done %b slverr %b", what, reads, done, error));
+      return;
+    end
+    $display("status flag: %s, read %0d ended normally", what, reads);
+    if (value[4] === flag) check_status(value, start, what);
+    else fail($sformatf("%s: STATUS error flag %b, expected %b", what, value[4], flag));
+    if (int'(value[2:0]) != state) fail($sformatf("%s: packet state %0d, expected %0d", what, value[2:0], state));
+  endtask
+
+  // chip_first captured offset enabled cycles after the last chip of the
+  // flush packet, so that it acts at the edge after; at 75 it meets the
+  // flush's last cycle
+  task automatic flush_error(input int offset);
+    int tag;
+    int id;
+    int decided;
+    longint last_enabled;
+    string what;
+    what = $sformatf("chip_first acting %0d cycles after chip_last", offset + 1);
+    if (flag_final()) clear_by_core_reset(what);
+    set_shift(shift_of[FLUSH_PACKET]);
+    tag = queue_packet(FLUSH_PACKET);
+    wait_chip_sent(tag_last_chip[tag], 20000, what);
+    core_cycles(2);
+    last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
+    cut_packet(tag, core_edge + 100000);
+    chip_hold = last_enabled + offset;
+    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 3);
+    exp_errors++;
+    id = next_chip_id - 1;
+    wait_chip_sent(id, 200, what);
+    core_cycles(2);
+    if (chip_enabled_at[id % RING] != last_enabled + offset)
+      fail($sformatf("%s: the chip was captured %0d enabled cycles after chip_last", what,
+                     chip_enabled_at[id % RING] - last_enabled));
+    cut_packet(tag, chip_edge_at[id % RING] + 3);
+    cut_lo_enabled[tag] = chip_enabled_at[id % RING];
+    settle(tag, what);
+    core_cycles(20);
+    decided = symbols_of[FLUSH_PACKET] - (offset < DECISION_CYCLE ? 2 : offset < LAST_DECISION ? 1 : 0);
+    if (tag_decided[tag] != decided)
+      fail($sformatf("%s: %0d decisions, expected %0d", what, tag_decided[tag], decided));
+    expect_flag(1'b1, IDLE, what);
+    check_counters(what);
+  endtask
+
+  // An abort taken at the enabled edge after last chip + offset, which is
+  // the edge of the flush's last cycle at offset 75. run_en is held low
+  // from that edge until the abort is pending, so both come at once.
+  task automatic flush_abort(input int offset);
+    int tag;
+    int decided;
+    bit flag;
+    longint last_enabled;
+    string what;
+    what = $sformatf("abort acting %0d cycles after chip_last", offset + 1);
+    if (!flag_final()) send_error_chip(1'b0, {what, ", flag set first"});
+    set_shift(shift_of[FLUSH_PACKET]);
+    tag = queue_packet(FLUSH_PACKET);
+    wait_chip_sent(tag_last_chip[tag], 20000, what);
+    core_cycles(2);
+    last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
+    cut_packet(tag, core_edge + 100000);
+    hold_after = last_enabled + offset;
+    while (!run_en_low) @(negedge clk_core);
+    core_cycles(2);
+    if (enabled_edges != last_enabled + offset)
+      fail($sformatf("%s: run_en held after %0d enabled cycles", what, enabled_edges - last_enabled));
+    flag = offset < LAST_DECISION;
+    expect_flag(flag, flag ? FLUSH : IDLE, {what, ", run_en low"});
+    write_ok(ADDR_ABORT, 32'h1, what);
+    core_cycles(40);
+    read_expect(ADDR_ABORT, 32'h1, {what, ", pending"});
+    run_en_low = 1'b0;
+    core_cycles(30);
+    read_expect(ADDR_ABORT, 32'h0, {what, ", taken"});
+    decided = symbols_of[FLUSH_PACKET] - (offset < DECISION_CYCLE ? 2 : offset < LAST_DECISION ? 1 : 0);
+    if (tag_decided[tag] != decided)
+      fail($sformatf("%s: %0d decisions, expected %0d", what, tag_decided[tag], decided));
+    expect_flag(flag, IDLE, what);
+    cut_after[tag] = core_edge;
+    drop_cut_entries();
+    check_counters(what);
+  endtask
+
+  // run_en held low, an abort made pending, then run_en raised with a
+  // chip_first that would be an error; both act at the same enabled edge
+  task automatic abort_meets_error(input int state, input string what);
+    int id;
+    run_en_low = 1'b1;
+    core_cycles(4);
+    write_ok(ADDR_ABORT, 32'h1, what);
+    core_cycles(40);
+    read_expect(ADDR_ABORT, 32'h1, {what, ", pending"});
+    expect_flag(1'b0, state, {what, ", pending"});
+    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 0);
+    id = next_chip_id - 1;
+    run_en_low = 1'b0;
+    wait_chip_sent(id, 100, what);
+    core_cycles(30);
+    if (chip_edge_at[id % RING] != run_en_change_edge)
+      fail($sformatf("%s: the chip came %0d cycles after run_en rose", what, chip_edge_at[id % RING] - run_en_change_edge));
+    read_expect(ADDR_ABORT, 32'h0, {what, ", taken"});
+    expect_flag(1'b0, IDLE, what);
+    check_counters(what);
+  endtask
+
+  task automatic test_status_flag();
+    int tag;
+    int next_tag;
+    int old_reads;
+    int new_reads;
+    longint last_enabled;
+    longint start;
+    logic [31:0] value;
+    bit error;
+    bit done;
+    int waits;
+    start_up();
+    expect_flag(1'b0, IDLE, "after start-up");
+    flag_packet(9, "packet 9 after start-up");
+
+    // EACH ERROR SETS THE FLAG
+    send_error_chip(1'b0, "chip_first in IDLE");
+    expect_flag(1'b1, IDLE, "chip_first in IDLE");
+    check_counters("chip_first in IDLE");
+    flag_packet(10, "packet 10 after chip_first in IDLE");
+
+    tag = queue_taps(11, 3, 0, 0);
+    wait_taps_taken(tag_last_tap[tag], 2000, "three taps");
+    expect_flag(1'b0, TAPS, "before chip_first in TAPS");
+    send_error_chip(1'b0, "chip_first in TAPS");
+    expect_flag(1'b1, IDLE, "chip_first in TAPS");
+    check_counters("chip_first in TAPS");
+    flag_packet(11, "packet 11 after chip_first in TAPS");
+
+    tag = queue_taps(13, 8, 0, 0);
+    wait_taps_taken(tag_last_tap[tag], 2000, "eight taps");
+    core_cycles(10);
+    expect_flag(1'b0, BUILD, "before chip_first in BUILD");
+    send_error_chip(1'b0, "chip_first in BUILD");
+    expect_flag(1'b1, IDLE, "chip_first in BUILD");
+    check_counters("chip_first in BUILD");
+    core_cycles(BUILD_LIMIT);
+    flag_packet(13, "packet 13 after chip_first in BUILD");
+
+    tag = queue_taps(9, 8, 0, 0);
+    wait_ready(tag, "packet 9 built");
+    expect_flag(1'b0, READY, "before chip_first with chip_last in READY");
+    send_error_chip(1'b1, "chip_first with chip_last in READY");
+    expect_flag(1'b1, IDLE, "chip_first with chip_last in READY");
+    check_counters("chip_first with chip_last in READY");
+    flag_packet(9, "packet 9 after chip_first with chip_last");
+
+    set_shift(shift_of[10]);
+    opt_first_again_at = 8 * 2 + 3;
+    tag = queue_packet(10);
+    exp_errors++;
+    settle(tag, "packet 10 with chip_first in RUN");
+    core_cycles(20);
+    expect_flag(1'b1, IDLE, "chip_first in RUN");
+    check_counters("chip_first in RUN");
+    flag_packet(11, "packet 11 after chip_first in RUN");
+
+    set_shift(shift_of[13]);
+    opt_last_at = 8 * 2 + 4;
+    tag = queue_packet(13);
+    exp_errors++;
+    settle(tag, "packet 13 with chip_last off the eighth chip");
+    core_cycles(20);
+    expect_flag(1'b1, IDLE, "chip_last off the eighth chip");
+    check_counters("chip_last off the eighth chip");
+    flag_packet(9, "packet 9 after chip_last off the eighth chip");
+
+    set_shift(shift_of[FLUSH_PACKET]);
+    tag = queue_packet(FLUSH_PACKET);
+    wait_chip_sent(tag_last_chip[tag], 20000, "packet 8 before chip_first in FLUSH");
+    cut_packet(tag, core_edge + 100000);
+    expect_flag(1'b0, FLUSH, "before chip_first in FLUSH");
+    send_error_chip(1'b0, "chip_first in FLUSH");
+    cut_packet(tag, chip_edge_at[(next_chip_id - 1) % RING] + 3);
+    cut_lo_enabled[tag] = chip_enabled_at[(next_chip_id - 1) % RING];
+    settle(tag, "packet 8 with chip_first in FLUSH");
+    if (tag_decided[tag] != symbols_of[FLUSH_PACKET] - 2)
+      fail($sformatf("chip_first in FLUSH: %0d decisions, expected %0d", tag_decided[tag], symbols_of[FLUSH_PACKET] - 2));
+    expect_flag(1'b1, IDLE, "chip_first in FLUSH");
+    check_counters("chip_first in FLUSH");
+    flag_packet(10, "packet 10 after chip_first in FLUSH");
+
+    // A tap in BUILD, READY or RUN is an error and starts a packet: the flag
+    // is set and holds through the new packet until its last decision.
+    set_shift(shift_of[11]);
+    opt_expect = 1'b0;
+    tag = queue_packet(11);
+    clear_chips_of(tag);
+    wait_taps_taken(tag_last_tap[tag], 2000, "packet 11 taps");
+    core_cycles(10);
+    expect_flag(1'b0, BUILD, "before a tap in BUILD");
+    opt_ends_tag = tag;
+    next_tag = queue_packet(13);
+    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in BUILD");
+    core_cycles(10);
+    expect_flag(1'b1, BUILD, "a tap in BUILD, new packet");
+    check_counters("a tap in BUILD");
+    settle(next_tag, "packet 13 started by a tap in BUILD");
+    expect_flag(1'b0, IDLE, "after packet 13 started by a tap in BUILD");
+
+    set_shift(shift_of[9]);
+    opt_expect = 1'b0;
+    tag = queue_packet(9);
+    clear_chips_of(tag);
+    wait_ready(tag, "packet 9 built");
+    expect_flag(1'b0, READY, "before a tap in READY");
+    set_shift(shift_of[10]);
+    opt_ends_tag = tag;
+    next_tag = queue_packet(10);
+    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in READY");
+    core_cycles(10);
+    expect_flag(1'b1, BUILD, "a tap in READY, new packet");
+    check_counters("a tap in READY");
+    settle(next_tag, "packet 10 started by a tap in READY");
+    expect_flag(1'b0, IDLE, "after packet 10 started by a tap in READY");
+
+    set_shift(shift_of[11]);
+    tag = queue_packet(11);
+    set_shift(shift_of[13]);
+    opt_ends_tag = tag;
+    opt_taps_after = tag_first_chip[tag] + 8 * 2 + 3;
+    next_tag = queue_packet(13);
+    wait_chip_sent(tag_first_chip[tag] + 8, 20000, "packet 11 before a tap in RUN");
+    expect_flag(1'b0, RUN, "before a tap in RUN");
+    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in RUN");
+    core_cycles(10);
+    expect_flag(1'b1, BUILD, "a tap in RUN, new packet");
+    check_counters("a tap in RUN");
+    settle(tag, "packet 11 ended by a tap in RUN");
+    settle(next_tag, "packet 13 started by a tap in RUN");
+    expect_flag(1'b0, IDLE, "after packet 13 started by a tap in RUN");
+    check_counters("after the taps in BUILD, READY and RUN");
+
+    // THE FLAG HOLDS THROUGH AN ABORT, RUN ENABLE LOW AND PRESETN
+    send_error_chip(1'b0, "chip_first in IDLE before an abort in RUN");
+    set_shift(shift_of[9]);
+    tag = queue_packet(9);
+    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 9 before an abort in RUN");
+    abort_packet(tag, "abort in RUN with the flag set");
+    clear_sources();
+    expect_flag(1'b1, IDLE, "after an abort in RUN");
+    abort_and_wait("abort in IDLE with the flag set");
+    expect_flag(1'b1, IDLE, "after an abort in IDLE");
+    check_counters("after the aborts with the flag set");
+
+    set_shift(shift_of[10]);
+    tag = queue_packet(10);
+    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 10 before run_en low");
+    run_en_low = 1'b1;
+    core_cycles(20);
+    for (int i = 0; i < 3; i++) expect_flag(1'b1, RUN, "run_en low in RUN");
+    run_en_low = 1'b0;
+    wait_chip_sent(tag_first_chip[tag] + 8 * 3 + 2, 20000, "packet 10 before presetn");
+    hold_reset(1'b0, 1'b1);
+    status_after_reset(1'b0, 1'b1, RUN, "STATUS in the first cycle after presetn in RUN");
+    settle(tag, "packet 10 through run_en low and presetn");
+    expect_flag(1'b0, IDLE, "after packet 10 through run_en low and presetn");
+    check_counters("after packet 10 through run_en low and presetn");
+
+    tag = queue_taps(11, 3, 0, 0);
+    wait_taps_taken(tag_last_tap[tag], 2000, "three taps before an abort");
+    abort_and_wait("abort in TAPS with the flag clear");
+    expect_flag(1'b0, IDLE, "after an abort in TAPS");
+    run_en_low = 1'b1;
+    core_cycles(20);
+    expect_flag(1'b0, IDLE, "run_en low in IDLE");
+    run_en_low = 1'b0;
+    hold_reset(1'b0, 1'b1);
+    status_after_reset(1'b0, 1'b0, IDLE, "STATUS in the first cycle after presetn in IDLE");
+
+    // CORE RESET CLEARS THE FLAG
+    send_error_chip(1'b0, "chip_first in IDLE before core reset in RUN");
+    set_shift(shift_of[11]);
+    tag = queue_packet(11);
+    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 11 before core reset");
+    expect_flag(1'b1, RUN, "before core reset in RUN");
+    @(posedge clk_core);
+    #0.3;
+    hold_reset(1'b1, 1'b0);
+    clear_sources();
+    @(negedge pclk);
+    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after core reset in RUN");
+    wait_tap_ready("core reset in RUN");
+    check_counters("after core reset in RUN");
+
+    send_error_chip(1'b0, "chip_first in IDLE before core reset in IDLE");
+    expect_flag(1'b1, IDLE, "before core reset in IDLE");
+    @(posedge clk_core);
+    #0.4;
+    hold_reset(1'b1, 1'b0);
+    @(negedge pclk);
+    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after core reset in IDLE");
+    wait_tap_ready("core reset in IDLE");
+
+    send_error_chip(1'b0, "chip_first in IDLE before both resets");
+    set_shift(shift_of[13]);
+    tag = queue_packet(13);
+    wait_chip_sent(tag_first_chip[tag] + 8 + 3, 20000, "packet 13 before both resets");
+    @(posedge clk_core);
+    #0.2;
+    hold_reset(1'b1, 1'b1);
+    clear_sources();
+    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after both resets in RUN");
+    wait_tap_ready("both resets in RUN");
+    check_counters("after both resets in RUN");
+
+    // WHERE EVENTS MEET
+    // an error condition in the flush's last cycle: the error wins
+    for (int offset = DECISION_CYCLE - 1; offset <= LAST_DECISION; offset++) flush_error(offset);
+
+    // a tap in BUILD, READY or RUN is among the errors above
+
+    // an abort and an error condition: the abort wins
+    clear_by_core_reset("before an abort meets an error");
+    abort_meets_error(IDLE, "abort and chip_first in IDLE");
+    set_shift(shift_of[9]);
+    tag = queue_packet(9);
+    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 2, 20000, "packet 9 before an abort meets an error");
+    clear_sources();
+    core_cycles(60);
+    if (tag_decided[tag] != 1) fail($sformatf("packet 9: %0d decisions before the abort, expected 1", tag_decided[tag]));
+    cut_packet(tag, core_edge + 100000);
+    abort_meets_error(RUN, "abort and chip_first in RUN");
+    core_cycles(100);
+    if (tag_decided[tag] != 1) fail($sformatf("packet 9: %0d decisions after the abort, expected 1", tag_decided[tag]));
+    cut_after[tag] = core_edge;
+    drop_cut_entries();
+
+    // an abort in the flush's last cycle: the abort wins
+    for (int offset = DECISION_CYCLE - 1; offset <= LAST_DECISION; offset++) flush_abort(offset);
+
+    // A STATUS read while the flag is set, at 16 points one cycle apart
+    clear_by_core_reset("before the set sweep");
+    old_reads = 0;
+    new_reads = 0;
+    for (int d = 0; d < 16; d++) begin
+      fork
+        begin
+          repeat (2) @(negedge pclk);
+          start = core_edge;
+          apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, value, error, done, waits);
+          if (!done || error) fail($sformatf("set sweep point %0d: STATUS read did not end normally", d));
+          check_status(value, start, $sformatf("set sweep point %0d", d));
+          if (value[4] === 1'b1) new_reads++;
+          else old_reads++;
+        end
+        begin
+          @(negedge pclk);
+          core_cycles(d);
+          push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 3);
+          exp_errors++;
+          wait_chip_sent(next_chip_id - 1, 100, $sformatf("set sweep point %0d", d));
+          core_cycles(4);
+        end
+      join
+      expect_flag(1'b1, IDLE, $sformatf("set sweep point %0d, the read after", d));
+      clear_by_core_reset($sformatf("set sweep point %0d", d));
+    end
+    $display("status flag: reads meeting the set: %0d old, %0d new", old_reads, new_reads);
+    if (old_reads == 0 || new_reads == 0) fail("the reads did not straddle the set of the flag");
+
+    // A STATUS read while the last decision clears the flag, at 12 points
+    old_reads = 0;
+    new_reads = 0;
+    for (int d = 0; d < 12; d++) begin
+      send_error_chip(1'b0, $sformatf("clear sweep point %0d, flag set first", d));
+      set_shift(shift_of[FLUSH_PACKET]);
+      tag = queue_packet(FLUSH_PACKET);
+      wait_chip_sent(tag_last_chip[tag], 20000, $sformatf("clear sweep point %0d", d));
+      core_cycles(2);
+      last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
+      while (enabled_edges < last_enabled + LAST_DECISION - 2 * d - 2) @(negedge clk_core);
+      start = core_edge;
+      read_ok(ADDR_STATUS, value, $sformatf("clear sweep point %0d", d));
+      check_status(value, start, $sformatf("clear sweep point %0d", d));
+      if (value[4] === 1'b0) new_reads++;
+      else old_reads++;
+      settle(tag, $sformatf("clear sweep point %0d", d));
+      expect_flag(1'b0, IDLE, $sformatf("clear sweep point %0d, the read after", d));
+    end
+    $display("status flag: reads meeting the clear: %0d old, %0d new", old_reads, new_reads);
+    if (old_reads == 0 || new_reads == 0) fail("the reads did not straddle the clear of the flag");
+    check_counters("end of the status flag run");
+    $display("status flag: set by chip_first in IDLE, TAPS, BUILD, RUN and FLUSH, chip_first with chip_last, chip_last off the eighth chip, taps in BUILD, READY and RUN; cleared by the last decision and core reset; held through aborts, run_en low and presetn; an error and an abort acting %0d to %0d cycles after chip_last; reads over a set and a clear",
+             DECISION_CYCLE, LAST_DECISION + 1);
+  endtask
+
   // MAIN
   initial begin
     for (int t = 0; t < TAGS; t++) cut_after[t] = -1;
@@ -2587,6 +3169,10 @@
       errors_by_edge[i] = 0;
       symbols_by_edge[i] = 0;
     end
+    for (int i = 0; i < FLAG_RING; i++) begin
+      flag_low_at[i] = 1'b1;
+      flag_high_at[i] = 1'b0;
+    end
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
@@ -2604,6 +3190,7 @@
       "packets": test_packets();
       "errors": test_errors();
       "abort": test_abort();
+      "status_flag": test_status_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(200);
