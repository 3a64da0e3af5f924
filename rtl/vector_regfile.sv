// Vector register file

module vector_regfile #(
    parameter int ROWS = 30
) (
    input  logic            clk,
    input  logic            scan_en,

    // One-hot row selects; all zero reads 0
    // Port 3 reads the odd register of a pair: its select is one-hot by pair.
    input  logic [ROWS-1:0] read0_select,
    output logic [63:0]     read0_data,
    input  logic [ROWS-1:0] read1_select,
    output logic [63:0]     read1_data,
    input  logic [ROWS-1:0] read2_select,
    output logic [63:0]     read2_data,
    input  logic [ROWS/2-1:0] read3_select,
    output logic [63:0]     read3_data,
    input  logic [ROWS-1:0] read4_select,
    output logic [63:0]     read4_data,

    input  logic [1:0]      lane_write_enable,
    input  logic [4:0]      lane_write_address,
    input  logic [63:0]     lane_write_data,
    input  logic            move_write_enable,
    input  logic [4:0]      move_write_address,
    input  logic [63:0]     move_write_data,
    input  logic            load_write_enable,
    input  logic [4:0]      load_write_address,
    input  logic [63:0]     load_write_data
);

    logic [ROWS-1:0][63:0] storage;

    logic [ROWS-1:0] lane_hit;
    logic [ROWS-1:0] move_hit;
    logic [ROWS-1:0] load_hit;

    // Decode the write addresses
    // v30 and v31 have no row, so a write to them hits none.
    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            lane_hit[row] = lane_write_address == 5'(row);
            move_hit[row] = move_write_enable && move_write_address == 5'(row);
            load_hit[row] = load_write_enable && load_write_address == 5'(row);
        end
    end

    // Select read data with one-hot AND-OR muxes
    always_comb begin
        read0_data = '0;
        read1_data = '0;
        read2_data = '0;
        read3_data = '0;
        read4_data = '0;
        for (int row = 0; row < ROWS; row++) begin
            read0_data = read0_data | ({64{read0_select[row]}} & storage[row]);
            read1_data = read1_data | ({64{read1_select[row]}} & storage[row]);
            read2_data = read2_data | ({64{read2_select[row]}} & storage[row]);
            if (row % 2 == 1) begin
                read3_data = read3_data | ({64{read3_select[row / 2]}} & storage[row]);
            end
            read4_data = read4_data | ({64{read4_select[row]}} & storage[row]);
        end
    end

    // Store rows as gated 32-bit halves
    // The three write ports never hit one half in the same cycle (asserted in the vector unit),
    // so the write data is a select among the ports and the half's clock is gated off when no
    // port writes it.
    for (genvar row = 0; row < ROWS; row++) begin : g_row
        for (genvar half = 0; half < 2; half++) begin : g_half
            logic        lane_select;
            logic        write_enable;
            logic        row_clk;
            logic [31:0] write_data;
            logic [31:0] value;

            assign lane_select = lane_hit[row] && lane_write_enable[half];
            assign write_enable = lane_select || move_hit[row] || load_hit[row];

            // The move port comes last and takes no select: its enable carries the late kill
            // of a branch resolved in EX, which as a select of 64 data bits missed setup in the
            // routed tile of run tile route 5. A killed move leaves the half's clock gated off.
            assign write_data = load_hit[row] ? load_write_data[32*half +: 32]
                              : lane_select ? lane_write_data[32*half +: 32]
                              : move_write_data[32*half +: 32];

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always_ff @(posedge row_clk) begin
                value <= write_data;
            end

            assign storage[row][32*half +: 32] = value;
        end
    end

endmodule
