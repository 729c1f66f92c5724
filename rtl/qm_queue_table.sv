// Queue table

module qm_queue_table #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [6:0]  admit_queue,
    output logic [11:0] admit_occupancy,
    output logic [11:0] admit_threshold,
    input  logic [3:0]      pending_valid,
    input  logic [3:0][6:0] pending_queue,
    input  logic [3:0][8:0] pending_words,
    input  logic        head_set_valid,
    input  logic [6:0]  head_set_queue,
    input  logic [6:0]  head_set_page,
    input  logic        commit_valid,
    input  logic [6:0]  commit_queue,
    input  logic [8:0]  commit_words,
    input  logic [6:0]  request_queue,
    output logic [6:0]  request_head_page,
    output logic [4:0]  request_head_offset,
    output logic [11:0] request_avail,
    input  logic        start_valid,
    input  logic [9:0]  start_words,
    input  logic        start_refund,
    input  logic        head_write_valid,
    input  logic [6:0]  head_write_queue,
    input  logic [6:0]  head_write_page,
    input  logic [4:0]  head_write_offset,
    input  logic [6:0]  check_queue,
    output logic [6:0]  check_head_page,
    output logic [4:0]  check_head_offset,
    input  logic        thr_write,
    input  logic [6:0]  cfg_queue,
    input  logic [11:0] thr_wdata,
    output logic [11:0] thr_rdata,
    output logic [11:0] occ_rdata,
    input  logic        scan_en
);

    localparam int QUEUE_BITS = $clog2(NUM_QUEUES);

    // Queue numbers above the count never reach a table write.
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [QUEUE_BITS-1:0] row_of(input logic [6:0] queue);
        return queue[QUEUE_BITS-1:0];
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    logic [6:0]  head_page   [NUM_QUEUES];
    logic [4:0]  head_offset [NUM_QUEUES];
    logic [11:0] avail       [NUM_QUEUES];
    logic [11:0] threshold   [NUM_QUEUES];

    // head lookups
    assign request_head_page   = head_page[row_of(request_queue)];
    assign request_head_offset = head_offset[row_of(request_queue)];
    assign check_head_page     = head_page[row_of(check_queue)];
    assign check_head_offset   = head_offset[row_of(check_queue)];

    // head rows, gated by the writer's head set or the reader's write-back
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_head
        logic       row_clock;
        logic       row_set;
        logic [6:0] row_page;
        logic [4:0] row_offset;

        assign row_set = head_set_valid && head_set_queue == 7'(q);

        qm_clock_gate u_gate (
            .clk    (clk),
            .enable (row_set || (head_write_valid && head_write_queue == 7'(q))),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_page   <= row_set ? head_set_page : head_write_page;
            row_offset <= row_set ? 5'd0 : head_write_offset;
        end

        assign head_page[q]   = row_page;
        assign head_offset[q] = row_offset;
    end

    // Committed words not yet requested. A request takes at most what is
    // there, so the reader never passes the committed end of its queue. A
    // refund gives back what a cancelled start took.
    logic [11:0] commit_avail;
    logic [11:0] commit_sum;
    logic        start_borrow;
    logic [11:0] start_added;
    logic [11:0] start_change;
    logic [11:0] start_avail;
    logic        commit_on_request;

    // The change is summed apart from the row lookup, so that only one adder
    // follows the 64:1 mux. Whether a start happens does not enter the data,
    // because a row without a start takes the commit sum instead.
    assign request_avail     = avail[row_of(request_queue)];
    assign commit_avail      = avail[row_of(commit_queue)];
    assign commit_on_request = commit_valid && commit_queue == request_queue;
    assign start_added       = commit_on_request ? 12'(commit_words) : 12'd0;
    assign start_change      = start_refund ? start_added + 12'(start_words) : start_added - 12'(start_words);
    assign start_borrow      = request_avail < 12'(start_words) && !start_refund;
    assign start_avail       = start_borrow ? start_added : request_avail + start_change;
    assign commit_sum        = commit_avail + 12'(commit_words);

    // Avail rows are gated by a start or a commit on their queue. The gate is
    // also open during reset, so that a reset before the first edge clears them.
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_avail
        logic        row_clock;
        logic        row_start;
        logic [11:0] row_avail;

        assign row_start = start_valid && request_queue == 7'(q);

        qm_clock_gate u_gate (
            .clk    (clk),
            .enable (row_start || (commit_valid && commit_queue == 7'(q)) || !rst_n),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock or negedge rst_n) begin
            if (!rst_n) begin
                row_avail <= 12'd0;
            end else begin
                row_avail <= row_start ? start_avail : commit_sum;
            end
        end

        assign avail[q] = row_avail;
    end

    // The occupancy of a queue is its committed words not yet requested plus
    // the words of its admitted packets that are not yet committed. At most
    // four such packets are in flight, so no occupancy table is kept.
    function automatic logic [11:0] uncommitted(input logic [6:0] queue);
        logic [11:0] sum;
        sum = 12'd0;
        for (int i = 0; i < 4; i++) begin
            if (pending_valid[i] && pending_queue[i] == queue) begin
                sum = sum + 12'(pending_words[i]);
            end
        end
        return sum;
    endfunction

    assign admit_occupancy = avail[row_of(admit_queue)] + uncommitted(admit_queue);
    assign admit_threshold = threshold[row_of(admit_queue)];

    // threshold rows, gated like the avail rows
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_threshold
        logic        row_clock;
        logic [11:0] row_threshold;

        qm_clock_gate u_gate (
            .clk    (clk),
            .enable ((thr_write && cfg_queue == 7'(q)) || !rst_n),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock or negedge rst_n) begin
            if (!rst_n) begin
                row_threshold <= 12'd2048;
            end else begin
                row_threshold <= thr_wdata;
            end
        end

        assign threshold[q] = row_threshold;
    end

    // register file readout
    // The occupancy is registered as its two terms and summed behind the
    // registers, because the row select, the pending sum and the add missed
    // the core clock in one cycle. The register file samples the sum in the
    // same cycle as before.
    logic [11:0] occ_avail;
    logic [11:0] occ_uncommitted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thr_rdata <= 12'd0;
            occ_avail <= 12'd0;
            occ_uncommitted <= 12'd0;
        end else if (cfg_queue < 7'(NUM_QUEUES)) begin
            thr_rdata <= threshold[row_of(cfg_queue)];
            occ_avail <= avail[row_of(cfg_queue)];
            occ_uncommitted <= uncommitted(cfg_queue);
        end else begin
            thr_rdata <= 12'd0;
            occ_avail <= 12'd0;
            occ_uncommitted <= 12'd0;
        end
    end

    assign occ_rdata = occ_avail + occ_uncommitted;

endmodule
