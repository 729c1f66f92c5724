// LAN transmitter

module qm_lan_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    input  logic        rd_last,
    input  logic        rd_half,
    input  logic        rd_error,
    output logic        rd_pop,
    input  logic        rd_flush,
    input  logic        lan_tx_ready,
    output logic        lan_tx_valid,
    output logic [31:0] lan_tx_data,
    output logic        lan_tx_last,
    output logic        lan_tx_error
);

    logic high_next;
    logic in_packet;
    logic error_owed;
    logic error_due;
    logic advance;
    logic send_data;
    logic word_ends;
    logic transfer_last;

    // Take lan_tx_ready straight into the load enable, because the transfer at this edge decides the next one.
    assign advance = !lan_tx_valid || lan_tx_ready;

    assign error_due = error_owed || (rd_flush && in_packet);
    assign send_data = rd_valid && !rd_flush && !error_due;
    assign word_ends = high_next || (rd_last && rd_half);
    assign transfer_last = high_next ? rd_last : rd_last && rd_half;
    assign rd_pop = advance && send_data && word_ends;

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_next <= 1'b0;
            in_packet <= 1'b0;
            error_owed <= 1'b0;
            lan_tx_valid <= 1'b0;
            lan_tx_last <= 1'b0;
            lan_tx_error <= 1'b0;
        end else begin
            error_owed <= error_due && !advance;
            if (rd_flush) begin
                high_next <= 1'b0;
            end

            if (advance && error_due) begin
                lan_tx_valid <= 1'b1;
                lan_tx_last <= 1'b1;
                lan_tx_error <= 1'b1;
                in_packet <= 1'b0;
            end else if (advance && send_data) begin
                lan_tx_valid <= 1'b1;
                lan_tx_last <= transfer_last;
                lan_tx_error <= rd_error && transfer_last;
                in_packet <= !transfer_last;
                high_next <= !word_ends;
            end else if (advance) begin
                lan_tx_valid <= 1'b0;
            end
        end
    end

    // data, zero in the error transfer
    always_ff @(posedge clk) begin
        if (advance && error_due) begin
            lan_tx_data <= '0;
        end else if (advance && send_data) begin
            lan_tx_data <= high_next ? rd_data[63:32] : rd_data[31:0];
        end
    end

endmodule
