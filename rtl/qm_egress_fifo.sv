// Egress FIFO

module qm_egress_fifo (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        wr_valid,
    input  logic [63:0] wr_data,
    input  logic        wr_last,
    input  logic        wr_half,
    input  logic        wr_error,
    output logic [4:0]  used,
    output logic        flush,
    input  logic        lan_clk,
    input  logic        lan_rst_n,
    output logic        rd_valid,
    output logic [63:0] rd_data,
    output logic        rd_last,
    output logic        rd_half,
    output logic        rd_error,
    input  logic        rd_pop,
    output logic        rd_flush,
    input  logic        scan_en
);

    localparam int DEPTH = 16;

    logic [66:0] entries [DEPTH];
    logic [66:0] read_entry;

    logic [4:0] write_binary;
    logic [4:0] write_next;
    logic [4:0] write_gray;
    logic [4:0] read_gray_synced;
    logic [4:0] read_gray_seen;
    logic [4:0] read_binary_seen;
    logic       core_request;
    logic       core_ack;
    logic       lan_request_synced;
    logic       lan_ack_synced;
    logic       core_flushed;
    logic       write_enable;

    logic [4:0] read_binary;
    logic [4:0] read_next;
    logic [4:0] read_gray;
    logic [4:0] write_gray_synced;
    logic [4:0] write_gray_seen;
    logic       lan_request;
    logic       lan_ack;
    logic       core_request_synced;
    logic       core_ack_synced;
    logic       lan_flushed;
    logic       not_empty;
    logic       load;

    // write pointer and core-side flush
    assign core_flushed = core_request | lan_ack_synced | lan_request_synced | core_ack;
    assign flush = core_flushed;
    assign write_enable = wr_valid && !core_flushed;
    assign write_next = write_binary + 5'd1;

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            read_binary_seen[bit_index] = ^(read_gray_seen >> bit_index);
        end
    end

    assign used = write_binary - read_binary_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_request <= 1'b1;
            core_ack <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
            read_gray_seen <= '0;
        end else begin
            // Register the synchronized pointer once more. A reset of the other half can tear the pointer for a
            // cycle, and the extra stage lets the flush request arrive before the torn value is used.
            read_gray_seen <= read_gray_synced;
            core_ack <= lan_request_synced;
            if (lan_ack_synced) begin
                core_request <= 1'b0;
            end
            if (core_flushed) begin
                write_binary <= '0;
                write_gray <= '0;
            end else if (write_enable) begin
                write_binary <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
        end
    end

    // storage rows, one clock gate each
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic        row_clock;
        logic [66:0] entry;

        qm_clock_gate u_gate (
            .clk    (core_clk),
            .enable (write_enable && write_binary[3:0] == 4'(row)),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            entry <= {wr_error, wr_half, wr_last, wr_data};
        end

        assign entries[row] = entry;
    end

    // synchronizers, core to lan
    qm_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk  (lan_clk),
        .rst_n(lan_rst_n),
        .d    (write_gray),
        .q    (write_gray_synced)
    );

    qm_sync u_core_request_sync (
        .clk  (lan_clk),
        .rst_n(lan_rst_n),
        .d    (core_request),
        .q    (core_request_synced)
    );

    qm_sync u_core_ack_sync (
        .clk  (lan_clk),
        .rst_n(lan_rst_n),
        .d    (core_ack),
        .q    (core_ack_synced)
    );

    // synchronizers, lan to core
    qm_sync #(.WIDTH(5)) u_read_gray_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (read_gray),
        .q    (read_gray_synced)
    );

    qm_sync u_lan_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (lan_request),
        .q    (lan_request_synced)
    );

    qm_sync u_lan_ack_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (lan_ack),
        .q    (lan_ack_synced)
    );

    // read pointer, output register and lan-side flush
    assign lan_flushed = lan_request | core_ack_synced | core_request_synced | lan_ack;
    assign rd_flush = lan_flushed;
    assign not_empty = read_gray != write_gray_seen;
    assign load = (!rd_valid || rd_pop) && not_empty && !lan_flushed;
    assign read_next = read_binary + 5'd1;
    assign read_entry = entries[read_binary[3:0]];

    always_ff @(posedge lan_clk or negedge lan_rst_n) begin
        if (!lan_rst_n) begin
            lan_request <= 1'b1;
            lan_ack <= 1'b0;
            read_binary <= '0;
            read_gray <= '0;
            write_gray_seen <= '0;
            rd_valid <= 1'b0;
        end else begin
            write_gray_seen <= write_gray_synced;
            lan_ack <= core_request_synced;
            if (core_ack_synced) begin
                lan_request <= 1'b0;
            end
            if (lan_flushed) begin
                read_binary <= '0;
                read_gray <= '0;
                rd_valid <= 1'b0;
            end else if (!rd_valid || rd_pop) begin
                rd_valid <= not_empty;
                if (not_empty) begin
                    read_binary <= read_next;
                    read_gray <= read_next ^ (read_next >> 1);
                end
            end
        end
    end

    // output entry, guarded by rd_valid
    always_ff @(posedge lan_clk) begin
        if (load) begin
            {rd_error, rd_half, rd_last, rd_data} <= read_entry;
        end
    end

endmodule
