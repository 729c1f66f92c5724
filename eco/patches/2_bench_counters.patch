diff --git a/tb/oriole_qm_tb.sv b/tb/oriole_qm_tb.sv
--- a/tb/oriole_qm_tb.sv
+++ b/tb/oriole_qm_tb.sv
@@ -28,7 +28,7 @@ module oriole_qm_tb;
   localparam logic [11:0] ADDR_DEQUEUED = 12'h040;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h400;
   localparam logic [11:0] ADDR_OCCUPANCY = 12'h800;
-  localparam logic [31:0] ID_VALUE = 32'h0A51_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0A51_0002;
 
   // Inputs change this long after the edge of their clock. A same-edge NBA from the bench is seen by some flops
   // of the flattened netlist at that edge and not by others, because Verilator orders it against them by data flow.
@@ -156,18 +156,23 @@ module oriole_qm_tb;
   longint lan_edges;
   realtime core_edge_time[RING];
 
+  // A generator stopped high makes one more rising edge if it is low, and rests high until it is started again
+  bit stop_high[4];
+
   always begin
-    wait (core_run);
+    wait (core_run || stop_high[CORE]);
     core_clk = 1'b1;
     #(core_period / 2.0);
+    wait (core_run || !stop_high[CORE]);
     core_clk = 1'b0;
     #(core_period / 2.0);
   end
 
   always begin
-    wait (line_run);
+    wait (line_run || stop_high[LINE]);
     line_clk = 1'b1;
     #(line_period / 2.0);
+    wait (line_run || !stop_high[LINE]);
     line_clk = 1'b0;
     #(line_period / 2.0);
   end
@@ -176,19 +181,21 @@ module oriole_qm_tb;
   int lan_steps;
 
   always begin
-    wait (lan_run || lan_steps > 0);
-    if (!lan_run)
+    wait (lan_run || lan_steps > 0 || stop_high[LAN]);
+    if (!lan_run && lan_steps > 0)
       lan_steps--;
     lan_clk = 1'b1;
     #(lan_period / 2.0);
+    wait (lan_run || !stop_high[LAN]);
     lan_clk = 1'b0;
     #(lan_period / 2.0);
   end
 
   always begin
-    wait (apb_run);
+    wait (apb_run || stop_high[APB]);
     apb_clk = 1'b1;
     #(apb_period / 2.0);
+    wait (apb_run || !stop_high[APB]);
     apb_clk = 1'b0;
     #(apb_period / 2.0);
   end
@@ -213,10 +220,22 @@ module oriole_qm_tb;
     endcase
   endfunction
 
-  // The generator finishes its cycle and rests low
-  task automatic stop_clock(int domain);
+  function automatic logic clock_level(int domain);
+    case (domain)
+      CORE: return core_clk;
+      LINE: return line_clk;
+      LAN: return lan_clk;
+      default: return apb_clk;
+    endcase
+  endfunction
+
+  // The generator comes to rest within one period, low unless asked to stop high
+  task automatic stop_clock(int domain, bit high = 1'b0);
+    stop_high[domain] = high;
     set_run(domain, 1'b0);
     #(domain_period(domain));
+    if (clock_level(domain) !== high)
+      fail($sformatf("%s clock stopped at %b, expected %b", domain_name(domain), clock_level(domain), high));
   endtask
 
   task automatic start_clock(int domain);
@@ -274,6 +293,7 @@ module oriole_qm_tb;
         line_judge = 1'b1;
         mark_sent_droppable();
         model.counters_exact = 0;
+        model.reset_line();
       end
       LAN: begin
         lan_rst_n = 1'b0;
@@ -531,6 +551,7 @@ module oriole_qm_tb;
   longint accept_edges[$];
   longint accepted_empty;
   longint commits_seen;
+  int empty_left;
 
   // Latency figure
   int latency_max = -1;
@@ -608,6 +629,11 @@ module oriole_qm_tb;
         request_queue = directed_queue.pop_front();
         request_length = directed_length.pop_front();
         request_active = 1'b1;
+      end else if (empty_left > 0) begin
+        request_queue = $urandom_range(127);
+        request_length = $urandom_range(4, 1);
+        request_active = 1'b1;
+        empty_left--;
       end else if (sched_auto &&
                    (!sched_wait_idle || (model.expected.size() == 0 && lan_tx_valid === 1'b0 && lan_words.size() == 0))) begin
         int queue;
@@ -916,17 +942,17 @@ module oriole_qm_tb;
 
   // Counters the model can predict
   task automatic check_counters(string label, bit classes);
-    reg_expect(ADDR_ENQUEUED, model.enqueued & 16'hFFFF, {label, ": PACKETS_ENQUEUED"});
-    reg_expect(ADDR_EMPTY_REQUESTS, model.empty_requests & 16'hFFFF, {label, ": EMPTY_REQUESTS"});
-    reg_expect(ADDR_LENGTH_ERRORS, model.length_errors & 16'hFFFF, {label, ": LENGTH_ERRORS"});
-    reg_expect(ADDR_DROP_MALFORMED, model.drop_malformed & 16'hFFFF, {label, ": DROP_MALFORMED"});
+    reg_expect(ADDR_ENQUEUED, wrapped_count(model.enqueued), {label, ": PACKETS_ENQUEUED"});
+    reg_expect(ADDR_EMPTY_REQUESTS, held_count(model.empty_requests), {label, ": EMPTY_REQUESTS"});
+    reg_expect(ADDR_LENGTH_ERRORS, held_count(model.length_errors), {label, ": LENGTH_ERRORS"});
+    reg_expect(ADDR_DROP_MALFORMED, held_count(model.drop_malformed), {label, ": DROP_MALFORMED"});
     if (model.counters_exact)
-      reg_expect(ADDR_DEQUEUED, model.dequeued & 16'hFFFF, {label, ": PACKETS_DEQUEUED"});
+      reg_expect(ADDR_DEQUEUED, wrapped_count(model.dequeued), {label, ": PACKETS_DEQUEUED"});
     if (classes && model.counters_exact && model.lost_unknown == 0) begin
-      reg_expect(ADDR_DROP_THRESHOLD, model.drop_threshold & 16'hFFFF, {label, ": DROP_THRESHOLD"});
-      reg_expect(ADDR_DROP_PAGES, model.drop_pages & 16'hFFFF, {label, ": DROP_PAGES"});
-      reg_expect(ADDR_DROP_LINE_FULL, 0, {label, ": DROP_LINE_FULL"});
-      reg_expect(ADDR_CUT_PACKETS, model.cut_packets & 16'hFFFF, {label, ": CUT_PACKETS"});
+      reg_expect(ADDR_DROP_THRESHOLD, held_count(model.drop_threshold), {label, ": DROP_THRESHOLD"});
+      reg_expect(ADDR_DROP_PAGES, held_count(model.drop_pages), {label, ": DROP_PAGES"});
+      reg_expect(ADDR_DROP_LINE_FULL, held_count(model.drop_line_full), {label, ": DROP_LINE_FULL"});
+      reg_expect(ADDR_CUT_PACKETS, held_count(model.cut_packets), {label, ": CUT_PACKETS"});
     end
     note($sformatf("%s: counters checked (%0d enqueued, %0d dequeued)", label, model.enqueued, model.dequeued));
   endtask
@@ -1301,10 +1327,15 @@ module oriole_qm_tb;
 
   // Stop and restart
 
+  int stops_high[4];
+
   task automatic stop_and_restart(int domain, int count);
     for (int i = 0; i < count; i++) begin
+      bit high;
       #($urandom_range(7_000_000, 2_500_000) / 1000.0);
-      stop_clock(domain);
+      high = $urandom_range(1);
+      stops_high[domain] += high;
+      stop_clock(domain, high);
       #($urandom_range(2_000_000, 100_000) / 1000.0);
       start_clock(domain);
     end
@@ -1320,13 +1351,15 @@ module oriole_qm_tb;
     lan_ready_percent = 90;
     gen_mode = GEN_MIXED;
 
-    note("stopping line_clk, lan_clk and core_clk 22 times each");
+    note("stopping line_clk, lan_clk and core_clk 22 times each, each stop low or high at random");
     fork
       stop_and_restart(CORE, 22);
       stop_and_restart(LINE, 22);
       stop_and_restart(LAN, 22);
     join
     note($sformatf("%0d packets delivered, %0d lan_clk cycles", model.delivered, lan_edges));
+    note($sformatf("stops left high: %0d of line_clk, %0d of lan_clk, %0d of core_clk",
+                   stops_high[LINE], stops_high[LAN], stops_high[CORE]));
     drain("stop_restart");
     check_drop_balance("stop_restart");
     check_counters("stop_restart", 0);
@@ -2648,6 +2681,218 @@ module oriole_qm_tb;
     check_counters("review", 0);
   endtask
 
+  // Saturation
+
+  localparam int COUNT_EVENTS = 65_535;
+  int saturated_counters;
+
+  // Hold one malformed header of length 0 on the line port, so that every line_clk edge takes a header-only packet
+  task automatic hold_malformed_header(int count, int stored);
+    qm_packet packet;
+    packet = model.make_packet($urandom_range(num_queues - 1), 0);
+    line_manual = 1;
+    @(posedge line_clk);
+    line_rx_valid <= #(INPUT_DELAY) 1'b1;
+    line_rx_sop <= #(INPUT_DELAY) 1'b1;
+    line_rx_data <= #(INPUT_DELAY) packet.header;
+    for (int i = 0; i < count; i++) begin
+      @(posedge line_clk);
+      if (i < stored)
+        model.line_sent(packet, 0, 0);
+      else
+        model.line_full();
+    end
+    line_rx_valid <= #(INPUT_DELAY) 1'b0;
+    line_rx_sop <= #(INPUT_DELAY) 1'b0;
+    line_manual = 0;
+  endtask
+
+  // Send packets of one word to a queue whose threshold is 0, back to back
+  task automatic send_over_threshold(int queue, int count);
+    qm_packet packet;
+    packet = model.make_packet(queue, $urandom_range(4, 1));
+    stop_clock(LAN);
+    stop_clock(APB);
+    line_manual = 1;
+    for (int i = 0; i < count; i++) begin
+      @(posedge line_clk);
+      line_rx_valid <= #(INPUT_DELAY) 1'b1;
+      line_rx_sop <= #(INPUT_DELAY) 1'b1;
+      line_rx_data <= #(INPUT_DELAY) packet.header;
+      model.line_sent(packet, 0, 1);
+      @(posedge line_clk);
+      line_rx_sop <= #(INPUT_DELAY) 1'b0;
+      line_rx_data <= #(INPUT_DELAY) packet.payload[0];
+    end
+    @(posedge line_clk);
+    line_rx_valid <= #(INPUT_DELAY) 1'b0;
+    line_manual = 0;
+    wait_core(40);
+    start_clock(LAN);
+    start_clock(APB);
+  endtask
+
+  // Send malformed packets on the line and empty requests on the scheduler port at the same time.
+  // lan_clk and apb_clk are stopped while they have nothing to do, to keep the run short.
+  task automatic malformed_and_empty(int count);
+    stop_clock(LAN);
+    stop_clock(APB);
+    fork
+      hold_malformed_header(count, count);
+      begin
+        empty_left = count;
+        wait (empty_left == 0 && !request_active);
+      end
+    join
+    wait_core(40);
+    start_clock(LAN);
+    start_clock(APB);
+  endtask
+
+  // With core_clk stopped the line FIFO takes 16 packets, and every later header is dropped whole and counted
+  task automatic line_full_burst(int count);
+    stop_clock(CORE);
+    stop_clock(LAN);
+    stop_clock(APB);
+    hold_malformed_header(16 + count, 16);
+    wait_line(4);
+    start_clock(CORE);
+    start_clock(LAN);
+    start_clock(APB);
+    wait_core(60);
+  endtask
+
+  // A count that has passed 0xFFFF must read 0xFFFF
+  task automatic expect_held(logic [11:0] address, string name, int unsigned events);
+    logic [31:0] value;
+    if (events <= COUNT_EVENTS)
+      fail($sformatf("%s: only %0d events, too few to reach the limit", name, events));
+    reg_read(address, value);
+    if (value !== 32'h0000_FFFF) begin
+      fail($sformatf("%s reads %0d (%08h) after %0d events, expected 65535", name, value, value, events));
+    end else begin
+      saturated_counters++;
+      note($sformatf("%s holds at 65535 after %0d events", name, events));
+    end
+  endtask
+
+  task automatic saturate_malformed_and_empty();
+    note("shortest malformed packets on the line, empty requests back to back");
+
+    // Run line_clk 10% slower than core_clk, so that the line FIFO never fills and every header reaches admission
+    line_period = core_period * 1.1;
+    note($sformatf("line_clk at %0.3f ns", line_period));
+    malformed_and_empty(COUNT_EVENTS - 1);
+    reg_expect(ADDR_DROP_MALFORMED, model.drop_malformed, "DROP_MALFORMED one below its limit");
+    reg_expect(ADDR_EMPTY_REQUESTS, model.empty_requests, "EMPTY_REQUESTS one below its limit");
+    reg_expect(ADDR_DROP_LINE_FULL, 0, "DROP_LINE_FULL with the line FIFO never full");
+    malformed_and_empty(1);
+    reg_expect(ADDR_DROP_MALFORMED, 32'hFFFF, "DROP_MALFORMED at its limit");
+    reg_expect(ADDR_EMPTY_REQUESTS, 32'hFFFF, "EMPTY_REQUESTS at its limit");
+    malformed_and_empty(1000);
+    expect_held(ADDR_DROP_MALFORMED, "DROP_MALFORMED", model.drop_malformed);
+    expect_held(ADDR_EMPTY_REQUESTS, "EMPTY_REQUESTS", model.empty_requests);
+  endtask
+
+  task automatic saturate_threshold();
+    int queue;
+    queue = $urandom_range(num_queues - 1);
+    note($sformatf("one-word packets to queue %0d with its threshold at 0", queue));
+    set_threshold(queue, 0);
+
+    // Two line words make one FIFO entry, so line_clk runs at 55% of the core period
+    line_period = core_period * 0.55;
+    note($sformatf("line_clk at %0.3f ns", line_period));
+    send_over_threshold(queue, COUNT_EVENTS - 1);
+    reg_expect(ADDR_DROP_THRESHOLD, model.drop_threshold, "DROP_THRESHOLD one below its limit");
+    send_over_threshold(queue, 1);
+    reg_expect(ADDR_DROP_THRESHOLD, 32'hFFFF, "DROP_THRESHOLD at its limit");
+    send_over_threshold(queue, 1000);
+    expect_held(ADDR_DROP_THRESHOLD, "DROP_THRESHOLD", model.drop_threshold);
+    reg_expect(ADDR_OCCUPANCY + 12'(4 * queue), 0, "OCCUPANCY of the queue at threshold 0");
+    set_threshold(queue, 2048);
+  endtask
+
+  task automatic saturate_line_full();
+    note("headers into a full line FIFO with core_clk stopped");
+
+    // Only the line side runs while core_clk is stopped, so line_clk may be fast
+    line_period = 4.0;
+    note($sformatf("line_clk at %0.3f ns", line_period));
+    line_full_burst(COUNT_EVENTS - 1);
+    reg_expect(ADDR_DROP_LINE_FULL, model.drop_line_full, "DROP_LINE_FULL one below its limit");
+    line_full_burst(1);
+    reg_expect(ADDR_DROP_LINE_FULL, 32'hFFFF, "DROP_LINE_FULL at its limit");
+    line_full_burst(1000);
+    expect_held(ADDR_DROP_LINE_FULL, "DROP_LINE_FULL", model.drop_line_full);
+    reg_expect(ADDR_DROP_MALFORMED, 32'hFFFF, "DROP_MALFORMED after the stored headers");
+  endtask
+
+  // Send one-word packets until the packet counts reach a number
+  task automatic one_word_packets(int unsigned target);
+    stop_clock(APB);
+    line_pace_credit = 0;
+    gen_mode = GEN_ONE_WORD;
+    while (model.enqueued < target)
+      wait_core(100);
+    gen_mode = GEN_OFF;
+  endtask
+
+  task automatic wrap_packet_counts();
+    note("one-word packets until the packet counts wrap");
+
+    // Run line_clk and lan_clk fast as in the throughput run. Both start in one instant, so that their edges
+    // coincide and the simulator has fewer time steps to evaluate.
+    stop_clock(LINE);
+    stop_clock(LAN);
+    line_period = core_period / 2.2;
+    lan_period = line_period;
+    note($sformatf("line_clk and lan_clk at %0.3f ns", line_period));
+    line_run = 1'b1;
+    lan_run = 1'b1;
+    line_pace_permille = 906;
+    gen_queue_high = 15;
+    sched_auto = 1;
+
+    one_word_packets(64_000);
+    drain("below the wrap");
+    reg_expect(ADDR_ENQUEUED, model.enqueued, "PACKETS_ENQUEUED below the wrap");
+    reg_expect(ADDR_DEQUEUED, model.dequeued, "PACKETS_DEQUEUED below the wrap");
+    one_word_packets(66_000);
+    drain("past the wrap");
+    if (model.enqueued <= COUNT_EVENTS || model.dequeued <= COUNT_EVENTS)
+      fail($sformatf("only %0d packets enqueued and %0d dequeued", model.enqueued, model.dequeued));
+    reg_expect(ADDR_ENQUEUED, wrapped_count(model.enqueued), "PACKETS_ENQUEUED past the wrap");
+    reg_expect(ADDR_DEQUEUED, wrapped_count(model.dequeued), "PACKETS_DEQUEUED past the wrap");
+    note($sformatf("%0d packets enqueued and %0d dequeued, both counts wrapped", model.enqueued, model.dequeued));
+    line_pace_permille = 0;
+    gen_queue_high = num_queues - 1;
+    line_period = 12.860;
+    lan_period = 8.000;
+  endtask
+
+  task automatic test_saturation();
+    power_up(0);
+    read_configuration();
+    saturate_malformed_and_empty();
+    saturate_threshold();
+    saturate_line_full();
+    wrap_packet_counts();
+    check_counters("saturation", 1);
+
+    // Resets clear a held count like any other
+    note("line and core resets clear the held counts");
+    pulse_reset(LINE, 5.0);
+    pulse_reset(CORE, 5.0);
+    settle_after_reset();
+    reg_expect(ADDR_DROP_MALFORMED, 0, "DROP_MALFORMED after a core reset");
+    reg_expect(ADDR_DROP_THRESHOLD, 0, "DROP_THRESHOLD after a core reset");
+    reg_expect(ADDR_EMPTY_REQUESTS, 0, "EMPTY_REQUESTS after a core reset");
+    reg_expect(ADDR_DROP_LINE_FULL, 0, "DROP_LINE_FULL after a line reset");
+    clean_traffic("after the resets", 8);
+    $display("FIGURE saturated_counters %0d", saturated_counters);
+  endtask
+
   initial begin
     real period_plusarg;
     model = new();
@@ -2667,6 +2912,7 @@ module oriole_qm_tb;
       "errors": test_errors();
       "registers": test_registers();
       "review": test_review();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/qm_ref_model.sv b/tb/qm_ref_model.sv
--- a/tb/qm_ref_model.sv
+++ b/tb/qm_ref_model.sv
@@ -29,6 +29,17 @@ package qm_ref_pkg;
     return 1 + (length + 3) / 4;
   endfunction
 
+  // Register readings of an event count. The drop and error counts hold at 0xFFFF, and the packet counts wrap.
+  localparam int unsigned COUNT_LIMIT = 32'hFFFF;
+
+  function automatic int unsigned held_count(int unsigned count);
+    return count > COUNT_LIMIT ? COUNT_LIMIT : count;
+  endfunction
+
+  function automatic int unsigned wrapped_count(int unsigned count);
+    return count & COUNT_LIMIT;
+  endfunction
+
   class qm_packet;
     int unsigned id;
     int queue;
@@ -108,7 +119,7 @@ package qm_ref_pkg;
     qm_packet committed[MAX_QUEUES][$];
     qm_delivery expected[$];
 
-    // Counters as the register file should show them
+    // Events as counted, without the registers' 16-bit limit
     int unsigned enqueued;
     int unsigned dequeued;
     int unsigned drop_malformed;
@@ -117,6 +128,7 @@ package qm_ref_pkg;
     int unsigned empty_requests;
     int unsigned length_errors;
     int unsigned cut_packets;
+    int unsigned drop_line_full;
     longint unsigned words_written;
     longint unsigned words_read;
 
@@ -256,6 +268,17 @@ package qm_ref_pkg;
         read_position[q] = write_position[q];
     endfunction
 
+    // A header that the bench sent into a full line FIFO, which drops its packet whole
+    function void line_full();
+      sent_total++;
+      drop_line_full++;
+    endfunction
+
+    // The line reset clears the line domain's own count
+    function void reset_line();
+      drop_line_full = 0;
+    endfunction
+
     // sch_enq pulse
     function qm_packet commit(int q, int length);
       qm_packet packet;
