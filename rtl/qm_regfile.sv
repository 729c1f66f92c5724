// Register file

module qm_regfile #(
    parameter int NUM_QUEUES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    // Only bits 11:0 of a write are stored.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] cfg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,
    output logic        thr_write,
    output logic [6:0]  cfg_queue,
    output logic [11:0] thr_wdata,
    input  logic [11:0] thr_rdata,
    input  logic [11:0] occ_rdata,
    input  logic        ev_drop_malformed,
    input  logic        ev_drop_threshold,
    input  logic        ev_drop_pages,
    input  logic        ev_cut,
    input  logic        ev_commit,
    input  logic        ev_dequeue,
    input  logic        ev_empty_request,
    input  logic        ev_length_error,
    input  logic        ev_word_written,
    input  logic        ev_word_read,
    input  logic [7:0]  free_count,
    input  logic [15:0] line_drop_gray,
    input  logic        scan_en
);

    localparam logic [31:0] BLOCK_ID = 32'h0A51_0001;

    logic        queue_valid;
    logic        threshold_access;
    logic        occupancy_access;
    logic        snapshot_enable;
    logic        snapshot_clock;
    logic        reading;

    logic [31:0] live_words_written;
    logic [31:0] live_words_read;
    logic [31:0] live_cycles;
    logic [31:0] snapshot_words_written;
    logic [31:0] snapshot_words_read;
    logic [31:0] snapshot_cycles;

    logic [15:0] drop_malformed;
    logic [15:0] drop_threshold;
    logic [15:0] drop_pages;
    logic [15:0] cut_packets;
    logic [15:0] empty_requests;
    logic [15:0] length_errors;
    logic [15:0] packets_enqueued;
    logic [15:0] packets_dequeued;

    logic [15:0] line_drop_gray_synced;
    logic [15:0] line_drops;
    logic [31:0] read_value;

    // decode the held address
    assign cfg_queue = cfg_addr[8:2];
    assign queue_valid = cfg_queue < 7'(NUM_QUEUES);
    assign threshold_access = cfg_addr[11:9] == 3'b010 && queue_valid;
    assign occupancy_access = cfg_addr[11:9] == 3'b100 && queue_valid;
    assign snapshot_enable = cfg_valid && cfg_write && cfg_addr == 12'h008 && cfg_wdata[0];
    assign thr_wdata = cfg_wdata[11:0];
    assign cfg_error = 1'b0;

    // Answer two cycles after cfg_valid, because the queue table registers its read data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            cfg_done <= 1'b0;
            thr_write <= 1'b0;
        end else begin
            reading <= cfg_valid;
            cfg_done <= reading;
            thr_write <= cfg_valid && cfg_write && threshold_access;
        end
    end

    // line drop count from the line domain
    qm_sync #(.WIDTH(16)) u_line_drop_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (line_drop_gray),
        .q    (line_drop_gray_synced)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            line_drops[bit_index] = ^(line_drop_gray_synced >> bit_index);
        end
    end

    // live counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_words_written <= '0;
            live_words_read <= '0;
            live_cycles <= '0;
            drop_malformed <= '0;
            drop_threshold <= '0;
            drop_pages <= '0;
            cut_packets <= '0;
            empty_requests <= '0;
            length_errors <= '0;
            packets_enqueued <= '0;
            packets_dequeued <= '0;
        end else begin
            live_cycles <= live_cycles + 32'd1;
            live_words_written <= live_words_written + 32'(ev_word_written);
            live_words_read <= live_words_read + 32'(ev_word_read);
            drop_malformed <= drop_malformed + 16'(ev_drop_malformed);
            drop_threshold <= drop_threshold + 16'(ev_drop_threshold);
            drop_pages <= drop_pages + 16'(ev_drop_pages);
            cut_packets <= cut_packets + 16'(ev_cut);
            empty_requests <= empty_requests + 16'(ev_empty_request);
            length_errors <= length_errors + 16'(ev_length_error);
            packets_enqueued <= packets_enqueued + 16'(ev_commit);
            packets_dequeued <= packets_dequeued + 16'(ev_dequeue);
        end
    end

    // snapshot of the three performance counters in one cycle
    qm_clock_gate u_snapshot_gate (
        .clk    (clk),
        .enable (snapshot_enable),
        .scan_en(scan_en),
        .gclk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_words_written <= '0;
            snapshot_words_read <= '0;
            snapshot_cycles <= '0;
        end else begin
            snapshot_words_written <= live_words_written;
            snapshot_words_read <= live_words_read;
            snapshot_cycles <= live_cycles;
        end
    end

    // read data
    always_comb begin
        read_value = '0;
        case (cfg_addr)
            12'h000: read_value = BLOCK_ID;
            12'h004: read_value = 32'(NUM_QUEUES);
            12'h00C: read_value = {24'd0, free_count};
            12'h010: read_value = snapshot_words_written;
            12'h014: read_value = snapshot_words_read;
            12'h018: read_value = snapshot_cycles;
            12'h020: read_value = {16'd0, drop_malformed};
            12'h024: read_value = {16'd0, drop_threshold};
            12'h028: read_value = {16'd0, drop_pages};
            12'h02C: read_value = {16'd0, line_drops};
            12'h030: read_value = {16'd0, cut_packets};
            12'h034: read_value = {16'd0, empty_requests};
            12'h038: read_value = {16'd0, length_errors};
            12'h03C: read_value = {16'd0, packets_enqueued};
            12'h040: read_value = {16'd0, packets_dequeued};
            default: begin
                if (threshold_access) begin
                    read_value = {20'd0, thr_rdata};
                end else if (occupancy_access) begin
                    read_value = {20'd0, occ_rdata};
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            cfg_rdata <= read_value;
        end
    end

endmodule
