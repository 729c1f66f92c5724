// Packet buffer bank

module qm_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_valid,
    input  logic [8:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_valid,
    input  logic [8:0]  read_address,
    output logic [63:0] read_data
);

    logic        write_valid_q;
    logic [8:0]  write_address_q;
    logic [63:0] write_data_q;
    logic        read_valid_q;
    logic [8:0]  read_address_q;
    logic [63:0] macro_data;
    logic [63:0] capture;

    // register the macro inputs beside its pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            read_valid_q  <= 1'b0;
        end else begin
            write_valid_q <= write_valid;
            read_valid_q  <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_address_q <= write_address;
        write_data_q    <= write_data;
        read_address_q  <= read_address;
    end

    // low word north, high word south
    qm_sram_512x32 u_low (
        .clk          (clk),
        .write_enable (write_valid_q),
        .write_address(write_address_q),
        .write_data   (write_data_q[31:0]),
        .read_enable  (read_valid_q),
        .read_address (read_address_q),
        .read_data    (macro_data[31:0])
    );

    qm_sram_512x32 u_high (
        .clk          (clk),
        .write_enable (write_valid_q),
        .write_address(write_address_q),
        .write_data   (write_data_q[63:32]),
        .read_enable  (read_valid_q),
        .read_address (read_address_q),
        .read_data    (macro_data[63:32])
    );

    // Capture every cycle with no enable, because the macro's clock-to-output
    // leaves no room for a mux in front of this register.
    always_ff @(posedge clk) begin
        capture <= macro_data;
    end

    assign read_data = capture;

endmodule
