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

    // decode the header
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

    // check occupancy and unreserved pages
    logic [7:0]  reserved;
    logic        fits;
    logic        pages_ok;
    logic        admit;

    assign admit_queue = queue;
    assign fits        = 13'(admit_occupancy) + 13'(words) <= 13'(admit_threshold);
    assign pages_ok    = 9'(free_count) >= 9'(reserved) + 9'(reserve);
    assign admit       = !malformed && fits && pages_ok;

    // take the entry
    logic forward;
    logic space;
    logic take;

    // Pop only with room for the word, even one that is dropped, so that
    // the pop does not wait for the occupancy check.
    assign forward = rd_abort ? state == PASS : rd_sop ? admit : state == PASS;
    assign space   = !out_valid || out_ready;
    assign rd_pop  = rd_valid && space;
    assign take    = rd_pop;

    logic admit_taken;

    assign admit_taken = take && rd_sop && !rd_abort && admit;

    // an admitted header counts in its queue's occupancy until it is written
    assign pending_valid = out_valid && out_sop;
    assign pending_queue = out_queue;
    assign pending_words = out_words;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            reserved          <= 8'd0;
            out_valid         <= 1'b0;
            ev_drop_malformed <= 1'b0;
            ev_drop_threshold <= 1'b0;
            ev_drop_pages     <= 1'b0;
        end else begin
            reserved <= reserved
                      + (admit_taken ? 8'(reserve) : 8'd0)
                      - 8'(page_taken)
                      - (release_valid ? 8'(release_pages) : 8'd0);

            ev_drop_malformed <= take && rd_sop && !rd_abort && malformed;
            ev_drop_threshold <= take && rd_sop && !rd_abort && !malformed && !fits;
            ev_drop_pages     <= take && rd_sop && !rd_abort && !malformed && fits && !pages_ok;

            if (take && forward) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end

            // follow the packet's framing
            if (take) begin
                if (rd_abort || rd_eop) begin
                    state <= IDLE;
                end else if (rd_sop && admit) begin
                    state <= PASS;
                end else if (rd_sop) begin
                    state <= DROP;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && forward) begin
            out_data  <= rd_data;
            out_sop   <= rd_sop && !rd_abort;
            out_eop   <= rd_eop && !rd_abort;
            out_abort <= rd_abort;
        end
        if (take && forward && rd_sop && !rd_abort) begin
            out_queue   <= queue;
            out_words   <= words;
            out_reserve <= reserve;
            out_length  <= length;
        end
    end

endmodule
