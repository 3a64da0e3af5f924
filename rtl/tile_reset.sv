// Tile reset registers

module tile_reset (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] tile_hold,
    output logic [7:0] tile_rst_n
);

    // Combine the cluster reset with each tile's hold
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_rst_n <= '0;
        end else begin
            tile_rst_n <= ~tile_hold;
        end
    end

endmodule
