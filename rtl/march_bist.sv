// March C- controller

module march_bist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bist_start,
    input  logic [511:0] bank_read_data,
    output logic         bank_enable,
    output logic         bank_write,
    output logic [7:0]   bank_address,
    output logic         bank_value,
    output logic         bist_busy,
    output logic         bist_done,
    output logic [7:0]   bist_fail
);

    // Element numbers
    localparam logic [2:0] WRITE_ZERO_UP = 3'd0;
    localparam logic [2:0] ZERO_ONE_UP = 3'd1;
    localparam logic [2:0] ONE_ZERO_UP = 3'd2;
    localparam logic [2:0] ZERO_ONE_DOWN = 3'd3;
    localparam logic [2:0] ONE_ZERO_DOWN = 3'd4;
    localparam logic [2:0] READ_ZERO_UP = 3'd5;
    localparam logic [2:0] DRAIN = 3'd6;

    logic [2:0] element;
    logic [7:0] address;
    logic       write_phase;
    logic       check;
    logic       expect_one;

    logic       paired_element;
    logic       descending;
    logic       operation_write;
    logic       operation_read;
    logic       read_one;
    logic       last_address;
    logic       element_end;
    logic [7:0] mismatch;

    // Decode the current operation
    assign paired_element = (element == ZERO_ONE_UP) || (element == ONE_ZERO_UP) || (element == ZERO_ONE_DOWN) || (element == ONE_ZERO_DOWN);
    assign descending = (element == ZERO_ONE_DOWN) || (element == ONE_ZERO_DOWN);
    assign operation_write = (element == WRITE_ZERO_UP) || (paired_element && write_phase);
    assign operation_read = (paired_element && !write_phase) || (element == READ_ZERO_UP);
    assign read_one = (element == ONE_ZERO_UP) || (element == ONE_ZERO_DOWN);
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign element_end = last_address && (write_phase || !paired_element);

    // Drive the bank pins
    assign bank_enable = bist_busy && (element != DRAIN);
    assign bank_write = operation_write;
    assign bank_address = address;
    assign bank_value = (element == ZERO_ONE_UP) || (element == ZERO_ONE_DOWN);

    // Sequence the elements
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            element <= WRITE_ZERO_UP;
            address <= 8'd0;
            write_phase <= 1'b0;
        end else if (bist_start) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            element <= WRITE_ZERO_UP;
            address <= 8'd0;
            write_phase <= 1'b0;
        end else if (bist_busy) begin
            if (element == DRAIN) begin
                bist_busy <= 1'b0;
                bist_done <= 1'b1;
            end else if (element_end) begin
                element <= element + 3'd1;
                address <= (element == ONE_ZERO_UP || element == ZERO_ONE_DOWN) ? 8'd255 : 8'd0;
                write_phase <= 1'b0;
            end else if (paired_element && !write_phase) begin
                write_phase <= 1'b1;
            end else begin
                address <= descending ? address - 8'd1 : address + 8'd1;
                write_phase <= 1'b0;
            end
        end
    end

    // Register the read expectation
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check <= 1'b0;
            expect_one <= 1'b0;
        end else begin
            check <= bist_busy && !bist_start && operation_read;
            expect_one <= read_one;
        end
    end

    // Compare every bank against the expected word
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            mismatch[bank] = |(bank_read_data[64*bank +: 64] ^ {64{expect_one}});
        end
    end

    // Record failures
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_fail <= 8'd0;
        end else if (bist_start) begin
            bist_fail <= 8'd0;
        end else if (check) begin
            bist_fail <= bist_fail | mismatch;
        end
    end

endmodule
