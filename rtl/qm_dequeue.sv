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
    input  logic [4:0]  used,
    input  logic        flush,
    input  logic        egress_write,
    output logic        read_valid,
    output logic [1:0]  read_bank,
    output logic [8:0]  read_address,
    output logic        capture_valid,
    output logic [1:0]  capture_bank,
    output logic        capture_first,
    output logic        capture_last,
    output logic        capture_half,
    output logic        capture_short,
    output logic [11:0] capture_length,
    output logic        ev_dequeue,
    output logic        ev_empty_request,
    output logic        ev_word_read
);

    // request registers, with a spare for the cycle in which a flush starts
    logic        request_valid;
    logic [11:0] request_length;
    logic        spare_valid;
    logic [6:0]  spare_queue;
    logic [11:0] spare_length;
    logic        accept;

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
    logic        current_valid;

    assign current_valid = current_left != 10'd0;

    // credits for free egress entries
    logic [2:0] in_flight;
    logic [5:0] credit_used;
    logic       can_issue;

    assign credit_used = 6'(used) + 6'(in_flight);
    assign can_issue   = flush || current_cut || credit_used < 6'd16;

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

    assign fix_valid = writeback_valid && writeback_offset[4];
    assign fix_page  = writeback_page;

    assign writeback_normalize = fix_valid && writeback_more && !(current_valid && can_issue && current_linked);
    assign resolved_page       = writeback_normalize ? fix_next : writeback_page;
    assign resolved_offset     = writeback_normalize ? 5'd0 : writeback_offset;

    assign head_write_valid  = writeback_valid;
    assign head_write_queue  = writeback_queue;
    assign head_write_page   = resolved_page;
    assign head_write_offset = resolved_offset;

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

    assign current_issue = current_valid && can_issue;
    assign current_last  = current_left == 10'd1;

    // A packet whose first word is in the next page starts without a read
    // and may start beside the last read of another queue's packet.
    assign empty_start  = request_valid && !flush && request_empty;
    assign linked_start = request_valid && !flush && !request_empty && request_linked
                       && (!current_valid || (current_issue && current_last && current_queue != request_queue));
    assign normal_start = request_valid && !flush && !request_empty && !request_linked
                       && !current_valid && can_issue;
    assign issue        = current_issue || normal_start;

    assign start_valid = linked_start || normal_start;
    assign start_words = request_words;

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

    // return the page that a read or the head leaves
    assign push_valid = (current_issue && current_linked) || writeback_normalize;
    assign push_page  = current_issue && current_linked ? current_page : writeback_page;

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

    assign send = issue && !flush && !(current_issue && current_cut);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_cut <= 1'b0;
        end else if (current_issue && current_last) begin
            current_cut <= 1'b0;
        end else if (flush && current_valid) begin
            current_cut <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_left <= 10'd0;
        end else if (linked_start) begin
            current_left <= read_words;
        end else if (normal_start) begin
            current_left <= read_words - 10'd1;
        end else if (current_issue) begin
            current_left <= current_left - 10'd1;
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
        end else if (issue) begin
            current_queue  <= queue;
            current_page   <= page;
            current_row    <= row + 4'd1;
            current_linked <= row == 4'd15;
            current_first  <= 1'b0;
            current_half   <= half;
            current_short  <= short_read;
            current_length <= length;
            current_more   <= more;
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
    assign ready_base    = !flush && !holding_after && !spare_valid && credit_after <= 6'd14;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sch_req_ready <= 1'b0;
        end else if (accept) begin
            sch_req_ready <= ready_base && sch_req_length <= 12'd4 && left_after == 10'd0;
        end else begin
            sch_req_ready <= ready_base && left_after <= 10'd1;
        end
    end

    // take requests
    logic request_free;

    assign request_free = !request_valid || empty_start || start_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            spare_valid   <= 1'b0;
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

    always_ff @(posedge clk) begin
        if (request_free && spare_valid) begin
            request_queue  <= spare_queue;
            request_length <= spare_length;
        end else if (request_free && accept) begin
            request_queue  <= sch_req_queue;
            request_length <= sch_req_length;
        end
        if (accept && !request_free) begin
            spare_queue  <= sch_req_queue;
            spare_length <= sch_req_length;
        end
    end

    // read command and control pipeline to the read mux
    logic        stage1_valid;
    logic        stage1_first;
    logic        stage1_last;
    logic        stage1_half;
    logic        stage1_short;
    logic [11:0] stage1_length;
    logic        stage2_valid;
    logic [1:0]  stage2_bank;
    logic        stage2_first;
    logic        stage2_last;
    logic        stage2_half;
    logic        stage2_short;
    logic [11:0] stage2_length;
    logic        stage3_valid;
    logic [1:0]  stage3_bank;
    logic        stage3_first;
    logic        stage3_last;
    logic        stage3_half;
    logic        stage3_short;
    logic [11:0] stage3_length;

    // A flush drops every read still in the pipeline, so that no word of a
    // cut packet reaches the egress FIFO once its LAN half is reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid  <= 1'b0;
            stage2_valid  <= 1'b0;
            stage3_valid  <= 1'b0;
            capture_valid <= 1'b0;
            in_flight     <= 3'd0;
        end else begin
            stage1_valid  <= send;
            stage2_valid  <= stage1_valid && !flush;
            stage3_valid  <= stage2_valid && !flush;
            capture_valid <= stage3_valid && !flush;
            if (flush) begin
                in_flight <= 3'd0;
            end else begin
                in_flight <= in_flight + 3'(send) - 3'(egress_write);
            end
        end
    end

    always_ff @(posedge clk) begin
        read_bank      <= page[1:0];
        read_address   <= {page[6:2], row};
        stage1_first   <= first;
        stage1_last    <= last;
        stage1_half    <= half && last;
        stage1_short   <= short_read;
        stage1_length  <= length;
        stage2_bank    <= read_bank;
        stage2_first   <= stage1_first;
        stage2_last    <= stage1_last;
        stage2_half    <= stage1_half;
        stage2_short   <= stage1_short;
        stage2_length  <= stage1_length;
        stage3_bank    <= stage2_bank;
        stage3_first   <= stage2_first;
        stage3_last    <= stage2_last;
        stage3_half    <= stage2_half;
        stage3_short   <= stage2_short;
        stage3_length  <= stage2_length;
        capture_bank   <= stage3_bank;
        capture_first  <= stage3_first;
        capture_last   <= stage3_last;
        capture_half   <= stage3_half;
        capture_short  <= stage3_short;
        capture_length <= stage3_length;
    end

    assign read_valid = stage1_valid;

    // notices and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_valid     <= 1'b0;
            notice_queue     <= 7'd0;
            ev_dequeue       <= 1'b0;
            ev_empty_request <= 1'b0;
        end else begin
            notice_valid     <= writeback_valid;
            notice_queue     <= writeback_queue;
            ev_dequeue       <= issue && last;
            ev_empty_request <= empty_start;
        end
    end

    assign ev_word_read = stage1_valid;

endmodule
