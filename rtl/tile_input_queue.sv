// Tile input queue

module tile_input_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arrival_valid,
    input  logic        arrival_keep,
    input  logic [71:0] arrival_flit,
    input  logic        head_release,
    output logic        head_valid,
    output logic [71:0] head_flit
);

    localparam int DEPTH = 6;

    logic [71:0] entry [DEPTH];
    logic [2:0]  count;
    logic [DEPTH-1:0] write_here;

    assign head_valid = (count != 3'd0);
    assign head_flit = entry[0];

    // Write an arrival behind the last entry that stays
    // A flit that bypasses into the receive FIFO is written here too but not counted; that entry is free anyway.
    // The first free entry takes arrival_flit in every cycle, with or without an arrival: only
    // arrival_keep counts it. arrival_valid comes from the link late in the cycle, and as a
    // select of 432 flit bits it missed setup in the routed tile.
    always_comb begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            write_here[slot] = head_release ? (count == 3'(slot + 1)) : (count == 3'(slot));
        end
    end

    // Shift toward the head on a release
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (write_here[slot]) begin
                entry[slot] <= arrival_flit;
            end else if (head_release && (slot < DEPTH - 1)) begin
                entry[slot] <= entry[(slot + 1) % DEPTH];
            end
        end
    end

    // Count the kept entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
        end else begin
            count <= count + 3'(arrival_keep) - 3'(head_release);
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
            assert (!(arrival_keep && !head_release && (count == 3'(DEPTH)))) else $error("tile_input_queue: overflow");
            assert (!(head_release && (count == 3'd0))) else $error("tile_input_queue: release of an empty queue");
            assert (!(arrival_keep && !arrival_valid)) else $error("tile_input_queue: kept arrival without a flit");
        end
    end

endmodule
