// Bank read mux

module qm_read_mux (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            flush,
    input  logic            read_valid,
    input  logic [1:0]      read_bank,
    input  logic            read_first,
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
    output logic            ev_length_error
);

    logic [63:0] word;
    logic        mismatch;
    logic        error_pending;

    assign word = bank_data[read_bank];

    // check the header against the requested length
    assign mismatch = read_valid && read_first && word[27:16] != read_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid        <= 1'b0;
            wr_last         <= 1'b0;
            wr_half         <= 1'b0;
            wr_error        <= 1'b0;
            error_pending   <= 1'b0;
            ev_length_error <= 1'b0;
        end else begin
            wr_valid        <= read_valid && !flush;
            wr_last         <= read_last;
            wr_half         <= read_half;
            wr_error        <= read_last && (error_pending || mismatch || read_short);
            ev_length_error <= mismatch && !flush;

            // hold a header error until the packet's last word
            if (flush || (read_valid && read_last)) begin
                error_pending <= 1'b0;
            end else if (mismatch) begin
                error_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        wr_data <= word;
    end

endmodule
