// Free page stack

module qm_free_stack (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pop,
    output logic [6:0] pop_page,
    input  logic       push_read_valid,
    input  logic [6:0] push_read_page,
    input  logic       push_write_valid,
    input  logic [6:0] push_write_page,
    output logic [7:0] free_count
);

    // Free pages below the top are kept as one bit per page, and the next
    // top is the lowest free page. This holds the same pages as an array of
    // page numbers in an eighth of the flops.
    logic [127:0] free_map;
    logic [6:0]   top;
    logic         top_valid;
    logic [7:0]   count;

    // find the lowest free page
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  group_bits;
    logic [2:0]  member;
    logic        map_any;
    logic [6:0]  lowest;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_any[g] = free_map[g*8 +: 8] != 8'd0;
        end

        group = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if (group_any[g]) begin
                group = 4'(g);
            end
        end

        group_bits = free_map[group*8 +: 8];

        member = 3'd0;
        for (int b = 7; b >= 0; b--) begin
            if (group_bits[b]) begin
                member = 3'(b);
            end
        end
    end

    assign map_any = group_any != 16'd0;
    assign lowest  = {group, member};

    // refill the top from the map, or from a push when the map is empty
    logic       refill;
    logic       from_map;
    logic       from_push;
    logic [6:0] push_first;
    logic       push_any;

    assign refill     = pop || !top_valid;
    assign push_any   = push_read_valid || push_write_valid;
    assign push_first = push_read_valid ? push_read_page : push_write_page;
    assign from_map   = refill && map_any;
    assign from_push  = refill && !map_any && push_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map  <= {{127{1'b1}}, 1'b0};
            top       <= 7'd0;
            top_valid <= 1'b1;
            count     <= 8'd128;
        end else begin
            for (int p = 0; p < 128; p++) begin
                if (from_map && lowest == 7'(p)) begin
                    free_map[p] <= 1'b0;
                end else if (push_read_valid && push_read_page == 7'(p) && !(from_push && push_read_valid)) begin
                    free_map[p] <= 1'b1;
                end else if (push_write_valid && push_write_page == 7'(p) && !(from_push && !push_read_valid)) begin
                    free_map[p] <= 1'b1;
                end
            end

            if (from_map) begin
                top <= lowest;
            end else if (from_push) begin
                top <= push_first;
            end

            if (refill) begin
                top_valid <= map_any || push_any;
            end

            count <= count + 8'(push_read_valid) + 8'(push_write_valid) - 8'(pop);
        end
    end

    assign pop_page   = top;
    assign free_count = count;

    // check page ownership
    function automatic logic is_free(input logic [6:0] page);
        return free_map[page] || (top_valid && top == page);
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(pop && !top_valid))
                else $error("free stack popped empty");
            assert (count <= 8'd128)
                else $error("free count above 128");
            assert (!(push_read_valid && is_free(push_read_page)))
                else $error("page %0d pushed by the reader while free", push_read_page);
            assert (!(push_write_valid && is_free(push_write_page)))
                else $error("page %0d pushed by the writer while free", push_write_page);
            assert (!(push_read_valid && push_write_valid && push_read_page == push_write_page))
                else $error("page %0d pushed twice in one cycle", push_read_page);
        end
    end

endmodule
