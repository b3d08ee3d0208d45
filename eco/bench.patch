diff -ru a/tb/tqr_tb.sv b/tb/tqr_tb.sv
--- a/tb/tqr_tb.sv
+++ b/tb/tqr_tb.sv
@@ -400,6 +400,7 @@
   int core_low_edges = 0;
   int core_high_edges = 0;
   logic core_reset_seen = 1'b0;
+  real core_ready_time = -1.0;
   int coef_unit = 0;
   int coef_beat = 0;
   int rec_unit = 0;
@@ -463,6 +464,7 @@
     unit_count = 0;
     err_times.delete();
     unit_times.delete();
+    flag_on_core_reset();
   endfunction
 
   function automatic void check_core_quiet();
@@ -521,6 +523,7 @@
       if (unit_rejected(desc_offer)) begin
         err_count++;
         err_times.push_back($realtime);
+        flag_on_rejection($realtime);
       end else if (is_reuse(desc_offer.item))
         reuse_source[desc_offer.serial] = held_serial;
       else
@@ -730,6 +733,8 @@
       core_reset_seen = 1'b1;
       drop_units_in_flight();
     end
+    if (core_rst_n === 1'b1 && core_ready_time < 0.0 && desc_ready === 1'b1)
+      core_ready_time = $realtime;
 
     // judge outputs once the first reset has acted
     if (core_reset_seen) begin
@@ -792,7 +797,9 @@
   int abandoned_ack_edge = -1;
   int request_first_edge = 0;
   int request_resets = 0;
+  logic request_clears_flag = 1'b0;
   int cfg_acks = 0;
+  real cfg_last_edge = 0.0;
 
   function automatic logic cfg_quiet();
     if (cfg_low_edges >= RESET_EFFECT_EDGES)
@@ -820,6 +827,8 @@
       // The slice may still answer a request that a cfg reset made the bench abandon.
       request_closing = 1'b1;
       cfg_acks++;
+      if (request_clears_flag)
+        flag_on_clear(cfg_last_edge);
     end else if (cfg_ack === 1'b1) begin
       if (cfg_quiet())
         fail($sformatf("cfg cycle %0d: cfg_ack is high during or just after a cfg reset", cfg_cycle));
@@ -828,6 +837,8 @@
       else if (request_exact && cfg_cycle != request_first_edge + CFG_ACK_EDGES)
         fail($sformatf("cfg cycle %0d: cfg_ack came %0d cycles after cfg_req was first sampled, not two",
                        cfg_cycle, cfg_cycle - request_first_edge - 1));
+      if (request_open && request_clears_flag)
+        flag_on_clear(cfg_last_edge);
       request_open = 1'b0;
       request_closing = 1'b1;
       cfg_acks++;
@@ -851,6 +862,7 @@
       request_first_edge = cfg_cycle;
       request_resets = cfg_reset_count;
       request_in_reset = cfg_low_edges > 0;
+      request_clears_flag = cfg_write === 1'b1 && cfg_addr[7:2] == ADDRESS_ERR_FLAG[7:2] && cfg_wdata[0] === 1'b1;
       request_exact = cfg_low_edges == 0 && cfg_high_edges >= CFG_LIVE_EDGES;
     end
   endfunction
@@ -869,6 +881,9 @@
       cfg_reset_seen = 1'b1;
     if (cfg_reset_seen)
       check_register_port();
+    if (cfg_low_edges == RESET_EFFECT_EDGES)
+      flag_on_cfg_reset();
+    cfg_last_edge = $realtime;
   end
 
   // register access
@@ -878,18 +893,20 @@
   logic [31:0] shadow_deadzone = DEADZONE_RESET;
   logic settings_unsettled = 1'b1;
   int writes_in_flight = 0;
-  logic [15:0] err_clear_point = '0;
   real last_write_ack = 0.0;
+  real last_access_edge = 0.0;
 
   // Start a request at the current cfg drive point. A cfg reset asserted while it waits abandons it.
   task automatic reg_access_now(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output logic completed);
     int resets_before;
     int waited;
+    real previous_edge;
     read_data = '0;
     completed = 1'b0;
     resets_before = cfg_reset_count;
     waited = 0;
+    previous_edge = $realtime;
     cfg_req = 1'b1;
     cfg_write = write;
     cfg_addr = address;
@@ -899,9 +916,11 @@
       if (cfg_ack === 1'b1) begin
         read_data = cfg_rdata;
         completed = 1'b1;
+        last_access_edge = previous_edge;
         if (write)
           last_write_ack = $realtime;
       end
+      previous_edge = $realtime;
       #(cfg_skew);
       if (completed || cfg_reset_count != resets_before)
         break;
@@ -1006,10 +1025,211 @@
     return !settings_unsettled && control_of(unit.item) == shadow_control && deadzone_of(unit.item) == shadow_deadzone;
   endfunction
 
-  function automatic logic expected_err_flag();
-    return err_count[15:0] != err_clear_point;
+  // error flag model
+
+  // The flag settles to one value, or to either where the specification leaves the outcome open.
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_EITHER = 2;
+
+  // what a clear does at the core after the last core reset
+  localparam int CLEAR_TAKES = 0;
+  localparam int CLEAR_IGNORED = 1;
+  localparam int CLEAR_OPEN = 2;
+
+  // one write of 1 to ERR_FLAG since the last core reset
+  typedef struct {
+    real acked;
+    real start_latest;
+    int flag_before;
+    logic rejected_after;
+  } clear_record_t;
+
+  int flag_settled = FLAG_CLEAR;
+  real flag_settle_time = 0.0;
+  logic flag_window_clear = 1'b0;
+  logic flag_window_set = 1'b0;
+  clear_record_t clear_records [$];
+  real clear_chain_end = 0.0;
+  real last_clear_edge = 0.0;
+  int last_clear_at_core = CLEAR_TAKES;
+  real core_assert_time = 0.0;
+  real core_release_time = 0.0;
+  real cfg_assert_time = 0.0;
+
+  // reset events at the ports
+  always @(negedge core_rst_n) begin
+    core_assert_time = $realtime;
+    core_ready_time = -1.0;
+  end
+
+  // A core reset holds the clear handshake, so the next request may come later by its length.
+  always @(posedge core_rst_n) begin
+    core_release_time = $realtime;
+    if (clear_chain_end > core_assert_time)
+      clear_chain_end += core_release_time - core_assert_time + CLEAR_ACT_LAST_EDGE * core_period;
+  end
+
+  function automatic string flag_text(int value);
+    if (value == FLAG_EITHER)
+      return "0 or 1";
+    return value == FLAG_SET ? "1" : "0";
+  endfunction
+
+  function automatic int flag_union(int first, int second);
+    return first == second ? first : FLAG_EITHER;
+  endfunction
+
+  // first rising core edge after a time
+  function automatic real core_edge_after(real when);
+    longint edges;
+    edges = (longint'(when * 1000.0) - core_low_ps) / core_period_ps + 1;
+    return (core_low_ps + edges * core_period_ps) / 1000.0;
+  endfunction
+
+  function automatic real core_edge(real when, int count);
+    return core_edge_after(when) + (count - 1) * core_period;
+  endfunction
+
+  // Until the settle time a read may still show the values that the flag held before.
+  function automatic void flag_change(int value, real settle);
+    if ($realtime >= flag_settle_time) begin
+      flag_window_clear = 1'b0;
+      flag_window_set = 1'b0;
+    end
+    if (flag_settled != FLAG_SET)
+      flag_window_clear = 1'b1;
+    if (flag_settled != FLAG_CLEAR)
+      flag_window_set = 1'b1;
+    flag_settled = value;
+    if (settle > flag_settle_time)
+      flag_settle_time = settle;
+  endfunction
+
+  // A read three cfg_clk cycles after a rejection shows it, as it shows the count.
+  function automatic void flag_on_rejection(real when);
+    flag_change(FLAG_SET, when + COUNT_ALWAYS_CFG_CYCLES * cfg_period);
+    foreach (clear_records[i])
+      clear_records[i].rejected_after = 1'b1;
+  endfunction
+
+  // core reset acted, shown from the fifth cfg_clk edge after the assertion
+  function automatic void flag_on_core_reset();
+    flag_change(FLAG_CLEAR, core_assert_time + (FLAG_RESET_READ_EDGES - 1) * cfg_period + 0.001);
+    clear_records.delete();
+  endfunction
+
+  // The core ignores a clear in its reset, while its settings are invalid and in the 31-cycle hold-off. The
+  // hold-off starts at the second or third core_clk edge after the release, and where it ends is open by one
+  // edge, so a clear acting at the 34th or 35th edge may go either way. desc_ready rises only once the core
+  // holds the settings, which the register file sees three cfg_clk edges later.
+  function automatic int clear_at_core(real acked, real start_latest);
+    real act_first;
+    real act_last;
+    if (core_assert_time >= acked || core_rst_n !== 1'b1)
+      return CLEAR_IGNORED;
+    act_first = core_edge(acked, CLEAR_ACT_FIRST_EDGE);
+    act_last = core_edge(start_latest, CLEAR_ACT_LAST_EDGE);
+    if (act_last <= core_edge(core_release_time, CORE_LEAVE_FIRST_EDGE + CLEAR_HOLDOFF_CYCLES))
+      return CLEAR_IGNORED;
+    if (act_first >= core_edge(core_release_time, CORE_LEAVE_LAST_EDGE + CLEAR_HOLDOFF_CYCLES + 2)
+        && core_ready_time >= 0.0 && acked > core_ready_time + SYNC_LAST_EDGE * cfg_period)
+      return CLEAR_TAKES;
+    return CLEAR_OPEN;
+  endfunction
+
+  // A write of 1 clears the flag unless a rejection is counted after the count that it carries.
+  function automatic void flag_on_clear(real acked);
+    clear_record_t record;
+    real start_latest;
+    real settle;
+    int outcome;
+    outcome = FLAG_CLEAR;
+    foreach (err_times[i]) begin
+      if (err_times[i] > acked - COUNT_NEVER_CFG_CYCLES * cfg_period)
+        outcome = FLAG_SET;
+      else if (err_times[i] > acked - COUNT_ALWAYS_CFG_CYCLES * cfg_period && outcome != FLAG_SET)
+        outcome = FLAG_EITHER;
+    end
+
+    // start of its clear
+    start_latest = acked;
+    if (acked < clear_chain_end - 0.01) begin
+      start_latest = clear_chain_end;
+      if (start_latest > acked + WAITING_START_EDGES * cfg_period)
+        start_latest = acked + WAITING_START_EDGES * cfg_period;
+    end
+    clear_chain_end = start_latest + CLEAR_REQUEST_EDGES * cfg_period;
+
+    record.acked = acked;
+    record.start_latest = start_latest;
+    record.flag_before = flag_settled;
+    record.rejected_after = 1'b0;
+    clear_records.push_back(record);
+    last_clear_edge = acked;
+    last_clear_at_core = clear_at_core(acked, start_latest);
+    if (last_clear_at_core == CLEAR_IGNORED)
+      return;
+    if (last_clear_at_core == CLEAR_OPEN)
+      outcome = flag_union(flag_settled, outcome);
+    settle = start_latest + CLEAR_READ_EDGES * cfg_period;
+    if (settle > acked + WAITING_READ_EDGES * cfg_period)
+      settle = acked + WAITING_READ_EDGES * cfg_period;
+    flag_change(outcome, settle - cfg_period / 4.0);
+  endfunction
+
+  // A cfg reset keeps a clear whose request has risen. It may drop a waiting one, which leaves the flag as
+  // it was before that write.
+  function automatic void flag_on_cfg_reset();
+    int possible;
+    logic open;
+    possible = flag_settled;
+    open = 1'b0;
+    foreach (clear_records[i]) begin
+      if (clear_records[i].start_latest == clear_records[i].acked
+          || clear_records[i].start_latest <= cfg_assert_time + (RESET_FIRST_EDGE - 1) * cfg_period)
+        continue;
+      possible = flag_union(possible, clear_records[i].rejected_after ? FLAG_SET : clear_records[i].flag_before);
+      open = 1'b1;
+    end
+    clear_records.delete();
+    if (open && possible != flag_settled)
+      flag_change(possible, cfg_assert_time + (RESET_EFFECT_EDGES + CLEAR_READ_EDGES) * cfg_period);
+  endfunction
+
+  // Judge a flag read by the edge that loaded cfg_rdata. A settled read fixes an open outcome.
+  function automatic void check_flag_read(logic seen, real data_edge, string what);
+    logic allowed;
+    string earlier;
+    if (seen !== 1'b0 && seen !== 1'b1) begin
+      fail($sformatf("%s: ERR_FLAG reads %b", what, seen));
+      return;
+    end
+    allowed = flag_settled == FLAG_EITHER || flag_settled == int'(seen);
+    if (data_edge < flag_settle_time)
+      allowed = allowed || (seen ? flag_window_set : flag_window_clear);
+    else if (allowed && flag_settled == FLAG_EITHER)
+      flag_settled = seen ? FLAG_SET : FLAG_CLEAR;
+    earlier = "";
+    if (data_edge < flag_settle_time)
+      earlier = " or its earlier value";
+    if (!allowed)
+      fail($sformatf("%s: ERR_FLAG reads %b, expected %s%s", what, seen, flag_text(flag_settled), earlier));
   endfunction
 
+  task automatic check_flag(input string what);
+    logic [31:0] value;
+    reg_read(ADDRESS_ERR_FLAG, value);
+    if (value[31:1] !== '0)
+      fail($sformatf("%s: address %02h reads %08h, only bit 0 may be set", what, ADDRESS_ERR_FLAG, value));
+    check_flag_read(value[0], last_access_edge, what);
+  endtask
+
+  task automatic wait_flag_settled();
+    while ($realtime < flag_settle_time + cfg_period)
+      cfg_step();
+  endtask
+
   // check the counters once they settle
   task automatic check_counters(input string when);
     logic [31:0] status;
@@ -1017,10 +1237,11 @@
       cfg_step();
     reg_expect(ADDRESS_ERR_COUNT, {16'b0, err_count[15:0]}, {"ERR_COUNT ", when});
     reg_expect(ADDRESS_UNIT_COUNT, {16'b0, unit_count[15:0]}, {"UNIT_COUNT ", when});
-    reg_expect(ADDRESS_ERR_FLAG, {31'b0, expected_err_flag()}, {"ERR_FLAG ", when});
+    check_flag({"ERR_FLAG ", when});
     reg_read(ADDRESS_STATUS, status);
-    if (status[STATUS_ERR_FLAG] !== expected_err_flag() || status[31:3] !== '0)
-      fail($sformatf("STATUS %s reads %08h, ERR_FLAG should be %b", when, status, expected_err_flag()));
+    if (status[31:3] !== '0)
+      fail($sformatf("STATUS %s reads %08h, bits 31:3 should be 0", when, status));
+    check_flag_read(status[STATUS_ERR_FLAG], last_access_edge, {"STATUS ", when});
     $display("run %s: counters %s hold %0d units and %0d errors", run_name, when, unit_count, err_count);
   endtask
 
@@ -1280,6 +1501,7 @@
   task automatic assert_cfg_reset();
     cfg_rst_n = 1'b0;
     cfg_reset_count++;
+    cfg_assert_time = $realtime;
   endtask
 
   // return the bench's register view to reset values
@@ -1287,7 +1509,6 @@
     cfg_rst_n = 1'b1;
     shadow_control = CONTROL_RESET;
     shadow_deadzone = DEADZONE_RESET;
-    err_clear_point = '0;
     settings_unsettled = 1'b1;
   endtask
 
@@ -1332,13 +1553,14 @@
     reg_expect(ADDRESS_ID, ID_VALUE, {"ID ", when});
     reg_expect(ADDRESS_CONTROL, CONTROL_RESET, {"CONTROL ", when});
     reg_expect(ADDRESS_DEADZONE, DEADZONE_RESET, {"DEADZONE ", when});
-    reg_expect(ADDRESS_ERR_FLAG, {31'b0, expected_err_flag()}, {"ERR_FLAG ", when});
+    check_flag({"ERR_FLAG ", when});
     reg_expect(ADDRESS_ERR_COUNT, {16'b0, err_count[15:0]}, {"ERR_COUNT ", when});
     reg_expect(ADDRESS_UNIT_COUNT, {16'b0, unit_count[15:0]}, {"UNIT_COUNT ", when});
     wait_settings_idle();
     reg_read(ADDRESS_STATUS, status);
-    if (status !== {29'b0, expected_err_flag(), 2'b10})
-      fail($sformatf("STATUS %s reads %08h, expected %08h", when, status, {29'b0, expected_err_flag(), 2'b10}));
+    if ({status[31:3], status[1:0]} !== {29'b0, 2'b10})
+      fail($sformatf("STATUS %s reads %08h, expected %08h with ERR_FLAG in bit 2", when, status, 32'h2));
+    check_flag_read(status[STATUS_ERR_FLAG], last_access_edge, {"STATUS ", when});
   endtask
 
   // runs
@@ -1719,7 +1941,7 @@
     reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
     reg_expect(ADDRESS_ERR_COUNT, {16'b0, err_count[15:0]}, "ERR_COUNT after a write");
     reg_expect(ADDRESS_UNIT_COUNT, {16'b0, unit_count[15:0]}, "UNIT_COUNT after a write");
-    reg_expect(ADDRESS_ERR_FLAG, {31'b0, expected_err_flag()}, "ERR_FLAG after a write of ones with no error");
+    check_flag("ERR_FLAG after a write of ones with no error");
     reg_expect(ADDRESS_CONTROL, shadow_control, "CONTROL after writes to other registers");
     reg_expect(ADDRESS_DEADZONE, shadow_deadzone, "DEADZONE after writes to other registers");
   endtask
@@ -1765,16 +1987,17 @@
     plan.push_back(made_unit(rejected_item(tag++, shadow_control, shadow_deadzone)));
     run_plan();
     check_counters("after a rejected descriptor");
-    if (!expected_err_flag())
+    if (flag_settled != FLAG_SET)
       fail("the bench expects ERR_FLAG set after a rejected descriptor");
 
-    // write 0 leaves it, write 1 clears it
+    // write 0 leaves it, write 1 clears it within the bound
     reg_write(ADDRESS_ERR_FLAG, 32'hFFFF_FFFE);
-    reg_expect(ADDRESS_ERR_FLAG, 32'h1, "ERR_FLAG after writing 0");
+    check_flag("ERR_FLAG after writing 0");
     reg_write(ADDRESS_ERR_FLAG, 32'h1);
-    err_clear_point = err_count[15:0];
-    reg_expect(ADDRESS_ERR_FLAG, 32'h0, "ERR_FLAG after writing 1");
+    check_flag("ERR_FLAG right after writing 1");
     check_counters("after clearing ERR_FLAG");
+    if (flag_settled != FLAG_CLEAR)
+      fail("the bench expects ERR_FLAG clear after writing 1 with no rejection since");
 
     // two more set it again
     plan.delete();
@@ -1783,10 +2006,541 @@
     run_plan();
     check_counters("after two more rejected descriptors");
     reg_write(ADDRESS_ERR_FLAG, 32'h1);
-    err_clear_point = err_count[15:0];
     check_counters("after clearing ERR_FLAG again");
   endtask
 
+  // error-flag clear races
+
+  localparam int CLEAR_LEAD_CYCLES = 4;
+  localparam int CLEAR_EARLY_EDGES = 24;
+  localparam int CLEAR_LATE_EDGES = 40;
+  localparam int SECOND_WRITE_SPAN = 8;
+  localparam int SECOND_WRITE_EARLY_EDGES = 12;
+  localparam int WAITING_READ_SPAN = 4;
+  localparam int BURST_WRITES = 7;
+  localparam int BURST_EARLY_EDGES = 16;
+  localparam int BURST_LATE_EDGES = 2;
+  localparam int CLEAR_REJECT_LIMIT = 400;
+  localparam int RESET_CORE = 0;
+  localparam int RESET_CFG = 1;
+  localparam int RESET_BOTH = 2;
+  localparam int RESET_ONE_WRITE_CORE_EDGES = 36;
+  localparam int RESET_TWO_WRITES_CORE_EDGES = 56;
+  localparam int RESET_ONE_WRITE_CFG_EDGES = 10;
+  localparam int RESET_TWO_WRITES_CFG_EDGES = 15;
+  localparam int CLEAR_AFTER_RESET_SPAN = 10;
+  localparam int CLEAR_AFTER_RESET_LENGTHS [2] = '{CORE_RESET_MIN_CYCLES, 4 * CORE_RESET_MIN_CYCLES};
+  localparam int ACROSS_RESET_FIRST_EDGE = 20;
+  localparam int ACROSS_RESET_LAST_EDGE = 47;
+
+  logic [7:0] flag_tag = 8'h00;
+  logic clear_writes_done = 1'b0;
+  int clear_measured [2] = '{0, 0};
+  int clear_shortest [2] = '{1 << 30, 1 << 30};
+  int clear_longest_set [2] = '{-1, -1};
+  int clear_outcomes [3] = '{0, 0, 0};
+
+  function automatic longint picoseconds(real when);
+    return longint'(when * 1000.0);
+  endfunction
+
+  function automatic int cfg_distance(real later, real earlier);
+    return $rtoi((later - earlier) / cfg_period + 0.5);
+  endfunction
+
+  // offer a rejected descriptor that the slice takes at one planned core edge
+  task automatic reject_at(input real edge_time);
+    unit_t unit;
+    real wait_time;
+    logic taken;
+    unit = made_unit(rejected_item(flag_tag++, shadow_control, shadow_deadzone));
+    wait_time = edge_time - core_period + core_skew - $realtime;
+    if (wait_time < 0.0) begin
+      fail($sformatf("a rejection planned for %0.3f ns is offered too late", edge_time));
+      return;
+    end
+    #(wait_time);
+    desc_offer = unit;
+    desc_item = unit.item;
+    desc_valid = 1'b1;
+    @(posedge core_clk);
+    taken = desc_ready === 1'b1;
+    if (!taken || picoseconds($realtime) != picoseconds(edge_time))
+      fail($sformatf("the rejection planned for the core edge at %0.3f ns was not taken there (desc_ready %b)",
+                     edge_time, desc_ready));
+    #(core_skew);
+    idle_descriptor();
+  endtask
+
+  // offer a rejected descriptor at once and until the slice takes it
+  task automatic reject_first();
+    unit_t unit;
+    logic taken;
+    unit = made_unit(rejected_item(flag_tag++, shadow_control, shadow_deadzone));
+    desc_offer = unit;
+    desc_item = unit.item;
+    desc_valid = 1'b1;
+    taken = 1'b0;
+    for (int cycle = 0; cycle < CLEAR_REJECT_LIMIT && !taken; cycle++) begin
+      @(posedge core_clk);
+      taken = desc_ready === 1'b1;
+      #(core_skew);
+    end
+    idle_descriptor();
+    if (!taken)
+      fail($sformatf("a descriptor offered after a core reset waited %0d cycles", CLEAR_REJECT_LIMIT));
+  endtask
+
+  task automatic wait_units_out();
+    while (outstanding() != 0)
+      core_step();
+  endtask
+
+  // make the flag set by a rejection that the register file has seen
+  task automatic set_flag_seen();
+    if (settings_unsettled)
+      wait_settings_idle();
+    if (flag_settled != FLAG_SET) begin
+      plan.delete();
+      plan.push_back(made_unit(rejected_item(flag_tag++, shadow_control, shadow_deadzone)));
+      run_plan();
+    end
+    wait_flag_settled();
+  endtask
+
+  task automatic write_clear_now(input string what);
+    logic [31:0] ignored;
+    logic completed;
+    int resets_before;
+    resets_before = cfg_reset_count;
+    reg_access_now(1'b1, ADDRESS_ERR_FLAG, 32'h1, ignored, completed);
+    if (!completed && cfg_reset_count == resets_before)
+      fail($sformatf("%s: the write of 1 to ERR_FLAG was not acknowledged", what));
+  endtask
+
+  // Note a read after a clear that the core acts on, for the clear-delay figures.
+  function automatic void note_clear_delay(int kind, int distance, logic seen);
+    if (seen === 1'b1 && distance > clear_longest_set[kind])
+      clear_longest_set[kind] = distance;
+    if (distance < clear_shortest[kind])
+      clear_shortest[kind] = distance;
+    clear_measured[kind]++;
+  endfunction
+
+  // Clear with no rejection and read at some distance after the write.
+  task automatic measure_clear(input int delay);
+    logic [31:0] value;
+    logic completed;
+    real acked;
+    int distance;
+    set_flag_seen();
+    take_register_port();
+    cfg_step();
+    write_clear_now("clear-delay step");
+    acked = last_access_edge;
+    repeat (delay)
+      cfg_step();
+    for (int read = 0; read < 2; read++) begin
+      reg_access_now(1'b0, ADDRESS_ERR_FLAG, '0, value, completed);
+      distance = cfg_distance(last_access_edge, acked);
+      check_flag_read(value[0], last_access_edge, $sformatf("ERR_FLAG %0d cfg_clk edges after a write of 1", distance));
+      if (last_clear_at_core != CLEAR_TAKES)
+        continue;
+      if (value[0] === 1'b1 && distance >= CLEAR_READ_EDGES)
+        fail($sformatf("ERR_FLAG still reads 1 %0d cfg_clk edges after a write of 1 with no rejection, over the bound of %0d edges",
+                       distance, CLEAR_READ_EDGES));
+      note_clear_delay(0, distance, value[0]);
+    end
+    cfg_port_taken = 1'b0;
+  endtask
+
+  // Print the longest distance at which a read still gave 1, plus one, or the shortest distance read.
+  function automatic void report_clear_delay(int kind);
+    int figure;
+    int bound;
+    string name;
+    string floor;
+    name = kind == 0 ? "clear_delay_cfg_cycles" : "waiting_clear_delay_cfg_cycles";
+    bound = kind == 0 ? CLEAR_READ_EDGES : WAITING_READ_EDGES;
+    if (clear_measured[kind] == 0) begin
+      fail($sformatf("no clear was read back, so %s is not measured", name));
+      return;
+    end
+    figure = clear_longest_set[kind] < 0 ? clear_shortest[kind] : clear_longest_set[kind] + 1;
+    floor = "";
+    if (clear_longest_set[kind] < 0)
+      floor = $sformatf(", and no read gave 1, so the delay is at most the shortest distance read, %0d edges", clear_shortest[kind]);
+    $display("FIGURE %s %0d", name, figure);
+    $display("figure %s %0d over %0d reads, against the bound of %0d cfg_clk edges%s", name, figure,
+             clear_measured[kind], bound, floor);
+  endfunction
+
+  // Write 1 with a rejection taken at a core edge before or after the write's cfg_ack.
+  task automatic clear_with_rejection(input int offset);
+    logic [31:0] value;
+    real acked;
+    real target;
+    set_flag_seen();
+    take_register_port();
+    cfg_step();
+    acked = $realtime - cfg_skew + (CLEAR_LEAD_CYCLES + CFG_ACK_EDGES) * cfg_period;
+    target = core_edge_after(acked) + offset * core_period;
+    fork
+      begin
+        repeat (CLEAR_LEAD_CYCLES)
+          cfg_step();
+        write_clear_now("rejection sweep");
+        if (picoseconds(last_access_edge) != picoseconds(acked))
+          fail($sformatf("the write of 1 was acknowledged at %0.3f ns, planned at %0.3f ns", last_access_edge, acked));
+      end
+      reject_at(target);
+    join
+    cfg_port_taken = 1'b0;
+    wait_units_out();
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, $sformatf("ERR_FLAG with a rejection %0d core edges from the write's cfg_ack", offset));
+    if (target > acked - COUNT_NEVER_CFG_CYCLES * cfg_period && value[0] !== 1'b1)
+      fail($sformatf("a rejection %0d core edges from the write's cfg_ack, too late to be in the count of the clear, was hidden by it",
+                     offset));
+    if (target <= acked - COUNT_ALWAYS_CFG_CYCLES * cfg_period && value[0] !== 1'b0)
+      fail($sformatf("a rejection %0d core edges from the write's cfg_ack, early enough to be in the count of the clear, keeps the flag set",
+                     offset));
+  endtask
+
+  // Write 1 twice, the second in a handshake in flight, with a rejection after the first write or at some
+  // core edge around the second. One read follows the second write at a given distance.
+  task automatic clear_twice(input int distance, input logic after_first, input int offset, input int read_distance);
+    logic [31:0] value;
+    logic completed;
+    real acked;
+    real second;
+    real target;
+    string when;
+    set_flag_seen();
+    take_register_port();
+    cfg_step();
+    acked = $realtime - cfg_skew + CFG_ACK_EDGES * cfg_period;
+    second = acked + distance * cfg_period;
+    target = after_first ? core_edge_after(acked) : core_edge_after(second) + offset * core_period;
+    if (after_first)
+      when = $sformatf("two writes of 1 %0d cfg_clk cycles apart, a rejection after the first", distance);
+    else
+      when = $sformatf("two writes of 1 %0d cfg_clk cycles apart, a rejection %0d core edges from the second", distance, offset);
+    fork
+      begin
+        write_clear_now(when);
+        repeat (distance - ACCESS_SPACING_EDGES)
+          cfg_step();
+        write_clear_now(when);
+        if (picoseconds(last_access_edge) != picoseconds(second))
+          fail($sformatf("the second write of 1 was acknowledged at %0.3f ns, planned at %0.3f ns", last_access_edge, second));
+
+        // read near the bound of a write that waited
+        repeat (read_distance - ACCESS_SPACING_EDGES)
+          cfg_step();
+        reg_access_now(1'b0, ADDRESS_ERR_FLAG, '0, value, completed);
+        check_flag_read(value[0], last_access_edge, $sformatf("ERR_FLAG %0d cfg_clk edges after %s",
+                                                             cfg_distance(last_access_edge, second), when));
+        if (after_first)
+          note_clear_delay(1, cfg_distance(last_access_edge, second), value[0]);
+      end
+      reject_at(target);
+    join
+    cfg_port_taken = 1'b0;
+    wait_units_out();
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, {"ERR_FLAG after ", when});
+    if (after_first && value[0] !== 1'b0)
+      fail($sformatf("ERR_FLAG reads 1 after %s: the second clear was lost", when));
+    if (target > second - COUNT_NEVER_CFG_CYCLES * cfg_period && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 after %s, which the second write could not have seen", when));
+  endtask
+
+  // Write 1 at the port's shortest spacing, so that writes wait and one meets the start of a waiting clear,
+  // with a rejection at a core edge around the last write.
+  task automatic clear_burst(input int offset);
+    logic [31:0] value;
+    real last;
+    real target;
+    string when;
+    when = $sformatf("%0d writes of 1 %0d cfg_clk cycles apart, a rejection %0d core edges from the last", BURST_WRITES,
+                     ACCESS_SPACING_EDGES, offset);
+    set_flag_seen();
+    take_register_port();
+    cfg_step();
+    last = $realtime - cfg_skew + (CFG_ACK_EDGES + (BURST_WRITES - 1) * ACCESS_SPACING_EDGES) * cfg_period;
+    target = core_edge_after(last) + offset * core_period;
+    fork
+      begin
+        for (int write = 0; write < BURST_WRITES; write++)
+          write_clear_now(when);
+        if (picoseconds(last_access_edge) != picoseconds(last))
+          fail($sformatf("the last write of 1 was acknowledged at %0.3f ns, planned at %0.3f ns", last_access_edge, last));
+      end
+      reject_at(target);
+    join
+    cfg_port_taken = 1'b0;
+    wait_units_out();
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, {"ERR_FLAG after ", when});
+    if (target > last - COUNT_NEVER_CFG_CYCLES * cfg_period && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 after %s, which the last write could not have seen", when));
+    if (target <= last - COUNT_ALWAYS_CFG_CYCLES * cfg_period && value[0] !== 1'b0)
+      fail($sformatf("ERR_FLAG reads 1 after %s, which the last write had seen", when));
+  endtask
+
+  task automatic check_clear_races();
+    int steps;
+    progress_step = 1 << 30;
+    $display("run %s: rejections from %0d core edges before to %0d after a write of 1", run_name, CLEAR_EARLY_EDGES, CLEAR_LATE_EDGES);
+    steps = 0;
+    for (int offset = -CLEAR_EARLY_EDGES; offset <= CLEAR_LATE_EDGES; offset++) begin
+      clear_with_rejection(offset);
+      measure_clear(steps % ACCESS_SPACING_EDGES);
+      steps++;
+    end
+    $display("run %s: %0d rejection steps done, %0d units checked", run_name, steps, units_checked);
+    for (int distance = ACCESS_SPACING_EDGES; distance < ACCESS_SPACING_EDGES + SECOND_WRITE_SPAN; distance++) begin
+      for (int read = 0; read < WAITING_READ_SPAN; read++)
+        clear_twice(distance, 1'b1, 0, ACCESS_SPACING_EDGES + read);
+      for (int offset = -SECOND_WRITE_EARLY_EDGES; offset <= 0; offset++)
+        clear_twice(distance, 1'b0, offset, ACCESS_SPACING_EDGES + (distance + offset + SECOND_WRITE_EARLY_EDGES) % WAITING_READ_SPAN);
+    end
+    $display("run %s: second writes at %0d to %0d cfg_clk cycles after the first done", run_name,
+             ACCESS_SPACING_EDGES, ACCESS_SPACING_EDGES + SECOND_WRITE_SPAN - 1);
+    for (int offset = -BURST_EARLY_EDGES; offset <= BURST_LATE_EDGES; offset++)
+      clear_burst(offset);
+    $display("run %s: bursts of %0d writes of 1 done", run_name, BURST_WRITES);
+    check_counters("after the clear races");
+    report_clear_delay(0);
+    report_clear_delay(1);
+  endtask
+
+  // check the first register access after a reset
+  task automatic check_first_access(input int which, input logic cfg_involved, input string when);
+    logic [31:0] value;
+    logic completed;
+    logic [7:0] address;
+    address = which == 0 ? ADDRESS_ID : which == 1 ? ADDRESS_STATUS : ADDRESS_ERR_FLAG;
+    reg_access_now(1'b0, address, '0, value, completed);
+    if (!completed) begin
+      fail($sformatf("the first access %s was not acknowledged", when));
+      return;
+    end
+    if (which == 0) begin
+      if (value !== ID_VALUE)
+        fail($sformatf("ID read first %s gives %08h, expected %08h", when, value, ID_VALUE));
+    end else if (which == 1) begin
+      if (value[31:3] !== '0 || (cfg_involved && value[1:0] !== STATUS_AFTER_CFG_RESET[1:0]))
+        fail($sformatf("STATUS read first %s gives %08h, expected %08h with ERR_FLAG in bit 2", when, value,
+                       cfg_involved ? STATUS_AFTER_CFG_RESET : 32'h0));
+      check_flag_read(value[STATUS_ERR_FLAG], last_access_edge, {"STATUS read first ", when});
+    end else begin
+      if (value[31:1] !== '0)
+        fail($sformatf("ERR_FLAG read first %s gives %08h", when, value));
+      check_flag_read(value[0], last_access_edge, {"ERR_FLAG read first ", when});
+    end
+  endtask
+
+  // Assert a reset at some edges after a write of 1, then make the first accesses.
+  task automatic clear_then_reset(input int kind, input int offset, input logic two_writes, input logic kept);
+    logic [31:0] value;
+    real acked;
+    real assert_time;
+    int resets_before;
+    string when;
+    if (kind == RESET_CORE)
+      when = $sformatf("after a core reset %0d core_clk edges after a write of 1", offset);
+    else if (kind == RESET_CFG)
+      when = $sformatf("after a cfg reset %0d cfg_clk edges after a write of 1", offset);
+    else
+      when = $sformatf("after a core and cfg reset %0d core_clk edges after a write of 1", offset);
+    if (two_writes)
+      when = {when, " and a second one"};
+    if (kept)
+      when = {when, " that a rejection just before keeps from clearing"};
+    set_flag_seen();
+    take_register_port();
+    cfg_step();
+    resets_before = cfg_reset_count;
+    acked = $realtime - cfg_skew + CFG_ACK_EDGES * cfg_period;
+    if (kind == RESET_CFG)
+      assert_time = acked + offset * cfg_period + cfg_skew / 2.0;
+    else
+      assert_time = core_edge_after(acked) + offset * core_period + core_skew / 2.0;
+    clear_writes_done = 1'b0;
+    fork
+      begin
+        write_clear_now(when);
+        if (two_writes && cfg_reset_count == resets_before)
+          write_clear_now(when);
+        clear_writes_done = 1'b1;
+      end
+      begin
+        if (kept)
+          reject_at(core_edge_after(acked) - core_period);
+      end
+      begin
+        #(assert_time - $realtime);
+        if (kind == RESET_CORE) begin
+          pulse_core_reset(CORE_RESET_MIN_CYCLES);
+          if (two_writes)
+            reject_first();
+        end else if (kind == RESET_CFG)
+          pulse_cfg_reset(CFG_RESET_MIN_CYCLES);
+        else begin
+          fork
+            pulse_core_reset(CORE_RESET_MIN_CYCLES);
+            pulse_cfg_reset(CFG_RESET_MIN_CYCLES);
+          join
+        end
+        wait (clear_writes_done);
+        if (kind == RESET_CORE)
+          cfg_step();
+        check_first_access(offset % 3, kind != RESET_CORE, when);
+      end
+    join
+    cfg_port_taken = 1'b0;
+    wait_units_out();
+
+    // settled flag, then a clear that must still work
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, {"ERR_FLAG ", when});
+    if (kind != RESET_CFG && !two_writes && value[0] !== 1'b0)
+      fail($sformatf("ERR_FLAG reads 1 %s with no rejection since", when));
+    if (kind == RESET_CFG && kept && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 %s", when));
+    if (kind == RESET_CORE && two_writes && err_times.size() > 0 && err_times[$] > last_clear_edge && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 %s, with a rejection after the last write", when));
+
+    // The two-write core steps keep the flag set by one rejection, so that a stale clear value could match.
+    wait_settings_idle();
+    if (!(kind == RESET_CORE && two_writes))
+      measure_clear(0);
+  endtask
+
+  // After a core reset, offer a rejection and write 1 some cycles later. The clear has no effect inside the
+  // reset's windows, where the rejection keeps the flag set, and clears it after them.
+  task automatic clear_after_core_reset(input int length, input int distance);
+    logic [31:0] value;
+    real rejected;
+    string when;
+    when = $sformatf("after a core reset of %0d cycles, a rejection and a write of 1 %0d cfg_clk cycles later", length, distance);
+    take_register_port();
+    cfg_step();
+    pulse_core_reset(length);
+    reject_first();
+    rejected = err_times.size() > 0 ? err_times[$] : 0.0;
+    cfg_step();
+    repeat (distance)
+      cfg_step();
+    write_clear_now(when);
+    cfg_port_taken = 1'b0;
+    clear_outcomes[last_clear_at_core]++;
+    wait_units_out();
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, {"ERR_FLAG ", when});
+    if (last_clear_at_core == CLEAR_IGNORED && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 %s, though the clear falls in the core reset's windows", when));
+    if (last_clear_at_core == CLEAR_TAKES && last_clear_edge >= rejected + COUNT_ALWAYS_CFG_CYCLES * cfg_period
+        && value[0] !== 1'b0)
+      fail($sformatf("ERR_FLAG reads 1 %s, though the clear falls after the core reset's windows and the write came %0.1f ns after the rejection",
+                     when, last_clear_edge - rejected));
+    wait_settings_idle();
+  endtask
+
+  // A write of 1 just before the register file sees a core reset sends a clear that carries the count from
+  // before the reset. A second settings transfer waits behind a first, so the core takes the settings as its
+  // reset ends and takes a rejection at once, which makes its count equal to that of the clear.
+  task automatic clear_across_core_reset(input int offset);
+    logic [31:0] ignored;
+    logic [31:0] value;
+    logic completed;
+    real control_acked;
+    string when;
+    when = $sformatf("after a core reset %0d core_clk edges after a CONTROL write, with DEADZONE and a write of 1 behind it",
+                     offset);
+
+    // one rejection since a core reset
+    take_register_port();
+    cfg_step();
+    pulse_core_reset(CORE_RESET_MIN_CYCLES);
+    cfg_port_taken = 1'b0;
+    wait_settings_idle();
+    set_flag_seen();
+
+    take_register_port();
+    cfg_step();
+    control_acked = $realtime - cfg_skew + CFG_ACK_EDGES * cfg_period;
+    fork
+      begin
+        reg_access_now(1'b1, ADDRESS_CONTROL, shadow_control, ignored, completed);
+        reg_access_now(1'b1, ADDRESS_DEADZONE, shadow_deadzone, ignored, completed);
+        write_clear_now(when);
+      end
+      begin
+        #(core_edge(control_acked, offset) + core_skew / 2.0 - $realtime);
+        pulse_core_reset(CORE_RESET_MIN_CYCLES);
+        reject_first();
+      end
+    join
+    cfg_port_taken = 1'b0;
+    clear_outcomes[last_clear_at_core]++;
+    wait_units_out();
+    wait_flag_settled();
+    reg_read(ADDRESS_ERR_FLAG, value);
+    check_flag_read(value[0], last_access_edge, {"ERR_FLAG ", when});
+    if (err_times.size() > 0 && value[0] !== 1'b1)
+      fail($sformatf("ERR_FLAG reads 0 %s: a clear with the count from before the reset hid the rejection after it", when));
+    wait_settings_idle();
+  endtask
+
+  task automatic check_clear_resets();
+    int steps;
+    progress_step = 1 << 30;
+    steps = 0;
+    for (int offset = 0; offset < RESET_ONE_WRITE_CORE_EDGES; offset++) begin
+      clear_then_reset(RESET_CORE, offset, 1'b0, 1'b1);
+      steps++;
+    end
+    for (int offset = 0; offset < RESET_TWO_WRITES_CORE_EDGES; offset++) begin
+      clear_then_reset(RESET_CORE, offset, 1'b1, 1'b0);
+      steps++;
+    end
+    measure_clear(0);
+    $display("run %s: %0d core resets in a clear done, %0d units checked", run_name, steps, units_checked);
+    for (int offset = 0; offset < RESET_ONE_WRITE_CFG_EDGES; offset++) begin
+      clear_then_reset(RESET_CFG, offset, 1'b0, 1'b0);
+      clear_then_reset(RESET_CFG, offset, 1'b0, 1'b1);
+      steps += 2;
+    end
+    for (int offset = 0; offset < RESET_TWO_WRITES_CFG_EDGES; offset++) begin
+      clear_then_reset(RESET_CFG, offset, 1'b1, 1'b0);
+      steps++;
+    end
+    $display("run %s: %0d resets in a clear done, %0d units checked", run_name, steps, units_checked);
+    for (int offset = 0; offset < RESET_ONE_WRITE_CORE_EDGES; offset++) begin
+      clear_then_reset(RESET_BOTH, offset, 1'b0, 1'b1);
+      steps++;
+    end
+    $display("run %s: %0d resets in a clear done, %0d units checked", run_name, steps, units_checked);
+    foreach (CLEAR_AFTER_RESET_LENGTHS[index]) begin
+      for (int distance = 0; distance < CLEAR_AFTER_RESET_SPAN; distance++)
+        clear_after_core_reset(CLEAR_AFTER_RESET_LENGTHS[index], distance);
+    end
+    for (int offset = ACROSS_RESET_FIRST_EDGE; offset <= ACROSS_RESET_LAST_EDGE; offset++)
+      clear_across_core_reset(offset);
+    $display("run %s: clears around core resets done: %0d act, %0d are ignored, %0d may go either way", run_name,
+             clear_outcomes[CLEAR_TAKES], clear_outcomes[CLEAR_IGNORED], clear_outcomes[CLEAR_OPEN]);
+    check_counters("after the resets in a clear");
+    report_clear_delay(0);
+  endtask
+
   task automatic run_regs();
     int first;
     int total;
@@ -1811,6 +2565,7 @@
       fail("no register write happened while a unit was in flight");
     check_counters("after the regs case");
     check_error_flag();
+    check_clear_races();
 
     // carry both counters past bit 10 with rejected descriptors
     plan.delete();
@@ -1997,6 +2752,10 @@
     check_register_reset_values("after overlapping resets");
     send_unit(default_unit, 8'h14);
     check_counters("after overlapping resets");
+
+    // resets in a clear of ERR_FLAG
+    $display("run %s: resets in each cycle of a clear", run_name);
+    check_clear_resets();
   endtask
 
   // reset sweep over a settings transfer
diff -ru a/tb/tqr_tb_pkg.sv b/tb/tqr_tb_pkg.sv
--- a/tb/tqr_tb_pkg.sv
+++ b/tb/tqr_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [7:0] ADDRESS_UNIT_COUNT = 8'h18;
   localparam logic [7:0] ADDRESS_LAST_USED = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h5451_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5451_5202;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
   localparam logic [31:0] DEADZONE_RESET = 32'h0055_00AB;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_0001;
@@ -28,10 +28,12 @@
   localparam int STATUS_SETTINGS_BUSY = 0;
   localparam int STATUS_CORE_READY = 1;
   localparam int STATUS_ERR_FLAG = 2;
+  localparam logic [31:0] STATUS_AFTER_CFG_RESET = 32'h0000_0001;
 
   // reset and handshake timing
   localparam int CORE_RESET_MIN_CYCLES = 8;
   localparam int CFG_RESET_MIN_CYCLES = 8;
+  localparam int RESET_FIRST_EDGE = 3;
   localparam int RESET_EFFECT_EDGES = 4;
   localparam int RESET_RELEASE_EDGES = 3;
   localparam int CFG_ACK_EDGES = 3;
@@ -42,6 +44,33 @@
   localparam int DESCRIPTOR_RING = 8;
   localparam int SLOT_WAIT_LIMIT = 32;
 
+  // error-flag clear of revision 2, in cfg_clk edges after the write's cfg_ack or after the clear request
+  localparam int CLEAR_READ_EDGES = 4;
+  localparam int WAITING_READ_EDGES = 11;
+  localparam int WAITING_START_EDGES = 7;
+  localparam int CLEAR_REQUEST_EDGES = 8;
+  localparam int FLAG_RESET_READ_EDGES = 5;
+
+  // The core acts on a clear request at the third or fourth core_clk edge after it rises.
+  localparam int CLEAR_ACT_FIRST_EDGE = 3;
+  localparam int CLEAR_ACT_LAST_EDGE = 4;
+
+  // A rejection counted in the last two cfg_clk cycles before a write's cfg_ack is never in the count of its
+  // clear, and one counted three or more cycles before always is.
+  localparam int COUNT_NEVER_CFG_CYCLES = 2;
+  localparam int COUNT_ALWAYS_CFG_CYCLES = 3;
+
+  // core reset windows of a clear, in core_clk edges after core_rst_n is released
+  localparam int CORE_LEAVE_FIRST_EDGE = 2;
+  localparam int CORE_LEAVE_LAST_EDGE = 3;
+  localparam int CLEAR_HOLDOFF_CYCLES = 31;
+
+  // A two-stage synchronizer passes a change at the second or third edge of its clock.
+  localparam int SYNC_LAST_EDGE = 3;
+
+  // shortest distance of two cfg_ack pulses
+  localparam int ACCESS_SPACING_EDGES = 5;
+
   // run limits
   localparam int BUSY_POLL_LIMIT = 64;
   localparam int CFG_ACK_TIMEOUT = 64;
