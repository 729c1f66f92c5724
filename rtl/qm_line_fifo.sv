// Line FIFO

module qm_line_fifo (
    input  logic        line_clk,
    input  logic        line_rst_n,
    input  logic        wr_valid,
    input  logic [63:0] wr_data,
    input  logic        wr_sop,
    input  logic        wr_eop,
    input  logic        wr_abort,
    output logic        wr_ready,
    output logic        wr_flush,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        rd_valid,
    output logic [63:0] rd_data,
    output logic        rd_sop,
    output logic        rd_eop,
    output logic        rd_abort,
    input  logic        rd_pop,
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
    logic       line_request;
    logic       line_ack;
    logic       core_request_synced;
    logic       core_ack_synced;
    logic       line_flushed;
    logic       full;
    logic       write_enable;

    logic [4:0] read_binary;
    logic [4:0] read_next;
    logic [4:0] read_gray;
    logic [4:0] write_gray_synced;
    logic [4:0] write_gray_seen;
    logic       core_request;
    logic       core_ack;
    logic       line_request_synced;
    logic       line_ack_synced;
    logic       core_flushed;
    logic       not_empty;
    logic       register_free;
    logic       load;
    logic       popped;
    logic       in_packet;
    logic       in_packet_next;

    // write pointer and line-side flush
    assign line_flushed = line_request | core_ack_synced | core_request_synced | line_ack;
    assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
    assign wr_ready = !line_flushed && !full;
    assign wr_flush = line_flushed;
    assign write_enable = wr_valid && wr_ready;
    assign write_next = write_binary + 5'd1;

    always_ff @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            line_request <= 1'b1;
            line_ack <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
            read_gray_seen <= '0;
        end else begin
            // Register the synchronized pointer once more. A reset of the other half can tear the pointer for a
            // cycle, and the extra stage lets the flush request arrive before the torn value is used.
            read_gray_seen <= read_gray_synced;
            line_ack <= core_request_synced;
            if (core_ack_synced) begin
                line_request <= 1'b0;
            end
            if (line_flushed) begin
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
            .clk    (line_clk),
            .enable (write_enable && write_binary[3:0] == 4'(row)),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            entry <= {wr_abort, wr_eop, wr_sop, wr_data};
        end

        assign entries[row] = entry;
    end

    // synchronizers, line to core
    qm_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (write_gray),
        .q    (write_gray_synced)
    );

    qm_sync u_line_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (line_request),
        .q    (line_request_synced)
    );

    qm_sync u_line_ack_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (line_ack),
        .q    (line_ack_synced)
    );

    // synchronizers, core to line
    qm_sync #(.WIDTH(5)) u_read_gray_sync (
        .clk  (line_clk),
        .rst_n(line_rst_n),
        .d    (read_gray),
        .q    (read_gray_synced)
    );

    qm_sync u_core_request_sync (
        .clk  (line_clk),
        .rst_n(line_rst_n),
        .d    (core_request),
        .q    (core_request_synced)
    );

    qm_sync u_core_ack_sync (
        .clk  (line_clk),
        .rst_n(line_rst_n),
        .d    (core_ack),
        .q    (core_ack_synced)
    );

    // read pointer, output register and core-side flush
    assign core_flushed = core_request | line_ack_synced | line_request_synced | core_ack;
    assign not_empty = read_gray != write_gray_seen;
    assign register_free = !rd_valid || rd_pop;
    assign load = register_free && not_empty && !core_flushed;
    assign popped = rd_valid && rd_pop;
    assign read_next = read_binary + 5'd1;
    assign read_entry = entries[read_binary[3:0]];

    always_comb begin
        in_packet_next = in_packet;
        if (popped && (rd_eop || rd_abort)) begin
            in_packet_next = 1'b0;
        end else if (popped && rd_sop) begin
            in_packet_next = 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_request <= 1'b1;
            core_ack <= 1'b0;
            read_binary <= '0;
            read_gray <= '0;
            write_gray_seen <= '0;
            in_packet <= 1'b0;
            rd_valid <= 1'b0;
            rd_sop <= 1'b0;
            rd_eop <= 1'b0;
            rd_abort <= 1'b0;
        end else begin
            write_gray_seen <= write_gray_synced;
            core_ack <= line_request_synced;
            in_packet <= in_packet_next;
            if (line_ack_synced) begin
                core_request <= 1'b0;
            end

            // A packet cut by the flush ends with an abort entry, so the writer rolls it back.
            if (core_flushed) begin
                read_binary <= '0;
                read_gray <= '0;
                if (register_free) begin
                    rd_valid <= in_packet_next;
                    rd_sop <= 1'b0;
                    rd_eop <= 1'b0;
                    rd_abort <= 1'b1;
                end else if (!rd_abort) begin
                    rd_valid <= 1'b0;
                end
            end else if (register_free) begin
                rd_valid <= not_empty;
                if (not_empty) begin
                    rd_sop <= read_entry[64];
                    rd_eop <= read_entry[65];
                    rd_abort <= read_entry[66];
                    read_binary <= read_next;
                    read_gray <= read_next ^ (read_next >> 1);
                end
            end
        end
    end

    // output data, zero in an abort entry
    always_ff @(posedge core_clk) begin
        if (core_flushed && register_free) begin
            rd_data <= '0;
        end else if (load) begin
            rd_data <= read_entry[63:0];
        end
    end

endmodule
