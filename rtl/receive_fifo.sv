// Channel receive FIFO

module receive_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [63:0] write_data,
    input  logic        read,
    output logic [63:0] head_data,
    output logic [1:0]  count
);

    logic [63:0] tail_data;

    // Keep the head in the first entry
    // An entry that is free after this cycle takes write_data whether or not write is set: only
    // count says what is held. write comes from the link late in the cycle, and as a load enable
    // of 128 data bits it missed setup in the routed tile.
    always_ff @(posedge clk) begin
        if (read && (count == 2'd2)) begin
            head_data <= tail_data;
        end else if ((count == 2'd0) || ((count == 2'd1) && read)) begin
            head_data <= write_data;
        end
    end

    // Fill the second entry behind a head that stays
    always_ff @(posedge clk) begin
        if (((count == 2'd1) && !read) || ((count == 2'd2) && read)) begin
            tail_data <= write_data;
        end
    end

    // Count the entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count + 2'(write) - 2'(read);
        end
    end

    // Checks start after the first reset
    // Before it, rst_n and the registers hold power-on values: the tile's rst_n comes from a cluster
    // register that takes its reset value only at the first clock edge.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the occupancy
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(write && !read && (count == 2'd2))) else $error("receive_fifo: overflow");
            assert (!(read && (count == 2'd0))) else $error("receive_fifo: underflow");
        end
    end

endmodule
