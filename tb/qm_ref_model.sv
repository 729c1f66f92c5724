// ORIOLE-QM reference model

package qm_ref_pkg;

  localparam int PAGE_WORDS = 16;
  localparam int NUM_PAGES = 128;
  localparam int MAX_LENGTH = 2044;
  localparam int MAX_QUEUES = 128;
  localparam int THRESHOLD_RESET = 2048;

  // Pages kept in hand while reads are in flight, since the release of a read-out queue's last page is not exact in time
  localparam int PAGE_MARGIN = 8;

  typedef enum int {
    ADMIT,
    DROP_MALFORMED,
    DROP_THRESHOLD,
    DROP_PAGES,
    UNCERTAIN
  } admission_t;

  // Words of a packet in the buffer
  function automatic int stored_words(int length);
    return (4 + length + 7) / 8;
  endfunction

  // Transfers on the LAN side for a given length
  function automatic int lan_transfers(int length);
    return 1 + (length + 3) / 4;
  endfunction

  class qm_packet;
    int unsigned id;
    int queue;
    int length;
    logic [31:0] header;
    logic [31:0] payload[$];
    bit malformed;
    bit droppable;
    admission_t predicted;
    realtime sent_time;

    function new(int unsigned id, int queue, int length, int num_queues, bit dirty_tail = 0);
      int payload_words;
      this.id = id;
      this.queue = queue;
      this.length = length;
      header = 32'h0;
      header[6:0] = queue[6:0];
      header[27:16] = length[11:0];
      malformed = (queue >= num_queues) || (length == 0) || (length > MAX_LENGTH);
      payload_words = (length + 3) / 4;
      for (int i = 0; i < payload_words; i++) begin
        logic [31:0] word;
        word = $urandom();
        if (i == payload_words - 1 && (length % 4) != 0 && !dirty_tail)
          word = word & ((32'h1 << (8 * (length % 4))) - 1);
        payload.push_back(word);
      end
    endfunction

    // Set raw header bits, for malformed headers with reserved bits
    function void set_header(logic [31:0] value);
      header = value;
      malformed = malformed || (value[15:7] != 0) || (value[31:28] != 0);
    endfunction

    function int words();
      return stored_words(length);
    endfunction

    // Stored 32-bit items: header, payload with unused bytes zero, zero high half
    function void stored_items(ref logic [31:0] items[$]);
      items.push_back(header);
      foreach (payload[i]) begin
        logic [31:0] word;
        word = payload[i];
        if (i == payload.size() - 1 && (length % 4) != 0)
          word = word & ((32'h1 << (8 * (length % 4))) - 1);
        items.push_back(word);
      end
      if (items.size() % 2 != 0)
        items.push_back(32'h0);
    endfunction
  endclass

  // One accepted request
  class qm_delivery;
    qm_packet packet;
    qm_packet next_packet;
    int queue;
    int request_length;
    bit length_error;
    bit may_lose;
    bit measure;
    longint accept_edge;
    realtime accept_time;
  endclass

  class qm_ref_model;
    int num_queues = 64;
    int threshold[MAX_QUEUES];
    int occupancy[MAX_QUEUES];
    int write_position[MAX_QUEUES];
    int read_position[MAX_QUEUES];

    qm_packet sent[MAX_QUEUES][$];
    qm_packet committed[MAX_QUEUES][$];
    qm_delivery expected[$];

    // Counters as the register file should show them
    int unsigned enqueued;
    int unsigned dequeued;
    int unsigned drop_malformed;
    int unsigned drop_threshold;
    int unsigned drop_pages;
    int unsigned empty_requests;
    int unsigned length_errors;
    int unsigned cut_packets;
    longint unsigned words_written;
    longint unsigned words_read;

    // Packets the model could not place exactly
    int unsigned lost_unknown;
    int unsigned sent_total;
    bit counters_exact = 1;

    int unsigned errors;
    int unsigned delivered;
    int unsigned next_id;

    function new();
      reset_core();
    endfunction

    function void error(string text);
      errors++;
      $display("%t ERROR model: %s", $realtime, text);
    endfunction

    // Empty every queue and return thresholds and counters to their reset values
    function void reset_core();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        threshold[q] = THRESHOLD_RESET;
        occupancy[q] = 0;
        write_position[q] = 0;
        read_position[q] = 0;
        committed[q].delete();
        foreach (sent[q][i])
          sent[q][i].droppable = 1;
      end
      foreach (expected[i])
        expected[i].may_lose = 1;
      enqueued = 0;
      dequeued = 0;
      drop_malformed = 0;
      drop_threshold = 0;
      drop_pages = 0;
      empty_requests = 0;
      length_errors = 0;
      cut_packets = 0;
      words_written = 0;
      words_read = 0;
      lost_unknown = 0;
      sent_total = 0;
      counters_exact = 1;
    endfunction

    function qm_packet make_packet(int queue, int length, bit dirty_tail = 0);
      qm_packet packet;
      packet = new(next_id, queue, length, num_queues, dirty_tail);
      next_id++;
      return packet;
    endfunction

    // Pages a queue holds while no read is in flight
    function int pages_held(int q);
      if (write_position[q] == read_position[q])
        return 0;
      return (write_position[q] - 1) / PAGE_WORDS - read_position[q] / PAGE_WORDS + 1;
    endfunction

    function int pages_used();
      int total = 0;
      for (int q = 0; q < num_queues; q++)
        total += pages_held(q);
      return total;
    endfunction

    // Predict admission when the header is sent
    function admission_t predict(qm_packet packet, bit quiet);
      int q;
      int words;
      q = packet.queue;
      if (packet.malformed)
        return DROP_MALFORMED;
      words = packet.words();
      // Admission reserves ceil(W / 16) pages wherever the tail stands
      if (quiet) begin
        if (occupancy[q] + words > threshold[q])
          return DROP_THRESHOLD;
        if (pages_used() + (words + PAGE_WORDS - 1) / PAGE_WORDS > NUM_PAGES)
          return DROP_PAGES;
        return ADMIT;
      end
      if (occupancy[q] + words <= threshold[q] && pages_used() + (words + PAGE_WORDS - 1) / PAGE_WORDS + PAGE_MARGIN <= NUM_PAGES)
        return ADMIT;
      return UNCERTAIN;
    endfunction

    // A header leaves the bench
    function void line_sent(qm_packet packet, bit lossy, bit quiet);
      int q;
      q = packet.queue;
      sent_total++;
      packet.predicted = predict(packet, quiet && expected.size() == 0);
      packet.droppable = lossy || packet.predicted == UNCERTAIN;
      if (packet.predicted == UNCERTAIN)
        counters_exact = 0;
      case (packet.predicted)
        DROP_MALFORMED: begin
          drop_malformed++;
          return;
        end
        DROP_THRESHOLD: begin
          drop_threshold++;
          return;
        end
        DROP_PAGES: begin
          drop_pages++;
          return;
        end
        default: ;
      endcase
      charge(packet);
      sent[q].push_back(packet);
    endfunction

    function void charge(qm_packet packet);
      int q;
      q = packet.queue;
      if (write_position[q] == read_position[q]) begin
        write_position[q] = 0;
        read_position[q] = 0;
      end
      write_position[q] += packet.words();
      occupancy[q] += packet.words();
    endfunction

    function void refund(qm_packet packet);
      int q;
      q = packet.queue;
      occupancy[q] -= packet.words();
      read_position[q] += packet.words();
      if (read_position[q] > write_position[q])
        read_position[q] = write_position[q];
    endfunction

    // sch_enq pulse
    function qm_packet commit(int q, int length);
      qm_packet packet;
      if (q >= num_queues) begin
        error($sformatf("sch_enq for queue %0d, only %0d queues", q, num_queues));
        return null;
      end
      while (sent[q].size() > 0) begin
        packet = sent[q].pop_front();
        if (packet.length == length) begin
          enqueued++;
          words_written += packet.words();
          committed[q].push_back(packet);
          return packet;
        end
        if (!packet.droppable) begin
          error($sformatf("sch_enq queue %0d length %0d, expected packet %0d of length %0d", q, length, packet.id, packet.length));
          return null;
        end
        lose(packet);
      end
      error($sformatf("sch_enq queue %0d length %0d with no packet sent for that queue", q, length));
      return null;
    endfunction

    // A packet that never arrived
    function void lose(qm_packet packet);
      lost_unknown++;
      occupancy[packet.queue] -= packet.words();
      write_position[packet.queue] -= packet.words();
      if (write_position[packet.queue] < read_position[packet.queue])
        write_position[packet.queue] = read_position[packet.queue];
    endfunction

    // An admitted packet that the bench cut on purpose
    function void cut(qm_packet packet);
      int q;
      q = packet.queue;
      foreach (sent[q][i]) begin
        if (sent[q][i] == packet) begin
          sent[q].delete(i);
          occupancy[q] -= packet.words();
          write_position[q] -= packet.words();
          if (write_position[q] < read_position[q])
            write_position[q] = read_position[q];
          cut_packets++;
          return;
        end
      end
      error($sformatf("packet %0d of queue %0d cut but not waiting for its commit", packet.id, q));
    endfunction

    // Request accepted on the scheduler port
    function qm_delivery request(int q, int length, longint accept_edge, realtime time_now);
      qm_delivery delivery;
      if (q >= num_queues || committed[q].size() == 0) begin
        empty_requests++;
        return null;
      end
      delivery = new();
      delivery.packet = committed[q].pop_front();
      if (committed[q].size() > 0)
        delivery.next_packet = committed[q][0];
      delivery.queue = q;
      delivery.request_length = length;
      delivery.length_error = (length != delivery.packet.length);
      delivery.accept_edge = accept_edge;
      delivery.accept_time = time_now;
      dequeued++;
      words_read += stored_words(length);
      if (delivery.length_error)
        length_errors++;
      expected.push_back(delivery);
      return delivery;
    endfunction

    // Match a packet seen on the LAN side against the oldest outstanding request
    function qm_delivery check_packet(ref logic [31:0] data[$], input bit last_error);
      qm_delivery delivery;
      string why;
      while (expected.size() > 0) begin
        delivery = expected[0];
        why = compare(delivery, data, last_error);
        if (why == "") begin
          void'(expected.pop_front());
          refund(delivery.packet);
          delivered++;
          return delivery;
        end
        if (!delivery.may_lose) begin
          error($sformatf("LAN packet of %0d transfers (header %08h) against packet %0d of queue %0d: %s",
                          data.size(), data.size() > 0 ? data[0] : 32'h0, delivery.packet.id, delivery.queue, why));
          void'(expected.pop_front());
          refund(delivery.packet);
          return null;
        end
        void'(expected.pop_front());
        refund(delivery.packet);
      end
      error($sformatf("LAN packet of %0d transfers (header %08h) with no request outstanding",
                      data.size(), data.size() > 0 ? data[0] : 32'h0));
      return null;
    endfunction

    // A mismatched request is either read to its own length or sent whole as stored
    function string compare(qm_delivery delivery, ref logic [31:0] data[$], input bit last_error);
      string why;
      if (last_error != delivery.length_error)
        return $sformatf("lan_tx_error %0d, expected %0d", last_error, delivery.length_error);
      why = compare_items(delivery, data, delivery.request_length);
      if (why != "" && delivery.length_error && compare_items(delivery, data, delivery.packet.length) == "")
        why = "";
      return why;
    endfunction

    function string compare_items(qm_delivery delivery, ref logic [31:0] data[$], input int length);
      logic [31:0] stream[$];
      int count;
      int check_count;
      delivery.packet.stored_items(stream);
      if (delivery.next_packet != null)
        delivery.next_packet.stored_items(stream);
      count = lan_transfers(length);
      if (data.size() != count)
        return $sformatf("%0d transfers, expected %0d", data.size(), count);
      // Words past the packet's own end are not fixed when the request is too long
      check_count = count;
      if (length > delivery.packet.length)
        check_count = lan_transfers(delivery.packet.length);
      for (int i = 0; i < check_count; i++)
        if (data[i] !== stream[i])
          return $sformatf("transfer %0d is %08h, expected %08h", i, data[i], stream[i]);
      return "";
    endfunction

    // Forget packets that a drain shows were dropped
    function int settle_drain();
      int missing = 0;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        foreach (sent[q][i]) begin
          if (!sent[q][i].droppable) begin
            error($sformatf("packet %0d of queue %0d length %0d was never committed", sent[q][i].id, q, sent[q][i].length));
            missing++;
          end else begin
            lost_unknown++;
          end
        end
        sent[q].delete();
        if (committed[q].size() != 0) begin
          error($sformatf("queue %0d still holds %0d committed packets at drain", q, committed[q].size()));
          committed[q].delete();
        end
        occupancy[q] = 0;
        write_position[q] = 0;
        read_position[q] = 0;
      end
      foreach (expected[i]) begin
        if (!expected[i].may_lose) begin
          error($sformatf("packet %0d of queue %0d was requested but never delivered", expected[i].packet.id, expected[i].queue));
          missing++;
        end
      end
      expected.delete();
      return missing;
    endfunction
  endclass

endpackage
