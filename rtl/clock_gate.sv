// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Use the kit's latch-based gate so the enable cannot glitch the clock
    ICGx1_ASAP7_75t_R gate_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
