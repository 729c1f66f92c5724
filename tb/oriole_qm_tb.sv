// ORIOLE-QM top-level testbench

module oriole_qm_tb;

  import qm_ref_pkg::*;

  localparam int CORE = 0;
  localparam int LINE = 1;
  localparam int LAN = 2;
  localparam int APB = 3;
  localparam int RING = 8192;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NUM_QUEUES = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_FREE_PAGES = 12'h00C;
  localparam logic [11:0] ADDR_PERF_WRITTEN = 12'h010;
  localparam logic [11:0] ADDR_PERF_READ = 12'h014;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_DROP_MALFORMED = 12'h020;
  localparam logic [11:0] ADDR_DROP_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_DROP_PAGES = 12'h028;
  localparam logic [11:0] ADDR_DROP_LINE_FULL = 12'h02C;
  localparam logic [11:0] ADDR_CUT_PACKETS = 12'h030;
  localparam logic [11:0] ADDR_EMPTY_REQUESTS = 12'h034;
  localparam logic [11:0] ADDR_LENGTH_ERRORS = 12'h038;
  localparam logic [11:0] ADDR_ENQUEUED = 12'h03C;
  localparam logic [11:0] ADDR_DEQUEUED = 12'h040;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h400;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h0A51_0001;

  // Inputs change this long after the edge of their clock. A same-edge NBA from the bench is seen by some flops
  // of the flattened netlist at that edge and not by others, because Verilator orders it against them by data flow.
  localparam realtime INPUT_DELAY = 1.0;

  // Ports
  logic core_clk = 1'b0;
  logic line_clk = 1'b0;
  logic lan_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic line_rst_n = 1'b1;
  logic lan_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic line_rx_valid = 1'b0;
  logic line_rx_sop = 1'b0;
  logic [31:0] line_rx_data = 32'h0;

  logic sch_req_valid = 1'b0;
  logic [6:0] sch_req_queue = 7'h0;
  logic [11:0] sch_req_length = 12'h0;
  wire sch_req_ready;
  wire sch_enq_valid;
  wire [6:0] sch_enq_queue;
  wire [11:0] sch_enq_length;

  logic lan_tx_ready = 1'b0;
  wire lan_tx_valid;
  wire [31:0] lan_tx_data;
  wire lan_tx_last;
  wire lan_tx_error;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  oriole_qm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .line_clk       (line_clk),
    .line_rst_n     (line_rst_n),
    .line_rx_valid  (line_rx_valid),
    .line_rx_sop    (line_rx_sop),
    .line_rx_data   (line_rx_data),
    .sch_req_valid  (sch_req_valid),
    .sch_req_queue  (sch_req_queue),
    .sch_req_length (sch_req_length),
    .sch_req_ready  (sch_req_ready),
    .sch_enq_valid  (sch_enq_valid),
    .sch_enq_queue  (sch_enq_queue),
    .sch_enq_length (sch_enq_length),
    .lan_clk        (lan_clk),
    .lan_rst_n      (lan_rst_n),
    .lan_tx_ready   (lan_tx_ready),
    .lan_tx_valid   (lan_tx_valid),
    .lan_tx_data    (lan_tx_data),
    .lan_tx_last    (lan_tx_last),
    .lan_tx_error   (lan_tx_error),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  qm_ref_model model;
  string test_name;
  int unsigned errors;
  int num_queues;

  // Errors and progress

  function automatic void fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t [%s] %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    int unsigned total;
    total = errors + model.errors;
    note($sformatf("%0d packets delivered, %0d errors", model.delivered, total));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", total, test_name);
    $finish;
  endtask

  // Clocks

  real core_period = 8.695;
  real line_period = 12.860;
  real lan_period = 8.000;
  real apb_period = 20.000;
  bit core_run;
  bit line_run;
  bit lan_run;
  bit apb_run;
  int restarts[4];
  longint core_edges;
  longint lan_edges;
  realtime core_edge_time[RING];

  always begin
    wait (core_run);
    core_clk = 1'b1;
    #(core_period / 2.0);
    core_clk = 1'b0;
    #(core_period / 2.0);
  end

  always begin
    wait (line_run);
    line_clk = 1'b1;
    #(line_period / 2.0);
    line_clk = 1'b0;
    #(line_period / 2.0);
  end

  // Single edges on a stopped lan_clk
  int lan_steps;

  always begin
    wait (lan_run || lan_steps > 0);
    if (!lan_run)
      lan_steps--;
    lan_clk = 1'b1;
    #(lan_period / 2.0);
    lan_clk = 1'b0;
    #(lan_period / 2.0);
  end

  always begin
    wait (apb_run);
    apb_clk = 1'b1;
    #(apb_period / 2.0);
    apb_clk = 1'b0;
    #(apb_period / 2.0);
  end

  always @(posedge lan_clk) lan_edges++;

  function automatic void set_run(int domain, bit value);
    case (domain)
      CORE: core_run = value;
      LINE: line_run = value;
      LAN: lan_run = value;
      default: apb_run = value;
    endcase
  endfunction

  function automatic realtime domain_period(int domain);
    case (domain)
      CORE: return core_period;
      LINE: return line_period;
      LAN: return lan_period;
      default: return apb_period;
    endcase
  endfunction

  // The generator finishes its cycle and rests low
  task automatic stop_clock(int domain);
    set_run(domain, 1'b0);
    #(domain_period(domain));
  endtask

  task automatic start_clock(int domain);
    set_run(domain, 1'b1);
    restarts[domain]++;
  endtask

  task automatic run_all_clocks();
    core_run = 1'b1;
    line_run = 1'b1;
    lan_run = 1'b1;
    apb_run = 1'b1;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_line(int count);
    repeat (count) @(posedge line_clk);
  endtask

  task automatic wait_lan(int count);
    repeat (count) @(posedge lan_clk);
  endtask

  task automatic wait_apb(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Resets

  bit core_judge;
  bit line_judge;
  bit lan_judge;
  bit apb_judge;
  int cut_tokens;
  realtime reset_time[4];
  int apb_resets;

  task automatic assert_reset(int domain);
    case (domain)
      CORE: begin
        core_rst_n = 1'b0;
        reset_time[CORE] = $realtime;
        core_judge = 1'b1;
        model.reset_core();
        cut_tokens++;
        request_active = 1'b0;
        last_accept_words = 0;
      end
      LINE: begin
        line_rst_n = 1'b0;
        reset_time[LINE] = $realtime;
        line_judge = 1'b1;
        mark_sent_droppable();
        model.counters_exact = 0;
      end
      LAN: begin
        lan_rst_n = 1'b0;
        reset_time[LAN] = $realtime;
        lan_judge = 1'b1;
        foreach (model.expected[i])
          model.expected[i].may_lose = 1;
        lan_words.delete();
        model.counters_exact = 0;

        // The reader walks the rest of a cut packet, which may take fewer cycles than reading it
        last_accept_words = 0;
      end
      default: begin
        apb_rst_n = 1'b0;
        reset_time[APB] = $realtime;
        apb_judge = 1'b1;
        apb_resets++;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    endcase
  endtask

  task automatic release_reset(int domain);
    case (domain)
      CORE: core_rst_n = 1'b1;
      LINE: line_rst_n = 1'b1;
      LAN: lan_rst_n = 1'b1;
      default: apb_rst_n = 1'b1;
    endcase
  endtask

  task automatic pulse_reset(int domain, realtime width);
    assert_reset(domain);
    #(width);
    release_reset(domain);
  endtask

  task automatic pulse_all_resets(realtime width);
    assert_reset(CORE);
    assert_reset(LINE);
    assert_reset(LAN);
    assert_reset(APB);
    #(width);
    release_reset(CORE);
    release_reset(LINE);
    release_reset(LAN);
    release_reset(APB);
  endtask

  function automatic void mark_sent_droppable();
    for (int q = 0; q < MAX_QUEUES; q++)
      foreach (model.sent[q][i])
        model.sent[q][i].droppable = 1;
  endfunction

  // Line driver

  class line_item;
    qm_packet packet;
    int payload_sent;
    int stray_words;
    bit lossy;
  endclass

  line_item line_items[$];
  line_item line_current;
  int line_index;
  int line_gap_percent;

  // Even pacing in place of random gaps, in words per 1000 line cycles
  int line_pace_permille;
  int line_pace_credit;
  bit line_lossy;
  bit admission_quiet;
  bit line_manual;
  realtime last_activity;

  function automatic qm_packet send(int queue, int length, bit dirty_tail = 0);
    line_item item;
    item = new();
    item.packet = model.make_packet(queue, length, dirty_tail);
    item.payload_sent = item.packet.payload.size();
    item.lossy = line_lossy;
    line_items.push_back(item);
    return item.packet;
  endfunction

  function automatic void send_packet(qm_packet packet, int payload_sent = -1);
    line_item item;
    item = new();
    item.packet = packet;
    item.payload_sent = payload_sent < 0 ? packet.payload.size() : payload_sent;
    item.lossy = line_lossy;
    line_items.push_back(item);
  endfunction

  function automatic void send_stray(int count);
    line_item item;
    item = new();
    item.stray_words = count;
    line_items.push_back(item);
  endfunction

  function automatic bit line_idle();
    return line_items.size() == 0 && line_current == null;
  endfunction

  // Drive one word of the current item
  task automatic line_drive_word();
    qm_packet packet;
    packet = line_current.packet;
    if (packet == null) begin
      line_rx_valid <= #(INPUT_DELAY) 1'b1;
      line_rx_sop <= #(INPUT_DELAY) 1'b0;
      line_rx_data <= #(INPUT_DELAY) $urandom();
      line_index++;
      if (line_index >= line_current.stray_words)
        line_current = null;
      return;
    end
    line_rx_valid <= #(INPUT_DELAY) 1'b1;
    if (line_index == 0) begin
      line_rx_sop <= #(INPUT_DELAY) 1'b1;
      line_rx_data <= #(INPUT_DELAY) packet.header;
      packet.sent_time = $realtime;
      model.line_sent(packet, line_current.lossy || line_current.payload_sent < packet.payload.size(), admission_quiet);
    end else begin
      line_rx_sop <= #(INPUT_DELAY) 1'b0;
      line_rx_data <= #(INPUT_DELAY) packet.payload[line_index - 1];
    end
    line_index++;
    last_activity = $realtime;
    if (line_index > line_current.payload_sent)
      line_current = null;
  endtask

  initial begin
    forever begin
      @(posedge line_clk);
      if (line_manual) begin
        // leave the port to a directed step
      end else if (line_rst_n !== 1'b1) begin
        line_current = null;
        line_rx_valid <= #(INPUT_DELAY) 1'b0;
        line_rx_sop <= #(INPUT_DELAY) 1'b0;
      end else begin
        if (line_current == null && line_items.size() > 0) begin
          line_current = line_items.pop_front();
          line_index = 0;
        end
        if (line_pace_permille > 0)
          line_pace_credit += line_pace_permille;
        if (line_current != null && (line_pace_permille > 0 ? line_pace_credit >= 1000 : $urandom_range(99) >= line_gap_percent)) begin
          if (line_pace_permille > 0)
            line_pace_credit -= 1000;
          line_drive_word();
        end else begin
          line_rx_valid <= #(INPUT_DELAY) 1'b0;
          line_rx_sop <= #(INPUT_DELAY) 1'b0;
          line_rx_data <= #(INPUT_DELAY) $urandom();
        end
      end
    end
  end

  // Traffic generator

  int gen_mode;
  int gen_queue_low;
  int gen_queue_high;
  int gen_stay_queue = -1;
  int gen_short_percent = 50;
  bit gen_even_items;

  localparam int GEN_OFF = 0;
  localparam int GEN_MIXED = 1;
  localparam int GEN_ONE_WORD = 2;
  localparam int GEN_SHORT = 3;

  // Pick a length that no uncommitted packet of the queue has
  function automatic int pick_length(int queue, int low, int high);
    int length;
    bit clash;
    for (int attempt = 0; attempt < 20; attempt++) begin
      length = $urandom_range(high, low);
      clash = 0;
      foreach (model.sent[queue][i])
        if (model.sent[queue][i].length == length)
          clash = 1;
      foreach (line_items[i])
        if (line_items[i].packet != null && line_items[i].packet.queue == queue && line_items[i].packet.length == length)
          clash = 1;
      if (!clash)
        return length;
    end
    return length;
  endfunction

  // Lengths whose header and payload fill whole 64-bit words, so a line word is exactly half an entry
  function automatic int even_length(int length);
    if (((length + 3) / 4) % 2 == 0)
      length = length > 4 ? length - 4 : length + 4;
    return length;
  endfunction

  function automatic int gen_length(int queue);
    int draw;
    if (gen_even_items && gen_mode != GEN_ONE_WORD)
      return even_length(pick_length(queue, 1, 1000));
    case (gen_mode)
      GEN_ONE_WORD: return pick_length(queue, 1, 4);
      GEN_SHORT: return pick_length(queue, 1, 60);
      default: begin
        draw = $urandom_range(99);
        if (draw < gen_short_percent)
          return pick_length(queue, 1, 64);
        if (draw < 90)
          return pick_length(queue, 65, 512);
        return pick_length(queue, 513, MAX_LENGTH);
      end
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge line_clk);
      while (gen_mode != GEN_OFF && line_items.size() < 3) begin
        int queue;
        queue = $urandom_range(gen_queue_high, gen_queue_low);
        if (gen_stay_queue >= 0 && $urandom_range(99) < 80)
          queue = gen_stay_queue;
        void'(send(queue, gen_length(queue)));
      end
    end
  end

  // Scheduler

  int directed_queue[$];
  int directed_length[$];
  bit sched_auto;
  bit sched_wait_idle;
  int sched_stay_percent;
  int sched_last_queue;
  bit request_active;
  int request_queue;
  int request_length;
  longint last_accept_edge = -1000;
  int last_accept_words;
  longint accepted_requests;
  longint ready_low_cycles;
  longint no_request_cycles;
  longint accept_edges[$];
  longint accepted_empty;
  longint commits_seen;

  // Latency figure
  int latency_max = -1;
  int latency_min = 1000;
  int latency_bound_max = -1;
  int latency_samples;
  int latency_histogram[16];
  bit latency_enable;

  function automatic int choose_queue();
    int candidates[$];
    if (sched_stay_percent > 0 && model.committed[sched_last_queue].size() > 0 && $urandom_range(99) < sched_stay_percent)
      return sched_last_queue;
    for (int q = 0; q < num_queues; q++)
      if (model.committed[q].size() > 0)
        candidates.push_back(q);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void handle_accept();
    qm_delivery delivery;
    accepted_requests++;
    last_activity = $realtime;

    // Check the ready rule against the last request that read words
    if (core_edges - last_accept_edge < last_accept_words)
      fail($sformatf("request accepted %0d edges after one of %0d words", core_edges - last_accept_edge, last_accept_words));

    delivery = model.request(request_queue, request_length, core_edges, $realtime);
    if (delivery == null) begin
      accepted_empty++;
      return;
    end
    last_accept_edge = core_edges;
    accept_edges.push_back(core_edges);
    if (accept_edges.size() > 64)
      void'(accept_edges.pop_front());
    last_accept_words = stored_words(delivery.request_length < delivery.packet.length ? delivery.request_length : delivery.packet.length);
    delivery.measure = latency_enable && model.expected.size() == 1 && lan_tx_valid === 1'b0 && lan_words.size() == 0;
    delivery.accept_time = $realtime;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time[core_edges % RING] = $realtime;

    if (core_judge) begin
      if (core_rst_n === 1'b0 && reset_time[CORE] < $realtime) begin
        if (sch_req_ready !== 1'b0)
          fail("sch_req_ready high during core reset");
        if (sch_enq_valid !== 1'b0)
          fail("sch_enq_valid high during core reset");
      end else if (core_rst_n === 1'b1) begin
        if (sch_enq_valid === 1'b1) begin
          void'(model.commit(sch_enq_queue, sch_enq_length));
          commits_seen++;
          last_activity = $realtime;
        end
        if (request_active && sch_req_ready === 1'b1) begin
          handle_accept();
          request_active = 1'b0;
        end else if (request_active) begin
          ready_low_cycles++;
        end else begin
          no_request_cycles++;
        end
      end
    end

    // Present the next request
    if (!request_active) begin
      if (directed_queue.size() > 0) begin
        request_queue = directed_queue.pop_front();
        request_length = directed_length.pop_front();
        request_active = 1'b1;
      end else if (sched_auto &&
                   (!sched_wait_idle || (model.expected.size() == 0 && lan_tx_valid === 1'b0 && lan_words.size() == 0))) begin
        int queue;
        queue = choose_queue();
        if (queue >= 0) begin
          request_queue = queue;
          request_length = model.committed[queue][0].length;
          sched_last_queue = queue;
          request_active = 1'b1;
        end
      end
    end
    sch_req_valid <= #(INPUT_DELAY) request_active;
    sch_req_queue <= #(INPUT_DELAY) request_active ? request_queue[6:0] : 7'($urandom());
    sch_req_length <= #(INPUT_DELAY) request_active ? request_length[11:0] : 12'($urandom());
  end

  // Queue a request for the oldest committed packet of a queue that no pending request covers
  task automatic request_head(int queue, int length = -1);
    int wait_cycles = 0;
    int pending;
    pending = (request_active && request_queue == queue) ? 1 : 0;
    foreach (directed_queue[i])
      if (directed_queue[i] == queue)
        pending++;
    while (model.committed[queue].size() <= pending && wait_cycles < 20000) begin
      @(posedge core_clk);
      wait_cycles++;
      pending = (request_active && request_queue == queue) ? 1 : 0;
      foreach (directed_queue[i])
        if (directed_queue[i] == queue)
          pending++;
    end
    if (model.committed[queue].size() <= pending) begin
      fail($sformatf("no committed packet in queue %0d to request", queue));
      return;
    end
    directed_queue.push_back(queue);
    directed_length.push_back(length < 0 ? model.committed[queue][pending].length : length);
  endtask

  task automatic request_raw(int queue, int length);
    directed_queue.push_back(queue);
    directed_length.push_back(length);
  endtask

  task automatic wait_requests_taken();
    int wait_cycles = 0;
    while ((directed_queue.size() > 0 || request_active) && wait_cycles < 50000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (directed_queue.size() > 0 || request_active)
      fail("requests not accepted");
  endtask

  // LAN monitor

  logic [31:0] lan_words[$];
  int lan_ready_percent = 100;
  bit lan_previous_stall;
  logic [33:0] lan_previous;
  realtime valid_rise_time;
  realtime packet_rise_time;

  always @(posedge lan_tx_valid) valid_rise_time = $realtime;

  // Derive the dequeue latency from the LAN side.
  // With the egress FIFO and qm_lan_tx idle, lan_tx_valid rises at the fifth lan_clk edge after the entry is
  // written, so the write edge is the last core edge before the LAN edge four periods ahead of the rise.
  // The same search with three LAN edges (two synchronizer flops and the output register) gives a bound that
  // holds for any LAN half, and is printed beside it. Only requests that found the egress path empty are measured.
  function automatic int latency_from_rise(qm_delivery delivery, realtime rise, int lan_edges_after_write);
    realtime first_sample;
    longint core_edge;
    first_sample = rise - (lan_edges_after_write - 1) * lan_period;
    core_edge = core_edges;
    while (core_edge > delivery.accept_edge && core_edge_time[core_edge % RING] >= first_sample - 0.001)
      core_edge--;
    return int'(core_edge - delivery.accept_edge);
  endfunction

  function automatic void lan_packet_done(bit error_flag);
    qm_delivery delivery;
    last_activity = $realtime;
    if (error_flag && cut_tokens > 0 && lan_words[lan_words.size() - 1] == 32'h0 && !matches_head(error_flag)) begin
      cut_tokens--;
      note($sformatf("packet of %0d transfers ended by a core reset", lan_words.size()));
      lan_words.delete();
      return;
    end
    delivery = model.check_packet(lan_words, error_flag);
    if (delivery != null && delivery.measure && packet_rise_time > delivery.accept_time) begin
      int latency;
      int bound;
      latency = latency_from_rise(delivery, packet_rise_time, 5);
      bound = latency_from_rise(delivery, packet_rise_time, 3);
      latency_samples++;
      latency_histogram[latency > 15 ? 15 : latency]++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (bound > latency_bound_max)
        latency_bound_max = bound;
    end
    lan_words.delete();
  endfunction

  function automatic bit matches_head(bit error_flag);
    if (model.expected.size() == 0)
      return 0;
    return model.compare(model.expected[0], lan_words, error_flag) == "";
  endfunction

  always @(posedge lan_clk) begin
    if (lan_judge) begin
      if (lan_rst_n === 1'b0) begin
        if (lan_tx_valid !== 1'b0 && reset_time[LAN] < $realtime)
          fail("lan_tx_valid high during LAN reset");
        lan_previous_stall = 0;
      end else begin
        if (lan_previous_stall && (lan_tx_valid !== 1'b1 || {lan_tx_last, lan_tx_error, lan_tx_data} !== lan_previous))
          fail("LAN transfer changed before lan_tx_ready");
        if (lan_tx_valid === 1'b1 && lan_tx_ready === 1'b1) begin
          if (lan_words.size() == 0)
            packet_rise_time = valid_rise_time;
          lan_words.push_back(lan_tx_data);
          last_activity = $realtime;
          if (lan_tx_error === 1'b1 && lan_tx_last !== 1'b1)
            fail("lan_tx_error without lan_tx_last");
          if (lan_tx_last === 1'b1)
            lan_packet_done(lan_tx_error);
          else if (lan_words.size() > 1100)
            fail("LAN packet longer than any stored packet");
        end
        lan_previous_stall = lan_tx_valid === 1'b1 && lan_tx_ready !== 1'b1;
        lan_previous = {lan_tx_last, lan_tx_error, lan_tx_data};
      end
    end
    lan_tx_ready <= #(INPUT_DELAY) $urandom_range(99) < lan_ready_percent;
  end

  // APB master

  always @(posedge apb_clk) begin
    if (apb_judge && apb_rst_n === 1'b0 && reset_time[APB] < $realtime && {apb_pready, apb_pslverr, apb_prdata} !== '0)
      fail("APB outputs not low during APB reset");
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slave_error, output bit aborted,
                            input bit immediate = 0);
    int wait_cycles = 0;
    int resets_at_start;
    aborted = 0;
    slave_error = 0;
    rdata = 32'h0;
    resets_at_start = apb_resets;

    // Setup phase, at once when the access must fall in the first cycle after a reset
    if (!immediate) begin
      @(posedge apb_clk);
      #(INPUT_DELAY);
    end

    // Drive nothing once an APB reset has begun, so that the bridge never sees a transfer left over from it
    if (apb_resets == resets_at_start) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
    end
    @(posedge apb_clk);
    #(INPUT_DELAY);
    if (apb_resets == resets_at_start)
      apb_penable = 1'b1;

    // Access phase
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1 || apb_resets != resets_at_start) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if (wait_cycles == 0)
          fail($sformatf("APB access to %03h completed without a wait state", address));
        break;
      end
      wait_cycles++;
      if (wait_cycles == 2500) begin
        fail($sformatf("APB access to %03h not completed in 2500 cycles", address));
        aborted = 1;
        break;
      end
    end
    if (aborted) begin
      apb_psel <= #(INPUT_DELAY) 1'b0;
      apb_penable <= #(INPUT_DELAY) 1'b0;
      return;
    end
    rdata = apb_prdata;
    slave_error = apb_pslverr;
    if (!aborted && slave_error && !write && rdata !== 32'h0)
      fail($sformatf("APB read of %03h with pslverr returned %08h, not 0", address, rdata));
    apb_psel <= #(INPUT_DELAY) 1'b0;
    apb_penable <= #(INPUT_DELAY) 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, value, slave_error, aborted);
    if (slave_error || aborted)
      fail($sformatf("APB read of %03h: pslverr %0d aborted %0d", address, slave_error, aborted));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, address, value, ignored, slave_error, aborted);
    if (slave_error || aborted)
      fail($sformatf("APB write of %03h: pslverr %0d aborted %0d", address, slave_error, aborted));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", name, data, data, value, value));
  endtask

  task automatic set_threshold(int queue, int value);
    reg_write(ADDR_THRESHOLD + 12'(4 * queue), value);
    model.threshold[queue] = value & 32'hFFF;
  endtask

  task automatic snapshot_counters(output logic [31:0] written, output logic [31:0] read, output logic [31:0] cycles);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_PERF_WRITTEN, written);
    reg_read(ADDR_PERF_READ, read);
    reg_read(ADDR_PERF_CYCLES, cycles);
  endtask

  // Drain and final checks

  function automatic bit quiet_now();
    if (!line_idle() || request_active || directed_queue.size() > 0 || lan_words.size() > 0)
      return 0;
    for (int q = 0; q < MAX_QUEUES; q++)
      if (model.committed[q].size() > 0)
        return 0;
    foreach (model.expected[i])
      if (!model.expected[i].may_lose)
        return 0;
    return 1;
  endfunction

  task automatic drain(string label, realtime settle = 2000.0);
    int wait_steps = 0;
    logic [31:0] free_pages;
    bit sched_auto_before;
    sched_auto_before = sched_auto;
    gen_mode = GEN_OFF;
    sched_auto = 1;
    run_all_clocks();
    lan_ready_percent = 100;
    while (wait_steps < 4000) begin
      #(200.0);
      wait_steps++;
      if (quiet_now() && $realtime - last_activity > settle)
        break;
    end
    if (!quiet_now())
      fail($sformatf("%s: traffic did not drain", label));
    void'(model.settle_drain());
    cut_tokens = 0;
    sched_auto = sched_auto_before;

    // Release of the last page follows the drain notice by a few cycles
    for (int attempt = 0; attempt < 10; attempt++) begin
      reg_read(ADDR_FREE_PAGES, free_pages);
      if (free_pages == 128)
        break;
    end
    if (free_pages != 128)
      fail($sformatf("%s: FREE_PAGES reads %0d after drain, expected 128", label, free_pages));
    else
      note($sformatf("%s: drained, FREE_PAGES 128", label));

    // Every queue is empty after drain
    if (check_occupancy) begin
      for (int q = 0; q < num_queues; q++) begin
        logic [31:0] occupancy;
        reg_read(ADDR_OCCUPANCY + 12'(4 * q), occupancy);
        if (occupancy != 0)
          fail($sformatf("%s: OCCUPANCY[%0d] reads %0d after drain", label, q, occupancy));
      end
    end
  endtask

  bit check_occupancy = 1;

  // Counters the model can predict
  task automatic check_counters(string label, bit classes);
    reg_expect(ADDR_ENQUEUED, model.enqueued & 16'hFFFF, {label, ": PACKETS_ENQUEUED"});
    reg_expect(ADDR_EMPTY_REQUESTS, model.empty_requests & 16'hFFFF, {label, ": EMPTY_REQUESTS"});
    reg_expect(ADDR_LENGTH_ERRORS, model.length_errors & 16'hFFFF, {label, ": LENGTH_ERRORS"});
    reg_expect(ADDR_DROP_MALFORMED, model.drop_malformed & 16'hFFFF, {label, ": DROP_MALFORMED"});
    if (model.counters_exact)
      reg_expect(ADDR_DEQUEUED, model.dequeued & 16'hFFFF, {label, ": PACKETS_DEQUEUED"});
    if (classes && model.counters_exact && model.lost_unknown == 0) begin
      reg_expect(ADDR_DROP_THRESHOLD, model.drop_threshold & 16'hFFFF, {label, ": DROP_THRESHOLD"});
      reg_expect(ADDR_DROP_PAGES, model.drop_pages & 16'hFFFF, {label, ": DROP_PAGES"});
      reg_expect(ADDR_DROP_LINE_FULL, 0, {label, ": DROP_LINE_FULL"});
      reg_expect(ADDR_CUT_PACKETS, model.cut_packets & 16'hFFFF, {label, ": CUT_PACKETS"});
    end
    note($sformatf("%s: counters checked (%0d enqueued, %0d dequeued)", label, model.enqueued, model.dequeued));
  endtask

  // Every packet sent since the last core reset is committed or counted in one drop class
  task automatic check_drop_balance(string label);
    logic [31:0] threshold_drops;
    logic [31:0] page_drops;
    logic [31:0] line_drops;
    logic [31:0] cuts;
    int accounted;
    reg_read(ADDR_DROP_THRESHOLD, threshold_drops);
    reg_read(ADDR_DROP_PAGES, page_drops);
    reg_read(ADDR_DROP_LINE_FULL, line_drops);
    reg_read(ADDR_CUT_PACKETS, cuts);
    accounted = model.enqueued + model.drop_malformed + threshold_drops + page_drops + line_drops + cuts;
    note($sformatf("%s: %0d sent, %0d enqueued, %0d threshold drops, %0d page drops, %0d line-full drops, %0d cut",
                   label, model.sent_total, model.enqueued, threshold_drops, page_drops, line_drops, cuts));
    if (accounted != model.sent_total)
      fail($sformatf("%s: %0d packets sent but %0d committed or counted as dropped", label, model.sent_total, accounted));
  endtask

  // Start of every run

  task automatic power_up(bit short_pulse);
    line_period = 12.860;
    lan_period = 8.000;
    apb_period = 20.000;
    fork
      begin #($urandom_range(7000) / 1000.0); core_run = 1'b1; end
      begin #($urandom_range(11000) / 1000.0); line_run = 1'b1; end
      begin #($urandom_range(7000) / 1000.0); lan_run = 1'b1; end
      begin #($urandom_range(19000) / 1000.0); apb_run = 1'b1; end
    join
    if (short_pulse) begin
      // Start from whatever the flops hold and clear it with the shortest legal pulse
      #(40.0);
      pulse_all_resets(5.0);
    end else begin
      assert_reset(CORE);
      assert_reset(LINE);
      assert_reset(LAN);
      assert_reset(APB);
      #(100.0);
      fork
        begin #($urandom_range(9000) / 1000.0); release_reset(CORE); end
        begin #($urandom_range(13000) / 1000.0); release_reset(LINE); end
        begin #($urandom_range(8000) / 1000.0); release_reset(LAN); end
        begin #($urandom_range(20000) / 1000.0); release_reset(APB); end
      join
    end
    model.reset_core();
    cut_tokens = 0;

    // Let every crossing finish its flush handshake
    wait_apb(12);
    wait_core(20);
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_NUM_QUEUES, value);
    if (value < 48 || value > 96) begin
      fail($sformatf("NUM_QUEUES reads %0d, outside 48 to 96", value));
      value = 48;
    end
    num_queues = value;
    model.num_queues = num_queues;
    gen_queue_low = 0;
    gen_queue_high = num_queues - 1;
    note($sformatf("NUM_QUEUES %0d", num_queues));
  endtask

  // Watchdog

  initial begin
    realtime limit;
    limit = 3_000_000.0;
    #(limit);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog in test=%s", test_name);
    $finish;
  end

  // Waits used by the directed steps

  task automatic wait_commits(int queue, int count);
    int wait_cycles = 0;
    while (model.committed[queue].size() < count && wait_cycles < 40000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (model.committed[queue].size() < count)
      fail($sformatf("queue %0d holds %0d committed packets, expected %0d", queue, model.committed[queue].size(), count));
  endtask

  task automatic wait_line_idle();
    int wait_cycles = 0;
    while (!line_idle() && wait_cycles < 100000) begin
      @(posedge line_clk);
      wait_cycles++;
    end
    wait_line(2);
  endtask

  task automatic wait_accept(longint accepted_before);
    int wait_cycles = 0;
    while (accepted_requests == accepted_before && wait_cycles < 20000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (accepted_requests == accepted_before)
      fail("request not accepted");
  endtask

  task automatic wait_delivered();
    int wait_steps = 0;
    bit pending;
    forever begin
      pending = directed_queue.size() > 0 || request_active || lan_words.size() > 0;
      foreach (model.expected[i])
        if (!model.expected[i].may_lose)
          pending = 1;
      if (!pending || wait_steps > 20000)
        break;
      #(50.0);
      wait_steps++;
    end
    if (pending)
      fail("requested packets not delivered");
  endtask

  // Wait for the line driver to reach a word of a packet
  task automatic wait_words_sent(qm_packet packet, int words);
    int wait_cycles = 0;
    while (!(line_current != null && line_current.packet == packet && line_index >= words) && wait_cycles < 100000) begin
      @(posedge line_clk);
      wait_cycles++;
    end
  endtask

  task automatic expect_free_pages(string label);
    logic [31:0] free_pages;
    for (int attempt = 0; attempt < 10; attempt++) begin
      reg_read(ADDR_FREE_PAGES, free_pages);
      if (free_pages == 128)
        break;
    end
    if (free_pages != 128)
      fail($sformatf("%s: FREE_PAGES reads %0d, expected 128", label, free_pages));
  endtask

  // Send a packet word by word on consecutive line edges, outside the driver
  task automatic line_manual_send(qm_packet packet, int lossy, bit immediate = 0);
    line_manual = 1;
    if (immediate) begin
      line_rx_valid = 1'b1;
      line_rx_sop = 1'b1;
      line_rx_data = packet.header;
    end else begin
      @(posedge line_clk);
      line_rx_valid <= #(INPUT_DELAY) 1'b1;
      line_rx_sop <= #(INPUT_DELAY) 1'b1;
      line_rx_data <= #(INPUT_DELAY) packet.header;
    end
    // A packet the model must not see stored is left out of it
    if (lossy >= 0)
      model.line_sent(packet, lossy != 0, 0);
    foreach (packet.payload[i]) begin
      @(posedge line_clk);
      line_rx_valid <= #(INPUT_DELAY) 1'b1;
      line_rx_sop <= #(INPUT_DELAY) 1'b0;
      line_rx_data <= #(INPUT_DELAY) packet.payload[i];
    end
    @(posedge line_clk);
    line_rx_valid <= #(INPUT_DELAY) 1'b0;
    line_rx_sop <= #(INPUT_DELAY) 1'b0;
    line_manual = 0;
  endtask

  // Headers sent before the crossings' flush handshakes end are dropped, so wait for them
  task automatic settle_after_reset();
    wait_line(12);
    wait_core(12);
    wait_lan(6);
    wait_apb(6);
  endtask

  task automatic clean_traffic(string label, int count);
    line_lossy = 0;
    sched_auto = 1;
    for (int i = 0; i < count; i++) begin
      int queue;
      queue = $urandom_range(num_queues - 1);
      void'(send(queue, pick_length(queue, 1, 300)));
    end
    drain(label);
    check_counters(label, 1);
  endtask

  // Workload

  task automatic test_workload();
    power_up(0);
    read_configuration();
    latency_enable = 1;
    sched_auto = 1;
    line_gap_percent = 5;
    gen_short_percent = 50;
    gen_mode = GEN_MIXED;

    note("line-rate traffic over all queues, lan_tx_ready high");
    #(40_000.0);
    note($sformatf("%0d packets delivered, lan_tx_ready throttled to 50%%", model.delivered));
    lan_ready_percent = 50;
    #(40_000.0);
    note($sformatf("%0d packets delivered, lan_tx_ready high", model.delivered));
    lan_ready_percent = 100;
    #(30_000.0);

    // A scheduler that waits for the egress port to go idle lets every request be measured
    note($sformatf("%0d packets delivered, requests only to an idle egress port", model.delivered));
    gen_short_percent = 80;
    sched_wait_idle = 1;
    #(20_000.0);
    sched_wait_idle = 0;
    drain("workload");
    check_counters("workload", 1);

    if (latency_samples == 0)
      fail("no request found an idle egress path, latency not measured");
    note($sformatf("latency over %0d of %0d requests: %0d to %0d cycles, bound for any LAN half %0d",
                   latency_samples, accepted_requests - accepted_empty, latency_min, latency_max, latency_bound_max));
    for (int i = 0; i < 16; i++)
      if (latency_histogram[i] > 0)
        note($sformatf("  %0d cycles: %0d requests", i, latency_histogram[i]));
    $display("FIGURE dequeue_latency_max_cycles %0d", latency_max);
  endtask

  // Throughput

  function automatic int committed_words();
    int total = 0;
    for (int q = 0; q < MAX_QUEUES; q++)
      foreach (model.committed[q][i])
        total += model.committed[q][i].words();
    return total;
  endfunction

  // Print the rates since the last snapshot and take a new one
  task automatic phase_rates(inout logic [31:0] written, inout logic [31:0] read, inout logic [31:0] cycles);
    logic [31:0] written_now;
    logic [31:0] read_now;
    logic [31:0] cycles_now;
    logic [31:0] free_pages;
    logic [31:0] threshold_drops;
    logic [31:0] page_drops;
    snapshot_counters(written_now, read_now, cycles_now);
    note($sformatf("  %0d words written and %0d read per 1000 cycles over %0d cycles, %0d cycles waiting for ready, %0d with no request",
                   (longint'(written_now - written) * 1000) / (cycles_now - cycles),
                   (longint'(read_now - read) * 1000) / (cycles_now - cycles), cycles_now - cycles,
                   ready_low_cycles, no_request_cycles));
    ready_low_cycles = 0;
    no_request_cycles = 0;
    reg_read(ADDR_FREE_PAGES, free_pages);
    reg_read(ADDR_DROP_THRESHOLD, threshold_drops);
    reg_read(ADDR_DROP_PAGES, page_drops);
    note($sformatf("  FREE_PAGES %0d, DROP_THRESHOLD %0d, DROP_PAGES %0d", free_pages, threshold_drops, page_drops));
    written = written_now;
    read = read_now;
    cycles = cycles_now;
  endtask

  task automatic test_throughput();
    logic [31:0] written_start;
    logic [31:0] read_start;
    logic [31:0] cycles_start;
    logic [31:0] written_end;
    logic [31:0] read_end;
    logic [31:0] cycles_end;
    logic [31:0] phase_written;
    logic [31:0] phase_read;
    logic [31:0] phase_cycles;
    longint start_edge;
    int wait_steps = 0;
    int enqueue_rate;
    int dequeue_rate;

    power_up(0);
    read_configuration();
    line_period = core_period / 2.2;
    lan_period = core_period / 2.2;
    note($sformatf("line_clk and lan_clk at %0.3f ns", line_period));

    // Fill a backlog first, at a line rate the writer can take
    sched_auto = 0;
    line_gap_percent = 20;
    gen_short_percent = 30;
    gen_mode = GEN_MIXED;
    while (committed_words() < 500 && wait_steps < 400) begin
      #(500.0);
      wait_steps++;
    end
    gen_mode = GEN_OFF;
    wait_line_idle();
    #(1000.0);
    note($sformatf("backlog of %0d words", committed_words()));

    // Pace the line just under one entry per core cycle. A faster line overflows the line FIFO, and a packet
    // that meets a full FIFO at its header is dropped whole while the FIFO runs dry, which idles the writer.
    line_pace_permille = 906;
    gen_even_items = 1;
    gen_mode = GEN_MIXED;
    sched_auto = 1;
    #(2000.0);
    snapshot_counters(written_start, read_start, cycles_start);
    start_edge = core_edges;
    phase_written = written_start;
    phase_read = read_start;
    phase_cycles = cycles_start;
    ready_low_cycles = 0;
    no_request_cycles = 0;

    note("requests to different queues");
    wait_core(3500);
    phase_rates(phase_written, phase_read, phase_cycles);
    note("one-word packets");
    gen_queue_high = 15;
    gen_mode = GEN_ONE_WORD;
    wait_core(3500);
    phase_rates(phase_written, phase_read, phase_cycles);
    note("requests mostly to one queue");
    gen_queue_high = num_queues - 1;
    gen_mode = GEN_MIXED;
    gen_stay_queue = 5;
    sched_stay_percent = 90;
    wait_core(3500);
    while (core_edges - start_edge < 10_500)
      wait_core(100);
    phase_rates(phase_written, phase_read, phase_cycles);
    snapshot_counters(written_end, read_end, cycles_end);
    gen_stay_queue = -1;
    sched_stay_percent = 0;
    gen_even_items = 0;

    if (cycles_end - cycles_start < 10_000)
      fail($sformatf("snapshots only %0d cycles apart", cycles_end - cycles_start));
    enqueue_rate = (longint'(written_end - written_start) * 1000) / (cycles_end - cycles_start);
    dequeue_rate = (longint'(read_end - read_start) * 1000) / (cycles_end - cycles_start);
    note($sformatf("%0d words written and %0d read in %0d cycles", written_end - written_start, read_end - read_start,
                   cycles_end - cycles_start));

    // Carry the 16-bit packet counters into their top bit
    note("one-word packets until the packet counters pass 32768");
    gen_queue_high = 15;
    gen_mode = GEN_ONE_WORD;
    while (model.enqueued < 33_000 && wait_steps < 2000) begin
      wait_core(1000);
      wait_steps++;
    end
    gen_mode = GEN_OFF;
    gen_queue_high = num_queues - 1;
    line_pace_permille = 0;

    drain("throughput");
    check_drop_balance("throughput");
    check_counters("throughput", 0);
    $display("FIGURE enqueue_words_per_kcycle %0d", enqueue_rate);
    $display("FIGURE dequeue_words_per_kcycle %0d", dequeue_rate);
  endtask

  // Stop and restart

  task automatic stop_and_restart(int domain, int count);
    for (int i = 0; i < count; i++) begin
      #($urandom_range(7_000_000, 2_500_000) / 1000.0);
      stop_clock(domain);
      #($urandom_range(2_000_000, 100_000) / 1000.0);
      start_clock(domain);
    end
  endtask

  task automatic test_stop_restart();
    power_up(0);
    read_configuration();
    line_lossy = 1;
    sched_auto = 1;
    gen_short_percent = 60;
    line_gap_percent = 5;
    lan_ready_percent = 90;
    gen_mode = GEN_MIXED;

    note("stopping line_clk, lan_clk and core_clk 22 times each");
    fork
      stop_and_restart(CORE, 22);
      stop_and_restart(LINE, 22);
      stop_and_restart(LAN, 22);
    join
    note($sformatf("%0d packets delivered, %0d lan_clk cycles", model.delivered, lan_edges));
    drain("stop_restart");
    check_drop_balance("stop_restart");
    check_counters("stop_restart", 0);
    $display("FIGURE line_clock_restarts %0d", restarts[LINE]);
    $display("FIGURE lan_clock_restarts %0d", restarts[LAN]);
    $display("FIGURE core_clock_restarts %0d", restarts[CORE]);
    $display("FIGURE stop_restart_cycles %0d", lan_edges);
  endtask
  // Resets

  bit apb_loop_run;
  bit apb_loop_done;
  int threshold_done[8];
  int threshold_open[8];

  // Threshold writes and read-backs while an APB reset may strike
  task automatic apb_threshold_loop();
    logic [31:0] value;
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    apb_loop_done = 0;
    for (int q = 0; q < 8; q++) begin
      threshold_done[q] = 2048;
      threshold_open[q] = 2048;
    end
    while (apb_loop_run) begin
      int queue;
      queue = $urandom_range(7);
      value = 1800 + $urandom_range(248);
      threshold_open[queue] = value;
      apb_access(1'b1, ADDR_THRESHOLD + 12'(4 * queue), value, data, slave_error, aborted);
      if (aborted) begin
        wait (apb_rst_n === 1'b1);
        continue;
      end
      if (slave_error) begin
        fail("threshold write failed without a core reset");
        continue;
      end
      threshold_done[queue] = value;
      model.threshold[queue] = value;
      apb_access(1'b0, ADDR_THRESHOLD + 12'(4 * queue), 32'h0, data, slave_error, aborted);
      if (aborted) begin
        wait (apb_rst_n === 1'b1);
        continue;
      end
      if (data != value && !slave_error)
        fail($sformatf("THRESHOLD[%0d] reads %0d after writing %0d", queue, data, value));
    end
    apb_loop_done = 1;
  endtask

  task automatic check_thresholds_kept(string label);
    logic [31:0] data;
    for (int q = 0; q < 8; q++) begin
      reg_read(ADDR_THRESHOLD + 12'(4 * q), data);
      if (data != threshold_done[q] && data != threshold_open[q])
        fail($sformatf("%s: THRESHOLD[%0d] reads %0d, expected %0d or %0d", label, q, data, threshold_done[q], threshold_open[q]));
      set_threshold(q, 2048);
    end
  endtask

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "core";
      LINE: return "line";
      LAN: return "LAN";
      default: return "APB";
    endcase
  endfunction

  task automatic reset_in_traffic(int domain, realtime width);
    string label;
    label = $sformatf("%s reset of %0.0f ns in traffic", domain_name(domain), width);
    note(label);
    line_lossy = 1;
    sched_auto = 1;
    gen_short_percent = 60;
    gen_mode = GEN_MIXED;
    if (domain == APB) begin
      apb_loop_run = 1;
      fork
        apb_threshold_loop();
      join_none
    end
    #($urandom_range(4_000_000, 2_000_000) / 1000.0);
    pulse_reset(domain, width);
    #(2000.0);
    gen_mode = GEN_OFF;
    if (domain == APB) begin
      apb_loop_run = 0;
      wait (apb_loop_done);
    end
    drain(label);
    if (domain == APB)
      check_thresholds_kept(label);
    clean_traffic({label, ", traffic after"}, 4);
  endtask

  // A header in the first line cycle after the reset falls in the flush and must not be stored
  task automatic first_cycle_line();
    qm_packet first;
    note("line reset, header in the first line_clk cycle after it");
    line_manual = 1;
    wait_line(2);
    line_rx_valid <= #(INPUT_DELAY) 1'b0;
    assert_reset(LINE);
    #(40.0 + $urandom_range(13000) / 1000.0);
    first = model.make_packet(3, 12);
    release_reset(LINE);
    line_manual_send(first, -1, 1);
    #(1000.0);
    void'(send(3, 40));
    drain("first cycle after line reset");
  endtask

  // A request and an APB read waiting when the core reset ends
  task automatic first_cycle_core();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    longint accepted_before;
    note("core reset, request and APB read in the first cycle after it");
    wait_core(2);
    assert_reset(CORE);
    #(30.0 + $urandom_range(9000) / 1000.0);
    accepted_before = accepted_requests;
    release_reset(CORE);
    request_queue = 9;
    request_length = 60;
    request_active = 1'b1;
    sch_req_valid = 1'b1;
    sch_req_queue = 7'd9;
    sch_req_length = 12'd60;
    fork
      begin
        apb_access(1'b0, ADDR_ID, 32'h0, data, slave_error, aborted, 1);
        if (!slave_error && data != ID_VALUE)
          fail($sformatf("ID reads %08h in the first cycle after a core reset", data));
      end
      wait_accept(accepted_before);
    join
    reg_expect(ADDR_EMPTY_REQUESTS, model.empty_requests, "EMPTY_REQUESTS after the request at core reset");
    clean_traffic("first cycle after core reset", 3);
  endtask

  // A request held through a LAN reset is served once it ends
  task automatic first_cycle_lan();
    note("LAN reset with a request waiting, lan_tx_ready high in the first cycle after it");
    sched_auto = 0;
    void'(send(10, 100));
    wait_commits(10, 1);
    wait_lan(1);
    assert_reset(LAN);
    request_head(10);
    #(50.0 + $urandom_range(8000) / 1000.0);
    release_reset(LAN);
    wait_delivered();
    drain("first cycle after LAN reset");
  endtask

  task automatic first_cycle_apb();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    note("APB reset, write in the first apb_clk cycle after it");
    assert_reset(APB);
    #(30.0 + $urandom_range(20000) / 1000.0);
    release_reset(APB);
    apb_access(1'b1, ADDR_THRESHOLD + 12'd4, 32'h345, data, slave_error, aborted, 1);
    if (slave_error || aborted)
      fail($sformatf("write in the first cycle after an APB reset: pslverr %0d aborted %0d", slave_error, aborted));
    reg_expect(ADDR_THRESHOLD + 12'd4, 32'h345, "THRESHOLD[1] written in the first cycle after an APB reset");
    set_threshold(1, 2048);
  endtask

  // An APB write cut by an APB reset or a core reset in each cycle of its crossing
  task automatic apb_reset_each_cycle();
    logic [31:0] data;
    logic [31:0] old_value;
    bit slave_error;
    bit aborted;
    note("APB reset in each cycle of an APB write");
    set_threshold(2, 2000);
    old_value = 2000;
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(1'b1, ADDR_THRESHOLD + 12'd8, 32'h100 + k, data, slave_error, aborted);
        begin
          wait_apb(k + 1);
          #($urandom_range(19000) / 1000.0);
          pulse_reset(APB, 5.0);
        end
      join
      reg_read(ADDR_THRESHOLD + 12'd8, data);
      if (data != old_value && data != 32'h100 + k)
        fail($sformatf("THRESHOLD[2] reads %03h after an APB reset in cycle %0d, expected %03h or %03h", data, k, old_value, 32'h100 + k));
      old_value = data;
      set_threshold(3, 32'h200 + k);
      reg_expect(ADDR_THRESHOLD + 12'd12, 32'h200 + k, "THRESHOLD[3] after an APB reset");
    end

    note("core reset in each cycle of an APB write");
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(1'b1, ADDR_THRESHOLD + 12'd8, 32'h300 + k, data, slave_error, aborted);
        begin
          wait_apb(k + 1);
          #($urandom_range(19000) / 1000.0);
          pulse_reset(CORE, 5.0);
        end
      join
      wait_apb(12);
      reg_read(ADDR_THRESHOLD + 12'd8, data);
      if (data != 2048 && (data != 32'h300 + k || slave_error))
        fail($sformatf("THRESHOLD[2] reads %03h after a core reset in cycle %0d of a write (pslverr %0d)", data, k, slave_error));
      model.threshold[2] = data;
      set_threshold(3, 32'h200 + k);
      reg_expect(ADDR_THRESHOLD + 12'd12, 32'h200 + k, "THRESHOLD[3] after a core reset");
    end
    set_threshold(2, 2048);
    set_threshold(3, 2048);
  endtask

  // Line and core resets in each cycle of a packet's way through the line FIFO
  task automatic line_crossing_each_cycle();
    qm_packet packet;
    note("line reset in each line_clk cycle of a packet");
    sched_auto = 1;
    for (int k = 0; k < 10; k++) begin
      packet = model.make_packet(11, 20);
      fork
        line_manual_send(packet, 1);
        begin
          wait_line(k + 1);
          #($urandom_range(12000) / 1000.0);
          pulse_reset(LINE, 5.0);
        end
      join
      #(800.0);
      line_lossy = 0;
      void'(send(11, 44));
      wait_line_idle();
      #(1000.0);
    end
    drain("line reset in each cycle");

    note("core reset in each core_clk cycle of a packet's crossing");
    for (int k = 0; k < 14; k++) begin
      packet = model.make_packet(12, 20);
      fork
        line_manual_send(packet, 1);
        begin
          @(posedge line_clk);
          wait_core(k + 1);
          #($urandom_range(8000) / 1000.0);
          pulse_reset(CORE, 5.0);
        end
      join
      #(800.0);
      void'(send(12, 44));
      #(1500.0);
    end
    drain("core reset in each cycle of a line crossing");
  endtask

  // LAN and core resets in each cycle of a packet's way to the egress port
  task automatic egress_each_cycle(int domain);
    longint accepted_before;
    note($sformatf("%s reset in each core_clk cycle after a request", domain_name(domain)));
    sched_auto = 0;
    for (int k = 0; k < 12; k++) begin
      void'(send(13, 36));
      wait_commits(13, 1);
      accepted_before = accepted_requests;
      request_head(13);
      wait_accept(accepted_before);
      wait_core(k);
      #($urandom_range(8000) / 1000.0);
      pulse_reset(domain, 5.0);
      #(500.0);
      void'(send(13, 52));
      wait_commits(13, 1);
      request_head(13);
      wait_delivered();
    end
    drain($sformatf("%s reset in each cycle of an egress crossing", domain_name(domain)));
  endtask

  task automatic lan_reset_core_stopped(int k);
    longint accepted_before;
    sched_auto = 0;
    void'(send(6, 36));
    wait_commits(6, 1);
    accepted_before = accepted_requests;
    request_head(6);
    wait_accept(accepted_before);
    wait_core(k);
    stop_clock(CORE);
    #(100.0);
    pulse_reset(LAN, 5.0);
    #(200.0);
    start_clock(CORE);
    #(300.0);
    void'(send(6, 52));
    wait_commits(6, 1);
    request_head(6);
    wait_delivered();
  endtask

  task automatic apb_reset_core_stopped(int k);
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    int cut_queue;
    int next_queue;
    cut_queue = num_queues - 2;
    next_queue = num_queues - 1;
    set_threshold(cut_queue, 32'h111);
    fork
      apb_access(1'b1, ADDR_THRESHOLD + 12'(4 * cut_queue), 32'h222 + k, data, slave_error, aborted);
      begin
        wait_core(k + 1);
        stop_clock(CORE);
        #(50.0);
        pulse_reset(APB, 5.0);
      end
    join
    fork
      begin
        apb_access(1'b1, ADDR_THRESHOLD + 12'(4 * next_queue), 32'h333 + k, data, slave_error, aborted);
        if (slave_error || aborted)
          fail($sformatf("write after an APB reset with core_clk stopped: pslverr %0d aborted %0d", slave_error, aborted));
      end
      begin
        #(1000.0);
        start_clock(CORE);
      end
    join
    reg_expect(ADDR_THRESHOLD + 12'(4 * next_queue), 32'h333 + k, $sformatf("THRESHOLD[%0d] written after an APB reset with core_clk stopped", next_queue));
    reg_read(ADDR_THRESHOLD + 12'(4 * cut_queue), data);
    if (data != 32'h111 && data != 32'h222 + k)
      fail($sformatf("THRESHOLD[%0d] reads %03h, expected 111 or %03h", cut_queue, data, 32'h222 + k));
    set_threshold(cut_queue, 2048);
    set_threshold(next_queue, 2048);
  endtask

  task automatic partner_clock_stopped();
    qm_packet packet;

    note("line reset with core_clk stopped");
    sched_auto = 1;
    line_lossy = 1;
    packet = send(14, 800);
    wait_words_sent(packet, 60);
    stop_clock(CORE);
    #(300.0);
    pulse_reset(LINE, 5.0);
    #(300.0);
    start_clock(CORE);
    #(1000.0);
    line_lossy = 0;
    void'(send(14, 100));
    drain("line reset with core_clk stopped");

    note("core reset with line_clk stopped");
    line_lossy = 1;
    packet = send(15, 800);
    wait_words_sent(packet, 60);
    stop_clock(LINE);
    #(300.0);
    pulse_reset(CORE, 5.0);
    #(300.0);
    start_clock(LINE);
    wait_line_idle();
    line_lossy = 0;
    void'(send(15, 100));
    drain("core reset with line_clk stopped");

    note("core reset with lan_clk stopped");
    line_lossy = 1;
    gen_mode = GEN_MIXED;
    #(3000.0);
    stop_clock(LAN);
    #(500.0);
    pulse_reset(CORE, 5.0);
    gen_mode = GEN_OFF;
    #(500.0);
    start_clock(LAN);
    #(2000.0);
    drain("core reset with lan_clk stopped");
    clean_traffic("traffic after a core reset with lan_clk stopped", 4);

    note("core reset with apb_clk stopped");
    set_threshold(6, 1000);
    stop_clock(APB);
    #(100.0);
    pulse_reset(CORE, 5.0);
    #(500.0);
    start_clock(APB);

    // Accesses during the flush that follows on the APB side end in pslverr
    wait_apb(12);
    reg_expect(ADDR_THRESHOLD + 12'd24, 2048, "THRESHOLD[6] after a core reset with apb_clk stopped");

    note("LAN reset with core_clk stopped");
    for (int k = 0; k < 8; k++)
      lan_reset_core_stopped(k);
    sched_auto = 1;
    drain("LAN reset with core_clk stopped");

    note("APB reset with core_clk stopped");
    for (int k = 0; k < 4; k++)
      apb_reset_core_stopped(k);
  endtask

  // The LAN domain leaves reset at the second lan_clk edge after the release and clears its flush request at the
  // third edge after that. lan_clk is stepped one edge at a time with the core running in between, so the core's
  // view of the request, and with it sch_req_ready, shows which edge cleared it.
  task automatic lan_release_stepped();
    int ready_gap;
    note("LAN reset released with lan_clk stepped one edge at a time");
    sched_auto = 0;
    stop_clock(LAN);
    assert_reset(LAN);
    wait_core(40);
    if (sch_req_ready !== 1'b0)
      fail("sch_req_ready high during a LAN reset");
    release_reset(LAN);
    wait_core(10);
    ready_gap = 0;
    for (int edge_count = 1; edge_count <= 8 && ready_gap == 0; edge_count++) begin
      lan_steps = 1;
      wait (lan_steps == 0);
      repeat (30) begin
        @(posedge core_clk);
        if (sch_req_ready === 1'b1 && ready_gap == 0)
          ready_gap = edge_count;
      end
    end
    if (ready_gap == 0)
      fail("sch_req_ready still low 8 lan_clk edges after a LAN reset");
    else if (ready_gap < 5)
      fail($sformatf("sch_req_ready high after %0d lan_clk edges, before the LAN domain can clear its flush request", ready_gap));
    else
      note($sformatf("sch_req_ready high after lan_clk edge %0d", ready_gap));
    start_clock(LAN);
    settle_after_reset();
    clean_traffic("traffic after a stepped LAN release", 4);
  endtask

  task automatic test_resets();
    power_up(1);
    read_configuration();
    note("all four resets of 5 ns from the power-up state");
    clean_traffic("after 5 ns resets at power-up", 8);

    foreach (reset_widths[w]) begin
      reset_in_traffic(LINE, reset_widths[w]);
      reset_in_traffic(LAN, reset_widths[w]);
      reset_in_traffic(CORE, reset_widths[w]);
      reset_in_traffic(APB, reset_widths[w]);
    end

    first_cycle_line();
    first_cycle_core();
    first_cycle_lan();
    first_cycle_apb();

    note("all four resets of 5 ns together in traffic");
    line_lossy = 1;
    gen_mode = GEN_MIXED;
    #(3000.0);
    pulse_all_resets(5.0);
    #(2000.0);
    drain("all resets together");

    apb_reset_each_cycle();
    line_crossing_each_cycle();
    egress_each_cycle(LAN);
    egress_each_cycle(CORE);
    partner_clock_stopped();
    lan_release_stepped();

    note("all four resets of 5 ns, then traffic with every counter checked");
    drain("before the last reset");
    pulse_all_resets(5.0);
    settle_after_reset();
    clean_traffic("after the last reset", 12);
  endtask

  realtime reset_widths[2] = '{5.0, 250.0};
  // Drain races and rollback after read-out

  // Packet A is read out while packet B of the same queue arrives. B's header is queued after line_delay line
  // edges and A's request after core_delay core edges. Line edges are 1.48 core cycles apart, and the two core
  // delays shift the sweep by one cycle, so B reaches admission in every core cycle around A's drain notice.
  task automatic drain_race(int queue, int length_a, int line_delay, int core_delay);
    void'(send(queue, length_a));
    wait_commits(queue, 1);
    fork
      begin
        wait_line(line_delay);
        void'(send(queue, 8));
      end
      begin
        wait_core(core_delay);
        request_head(queue);
      end
    join
    wait_commits(queue, 1);
    request_head(queue);
    wait_delivered();
    expect_free_pages($sformatf("drain race, A of %0d bytes, delays %0d and %0d", length_a, line_delay, core_delay));
  endtask

  int expected_cuts;

  // Packet A is read out, then B of the same queue is cut by a line FIFO overflow
  task automatic rollback_after_readout(int queue, int words_before_stop);
    qm_packet packet;
    void'(send(queue, 76));
    wait_commits(queue, 1);
    request_head(queue);
    wait_delivered();
    line_lossy = 1;
    packet = send(queue, 1000);
    wait_words_sent(packet, 2);
    line_lossy = 0;
    wait_words_sent(packet, words_before_stop);
    stop_clock(CORE);
    wait_line_idle();
    #(200.0);
    start_clock(CORE);
    expected_cuts++;
    #(1500.0);
    expect_free_pages($sformatf("rollback after read-out, core stopped after %0d words", words_before_stop));
    reg_expect(ADDR_OCCUPANCY + 12'(4 * queue), 0, "OCCUPANCY after rollback");
  endtask

  task automatic test_drain();
    power_up(0);
    read_configuration();
    sched_auto = 0;

    note("header in each cycle around the drain of a page-exact packet");
    for (int core_delay = 0; core_delay < 2; core_delay++)
      for (int line_delay = 0; line_delay < 17; line_delay++)
        drain_race(5, 124, line_delay, core_delay);

    note("header in each cycle around the drain of a three-word packet");
    for (int core_delay = 0; core_delay < 16; core_delay++)
      drain_race(6, 20, 0, core_delay);
    for (int line_delay = 1; line_delay < 4; line_delay++)
      drain_race(6, 20, line_delay, 0);

    note("rollback after the queue was read out");
    foreach (rollback_stops[i])
      rollback_after_readout(3, rollback_stops[i]);
    drain("drain");
    reg_expect(ADDR_CUT_PACKETS, expected_cuts, "CUT_PACKETS");
    check_counters("drain", 0);
  endtask

  int rollback_stops[4] = '{14, 20, 26, 32};

  // Pages

  task automatic test_pages();
    qm_packet packet;
    power_up(0);
    read_configuration();
    sched_auto = 0;
    admission_quiet = 1;

    note("one-word packets followed by a packet that crosses a page");
    for (int count = 13; count <= 16; count++) begin
      for (int i = 0; i < count; i++)
        void'(send(7, $urandom_range(4, 1)));
      void'(send(7, 60));
      void'(send(7, 4));
      wait_line_idle();
      wait_commits(7, count + 2);
      sched_auto = 1;
      wait_delivered();
      drain($sformatf("%0d one-word packets and a page crossing", count));
      sched_auto = 0;
    end

    note("page-exact packets and packets across page boundaries");
    repeat (8) void'(send(9, 124));
    repeat (4) void'(send(9, 252));
    repeat (6) void'(send(9, 132));
    wait_line_idle();
    wait_commits(9, 18);
    sched_auto = 1;
    drain("page-exact packets");
    sched_auto = 0;

    note("back-to-back writes of one queue across a page boundary");
    void'(send(9, 76));
    wait_commits(9, 1);
    stop_clock(CORE);
    void'(send(9, 92));
    wait_line_idle();
    #(200.0);
    start_clock(CORE);
    wait_commits(9, 2);
    sched_auto = 1;
    drain("back-to-back writes across a page");
    sched_auto = 0;

    note("thresholds at 0 and at the exact size");
    set_threshold(10, 0);
    void'(send(10, 1));
    void'(send(10, 100));
    set_threshold(12, 20);
    void'(send(12, 124));
    void'(send(12, 28));
    void'(send(12, 1));
    wait_line_idle();
    wait_commits(12, 2);
    #(500.0);
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 12), 20, "OCCUPANCY[12]");
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 10), 0, "OCCUPANCY[10]");

    note("threshold at its maximum, buffer filled to the last page");
    set_threshold(11, 4095);
    line_period = 5.0;
    for (int i = 0; i < 114; i++)
      void'(send(11, 124));
    wait_line_idle();
    wait_commits(11, 114);
    reuse_behind_reader();
    for (int i = 0; i < 9; i++)
      void'(send(11, 124));
    void'(send(11, 124));
    void'(send(11, 121));
    void'(send(13, 1));
    wait_line_idle();
    wait_commits(11, 123);
    #(500.0);
    line_period = 12.860;
    reg_expect(ADDR_FREE_PAGES, 0, "FREE_PAGES with the buffer full");
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 11), 123 * 16, "OCCUPANCY[11] with the buffer full");
    // Refill a second queue while the full buffer drains, so that pages go back out as soon as they are returned
    note("buffer refilled while it drains");
    sched_auto = 1;
    for (int i = 0; i < 40; i++)
      void'(send(14, pick_length(14, 61, 124)));
    wait_line_idle();
    drain("buffer full");
    set_threshold(10, 2048);
    set_threshold(11, 2048);
    set_threshold(12, 2048);
    sched_auto = 0;

    walked_pages_reused();

    note("threshold met exactly by packets queued back to back");
    set_threshold(17, 12);
    stop_clock(CORE);
    void'(send(17, 60));
    void'(send(17, 28));
    void'(send(17, 1));
    wait_line_idle();
    #(200.0);
    start_clock(CORE);
    wait_commits(17, 2);
    #(500.0);
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 17), 12, "OCCUPANCY[17] at its threshold");
    sched_auto = 1;
    drain("threshold met back to back");
    set_threshold(17, 2048);
    check_counters("pages", 1);
  endtask

  // Two pages near the top of the buffer are read with lan_tx_ready low, so the reader returns the first and stalls
  // in the second. A packet of three pages then takes the stack's top, the returned page and the lowest free page.
  // That must not be the page still being read.
  task automatic reuse_behind_reader();
    note("page returned by the reader taken again while the reader stalls in the next page");
    lan_ready_percent = 0;
    void'(send(15, 252));
    wait_commits(15, 1);
    request_head(15);
    wait_requests_taken();
    wait_core(40);
    void'(send(16, 380));
    wait_commits(16, 1);
    wait_core(20);
    lan_ready_percent = 100;
    wait_delivered();
    reg_expect(ADDR_FREE_PAGES, 9, "FREE_PAGES with the top of the buffer reused");
  endtask

  // Each round cuts a packet of 16 pages, so the free walker returns them, and then stores a packet of 16 pages in
  // one queue. After eight rounds every page has been returned by the walker and the buffer is full.
  task automatic walked_pages_reused();
    qm_packet cut_packet;
    note("every page returned by the free walker, then the buffer filled by one queue");
    line_period = 5.0;
    for (int round = 0; round < 8; round++) begin
      cut_packet = model.make_packet(18, 2044);
      line_lossy = 1;
      send_packet(cut_packet, 500);
      line_lossy = 0;
      send_packet(model.make_packet(num_queues, 4));
      wait_line_idle();
      wait_core(40);
      model.cut(cut_packet);
      reg_expect(ADDR_FREE_PAGES, 128 - 16 * round, $sformatf("FREE_PAGES after cut %0d", round + 1));
      void'(send(19, 2044));
      wait_commits(19, round + 1);
    end
    line_period = 12.860;
    #(500.0);
    reg_expect(ADDR_FREE_PAGES, 0, "FREE_PAGES after the walked pages were filled");
    reg_expect(ADDR_CUT_PACKETS, model.cut_packets, "CUT_PACKETS after the walked pages");
    sched_auto = 1;
    drain("walked pages");
    sched_auto = 0;
  endtask

  // Errors

  task automatic test_errors();
    qm_packet packet;
    logic [31:0] header;
    power_up(0);
    read_configuration();
    sched_auto = 1;

    note("malformed headers, each followed by a good packet");
    for (int kind = 0; kind < 9; kind++) begin
      case (kind)
        0: packet = model.make_packet(num_queues, 40);
        1: packet = model.make_packet(127, 8);
        2: packet = model.make_packet(1, 0);
        3: packet = model.make_packet(2, 2045);
        4: packet = model.make_packet(3, 4095);
        default: begin
          packet = model.make_packet(4, 40);
          header = packet.header;
          case (kind)
            5: header[7] = 1'b1;
            6: header[15] = 1'b1;
            7: header[28] = 1'b1;
            default: header[31] = 1'b1;
          endcase
          packet.set_header(header);
        end
      endcase
      if (!packet.malformed)
        fail("bench built a well-formed packet as malformed");
      send_packet(packet);
      void'(send(20, $urandom_range(200, 1)));
    end
    drain("malformed headers");

    note("unused bytes of the last payload word");
    for (int length = 1; length < 12; length++)
      if (length % 4 != 0)
        void'(send(21, length, 1));

    note("stray payload words and a new header before a packet's last word");
    send_stray(3);
    void'(send(22, 30));
    send_stray(1);
    void'(send(22, 31));
    packet = model.make_packet(23, 200);
    send_packet(packet, 10);
    void'(send(23, 44));
    drain("stray words and a cut packet");
    reg_expect(ADDR_CUT_PACKETS, 1, "CUT_PACKETS after a new header in mid-packet");

    note("empty requests");
    sched_auto = 0;
    request_raw(24, 60);
    request_raw(num_queues, 8);
    request_raw(127, 8);
    void'(send(25, 30));
    wait_commits(25, 1);
    request_head(25);
    request_raw(25, 30);
    wait_requests_taken();
    wait_delivered();

    note("requests with the wrong length");
    void'(send(26, 60));
    void'(send(26, 60));
    void'(send(27, 60));
    void'(send(27, 100));
    void'(send(28, 60));
    void'(send(28, 20));
    wait_commits(26, 2);
    wait_commits(27, 2);
    wait_commits(28, 2);
    request_raw(26, 28);
    request_raw(26, 60);
    wait_requests_taken();
    wait_delivered();
    request_raw(27, 100);
    request_raw(27, 100);
    wait_requests_taken();
    wait_delivered();
    request_raw(28, 4);
    request_raw(28, 20);
    wait_requests_taken();
    wait_delivered();

    // P1 fills its page and is read before P2 commits, so P2 starts behind the link at the end of P1's page
    note("wrong length for a packet that starts behind a page link");
    void'(send(29, 124));
    wait_commits(29, 1);
    packet = send(29, 1020);
    wait_words_sent(packet, 30);
    request_head(29);
    wait_requests_taken();
    wait_delivered();
    wait_line_idle();
    wait_commits(29, 1);
    request_raw(29, 1000);
    wait_requests_taken();
    wait_delivered();
    drain("errors");
    check_counters("errors", 0);
  endtask

  // Registers

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written [3];
    logic [31:0] read_words [3];
    logic [31:0] cycles [3];
    longint snapshot_edge [3];
    int words;
    bit slave_error;
    bit aborted;
    power_up(0);
    read_configuration();

    note("reset values");
    reg_expect(ADDR_FREE_PAGES, 128, "FREE_PAGES");
    reg_expect(ADDR_CONTROL, 0, "CONTROL");
    for (int address = ADDR_PERF_WRITTEN; address <= ADDR_PERF_CYCLES; address += 4)
      reg_expect(12'(address), 0, $sformatf("register %03h after reset", address));
    for (int address = ADDR_DROP_MALFORMED; address <= ADDR_DEQUEUED; address += 4)
      reg_expect(12'(address), 0, $sformatf("counter %03h after reset", address));
    for (int q = 0; q < num_queues; q++) begin
      reg_expect(ADDR_THRESHOLD + 12'(4 * q), 2048, $sformatf("THRESHOLD[%0d]", q));
      reg_expect(ADDR_OCCUPANCY + 12'(4 * q), 0, $sformatf("OCCUPANCY[%0d]", q));
    end

    note("threshold write and read-back of every queue");
    for (int q = 0; q < num_queues; q++)
      reg_write(ADDR_THRESHOLD + 12'(4 * q), 32'hABCDE000 | ((q * 37 + 5) & 32'hFFF));
    for (int q = 0; q < num_queues; q++)
      reg_expect(ADDR_THRESHOLD + 12'(4 * q), (q * 37 + 5) & 32'hFFF, $sformatf("THRESHOLD[%0d]", q));
    for (int q = 0; q < num_queues; q++)
      set_threshold(q, 2048);

    note("unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      if (address == 12'hFFF)
        address = ADDR_THRESHOLD + 12'(4 * num_queues);
      if (address == 12'hFFE)
        address = ADDR_OCCUPANCY + 12'(4 * num_queues);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, $sformatf("unmapped address %03h", address));
    end
    reg_write(ADDR_ID, 32'h5A5A_5A5A);
    reg_write(ADDR_NUM_QUEUES, 32'h5A5A_5A5A);
    reg_write(ADDR_FREE_PAGES, 32'h5A5A_5A5A);
    reg_write(ADDR_ENQUEUED, 32'h5A5A_5A5A);
    reg_write(ADDR_OCCUPANCY, 32'h5A5A_5A5A);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_NUM_QUEUES, num_queues, "NUM_QUEUES after a write");
    reg_expect(ADDR_FREE_PAGES, 128, "FREE_PAGES after a write");
    reg_expect(ADDR_ENQUEUED, 0, "PACKETS_ENQUEUED after a write");
    reg_expect(ADDR_OCCUPANCY, 0, "OCCUPANCY[0] after a write");

    note("occupancy, free pages and performance counters");
    sched_auto = 0;
    admission_quiet = 1;
    snapshot_counters(written[0], read_words[0], cycles[0]);
    snapshot_edge[0] = core_edges;
    void'(send(30, 100));
    void'(send(30, 200));
    void'(send(30, 20));
    void'(send(31, 2044));
    void'(send(31, 8));
    wait_line_idle();
    wait_commits(30, 3);
    wait_commits(31, 2);
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 30), stored_words(100) + stored_words(200) + stored_words(20), "OCCUPANCY[30]");
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 31), stored_words(2044) + stored_words(8), "OCCUPANCY[31]");
    reg_expect(ADDR_FREE_PAGES, 128 - model.pages_used(), "FREE_PAGES with five packets stored");
    reg_expect(ADDR_ENQUEUED, 5, "PACKETS_ENQUEUED");
    words = stored_words(100) + stored_words(200) + stored_words(20) + stored_words(2044) + stored_words(8);

    reg_write(ADDR_CONTROL, 32'h1);
    snapshot_edge[1] = core_edges;
    reg_read(ADDR_PERF_WRITTEN, written[1]);
    reg_read(ADDR_PERF_READ, read_words[1]);
    reg_read(ADDR_PERF_CYCLES, cycles[1]);
    if (written[1] - written[0] != words)
      fail($sformatf("PERF_WORDS_WRITTEN moved by %0d, expected %0d", written[1] - written[0], words));
    if (read_words[1] != read_words[0])
      fail("PERF_WORDS_READ moved with no read");

    // Check that the snapshot holds while the live counters move
    void'(send(32, 50));
    wait_commits(32, 1);
    reg_expect(ADDR_PERF_WRITTEN, written[1], "PERF_WORDS_WRITTEN between snapshots");

    request_head(30);
    request_head(30);
    wait_requests_taken();
    wait_delivered();
    reg_write(ADDR_CONTROL, 32'h1);
    snapshot_edge[2] = core_edges;
    reg_read(ADDR_PERF_WRITTEN, written[2]);
    reg_read(ADDR_PERF_READ, read_words[2]);
    reg_read(ADDR_PERF_CYCLES, cycles[2]);
    if (read_words[2] - read_words[1] != stored_words(100) + stored_words(200))
      fail($sformatf("PERF_WORDS_READ moved by %0d, expected %0d", read_words[2] - read_words[1], stored_words(100) + stored_words(200)));
    if (written[2] - written[1] != stored_words(50))
      fail($sformatf("PERF_WORDS_WRITTEN moved by %0d, expected %0d", written[2] - written[1], stored_words(50)));
    if ((cycles[2] - cycles[1]) > (snapshot_edge[2] - snapshot_edge[1]) + 8 || (cycles[2] - cycles[1]) + 8 < (snapshot_edge[2] - snapshot_edge[1]))
      fail($sformatf("PERF_CYCLES moved by %0d over %0d core_clk edges", cycles[2] - cycles[1], snapshot_edge[2] - snapshot_edge[1]));
    reg_expect(ADDR_OCCUPANCY + 12'(4 * 30), stored_words(20), "OCCUPANCY[30] after two reads");
    reg_expect(ADDR_DEQUEUED, 2, "PACKETS_DEQUEUED");

    note("a threshold write takes effect for the next packet");
    set_threshold(33, 0);
    void'(send(33, 10));
    wait_line_idle();
    #(500.0);
    set_threshold(33, 2048);
    void'(send(33, 10));
    wait_commits(33, 1);

    note("APB read while core_clk is stopped");
    stop_clock(CORE);
    fork
      begin
        apb_access(1'b0, ADDR_ID, 32'h0, data, slave_error, aborted);
        if (slave_error || aborted || data != ID_VALUE)
          fail($sformatf("ID read across a core_clk stop: %08h pslverr %0d", data, slave_error));
        if (!core_run)
          fail("APB read completed while core_clk was stopped");
      end
      begin
        #(1500.0);
        start_clock(CORE);
      end
    join

    sched_auto = 1;
    drain("registers");
    check_counters("registers", 1);

    note("APB read started while the core is held in reset");
    assert_reset(CORE);
    #(300.0);
    apb_access(1'b0, ADDR_ID, 32'h0, data, slave_error, aborted);
    if (aborted || !slave_error || data !== 32'h0)
      fail($sformatf("ID read during a core reset: %08h pslverr %0d aborted %0d", data, slave_error, aborted));
    if (core_rst_n !== 1'b0)
      fail("APB read during a core reset completed only after the reset");
    release_reset(CORE);
    wait_apb(12);
    wait_core(20);
    reg_expect(ADDR_ID, ID_VALUE, "ID after the core reset");
  endtask

  logic [11:0] unmapped[8] = '{12'h01C, 12'h044, 12'h3FC, 12'h7FC, 12'hC00, 12'hFFC, 12'hFFF, 12'hFFE};
  // Second review cases and D6

  task automatic review_case1();
    qm_packet packet;
    logic [31:0] data;
    logic [31:0] old_value;
    note("case 1: line reset while the writer takes words, other queues keep their packets");
    sched_auto = 0;
    for (int i = 0; i < 8; i++) begin
      void'(send(40, $urandom_range(400, 50)));
      void'(send(40, $urandom_range(400, 50)));
      wait_line_idle();
      wait_commits(40, 2);
      line_lossy = 1;
      packet = send(41, 1200);
      wait_words_sent(packet, 20 + 7 * i);
      line_lossy = 0;
      #($urandom_range(12860) / 1000.0);
      pulse_reset(LINE, 5.0);
      #(1000.0);
      request_head(40);
      request_head(40);
      wait_requests_taken();
      wait_delivered();
      expect_free_pages($sformatf("line reset %0d while writing", i));
    end

    note("case 1: APB reset during threshold writes");
    set_threshold(43, 32'h555);
    set_threshold(42, 32'h0F0);
    old_value = 32'h0F0;
    for (int i = 0; i < 8; i++) begin
      fork
        apb_access(1'b1, ADDR_THRESHOLD + 12'(4 * 42), 32'h700 + i, data, slave_error_scratch, aborted_scratch);
        begin
          wait_apb(1 + i % 4);
          #($urandom_range(19000) / 1000.0);
          pulse_reset(APB, 5.0);
        end
      join
      apb_access(1'b0, ADDR_THRESHOLD + 12'(4 * 42), 32'h0, data, slave_error_scratch, aborted_scratch);
      if (slave_error_scratch || aborted_scratch) begin
        fail("THRESHOLD[42] read after an APB reset did not complete normally");
        continue;
      end
      if (data != old_value && data != 32'h700 + i)
        fail($sformatf("THRESHOLD[42] reads %03h after an APB reset, expected %03h or %03h", data, old_value, 32'h700 + i));
      old_value = data;
      reg_expect(ADDR_THRESHOLD + 12'(4 * 43), 32'h555, "THRESHOLD[43] beside a write cut by an APB reset");
    end
    set_threshold(42, 2048);
    set_threshold(43, 2048);
  endtask

  bit slave_error_scratch;
  bit aborted_scratch;

  task automatic review_case2();
    note("case 2: one request of the wrong length, the next packet of the queue unharmed");
    sched_auto = 0;
    void'(send(5, 60));
    void'(send(5, 60));
    void'(send(5, 60));
    wait_commits(5, 3);
    request_raw(5, 28);
    request_raw(5, 60);
    request_raw(5, 60);
    wait_requests_taken();
    wait_delivered();
  endtask

  // P1 fills the line FIFO but for P2's first word, so the abort follows P1's last word by two entries
  task automatic review_case3();
    note("case 3: abort right behind a complete packet");
    sched_auto = 0;
    review_case3_cut(0);
    restart_core("case 3, cut by a header");
    review_case3_cut(14);
    restart_core("case 3, cut by a header near a page end");
    for (int words = 11; words <= 16; words++) begin
      stop_clock(CORE);
      void'(send(5, 8 * words - 4));
      line_lossy = 1;
      void'(send(5, 800));
      line_lossy = 0;
      wait_line_idle();
      #(200.0);
      start_clock(CORE);
      wait_commits(5, 1);
      request_head(5);
      wait_delivered();
      #(1000.0);
      expect_free_pages($sformatf("case 3, complete packet of %0d words", words));
    end
  endtask

  // The abort comes from a new header, so P1's last word, P2's only word and the abort leave the line FIFO back to back
  task automatic review_case3_cut(int words_before);
    qm_packet cut_packet;
    if (words_before > 0) begin
      void'(send(8, 8 * words_before - 4));
      wait_commits(8, 1);
    end
    stop_clock(CORE);
    void'(send(8, 20));
    cut_packet = model.make_packet(8, 60);
    line_lossy = 1;
    send_packet(cut_packet, 1);
    line_lossy = 0;
    void'(send(9, 4));
    wait_line_idle();
    #(200.0);
    start_clock(CORE);
    sched_auto = 1;
    wait_delivered();
    #(1000.0);
    sched_auto = 0;
    expect_free_pages($sformatf("case 3 with a cut by a new header, %0d words before", words_before));
  endtask

  task automatic review_case4();
    note("case 4: LAN reset while core_clk is stopped behind a packet's last read");
    sched_auto = 0;
    for (int k = 0; k < 10; k++)
      lan_reset_core_stopped(k);
  endtask

  // The request for P is swept so that its last read meets the rollback of X on some edge
  task automatic review_case5();
    note("case 5: last read and rollback of one queue on the same edge");
    sched_auto = 0;
    for (int k = 0; k < 26; k++) begin
      void'(send(5, 28));
      wait_commits(5, 1);
      stop_clock(CORE);
      line_lossy = 1;
      void'(send(5, 600));
      line_lossy = 0;
      wait_line_idle();
      #(100.0);
      start_clock(CORE);
      wait_core(k);
      request_head(5);
      wait_delivered();
      #(800.0);
      expect_free_pages($sformatf("case 5, request %0d cycles after restart", k));
    end
  endtask

  task automatic review_case5_cut();
    qm_packet cut_packet;
    note("case 5: the same with the abort from a new header");
    for (int k = 0; k < 9; k++) begin
      void'(send(5, 4));
      wait_commits(5, 1);
      stop_clock(CORE);
      cut_packet = model.make_packet(5, 60);
      line_lossy = 1;
      send_packet(cut_packet, 1);
      line_lossy = 0;
      void'(send(6, 4));
      wait_line_idle();
      #(100.0);
      start_clock(CORE);
      wait_core(k);
      request_head(5);
      wait_delivered();
      wait_commits(6, 1);
      request_head(6);
      wait_delivered();
      #(500.0);
      expect_free_pages($sformatf("case 5 with a cut by a new header, request %0d cycles after restart", k));
      reg_expect(ADDR_OCCUPANCY + 12'(4 * 5), 0, "OCCUPANCY[5]");
    end
  endtask

  // The reader pushes the first page of a queue while its head still names it, and the queue pops it again
  task automatic release_while_read();
    qm_packet cut_packet;
    note("release of a page while its queue is read");
    sched_auto = 0;
    lan_ready_percent = 0;
    void'(send(5, 124));
    void'(send(5, 124));
    wait_line_idle();
    wait_commits(5, 2);
    request_head(5);
    wait_requests_taken();
    wait_core(40);
    lan_ready_percent = 100;
    wait_lan(2);
    lan_ready_percent = 0;
    request_head(5);
    wait_requests_taken();
    wait_core(10);
    void'(send(5, 124));
    wait_line_idle();
    wait_commits(5, 1);
    cut_packet = model.make_packet(5, 60);
    line_lossy = 1;
    send_packet(cut_packet, 1);
    line_lossy = 0;
    void'(send(6, 4));
    wait_line_idle();
    wait_core(10);
    lan_ready_percent = 100;
    sched_auto = 1;
    wait_delivered();
    sched_auto = 0;
  endtask

  // Design review M1. P1 fills page A and is read before P2 commits, so the queue table's head stays at the end of A.
  // P2's first read returns A and the reader stalls in P2. P3 takes A again and fills it, and the cut P4 restores the
  // tail to the end of A. Its drain notice sees head equal to tail while P2 is being read and must not release A.
  // A packet of another queue then takes the next free pages, which overwrites P3 if A was released.
  task automatic release_stale_head();
    qm_packet second;
    qm_packet cut_packet;
    note("M1: drain check against a stale head while the queue is read");
    sched_auto = 0;
    lan_ready_percent = 100;
    void'(send(5, 124));
    wait_commits(5, 1);
    second = send(5, 1020);
    wait_words_sent(second, 30);
    request_head(5);
    wait_requests_taken();
    wait_delivered();

    note("M1: P1 sent, P2 requested with lan_tx_ready low");
    lan_ready_percent = 0;
    wait_line_idle();
    wait_commits(5, 1);
    request_head(5);
    wait_requests_taken();
    // P2's reads stall in its second page, so A and P2's first page have been returned
    wait_core(30);
    expect_pages("M1 with P2 stalled", 121);

    // The stack hands out its registered top first and then the lowest free page, which is A
    note("M1: P3 takes page A, P4 is cut");
    void'(send(6, 4));
    wait_commits(6, 1);
    void'(send(5, 124));
    wait_commits(5, 1);
    cut_packet = model.make_packet(5, 60);
    line_lossy = 1;
    send_packet(cut_packet, 1);
    line_lossy = 0;
    void'(send(8, 4));
    wait_commits(8, 1);
    wait_core(40);
    expect_pages("M1 after P4 was cut", 118);

    note("M1: another queue takes three pages");
    void'(send(10, 380));
    wait_commits(10, 1);
    wait_core(20);
    expect_pages("M1 after three more pages", 115);
    lan_ready_percent = 100;
    sched_auto = 1;
    wait_delivered();
    sched_auto = 0;
  endtask

  task automatic expect_pages(string label, int count);
    reg_expect(ADDR_FREE_PAGES, count, {label, ": FREE_PAGES"});
  endtask

  task automatic review_case6();
    longint first;
    int low_queue;
    note("case 6: one-word requests accepted in consecutive cycles");
    sched_auto = 0;
    low_queue = num_queues - 8;
    for (int q = low_queue; q < num_queues; q++)
      void'(send(q, $urandom_range(4, 1)));
    wait_line_idle();
    for (int q = low_queue; q < num_queues; q++)
      wait_commits(q, 1);
    #(500.0);
    first = accepted_requests;
    for (int q = low_queue; q < num_queues; q++)
      request_head(q);
    wait_requests_taken();
    for (int i = 1; i < 8; i++)
      if (accept_edges[accept_edges.size() - 8 + i] - accept_edges[accept_edges.size() - 9 + i] != 1)
        fail($sformatf("one-word request %0d accepted %0d cycles after the previous one", i,
                       accept_edges[accept_edges.size() - 8 + i] - accept_edges[accept_edges.size() - 9 + i]));
    wait_delivered();

    note("long packet then a one-word packet: no early acceptance");
    void'(send(num_queues - 2, 2044));
    void'(send(num_queues - 1, 4));
    wait_line_idle();
    wait_commits(num_queues - 2, 1);
    wait_commits(num_queues - 1, 1);
    request_head(num_queues - 2);
    request_head(num_queues - 1);
    wait_requests_taken();
    wait_delivered();
  endtask

  // Start the next case from an empty block, so that one case's damage does not spill into the next
  task automatic restart_core(string label);
    drain(label);
    pulse_reset(CORE, 5.0);
    wait_apb(12);
    wait_core(20);
  endtask

  task automatic test_review();
    power_up(0);
    read_configuration();
    review_case1();
    restart_core("case 1");
    review_case2();
    restart_core("case 2");
    review_case3();
    restart_core("case 3");
    review_case4();
    restart_core("case 4");
    review_case5();
    restart_core("case 5");
    review_case5_cut();
    restart_core("case 5, cut by a header");
    release_while_read();
    restart_core("release while read");
    release_stale_head();
    restart_core("M1");
    review_case6();
    restart_core("case 6");
    note("D6: APB reset during an access with core_clk stopped");
    for (int k = 0; k < 6; k++)
      apb_reset_core_stopped(k);
    drain("review");
    check_counters("review", 0);
  endtask

  initial begin
    real period_plusarg;
    model = new();
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_plusarg))
      core_period = period_plusarg;
    note($sformatf("core_clk period %0.3f ns", core_period));
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "stop_restart": test_stop_restart();
      "resets": test_resets();
      "drain": test_drain();
      "pages": test_pages();
      "errors": test_errors();
      "registers": test_registers();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
