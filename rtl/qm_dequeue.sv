// Dequeue reader

module qm_dequeue #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sch_req_valid,
    input  logic [6:0]  sch_req_queue,
    input  logic [11:0] sch_req_length,
    output logic        sch_req_ready,
    output logic [6:0]  request_queue,
    input  logic [6:0]  request_head_page,
    input  logic [4:0]  request_head_offset,
    input  logic [11:0] request_avail,
    output logic        start_valid,
    output logic [9:0]  start_words,
    output logic        start_refund,
    output logic        head_write_valid,
    output logic [6:0]  head_write_queue,
    output logic [6:0]  head_write_page,
    output logic [4:0]  head_write_offset,
    output logic [6:0]  link_page,
    input  logic [6:0]  link_next,
    output logic        fix_valid,
    output logic [6:0]  fix_page,
    input  logic [6:0]  fix_next,
    output logic        push_valid,
    output logic [6:0]  push_page,
    output logic        notice_valid,
    output logic [6:0]  notice_queue,
    input  logic [6:0]  check_queue,
    output logic        check_hold,
    output logic        check_reading,
    input  logic [4:0]  used,
    input  logic        flush,
    input  logic        egress_write,
    output logic        read_valid,
    output logic [1:0]  read_bank,
    output logic [8:0]  read_address,
    output logic        capture_valid,
    output logic        capture_check,
    output logic [1:0]  capture_bank,
    output logic        capture_first,
    output logic        capture_linked,
    output logic        capture_last,
    output logic        capture_half,
    output logic        capture_short,
    output logic [11:0] capture_length,
    input  logic        mismatch_valid,
    input  logic [11:0] mismatch_length,
    input  logic        mismatch_linked,
    output logic        ev_dequeue,
    output logic        ev_empty_request,
    output logic        ev_word_read
);

    // A header that disagrees with its request is seen five cycles after
    // the header read. That cycle cancels every younger read, the undo
    // steps restore the heads and committed words of the packets started
    // since, and the reader then walks the bad packet again by its stored
    // length and replays the younger requests in their order.
    logic       squash;
    logic [2:0] undo_count;
    logic       undoing;
    logic       hold;
    logic       replay_busy;

    assign squash  = mismatch_valid;
    assign undoing = undo_count != 3'd0;
    assign hold    = squash || undoing;

    // request registers, with a spare for the cycle in which a flush starts
    logic        request_valid;
    logic [11:0] request_length;
    logic        request_replay;
    logic [2:0]  request_slot;
    logic        spare_valid;
    logic [6:0]  spare_queue;
    logic [11:0] spare_length;
    logic        accept;
    logic        request_free;

    assign accept = sch_req_valid && sch_req_ready;

    // packet being read
    logic [9:0]  current_left;
    logic [6:0]  current_queue;
    logic [6:0]  current_page;
    logic [3:0]  current_row;
    logic        current_linked;
    logic        current_first;
    logic        current_half;
    logic        current_short;
    logic [11:0] current_length;
    logic        current_more;
    logic        current_cut;
    logic        current_replay;
    logic        current_valid;

    assign current_valid = current_left != 10'd0;

    // walk of a mismatched packet by its stored length
    logic [6:0]  replay_queue;
    logic [11:0] replay_length;
    logic [9:0]  replay_skip;
    logic        replay_half;
    logic        replay_cut;
    logic        current_quiet;
    logic        current_mark;

    assign current_quiet = current_cut || (current_replay && (current_first || current_left <= replay_skip));
    assign current_mark  = current_replay && !current_first && current_left == replay_skip + 10'd1;

    // Walk the unsent rest of a mismatched packet a page per step, keeping
    // its last word for a step of its own, so that a long packet holds the
    // reader for about a cycle per page.
    logic       current_skip;
    logic [4:0] page_rest;
    logic [9:0] skip_words;
    logic [4:0] step;

    assign current_skip = current_replay && !current_first && current_left <= replay_skip && current_left > 10'd1;
    assign page_rest    = 5'd16 - 5'(current_row);
    assign skip_words   = current_left - 10'd1;
    assign step         = !current_skip ? 5'd1 : skip_words < 10'(page_rest) ? 5'(skip_words) : page_rest;

    // credits for free egress entries
    logic [2:0] in_flight;
    logic [5:0] credit_used;
    logic       can_issue;

    assign credit_used = 6'(used) + 6'(in_flight);
    assign can_issue   = flush || current_cut || credit_used < 6'd16;

    // start log, one entry per cycle, youngest first
    logic [5:0]       log_valid;
    logic [5:0]       log_empty;
    logic [5:0][6:0]  log_queue;
    logic [5:0][11:0] log_length;
    logic [5:0][6:0]  log_page;
    logic [5:0][4:0]  log_offset;
    logic [5:0][9:0]  log_words;
    logic [5:0][2:0]  log_slot;

    // Head write-back, one cycle after the packet's last read. A packet that
    // ends on a page boundary moves the head into the linked page when more
    // committed words follow, so the next request does not start on a link.
    logic        writeback_valid;
    logic [6:0]  writeback_queue;
    logic [6:0]  writeback_page;
    logic [4:0]  writeback_offset;
    logic        writeback_more;
    logic        writeback_normalize;
    logic [6:0]  resolved_page;
    logic [4:0]  resolved_offset;
    logic        undo_valid;

    assign fix_valid = writeback_valid && writeback_offset[4];
    assign fix_page  = writeback_page;

    assign writeback_normalize = fix_valid && writeback_more && !squash && !(current_valid && can_issue && current_linked);
    assign resolved_page       = writeback_normalize ? fix_next : writeback_page;
    assign resolved_offset     = writeback_normalize ? 5'd0 : writeback_offset;

    // restore the head of each undone start, youngest first
    assign undo_valid = undoing && log_valid[0] && !log_empty[0];

    assign head_write_valid  = undoing ? undo_valid : writeback_valid && !squash;
    assign head_write_queue  = undoing ? log_queue[0] : writeback_queue;
    assign head_write_page   = undoing ? log_page[0] : resolved_page;
    assign head_write_offset = undoing ? log_offset[0] : resolved_offset;

    // take the head from the write-back when it is not yet in the table
    logic       head_bypass;
    logic [6:0] head_page;
    logic [4:0] head_offset;

    assign head_bypass = writeback_valid && writeback_queue == request_queue;
    assign head_page   = head_bypass ? resolved_page : request_head_page;
    assign head_offset = head_bypass ? resolved_offset : request_head_offset;

    // look up the requested queue
    logic [9:0]  request_words;
    logic        request_empty;
    logic        request_short;
    logic [9:0]  read_words;
    logic        request_linked;
    logic        request_half;
    logic        request_more;

    assign request_words  = 10'((13'(request_length) + 13'd11) >> 3);
    assign request_empty  = request_avail == 12'd0 || request_queue >= 7'(NUM_QUEUES);
    assign request_short  = request_avail < 12'(request_words);
    assign read_words     = request_short ? request_avail[9:0] : request_words;
    assign request_linked = head_offset[4];
    // the last word is half full when the packet has an odd count of 32-bit words
    assign request_half   = request_length[2] == (request_length[1:0] != 2'd0) && !request_short;
    assign request_more   = request_avail > 12'(request_words);

    // choose this cycle's read
    logic current_issue;
    logic current_last;
    logic empty_start;
    logic linked_start;
    logic normal_start;
    logic issue;

    assign current_issue = current_valid && can_issue && !squash;
    assign current_last  = current_left == 10'd1;

    // A packet whose first word is in the next page starts without a read
    // and may start beside the last read of another queue's packet.
    assign empty_start  = request_valid && !flush && !hold && request_empty;
    assign linked_start = request_valid && !flush && !hold && !request_empty && request_linked
                       && (!current_valid || (current_issue && current_last && current_queue != request_queue));
    assign normal_start = request_valid && !flush && !hold && !request_empty && !request_linked
                       && !current_valid && can_issue;
    assign issue        = current_issue || normal_start;
    assign request_free = !request_valid || empty_start || start_valid;

    // committed words are taken at the start and given back by an undo step
    assign start_valid  = undo_valid || linked_start || normal_start;
    assign start_words  = undoing ? log_words[0] : request_words;
    assign start_refund = undoing;

    // form the read
    logic [6:0]  page;
    logic [3:0]  row;
    logic        first;
    logic        last;
    logic        half;
    logic        short_read;
    logic [11:0] length;
    logic [6:0]  queue;
    logic        more;
    logic [4:0]  next_offset;
    logic [4:0]  row_after;
    logic        mark;
    logic        quiet;
    logic        check;

    assign link_page = current_page;

    assign page       = current_issue ? (current_linked ? link_next : current_page) : head_page;
    assign row        = current_issue ? current_row : head_offset[3:0];
    assign first      = current_issue ? current_first : 1'b1;
    assign last       = current_issue ? current_last : read_words == 10'd1;
    assign half       = current_issue ? current_half : request_half;
    assign short_read = current_issue ? current_short : request_short;
    assign length     = current_issue ? current_length : request_length;
    assign queue      = current_issue ? current_queue : request_queue;
    assign more       = current_issue ? current_more : request_more;
    assign next_offset = 5'(row) + 5'd1;
    assign row_after   = 5'(row) + step;
    assign mark       = current_issue && current_mark;
    assign quiet      = current_issue ? current_quiet : request_replay;
    assign check      = issue && first && !(current_issue ? current_replay : request_replay);

    // Return the page that a read or the head leaves. Returns wait in a
    // line as long as the header check, so that a cancelled read returns no
    // page that still holds a packet.
    logic            push_now;
    logic [6:0]      push_now_page;
    logic [4:0]      push_line_valid;
    logic [4:0][6:0] push_line_page;

    assign push_now      = (current_issue && current_linked) || writeback_normalize;
    assign push_now_page = current_issue && current_linked ? current_page : writeback_page;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_line_valid <= 5'd0;
        end else begin
            push_line_valid <= {push_line_valid[3:0] & {4{!squash}}, push_now};
        end
    end

    always_ff @(posedge clk) begin
        push_line_page <= {push_line_page[3:0], push_now_page};
    end

    // The oldest return in the line is the header read's own. It is kept,
    // except when the mismatched packet began behind a link, because its
    // walk will follow that link and return the page again.
    assign push_valid = push_line_valid[4] && !(squash && mismatch_linked);
    assign push_page  = push_line_page[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end else begin
            writeback_valid <= issue && last;
        end
    end

    always_ff @(posedge clk) begin
        writeback_queue  <= queue;
        writeback_page   <= page;
        writeback_offset <= next_offset;
        writeback_more   <= more;
    end

    // A packet cut by a flush is walked to its end without reads, however
    // short the flush is, so that its pages return and no part of it is sent.
    logic send;

    assign send = issue && !flush && !quiet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_cut <= 1'b0;
        end else if (squash) begin
            current_cut <= 1'b0;
        end else if (linked_start || normal_start) begin
            current_cut <= request_replay && replay_cut;
        end else if (current_issue && current_last) begin
            current_cut <= 1'b0;
        end else if (flush && current_valid) begin
            current_cut <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_left <= 10'd0;
        end else if (squash) begin
            current_left <= 10'd0;
        end else if (linked_start) begin
            current_left <= read_words;
        end else if (normal_start) begin
            current_left <= read_words - 10'd1;
        end else if (current_issue) begin
            current_left <= current_left - 10'(step);
        end
    end

    always_ff @(posedge clk) begin
        if (linked_start) begin
            current_queue  <= request_queue;
            current_page   <= head_page;
            current_row    <= 4'd0;
            current_linked <= 1'b1;
            current_first  <= 1'b1;
            current_half   <= request_half;
            current_short  <= request_short;
            current_length <= request_length;
            current_more   <= request_more;
            current_replay <= request_replay;
        end else if (issue) begin
            current_queue  <= queue;
            current_page   <= page;
            current_row    <= row_after[3:0];
            current_linked <= row_after[4];
            current_first  <= 1'b0;
            current_half   <= half;
            current_short  <= short_read;
            current_length <= length;
            current_more   <= more;
            current_replay <= current_issue ? current_replay : request_replay;
        end
    end

    // Ready promises that a request accepted at the next edge can issue its
    // first read one edge later. Lengths are taken from the request, which
    // is never less than what is read.
    logic [9:0] left_after;
    logic       holding_after;
    logic [5:0] credit_after;
    logic       ready_base;

    always_comb begin
        if (linked_start) begin
            left_after = request_words;
        end else if (normal_start) begin
            left_after = request_words - 10'd1;
        end else if (current_issue) begin
            left_after = current_left - 10'd1;
        end else begin
            left_after = current_left;
        end
    end

    assign holding_after = request_valid && !(empty_start || start_valid);
    assign credit_after  = credit_used + 6'(send);
    assign ready_base    = !flush && !hold && !replay_busy && !holding_after && !spare_valid && credit_after <= 6'd14;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_req_ready <= 1'b0;
        end else if (accept) begin
            sch_req_ready <= ready_base && sch_req_length <= 12'd4 && left_after == 10'd0;
        end else begin
            sch_req_ready <= ready_base && left_after <= 10'd1;
        end
    end

    // record each start for the undo steps and the replay
    logic log_event;

    assign log_event = empty_start || linked_start || normal_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_valid <= 6'd0;
        end else if (squash) begin
            log_valid <= log_valid & (mismatch_linked ? 6'b111111 : 6'b011111);
        end else if (undoing) begin
            log_valid <= {1'b0, log_valid[5:1]};
        end else begin
            log_valid <= {log_valid[4:0], log_event};
        end
    end

    always_ff @(posedge clk) begin
        if (undoing) begin
            log_empty  <= {1'b0, log_empty[5:1]};
            log_queue  <= {7'd0, log_queue[5:1]};
            log_length <= {12'd0, log_length[5:1]};
            log_page   <= {7'd0, log_page[5:1]};
            log_offset <= {5'd0, log_offset[5:1]};
            log_words  <= {10'd0, log_words[5:1]};
            log_slot   <= {3'd0, log_slot[5:1]};
        end else if (!squash) begin
            log_empty  <= {log_empty[4:0], empty_start};
            log_queue  <= {log_queue[4:0], request_queue};
            log_length <= {log_length[4:0], request_length};
            log_page   <= {log_page[4:0], head_page};
            log_offset <= {log_offset[4:0], head_offset};
            log_words  <= {log_words[4:0], read_words};
            log_slot   <= {log_slot[4:0], request_slot};
        end
    end

    // Hold the drain check of a queue with an unchecked start, because its
    // head may still be undone. That start's own notice repeats the check.
    logic [4:0] log_match;

    always_comb begin
        for (int p = 0; p < 5; p++) begin
            log_match[p] = log_valid[p] && !log_empty[p] && log_queue[p] == check_queue;
        end
    end

    assign check_hold = undoing || log_match != 5'd0
                     || (request_valid && request_queue == check_queue)
                     || (spare_valid && spare_queue == check_queue);

    // The queue table's head is stale while a packet of the checked queue is
    // being read, so a match there proves nothing. The packet's own notice at
    // its last read repeats the check.
    assign check_reading = current_valid && current_queue == check_queue;

    // size the walk of the mismatched packet
    logic [2:0]  bad_position;
    logic [11:0] bad_request;
    logic [9:0]  bad_request_words;
    logic [9:0]  header_words;
    logic        request_shorter;
    logic [9:0]  sent_words;

    assign bad_position      = mismatch_linked ? 3'd5 : 3'd4;
    assign bad_request       = log_length[bad_position];
    assign bad_request_words = 10'((13'(bad_request) + 13'd11) >> 3);
    assign header_words      = 10'((13'(mismatch_length) + 13'd11) >> 3);
    assign request_shorter   = bad_request_words < header_words;
    assign sent_words        = request_shorter ? bad_request_words : header_words;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            undo_count <= 3'd0;
            replay_cut <= 1'b0;
        end else begin
            if (squash) begin
                undo_count <= mismatch_linked ? 3'd6 : 3'd5;
            end else if (undoing) begin
                undo_count <= undo_count - 3'd1;
            end

            // Send no later word of the packet when its header did not
            // reach the egress FIFO or was flushed from it since.
            if (squash) begin
                replay_cut <= flush || !egress_write;
            end else if (flush) begin
                replay_cut <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (squash) begin
            replay_queue  <= log_queue[bad_position];
            replay_length <= mismatch_length;
            replay_skip   <= header_words - sent_words;
            if (request_shorter) begin
                replay_half <= bad_request[2] == (bad_request[1:0] != 2'd0);
            end else begin
                replay_half <= mismatch_length[2] == (mismatch_length[1:0] != 2'd0);
            end
        end
    end

    // Replay slots keep the requests behind a mismatched packet in their
    // order: the started ones from the log, then the request registers and
    // a request accepted in the squash cycle.
    logic [7:0]       slot_valid;
    logic [7:0][6:0]  slot_queue;
    logic [7:0][11:0] slot_length;
    logic [3:0]       slot_pointer;
    logic             slot_found;
    logic [2:0]       slot_index;
    logic             log_any;

    always_comb begin
        slot_found = 1'b0;
        slot_index = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (slot_valid[i] && 4'(i) >= slot_pointer) begin
                slot_found = 1'b1;
                slot_index = 3'(i);
            end
        end
    end

    assign log_any = log_valid != 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid   <= 8'd0;
            slot_pointer <= 4'd8;
            replay_busy  <= 1'b0;
        end else begin
            if (squash && !replay_busy) begin
                for (int i = 0; i < 5; i++) begin
                    slot_valid[i] <= log_valid[4 - i] && 3'(4 - i) < bad_position;
                end
                slot_valid[5] <= request_valid;
                slot_valid[6] <= spare_valid;
                slot_valid[7] <= accept;
                slot_pointer  <= 4'd0;
            end else if (squash) begin
                // rewind to the slot behind the mismatched packet
                slot_pointer <= 4'(log_slot[bad_position]) + 4'd1;
            end else if (replay_busy && !undoing && request_free && slot_found) begin
                slot_pointer <= 4'(slot_index) + 4'd1;
            end

            if (squash) begin
                replay_busy <= 1'b1;
            end else if (!undoing && !request_valid && !slot_found && !log_any) begin
                replay_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (squash && !replay_busy) begin
            for (int i = 0; i < 5; i++) begin
                slot_queue[i]  <= log_queue[4 - i];
                slot_length[i] <= log_length[4 - i];
            end
            slot_queue[5]  <= request_queue;
            slot_length[5] <= request_length;
            slot_queue[6]  <= spare_queue;
            slot_length[6] <= spare_length;
            slot_queue[7]  <= sch_req_queue;
            slot_length[7] <= sch_req_length;
        end
    end

    // take requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            spare_valid   <= 1'b0;
        end else if (squash) begin
            request_valid <= 1'b0;
            spare_valid   <= 1'b0;
        end else if (undoing) begin
            request_valid <= undo_count == 3'd1;
        end else if (replay_busy) begin
            if (request_free) begin
                request_valid <= slot_found;
            end
        end else begin
            if (request_free) begin
                request_valid <= spare_valid || accept;
            end
            if (accept && !request_free) begin
                spare_valid <= 1'b1;
            end else if (request_free) begin
                spare_valid <= 1'b0;
            end
        end
    end

    // The request queue register also selects the table rows of the undo
    // steps, so it is loaded one step ahead.
    always_ff @(posedge clk) begin
        if (squash) begin
            request_queue <= log_queue[0];
        end else if (undoing) begin
            if (undo_count == 3'd1) begin
                request_queue  <= replay_queue;
                request_length <= replay_length;
                request_replay <= 1'b1;
            end else begin
                request_queue <= log_queue[1];
            end
        end else if (replay_busy) begin
            if (request_free && slot_found) begin
                request_queue  <= slot_queue[slot_index];
                request_length <= slot_length[slot_index];
                request_replay <= 1'b0;
                request_slot   <= slot_index;
            end
        end else if (request_free && spare_valid) begin
            request_queue  <= spare_queue;
            request_length <= spare_length;
            request_replay <= 1'b0;
        end else if (request_free && accept) begin
            request_queue  <= sch_req_queue;
            request_length <= sch_req_length;
            request_replay <= 1'b0;
        end
        if (accept && !request_free) begin
            spare_queue  <= sch_req_queue;
            spare_length <= sch_req_length;
        end
    end

    // read command and control pipeline to the read mux
    logic        stage1_valid;
    logic        stage1_check;
    logic        stage1_first;
    logic        stage1_linked;
    logic        stage1_last;
    logic        stage1_half;
    logic        stage1_short;
    logic [11:0] stage1_length;
    logic        stage2_valid;
    logic        stage2_check;
    logic [1:0]  stage2_bank;
    logic        stage2_first;
    logic        stage2_linked;
    logic        stage2_last;
    logic        stage2_half;
    logic        stage2_short;
    logic [11:0] stage2_length;
    logic        stage3_valid;
    logic        stage3_check;
    logic [1:0]  stage3_bank;
    logic        stage3_first;
    logic        stage3_linked;
    logic        stage3_last;
    logic        stage3_half;
    logic        stage3_short;
    logic [11:0] stage3_length;

    // A flush drops every read still in the pipeline, so that no word of a
    // cut packet reaches the egress FIFO once its LAN half is reset. A
    // mismatch drops the reads behind the header in the same way. Headers
    // are still read and checked during a flush, because the stored length
    // and not the request must end a cut packet too.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid  <= 1'b0;
            stage2_valid  <= 1'b0;
            stage3_valid  <= 1'b0;
            capture_valid <= 1'b0;
            stage1_check  <= 1'b0;
            stage2_check  <= 1'b0;
            stage3_check  <= 1'b0;
            capture_check <= 1'b0;
            in_flight     <= 3'd0;
        end else begin
            stage1_valid  <= send;
            stage2_valid  <= stage1_valid && !flush && !squash;
            stage3_valid  <= stage2_valid && !flush && !squash;
            capture_valid <= stage3_valid && !flush && !squash;
            stage1_check  <= check;
            stage2_check  <= stage1_check && !squash;
            stage3_check  <= stage2_check && !squash;
            capture_check <= stage3_check && !squash;
            if (flush || squash) begin
                in_flight <= 3'd0;
            end else begin
                in_flight <= in_flight + 3'(send) - 3'(egress_write);
            end
        end
    end

    // A walked packet ends its sent part with an error on the word that
    // the request or the stored header makes last, whichever comes first.
    always_ff @(posedge clk) begin
        read_bank      <= page[1:0];
        read_address   <= {page[6:2], row};
        stage1_first   <= first;
        stage1_linked  <= current_issue && current_first;
        stage1_last    <= last || mark;
        stage1_half    <= mark ? replay_half : half && last;
        stage1_short   <= short_read || mark;
        stage1_length  <= length;
        stage2_bank    <= read_bank;
        stage2_first   <= stage1_first;
        stage2_linked  <= stage1_linked;
        stage2_last    <= stage1_last;
        stage2_half    <= stage1_half;
        stage2_short   <= stage1_short;
        stage2_length  <= stage1_length;
        stage3_bank    <= stage2_bank;
        stage3_first   <= stage2_first;
        stage3_linked  <= stage2_linked;
        stage3_last    <= stage2_last;
        stage3_half    <= stage2_half;
        stage3_short   <= stage2_short;
        stage3_length  <= stage2_length;
        capture_bank   <= stage3_bank;
        capture_first  <= stage3_first;
        capture_linked <= stage3_linked;
        capture_last   <= stage3_last;
        capture_half   <= stage3_half;
        capture_short  <= stage3_short;
        capture_length <= stage3_length;
    end

    assign read_valid = stage1_valid || stage1_check;

    // Notices and events wait for the header check like the page returns,
    // and a mismatch drops those of the cancelled starts.
    logic [4:0]      notice_line_valid;
    logic [4:0][6:0] notice_line_queue;
    logic [4:0]      dequeue_line;
    logic [4:0]      empty_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_line_valid <= 5'd0;
            dequeue_line      <= 5'd0;
            empty_line        <= 5'd0;
        end else begin
            notice_line_valid <= {notice_line_valid[3:0] & {4{!squash}}, writeback_valid && !squash};
            dequeue_line      <= {dequeue_line[3:0] & {4{!squash}}, issue && last};
            empty_line        <= {empty_line[3:0] & {4{!squash}}, empty_start};
        end
    end

    always_ff @(posedge clk) begin
        notice_line_queue <= {notice_line_queue[3:0], writeback_queue};
    end

    assign notice_valid     = notice_line_valid[4];
    assign notice_queue     = notice_line_queue[4];
    assign ev_dequeue       = dequeue_line[4] && !squash;
    assign ev_empty_request = empty_line[4] && !squash;
    assign ev_word_read     = stage1_valid;

endmodule
