// ORIOLE-QM queue manager

module oriole_qm #(
    parameter int NUM_QUEUES = 48
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        line_clk,
    input  logic        line_rst_n,
    input  logic        line_rx_valid,
    input  logic        line_rx_sop,
    input  logic [31:0] line_rx_data,
    input  logic        sch_req_valid,
    input  logic [6:0]  sch_req_queue,
    input  logic [11:0] sch_req_length,
    output logic        sch_req_ready,
    output logic        sch_enq_valid,
    output logic [6:0]  sch_enq_queue,
    output logic [11:0] sch_enq_length,
    input  logic        lan_clk,
    input  logic        lan_rst_n,
    input  logic        lan_tx_ready,
    output logic        lan_tx_valid,
    output logic [31:0] lan_tx_data,
    output logic        lan_tx_last,
    output logic        lan_tx_error,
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
    input  logic        test_mode,
    input  logic        scan_en,
    // Chains are stitched after synthesis, so the inputs have no load here.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out
);

    assign scan_out = 16'd0;

    // reset synchronizers
    // The free stack's assertions also sample the core reset.
    // verilator lint_off SYNCASYNCNET
    logic core_reset_n;
    // verilator lint_on SYNCASYNCNET
    logic line_reset_n;
    logic lan_reset_n;
    logic apb_reset_n;

    qm_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    qm_reset_sync u_line_reset (
        .clk      (line_clk),
        .rst_n_in (line_rst_n),
        .test_mode(test_mode),
        .rst_n_out(line_reset_n)
    );

    qm_reset_sync u_lan_reset (
        .clk      (lan_clk),
        .rst_n_in (lan_rst_n),
        .test_mode(test_mode),
        .rst_n_out(lan_reset_n)
    );

    qm_reset_sync u_apb_reset (
        .clk      (apb_clk),
        .rst_n_in (apb_rst_n),
        .test_mode(test_mode),
        .rst_n_out(apb_reset_n)
    );

    // line side
    logic        line_wr_valid;
    logic [63:0] line_wr_data;
    logic        line_wr_sop;
    logic        line_wr_eop;
    logic        line_wr_abort;
    logic        line_wr_ready;
    logic        line_wr_flush;
    logic [15:0] line_drop_gray;

    qm_line_rx u_line_rx (
        .clk          (line_clk),
        .rst_n        (line_reset_n),
        .line_rx_valid(line_rx_valid),
        .line_rx_sop  (line_rx_sop),
        .line_rx_data (line_rx_data),
        .wr_valid     (line_wr_valid),
        .wr_data      (line_wr_data),
        .wr_sop       (line_wr_sop),
        .wr_eop       (line_wr_eop),
        .wr_abort     (line_wr_abort),
        .wr_ready     (line_wr_ready),
        .wr_flush     (line_wr_flush),
        .drop_gray    (line_drop_gray)
    );

    logic        fifo_valid;
    logic [63:0] fifo_data;
    logic        fifo_sop;
    logic        fifo_eop;
    logic        fifo_abort;
    logic        fifo_pop;

    qm_line_fifo u_line_fifo (
        .line_clk  (line_clk),
        .line_rst_n(line_reset_n),
        .wr_valid  (line_wr_valid),
        .wr_data   (line_wr_data),
        .wr_sop    (line_wr_sop),
        .wr_eop    (line_wr_eop),
        .wr_abort  (line_wr_abort),
        .wr_ready  (line_wr_ready),
        .wr_flush  (line_wr_flush),
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .rd_valid  (fifo_valid),
        .rd_data   (fifo_data),
        .rd_sop    (fifo_sop),
        .rd_eop    (fifo_eop),
        .rd_abort  (fifo_abort),
        .rd_pop    (fifo_pop),
        .scan_en   (scan_en)
    );

    // admission
    logic [6:0]  admit_queue;
    logic [11:0] admit_occupancy;
    logic [11:0] admit_threshold;
    logic [7:0]  free_count;
    logic        page_pop;
    logic [6:0]  pop_page;
    logic        release_valid;
    logic [4:0]  release_pages;
    logic        admit_pending_valid;
    logic [6:0]  admit_pending_queue;
    logic [8:0]  admit_pending_words;
    logic        admitted_ready;
    logic        admitted_valid;
    logic [6:0]  admitted_queue;
    logic [63:0] admitted_data;
    logic        admitted_sop;
    logic        admitted_eop;
    logic        admitted_abort;
    logic [8:0]  admitted_words;
    logic [4:0]  admitted_reserve;
    logic [11:0] admitted_length;
    logic        ev_drop_malformed;
    logic        ev_drop_threshold;
    logic        ev_drop_pages;

    qm_admission #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_admission (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .rd_valid         (fifo_valid),
        .rd_data          (fifo_data),
        .rd_sop           (fifo_sop),
        .rd_eop           (fifo_eop),
        .rd_abort         (fifo_abort),
        .rd_pop           (fifo_pop),
        .admit_queue      (admit_queue),
        .admit_occupancy  (admit_occupancy),
        .admit_threshold  (admit_threshold),
        .free_count       (free_count),
        .page_taken       (page_pop),
        .release_valid    (release_valid),
        .release_pages    (release_pages),
        .pending_valid    (admit_pending_valid),
        .pending_queue    (admit_pending_queue),
        .pending_words    (admit_pending_words),
        .out_ready        (admitted_ready),
        .out_valid        (admitted_valid),
        .out_queue        (admitted_queue),
        .out_data         (admitted_data),
        .out_sop          (admitted_sop),
        .out_eop          (admitted_eop),
        .out_abort        (admitted_abort),
        .out_words        (admitted_words),
        .out_reserve      (admitted_reserve),
        .out_length       (admitted_length),
        .ev_drop_malformed(ev_drop_malformed),
        .ev_drop_threshold(ev_drop_threshold),
        .ev_drop_pages    (ev_drop_pages)
    );

    // enqueue writer
    logic        write_push_valid;
    logic [6:0]  write_push_page;
    logic        link_write;
    logic [6:0]  link_write_page;
    logic [6:0]  link_write_next;
    logic [6:0]  walk_page;
    logic [6:0]  walk_next;
    logic        walk_ready;
    logic        head_set_valid;
    logic [6:0]  head_set_queue;
    logic [6:0]  head_set_page;
    logic [6:0]  check_queue;
    logic [6:0]  check_head_page;
    logic [4:0]  check_head_offset;
    logic        check_hold;
    logic        check_reading;
    logic        commit_valid;
    logic [6:0]  commit_queue;
    logic [8:0]  commit_words;
    logic [2:0]      write_pending_valid;
    logic [2:0][6:0] write_pending_queue;
    logic [2:0][8:0] write_pending_words;
    logic        notice_valid;
    logic [6:0]  notice_queue;
    logic        write_valid;
    logic [1:0]  write_bank;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic        ev_cut;
    logic        ev_commit;
    logic        ev_word_written;

    qm_enqueue #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_enqueue (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .in_valid         (admitted_valid),
        .in_queue         (admitted_queue),
        .in_data          (admitted_data),
        .in_sop           (admitted_sop),
        .in_eop           (admitted_eop),
        .in_abort         (admitted_abort),
        .in_words         (admitted_words),
        .in_reserve       (admitted_reserve),
        .in_length        (admitted_length),
        .in_ready         (admitted_ready),
        .pop              (page_pop),
        .pop_page         (pop_page),
        .push_valid       (write_push_valid),
        .push_page        (write_push_page),
        .link_write       (link_write),
        .link_page        (link_write_page),
        .link_next        (link_write_next),
        .walk_page        (walk_page),
        .walk_next        (walk_next),
        .walk_ready       (walk_ready),
        .head_set_valid   (head_set_valid),
        .head_set_queue   (head_set_queue),
        .head_set_page    (head_set_page),
        .check_queue      (check_queue),
        .check_head_page  (check_head_page),
        .check_head_offset(check_head_offset),
        .check_hold       (check_hold),
        .check_reading    (check_reading),
        .commit_valid     (commit_valid),
        .commit_queue     (commit_queue),
        .commit_words     (commit_words),
        .pending_valid    (write_pending_valid),
        .pending_queue    (write_pending_queue),
        .pending_words    (write_pending_words),
        .release_valid    (release_valid),
        .release_pages    (release_pages),
        .notice_valid     (notice_valid),
        .notice_queue     (notice_queue),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_address    (write_address),
        .write_data       (write_data),
        .sch_enq_valid    (sch_enq_valid),
        .sch_enq_queue    (sch_enq_queue),
        .sch_enq_length   (sch_enq_length),
        .ev_cut           (ev_cut),
        .ev_commit        (ev_commit),
        .ev_word_written  (ev_word_written),
        .scan_en          (scan_en)
    );

    // dequeue reader
    logic [6:0]  request_queue;
    logic [6:0]  request_head_page;
    logic [4:0]  request_head_offset;
    logic [11:0] request_avail;
    logic        start_valid;
    logic [9:0]  start_words;
    logic        start_refund;
    logic        head_write_valid;
    logic [6:0]  head_write_queue;
    logic [6:0]  head_write_page;
    logic [4:0]  head_write_offset;
    logic [6:0]  read_link_page;
    logic [6:0]  read_link_next;
    logic        fix_valid;
    logic [6:0]  fix_page;
    logic [6:0]  fix_next;
    logic        read_push_valid;
    logic [6:0]  read_push_page;
    logic [4:0]  egress_used;
    logic        egress_flush;
    logic        egress_write;
    logic        read_valid;
    logic [1:0]  read_bank;
    logic [8:0]  read_address;
    logic        capture_valid;
    logic        capture_check;
    logic [1:0]  capture_bank;
    logic        capture_first;
    logic        capture_linked;
    logic        capture_last;
    logic        capture_half;
    logic        capture_short;
    logic [11:0] capture_length;
    logic        mismatch_valid;
    logic [11:0] mismatch_length;
    logic        mismatch_linked;
    logic        ev_dequeue;
    logic        ev_empty_request;
    logic        ev_word_read;

    qm_dequeue #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_dequeue (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .sch_req_valid      (sch_req_valid),
        .sch_req_queue      (sch_req_queue),
        .sch_req_length     (sch_req_length),
        .sch_req_ready      (sch_req_ready),
        .request_queue      (request_queue),
        .request_head_page  (request_head_page),
        .request_head_offset(request_head_offset),
        .request_avail      (request_avail),
        .start_valid        (start_valid),
        .start_words        (start_words),
        .start_refund       (start_refund),
        .head_write_valid   (head_write_valid),
        .head_write_queue   (head_write_queue),
        .head_write_page    (head_write_page),
        .head_write_offset  (head_write_offset),
        .link_page          (read_link_page),
        .link_next          (read_link_next),
        .fix_valid          (fix_valid),
        .fix_page           (fix_page),
        .fix_next           (fix_next),
        .push_valid         (read_push_valid),
        .push_page          (read_push_page),
        .notice_valid       (notice_valid),
        .notice_queue       (notice_queue),
        .check_queue        (check_queue),
        .check_hold         (check_hold),
        .check_reading      (check_reading),
        .used               (egress_used),
        .flush              (egress_flush),
        .egress_write       (egress_write),
        .read_valid         (read_valid),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .capture_valid      (capture_valid),
        .capture_check      (capture_check),
        .capture_bank       (capture_bank),
        .capture_first      (capture_first),
        .capture_linked     (capture_linked),
        .capture_last       (capture_last),
        .capture_half       (capture_half),
        .capture_short      (capture_short),
        .capture_length     (capture_length),
        .mismatch_valid     (mismatch_valid),
        .mismatch_length    (mismatch_length),
        .mismatch_linked    (mismatch_linked),
        .ev_dequeue         (ev_dequeue),
        .ev_empty_request   (ev_empty_request),
        .ev_word_read       (ev_word_read)
    );

    // page tables
    qm_free_stack u_free_stack (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .pop             (page_pop),
        .pop_page        (pop_page),
        .push_read_valid (read_push_valid),
        .push_read_page  (read_push_page),
        .push_write_valid(write_push_valid),
        .push_write_page (write_push_page),
        .free_count      (free_count)
    );

    qm_link_table u_link_table (
        .clk        (core_clk),
        .write_valid(link_write),
        .write_page (link_write_page),
        .write_next (link_write_next),
        .read_page  (read_link_page),
        .read_next  (read_link_next),
        .fix_valid  (fix_valid),
        .fix_page   (fix_page),
        .fix_next   (fix_next),
        .walk_page  (walk_page),
        .walk_next  (walk_next),
        .walk_ready (walk_ready),
        .scan_en    (scan_en)
    );

    logic        thr_write;
    logic [6:0]  cfg_queue;
    logic [11:0] thr_wdata;
    logic [11:0] thr_rdata;
    logic [11:0] occ_rdata;

    qm_queue_table #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_queue_table (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .admit_queue        (admit_queue),
        .admit_occupancy    (admit_occupancy),
        .admit_threshold    (admit_threshold),
        .pending_valid      ({write_pending_valid, admit_pending_valid}),
        .pending_queue      ({write_pending_queue, admit_pending_queue}),
        .pending_words      ({write_pending_words, admit_pending_words}),
        .head_set_valid     (head_set_valid),
        .head_set_queue     (head_set_queue),
        .head_set_page      (head_set_page),
        .commit_valid       (commit_valid),
        .commit_queue       (commit_queue),
        .commit_words       (commit_words),
        .request_queue      (request_queue),
        .request_head_page  (request_head_page),
        .request_head_offset(request_head_offset),
        .request_avail      (request_avail),
        .start_valid        (start_valid),
        .start_words        (start_words),
        .start_refund       (start_refund),
        .head_write_valid   (head_write_valid),
        .head_write_queue   (head_write_queue),
        .head_write_page    (head_write_page),
        .head_write_offset  (head_write_offset),
        .check_queue        (check_queue),
        .check_head_page    (check_head_page),
        .check_head_offset  (check_head_offset),
        .thr_write          (thr_write),
        .cfg_queue          (cfg_queue),
        .thr_wdata          (thr_wdata),
        .thr_rdata          (thr_rdata),
        .occ_rdata          (occ_rdata),
        .scan_en            (scan_en)
    );

    // packet buffer banks
    logic [3:0][63:0] bank_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        qm_bank u_bank (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .write_valid  (write_valid && write_bank == 2'(bank)),
            .write_address(write_address),
            .write_data   (write_data),
            .read_valid   (read_valid && read_bank == 2'(bank)),
            .read_address (read_address),
            .read_data    (bank_data[bank])
        );
    end

    // read mux and egress
    logic [63:0] egress_data;
    logic        egress_last;
    logic        egress_half;
    logic        egress_error;
    logic        ev_length_error;

    qm_read_mux u_read_mux (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .flush          (egress_flush),
        .read_valid     (capture_valid),
        .read_check     (capture_check),
        .read_bank      (capture_bank),
        .read_first     (capture_first),
        .read_linked    (capture_linked),
        .read_last      (capture_last),
        .read_half      (capture_half),
        .read_short     (capture_short),
        .read_length    (capture_length),
        .bank_data      (bank_data),
        .wr_valid       (egress_write),
        .wr_data        (egress_data),
        .wr_last        (egress_last),
        .wr_half        (egress_half),
        .wr_error       (egress_error),
        .mismatch_valid (mismatch_valid),
        .mismatch_length(mismatch_length),
        .mismatch_linked(mismatch_linked),
        .ev_length_error(ev_length_error)
    );

    logic        lan_valid;
    logic [63:0] lan_data;
    logic        lan_last;
    logic        lan_half;
    logic        lan_error;
    logic        lan_pop;
    logic        lan_flush;

    qm_egress_fifo u_egress_fifo (
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .wr_valid  (egress_write),
        .wr_data   (egress_data),
        .wr_last   (egress_last),
        .wr_half   (egress_half),
        .wr_error  (egress_error),
        .used      (egress_used),
        .flush     (egress_flush),
        .lan_clk   (lan_clk),
        .lan_rst_n (lan_reset_n),
        .rd_valid  (lan_valid),
        .rd_data   (lan_data),
        .rd_last   (lan_last),
        .rd_half   (lan_half),
        .rd_error  (lan_error),
        .rd_pop    (lan_pop),
        .rd_flush  (lan_flush),
        .scan_en   (scan_en)
    );

    qm_lan_tx u_lan_tx (
        .clk         (lan_clk),
        .rst_n       (lan_reset_n),
        .rd_valid    (lan_valid),
        .rd_data     (lan_data),
        .rd_last     (lan_last),
        .rd_half     (lan_half),
        .rd_error    (lan_error),
        .rd_pop      (lan_pop),
        .rd_flush    (lan_flush),
        .lan_tx_ready(lan_tx_ready),
        .lan_tx_valid(lan_tx_valid),
        .lan_tx_data (lan_tx_data),
        .lan_tx_last (lan_tx_last),
        .lan_tx_error(lan_tx_error)
    );

    // configuration and counters
    logic        cfg_valid;
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_done;
    logic [31:0] cfg_rdata;
    logic        cfg_error;

    qm_apb_bridge u_apb_bridge (
        .apb_clk    (apb_clk),
        .apb_rst_n  (apb_reset_n),
        .apb_psel   (apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite (apb_pwrite),
        .apb_paddr  (apb_paddr),
        .apb_pwdata (apb_pwdata),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_done   (cfg_done),
        .cfg_rdata  (cfg_rdata),
        .cfg_error  (cfg_error)
    );

    qm_regfile #(
        .NUM_QUEUES(NUM_QUEUES)
    ) u_regfile (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_rdata        (cfg_rdata),
        .cfg_error        (cfg_error),
        .thr_write        (thr_write),
        .cfg_queue        (cfg_queue),
        .thr_wdata        (thr_wdata),
        .thr_rdata        (thr_rdata),
        .occ_rdata        (occ_rdata),
        .ev_drop_malformed(ev_drop_malformed),
        .ev_drop_threshold(ev_drop_threshold),
        .ev_drop_pages    (ev_drop_pages),
        .ev_cut           (ev_cut),
        .ev_commit        (ev_commit),
        .ev_dequeue       (ev_dequeue),
        .ev_empty_request (ev_empty_request),
        .ev_length_error  (ev_length_error),
        .ev_word_written  (ev_word_written),
        .ev_word_read     (ev_word_read),
        .free_count       (free_count),
        .line_drop_gray   (line_drop_gray),
        .scan_en          (scan_en)
    );

endmodule
