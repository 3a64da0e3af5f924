// Integer register file

module int_regfile (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [4:0]  read0_address,
    output logic [31:0] read0_data,
    input  logic [4:0]  read1_address,
    output logic [31:0] read1_data,

    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [31:0] write_data
);

    // x0 has no row
    logic [31:1][31:0] rows;

    // Write each row on its own gated clock
    for (genvar row = 1; row < 32; row++) begin : register_row
        logic        row_clock;
        logic [31:0] row_data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (write_enable && (write_address == 5'(row))),
            .scan_en   (scan_en),
            .gated_clk (row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_data <= write_data;
        end

        assign rows[row] = row_data;
    end

    // Read with AND-OR muxes
    always_comb begin
        read0_data = '0;
        read1_data = '0;
        for (int row = 1; row < 32; row++) begin
            read0_data = read0_data | (rows[row] & {32{read0_address == 5'(row)}});
            read1_data = read1_data | (rows[row] & {32{read1_address == 5'(row)}});
        end
    end

endmodule
