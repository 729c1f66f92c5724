// Page link table

module qm_link_table (
    input  logic       clk,
    input  logic       write_valid,
    input  logic [6:0] write_page,
    input  logic [6:0] write_next,
    input  logic [6:0] read_page,
    output logic [6:0] read_next,
    input  logic       fix_valid,
    input  logic [6:0] fix_page,
    output logic [6:0] fix_next,
    input  logic [6:0] walk_page,
    output logic [6:0] walk_next,
    output logic       walk_ready,
    input  logic       scan_en
);

    logic [6:0] next_page [128];

    // gate each row's clock with its write enable
    for (genvar row = 0; row < 128; row++) begin : g_row
        logic       row_clock;
        logic [6:0] row_next;

        qm_clock_gate u_gate (
            .clk    (clk),
            .enable (write_valid && write_page == 7'(row)),
            .scan_en(scan_en),
            .gclk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_next <= write_next;
        end

        assign next_page[row] = row_next;
    end

    assign read_next = next_page[read_page];

    // The reader's head fix and the free walker share a port, and the walker
    // waits because it only runs after an abort.
    logic [6:0] shared_page;

    assign shared_page = fix_valid ? fix_page : walk_page;
    assign fix_next    = next_page[shared_page];
    assign walk_next   = fix_next;
    assign walk_ready  = !fix_valid;

endmodule
