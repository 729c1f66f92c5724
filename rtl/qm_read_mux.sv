// Bank read mux

module qm_read_mux (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            flush,
    input  logic            read_valid,
    input  logic            read_check,
    input  logic [1:0]      read_bank,
    input  logic            read_first,
    input  logic            read_linked,
    input  logic            read_last,
    input  logic            read_half,
    input  logic            read_short,
    input  logic [11:0]     read_length,
    input  logic [3:0][63:0] bank_data,
    output logic            wr_valid,
    output logic [63:0]     wr_data,
    output logic            wr_last,
    output logic            wr_half,
    output logic            wr_error,
    output logic            mismatch_valid,
    output logic [11:0]     mismatch_length,
    output logic            mismatch_linked,
    output logic            ev_length_error
);

    logic [63:0] word;
    logic        mismatch;
    logic        header_single;
    logic        packet_end;
    logic        error_pending;

    assign word = bank_data[read_bank];

    // Check the header against the requested length. The reads behind a
    // mismatched header are cancelled in the next cycle, so none of them is
    // checked or written.
    assign mismatch      = read_check && read_first && word[27:16] != read_length && !mismatch_valid;
    assign header_single = word[27:16] <= 12'd4;

    // end a too long request at the header when the stored packet has one word
    assign packet_end = read_last || (mismatch && header_single);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid        <= 1'b0;
            wr_last         <= 1'b0;
            wr_half         <= 1'b0;
            wr_error        <= 1'b0;
            error_pending   <= 1'b0;
            mismatch_valid  <= 1'b0;
            ev_length_error <= 1'b0;
        end else begin
            wr_valid        <= read_valid && !flush && !mismatch_valid;
            wr_last         <= packet_end;
            wr_half         <= read_half;
            wr_error        <= packet_end && (error_pending || mismatch || read_short);
            mismatch_valid  <= mismatch;
            ev_length_error <= mismatch;

            // hold a header error until the packet's last word
            if (flush || mismatch_valid || (read_valid && read_last)) begin
                error_pending <= 1'b0;
            end else if (mismatch && !header_single) begin
                error_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        wr_data         <= word;
        mismatch_length <= word[27:16];
        mismatch_linked <= read_linked;
    end

endmodule
