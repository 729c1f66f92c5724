// Enqueue writer

module qm_enqueue #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [6:0]  in_queue,
    input  logic [63:0] in_data,
    input  logic        in_sop,
    input  logic        in_eop,
    input  logic        in_abort,
    input  logic [8:0]  in_words,
    input  logic [4:0]  in_reserve,
    input  logic [11:0] in_length,
    output logic        in_ready,
    output logic        pop,
    input  logic [6:0]  pop_page,
    output logic        push_valid,
    output logic [6:0]  push_page,
    output logic        link_write,
    output logic [6:0]  link_page,
    output logic [6:0]  link_next,
    output logic [6:0]  walk_page,
    input  logic [6:0]  walk_next,
    input  logic        walk_ready,
    output logic        head_set_valid,
    output logic [6:0]  head_set_queue,
    output logic [6:0]  head_set_page,
    output logic [6:0]  check_queue,
    input  logic [6:0]  check_head_page,
    input  logic [4:0]  check_head_offset,
    input  logic        check_hold,
    input  logic        check_reading,
    output logic        commit_valid,
    output logic [6:0]  commit_queue,
    output logic [8:0]  commit_words,
    output logic [2:0]      pending_valid,
    output logic [2:0][6:0] pending_queue,
    output logic [2:0][8:0] pending_words,
    output logic        release_valid,
    output logic [4:0]  release_pages,
    input  logic        notice_valid,
    input  logic [6:0]  notice_queue,
    output logic        write_valid,
    output logic [1:0]  write_bank,
    output logic [8:0]  write_address,
    output logic [63:0] write_data,
    output logic        sch_enq_valid,
    output logic [6:0]  sch_enq_queue,
    output logic [11:0] sch_enq_length,
    output logic        ev_cut,
    output logic        ev_commit,
    output logic        ev_word_written,
    input  logic        scan_en
);

    localparam int QUEUE_BITS = $clog2(NUM_QUEUES);

    // Queue numbers above the count never reach a table write.
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [QUEUE_BITS-1:0] row_of(input logic [6:0] queue);
        return queue[QUEUE_BITS-1:0];
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // Tail page, next row and held flag of every queue. A held page with
    // row 0 is full, because a new page is always written at row 0 at once.
    logic [6:0] tail_page   [NUM_QUEUES];
    logic [3:0] tail_offset [NUM_QUEUES];
    logic       held        [NUM_QUEUES];

    // rollback state of the packet in progress
    logic [6:0] save_queue;
    logic [6:0] save_page;
    logic [3:0] save_offset;
    logic       save_held;
    logic [4:0] packet_pops;
    logic [6:0] first_pop;
    logic       packet_active;
    logic [8:0] packet_words;

    // free walker and pending rollback notice
    logic       walk_active;
    logic [4:0] walk_left;
    logic       rollback_notice;
    logic [6:0] rollback_queue;

    // select the queue's tail
    logic       word;
    logic       abort;
    logic [6:0] current_page;
    logic [3:0] current_offset;
    logic       current_held;
    logic       need_page;
    logic [6:0] page;
    logic [3:0] row;
    logic [4:0] pops_total;

    assign in_ready = !in_abort || (!walk_active && !rollback_notice);
    assign word     = in_valid && !in_abort;
    assign abort    = in_valid && in_abort && in_ready;

    assign current_page   = tail_page[row_of(in_queue)];
    assign current_offset = tail_offset[row_of(in_queue)];
    assign current_held   = held[row_of(in_queue)];

    assign need_page  = !current_held || current_offset == 4'd0;
    assign page       = need_page ? pop_page : current_page;
    assign row        = need_page ? 4'd0 : current_offset;
    assign pops_total = (in_sop ? 5'd0 : packet_pops) + 5'(word && need_page);

    // pop, link behind the old tail or set the head
    assign pop            = word && need_page;
    assign link_write     = pop && current_held;
    assign link_page      = current_page;
    assign link_next      = pop_page;
    assign head_set_valid = pop && !current_held;
    assign head_set_queue = in_queue;
    assign head_set_page  = pop_page;

    // return the unused reservation at the packet's end
    assign release_valid = (word && in_eop) || abort;
    assign release_pages = in_reserve - (abort ? packet_pops : pops_total);

    // Check one drain notice per cycle, the reader's first. The rollback
    // notice waits, and a further abort waits for it. A held check releases
    // nothing, and a held rollback notice waits too.
    logic       check_valid;
    logic [6:0] check_page;
    logic [3:0] check_offset;
    logic       check_held;
    logic       check_empty;
    logic       check_busy;
    logic       release_page;

    assign check_valid  = notice_valid || rollback_notice;
    assign check_queue  = notice_valid ? notice_queue : rollback_queue;
    assign check_page   = tail_page[row_of(check_queue)];
    assign check_offset = tail_offset[row_of(check_queue)];
    assign check_held   = held[row_of(check_queue)];

    assign check_empty = check_head_page == check_page
                      && check_head_offset[3:0] == check_offset
                      && check_head_offset[4] == (check_offset == 4'd0);
    assign check_busy  = (word && in_queue == check_queue) || (abort && save_queue == check_queue);

    assign release_page = check_valid && check_held && check_empty && !check_busy && !check_hold && !check_reading;

    // one push port for the released page and the free walker
    assign push_valid = release_page || (walk_active && walk_ready);
    assign push_page  = release_page ? check_page : walk_page;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                held[q] <= 1'b0;
            end
        end else begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                if (word && in_queue == 7'(q)) begin
                    held[q] <= 1'b1;
                end else if (abort && save_queue == 7'(q)) begin
                    held[q] <= save_held;
                end else if (release_page && check_queue == 7'(q)) begin
                    held[q] <= 1'b0;
                end
            end
        end
    end

    // tail rows, gated by their queue's word or rollback
    logic [6:0] tail_page_next;
    logic [3:0] tail_offset_next;

    assign tail_page_next   = word ? page : save_page;
    assign tail_offset_next = word ? row + 4'd1 : save_offset;

    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_tail
        logic       row_clock;
        logic [6:0] row_page;
        logic [3:0] row_offset;

        qm_clock_gate u_gate (
            .clk    (clk),
            .enable ((word && in_queue == 7'(q)) || (abort && save_queue == 7'(q))),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_page   <= tail_page_next;
            row_offset <= tail_offset_next;
        end

        assign tail_page[q]   = row_page;
        assign tail_offset[q] = row_offset;
    end

    // save the tail at the packet's first word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_pops   <= 5'd0;
            packet_active <= 1'b0;
        end else begin
            if (word) begin
                packet_pops <= pops_total;
            end
            if (word && in_sop && !in_eop) begin
                packet_active <= 1'b1;
            end else if ((word && in_eop) || abort) begin
                packet_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word && in_sop) begin
            packet_words <= in_words;
            save_queue  <= in_queue;
            save_page   <= current_page;
            save_offset <= current_offset;
            save_held   <= current_held;
        end
        if (pop && (in_sop || packet_pops == 5'd0)) begin
            first_pop <= pop_page;
        end
    end

    // walk the aborted packet's pages back to the stack
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active     <= 1'b0;
            walk_left       <= 5'd0;
            rollback_notice <= 1'b0;
            rollback_queue  <= 7'd0;
            walk_page       <= 7'd0;
        end else begin
            if (abort) begin
                walk_active <= packet_pops != 5'd0;
                walk_left   <= packet_pops;
                walk_page   <= first_pop;
            end else if (walk_active && walk_ready && !release_page) begin
                walk_active <= walk_left != 5'd1;
                walk_left   <= walk_left - 5'd1;
                walk_page   <= walk_next;
            end

            if (abort) begin
                rollback_notice <= 1'b1;
                rollback_queue  <= save_queue;
            end else if (!notice_valid && !check_hold) begin
                rollback_notice <= 1'b0;
            end
        end
    end

    // central write register and commit pipeline
    logic        commit_stage1;
    logic [6:0]  commit_queue1;
    logic [8:0]  commit_words1;
    logic [11:0] commit_length1;
    logic        commit_stage2;
    logic [6:0]  commit_queue2;
    logic [8:0]  commit_words2;
    logic [11:0] commit_length2;
    logic        written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            written       <= 1'b0;
            commit_stage1 <= 1'b0;
            commit_stage2 <= 1'b0;
            sch_enq_valid  <= 1'b0;
            sch_enq_queue  <= 7'd0;
            sch_enq_length <= 12'd0;
            ev_cut         <= 1'b0;
        end else begin
            write_valid   <= word;
            written       <= write_valid;
            commit_stage1 <= word && in_eop;
            commit_stage2 <= commit_stage1;
            sch_enq_valid <= commit_stage2;
            ev_cut        <= abort;
            if (commit_stage2) begin
                sch_enq_queue  <= commit_queue2;
                sch_enq_length <= commit_length2;
            end
        end
    end

    always_ff @(posedge clk) begin
        write_bank     <= page[1:0];
        write_address  <= {page[6:2], row};
        write_data     <= in_data;
        commit_queue1  <= in_queue;
        commit_words1  <= in_words;
        commit_length1 <= in_length;
        commit_queue2  <= commit_queue1;
        commit_words2  <= commit_words1;
        commit_length2 <= commit_length1;
    end

    // commit as the last word enters the macro
    assign commit_valid    = commit_stage2;
    assign commit_queue    = commit_queue2;
    assign commit_words    = commit_words2;
    assign ev_commit       = commit_stage2;
    assign ev_word_written = written;

    // packets written but not committed, for the occupancy
    assign pending_valid = {commit_stage2, commit_stage1, packet_active};
    assign pending_queue = {commit_queue2, commit_queue1, save_queue};
    assign pending_words = {commit_words2, commit_words1, packet_words};

endmodule
