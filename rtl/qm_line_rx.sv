// Line receiver

module qm_line_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        line_rx_valid,
    input  logic        line_rx_sop,
    input  logic [31:0] line_rx_data,
    output logic        wr_valid,
    output logic [63:0] wr_data,
    output logic        wr_sop,
    output logic        wr_eop,
    output logic        wr_abort,
    input  logic        wr_ready,
    input  logic        wr_flush,
    output logic [15:0] drop_gray
);

    logic        in_valid;
    logic        in_sop;
    logic [31:0] in_data;

    logic [10:0] words_left;
    logic [1:0]  tail_bytes;
    logic [31:0] low_data;
    logic        low_full;
    logic        single_pending;
    logic        first_pending;
    logic        discard;
    logic        abort_pending;

    logic        in_packet;
    logic        header;
    logic        payload;
    logic        last_payload;
    logic [10:0] header_words;
    logic [31:0] payload_masked;
    logic        pair;
    logic        low_last;
    logic        packet_entry;
    logic        entry_wanted;
    logic [63:0] entry_data;
    logic        entry_sop;
    logic        entry_eop;
    logic        cut_abort;
    logic        abort_needed;
    logic        lost;
    logic        lost_first;
    logic [15:0] drop_binary;
    logic [15:0] drop_next;

    // port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_sop <= 1'b0;
        end else begin
            in_valid <= line_rx_valid;
            in_sop <= line_rx_sop;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= line_rx_data;
    end

    // classify the word
    assign in_packet = words_left != '0;
    assign header = in_valid && in_sop;
    assign payload = in_valid && !in_sop && in_packet;
    assign last_payload = payload && words_left == 11'd1;
    assign header_words = {1'b0, in_data[27:18]} + {10'd0, |in_data[17:16]};

    // zero the unused bytes of the last word
    always_comb begin
        payload_masked = in_data;
        if (last_payload) begin
            case (tail_bytes)
                2'd1: payload_masked[31:8] = '0;
                2'd2: payload_masked[31:16] = '0;
                2'd3: payload_masked[31:24] = '0;
                default: payload_masked = in_data;
            endcase
        end
    end

    // assemble the entry
    assign pair = payload && low_full;
    assign low_last = last_payload && !low_full;
    assign packet_entry = (pair || low_last) && !discard;
    assign entry_wanted = packet_entry || single_pending;
    assign entry_sop = single_pending || first_pending;
    assign entry_eop = single_pending || last_payload;

    always_comb begin
        if (single_pending) begin
            entry_data = {32'd0, low_data};
        end else if (pair) begin
            entry_data = {payload_masked, low_data};
        end else begin
            entry_data = {32'd0, payload_masked};
        end
    end

    // An abort always wins the write slot. A first entry that loses it drops its packet whole.
    assign cut_abort = header && in_packet && !first_pending && !discard;
    assign abort_needed = abort_pending || cut_abort;
    assign lost = entry_wanted && (abort_needed || !wr_ready) && !wr_flush;
    assign lost_first = lost && entry_sop;

    assign wr_valid = !wr_flush && (abort_needed || entry_wanted);
    assign wr_abort = abort_needed;
    assign wr_sop = !abort_needed && entry_sop;
    assign wr_eop = !abort_needed && entry_eop;
    assign wr_data = abort_needed ? 64'd0 : entry_data;

    // framing state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= '0;
            low_full <= 1'b0;
            single_pending <= 1'b0;
            first_pending <= 1'b0;
            discard <= 1'b0;
            abort_pending <= 1'b0;
        end else if (wr_flush) begin
            words_left <= '0;
            low_full <= 1'b0;
            single_pending <= 1'b0;
            first_pending <= 1'b0;
            discard <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            // Hold a header-only packet for a cycle, so that the abort for a packet it cuts can go first.
            single_pending <= header && header_words == '0;
            if (abort_needed) begin
                abort_pending <= !wr_ready;
            end else if (lost && !single_pending) begin
                abort_pending <= !first_pending;
            end

            if (header) begin
                words_left <= header_words;
                low_full <= header_words != '0;
                first_pending <= 1'b1;
                discard <= 1'b0;
            end else if (payload) begin
                words_left <= words_left - 11'd1;
                low_full <= !low_full && !last_payload;
                if (pair || low_last) begin
                    first_pending <= 1'b0;
                end
                if (lost && !single_pending) begin
                    discard <= 1'b1;
                end
            end
        end
    end

    // packing buffer, guarded by low_full and single_pending
    always_ff @(posedge clk) begin
        if (header) begin
            tail_bytes <= in_data[17:16];
            low_data <= in_data;
        end else if (payload && !low_full) begin
            low_data <= in_data;
        end
    end

    // count packets dropped whole, in Gray code for the core
    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            drop_binary[bit_index] = ^(drop_gray >> bit_index);
        end
    end

    assign drop_next = drop_binary + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_gray <= '0;
        end else if (lost_first) begin
            drop_gray <= drop_next ^ (drop_next >> 1);
        end
    end

endmodule
