// APB bridge

module qm_apb_bridge (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [11:0] cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_done,
    input  logic [31:0] cfg_rdata,
    input  logic        cfg_error
);

    logic        select;
    logic        enable;
    logic        held_write;
    logic [11:0] held_addr;
    logic [31:0] held_wdata;
    logic        pending;
    logic        finished;
    logic        access_request;
    logic        access_ack_synced;
    logic        apb_request;
    logic        apb_ack;
    logic        core_request_synced;
    logic        core_ack_synced;
    logic        apb_flushed;
    logic        core_down;
    logic        setup;

    logic        access_request_synced;
    logic        access_ack;
    logic        busy;
    logic [31:0] response_data;
    logic        response_error;
    logic        core_request;
    logic        core_ack;
    logic        apb_request_synced;
    logic        apb_ack_synced;
    logic        core_flushed;
    logic        start;

    // The bridge's own reset handshake holds an access back, and the core's makes it fail.
    assign apb_flushed = apb_request | core_ack_synced;
    assign core_down = core_request_synced | apb_ack;

    // The port registers lag the bus by one cycle, so the two cycles after a response still show the finished
    // transfer. A transfer already in its access phase when the reset ends is taken up as well.
    assign setup = select && !pending && (!enable || (!apb_pready && !finished));

    // port registers, held from the setup phase to the response
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            select <= 1'b0;
            enable <= 1'b0;
        end else begin
            select <= apb_psel;
            enable <= apb_penable;
        end
    end

    always_ff @(posedge apb_clk) begin
        if (!pending && !setup) begin
            held_write <= apb_pwrite;
            held_addr <= apb_paddr;
            held_wdata <= apb_pwdata;
        end
    end

    // transfer and handshake
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_request <= 1'b1;
            apb_ack <= 1'b0;
            pending <= 1'b0;
            access_request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
            finished <= 1'b0;
        end else begin
            finished <= apb_pready;
            apb_ack <= core_request_synced;
            if (core_ack_synced) begin
                apb_request <= 1'b0;
            end

            apb_pready <= 1'b0;
            if (setup) begin
                pending <= 1'b1;
            end else if (pending && core_down) begin
                pending <= 1'b0;
                access_request <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= '0;
            end else if (access_request && access_ack_synced) begin
                pending <= 1'b0;
                access_request <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= response_error;
                apb_prdata <= response_data;
            end else if (pending && !access_request && !apb_flushed && !access_ack_synced) begin
                access_request <= 1'b1;
            end
        end
    end

    // synchronizers, apb to core
    qm_sync u_access_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (access_request),
        .q    (access_request_synced)
    );

    qm_sync u_apb_request_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (apb_request),
        .q    (apb_request_synced)
    );

    qm_sync u_apb_ack_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (apb_ack),
        .q    (apb_ack_synced)
    );

    // synchronizers, core to apb
    qm_sync u_access_ack_sync (
        .clk  (apb_clk),
        .rst_n(apb_rst_n),
        .d    (access_ack),
        .q    (access_ack_synced)
    );

    qm_sync u_core_request_sync (
        .clk  (apb_clk),
        .rst_n(apb_rst_n),
        .d    (core_request),
        .q    (core_request_synced)
    );

    qm_sync u_core_ack_sync (
        .clk  (apb_clk),
        .rst_n(apb_rst_n),
        .d    (core_ack),
        .q    (core_ack_synced)
    );

    // core half
    assign core_flushed = core_request | apb_ack_synced | apb_request_synced | core_ack;
    assign start = access_request_synced && !access_ack && !busy && !core_flushed;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_request <= 1'b1;
            core_ack <= 1'b0;
            access_ack <= 1'b0;
            busy <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            core_ack <= apb_request_synced;
            if (apb_ack_synced) begin
                core_request <= 1'b0;
            end

            cfg_valid <= start;
            if (start) begin
                busy <= 1'b1;
            end else if (cfg_done) begin
                busy <= 1'b0;
            end

            // An access still running in the register file when the flush starts ends without an acknowledge.
            if (core_flushed) begin
                access_ack <= 1'b0;
            end else if (busy && cfg_done) begin
                access_ack <= 1'b1;
            end else if (!access_request_synced) begin
                access_ack <= 1'b0;
            end
        end
    end

    // capture the held access, and hold the response for the apb half
    always_ff @(posedge core_clk) begin
        if (start) begin
            cfg_write <= held_write;
            cfg_addr <= held_addr;
            cfg_wdata <= held_wdata;
        end
        if (busy && cfg_done) begin
            response_data <= cfg_rdata;
            response_error <= cfg_error;
        end
    end

endmodule
