// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

    logic core_clk = 1'b0;
    logic line_clk = 1'b0;
    logic lan_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_n;
    logic line_rst_n;
    logic lan_rst_n;
    logic apb_rst_n;

    logic        sch_req_ready;
    logic        sch_enq_valid;
    logic [6:0]  sch_enq_queue;
    logic [11:0] sch_enq_length;
    logic        lan_tx_valid;
    logic [31:0] lan_tx_data;
    logic        lan_tx_last;
    logic        lan_tx_error;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;

    // run the four clocks at their nominal periods
    always #4.3475 core_clk = ~core_clk;
    always #6.43 line_clk = ~line_clk;
    always #4.0 lan_clk = ~lan_clk;
    always #10.0 apb_clk = ~apb_clk;

    oriole_qm dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .line_clk      (line_clk),
        .line_rst_n    (line_rst_n),
        .line_rx_valid (1'b0),
        .line_rx_sop   (1'b0),
        .line_rx_data  (32'd0),
        .sch_req_valid (1'b0),
        .sch_req_queue (7'd0),
        .sch_req_length(12'd0),
        .sch_req_ready (sch_req_ready),
        .sch_enq_valid (sch_enq_valid),
        .sch_enq_queue (sch_enq_queue),
        .sch_enq_length(sch_enq_length),
        .lan_clk       (lan_clk),
        .lan_rst_n     (lan_rst_n),
        .lan_tx_ready  (1'b1),
        .lan_tx_valid  (lan_tx_valid),
        .lan_tx_data   (lan_tx_data),
        .lan_tx_last   (lan_tx_last),
        .lan_tx_error  (lan_tx_error),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Check the control outputs, which must never be unknown once reset has acted
    integer errors = 0;
    integer checks = 0;

    task automatic check_outputs(input string when);
        logic [7:0] control;
        control = {sch_req_ready, sch_enq_valid, lan_tx_valid, lan_tx_last, lan_tx_error, apb_pready, apb_pslverr, |scan_out};
        checks = checks + 1;
        if ($isunknown(control) || $isunknown(scan_out)) begin
            errors = errors + 1;
            $display("reset_xcheck: %t %s: unknown control output: sch_req_ready=%b sch_enq_valid=%b lan_tx_valid=%b lan_tx_last=%b lan_tx_error=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                     $time, when, sch_req_ready, sch_enq_valid, lan_tx_valid, lan_tx_last, lan_tx_error, apb_pready, apb_pslverr, scan_out);
        end
    endtask

    // Hold one reset off with +skip=NAME, which must make the check fail
    string skip;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("skip=%s", skip)) begin
            skip = "";
        end
        core_rst_n = 1'b1;
        line_rst_n = 1'b1;
        lan_rst_n = 1'b1;
        apb_rst_n = 1'b1;

        // assert the resets with the clocks running
        #3;
        core_rst_n = skip == "core" ? 1'b1 : 1'b0;
        line_rst_n = skip == "line" ? 1'b1 : 1'b0;
        lan_rst_n = skip == "lan" ? 1'b1 : 1'b0;
        apb_rst_n = skip == "apb" ? 1'b1 : 1'b0;
        if (skip == "") begin
            $display("reset_xcheck: resets asserted");
        end else begin
            $display("reset_xcheck: resets asserted, except %s", skip);
        end

        // check while in reset, then after release
        #200;
        check_outputs("in reset");
        core_rst_n = 1'b1;
        line_rst_n = 1'b1;
        lan_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        $display("reset_xcheck: resets released");
        repeat (40) begin
            #50;
            check_outputs("after reset");
        end

        if (errors == 0) begin
            $display("reset_xcheck: PASS, %0d checks", checks);
        end else begin
            $display("reset_xcheck: FAIL, %0d of %0d checks saw an unknown control output", errors, checks);
        end
        $finish;
    end

endmodule
