// Packet admission

module qm_admission #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    input  logic        rd_sop,
    input  logic        rd_eop,
    input  logic        rd_abort,
    output logic        rd_pop,
    output logic [6:0]  admit_queue,
    input  logic [11:0] admit_occupancy,
    input  logic [11:0] admit_threshold,
    input  logic [7:0]  free_count,
    input  logic        page_taken,
    input  logic        release_valid,
    input  logic [4:0]  release_pages,
    output logic        pending_valid,
    output logic [6:0]  pending_queue,
    output logic [8:0]  pending_words,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [6:0]  out_queue,
    output logic [63:0] out_data,
    output logic        out_sop,
    output logic        out_eop,
    output logic        out_abort,
    output logic [8:0]  out_words,
    output logic [4:0]  out_reserve,
    output logic [11:0] out_length,
    output logic        ev_drop_malformed,
    output logic        ev_drop_threshold,
    output logic        ev_drop_pages
);

    typedef enum logic [1:0] {
        IDLE,
        PASS,
        DROP
    } state_t;

    state_t state;

    // decode the header at the FIFO output
    logic [6:0]  queue;
    logic [11:0] length;
    logic [8:0]  words;
    logic [4:0]  reserve;
    logic        malformed;

    assign queue   = rd_data[6:0];
    assign length  = rd_data[27:16];
    assign words   = 9'((13'(length) + 13'd11) >> 3);
    assign reserve = 5'((10'(words) + 10'd15) >> 4);

    assign malformed = queue >= 7'(NUM_QUEUES)
                    || length == 12'd0
                    || length > 12'd2044
                    || rd_data[15:7] != 9'd0
                    || rd_data[31:28] != 4'd0;

    assign admit_queue = queue;

    // Decision stage. The queue's occupancy and threshold are looked up at
    // the FIFO output and registered, so the check below is one add and one
    // compare. A one-word packet admitted to the same queue in the lookup
    // cycle is not in that occupancy yet and is forwarded.
    logic        check_valid;
    logic [63:0] check_data;
    logic        check_sop;
    logic        check_eop;
    logic        check_abort;
    logic [6:0]  check_queue;
    logic [11:0] check_length;
    logic [8:0]  check_words;
    logic [4:0]  check_reserve;
    logic        check_malformed;
    logic [11:0] check_occupancy;
    logic [11:0] check_threshold;
    logic [8:0]  check_forward;

    // check occupancy and unreserved pages
    logic [7:0]  reserved;
    logic        fits;
    logic        pages_ok;
    logic        admit;

    assign fits     = 13'(check_occupancy) + 13'(check_forward) + 13'(check_words) <= 13'(check_threshold);
    assign pages_ok = 9'(free_count) >= 9'(reserved) + 9'(check_reserve);
    assign admit    = !check_malformed && fits && pages_ok;

    // move the decision stage
    logic forward;
    logic space;
    logic take;
    logic header;

    assign header  = check_sop && !check_abort;
    assign forward = check_abort ? state == PASS : check_sop ? admit : state == PASS;
    assign space   = !out_valid || out_ready;
    assign take    = check_valid && space;
    assign rd_pop  = rd_valid && (!check_valid || space);

    logic admit_taken;
    assign admit_taken = take && header && admit;

    // an admitted header counts in its queue's occupancy until it is written
    assign pending_valid = out_valid && out_sop;
    assign pending_queue = out_queue;
    assign pending_words = out_words;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            reserved          <= 8'd0;
            check_valid       <= 1'b0;
            out_valid         <= 1'b0;
            ev_drop_malformed <= 1'b0;
            ev_drop_threshold <= 1'b0;
            ev_drop_pages     <= 1'b0;
        end else begin
            reserved <= reserved
                      + (admit_taken ? 8'(check_reserve) : 8'd0)
                      - 8'(page_taken)
                      - (release_valid ? 8'(release_pages) : 8'd0);

            ev_drop_malformed <= take && header && check_malformed;
            ev_drop_threshold <= take && header && !check_malformed && !fits;
            ev_drop_pages     <= take && header && !check_malformed && fits && !pages_ok;

            if (rd_pop) begin
                check_valid <= 1'b1;
            end else if (take) begin
                check_valid <= 1'b0;
            end

            if (take && forward) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end

            // follow the packet's framing
            if (take) begin
                if (check_abort || check_eop) begin
                    state <= IDLE;
                end else if (check_sop && admit) begin
                    state <= PASS;
                end else if (check_sop) begin
                    state <= DROP;
                end
            end
        end
    end

    // load the decision stage
    always_ff @(posedge clk) begin
        if (rd_pop) begin
            check_data      <= rd_data;
            check_sop       <= rd_sop;
            check_eop       <= rd_eop;
            check_abort     <= rd_abort;
            check_queue     <= queue;
            check_length    <= length;
            check_words     <= words;
            check_reserve   <= reserve;
            check_malformed <= malformed;
            check_occupancy <= admit_occupancy;
            check_threshold <= admit_threshold;
            check_forward   <= admit_taken && check_queue == queue ? check_words : 9'd0;
        end
    end

    // load the output register
    always_ff @(posedge clk) begin
        if (take && forward) begin
            out_data  <= check_data;
            out_sop   <= check_sop && !check_abort;
            out_eop   <= check_eop && !check_abort;
            out_abort <= check_abort;
        end
        if (take && forward && header) begin
            out_queue   <= check_queue;
            out_words   <= check_words;
            out_reserve <= check_reserve;
            out_length  <= check_length;
        end
    end

endmodule
