// Event counter

module event_counter #(
    parameter int WIDTH = 32,
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [WIDTH-1:0]      count
);

    logic enable;
    logic counter_clk;

    // Clock the counter only when it changes
    assign enable = ~rst_n | clear | (step != '0);

    clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        if (!rst_n || clear) begin
            count <= '0;
        end else begin
            count <= count + WIDTH'(step);
        end
    end

endmodule
