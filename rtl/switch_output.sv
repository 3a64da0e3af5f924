// Switch output port

module switch_output #(
    parameter int CREDITS = 6,
    parameter bit LOADABLE = 1'b0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [8:0]         request,
    input  logic [8:0][67:0]   head_body,
    input  logic               block,
    input  logic               hold,
    input  logic               credit_reset,
    input  logic               credit_load,
    input  logic [3:0]         credit_value,
    input  logic               credit_return,
    output logic [8:0]         grant,
    output logic [71:0]        out_flit,
    output logic               out_valid,
    output logic               dropped,
    output logic [CREDITS-1:0] credit_level
);

    logic [8:0]         priority_mask;
    logic [8:0]         masked_request;
    logic [8:0]         masked_winner;
    logic [8:0]         plain_winner;
    logic [8:0]         winner;
    logic               any_request;
    logic               eligible;
    logic               granted;
    logic               send;
    logic               output_clk;
    logic [67:0]        selected_body;
    logic [3:0]         source_port;
    logic [CREDITS-1:0] loaded_level;
    logic [CREDITS-1:0] level_kept;
    logic [CREDITS-1:0] level_sent;

    // Round-robin arbiter, lowest input after the last winner first
    assign masked_request = request & priority_mask;
    assign masked_winner = masked_request & ~(masked_request - 9'd1);
    assign plain_winner = request & ~(request - 9'd1);
    assign winner = (masked_request != '0) ? masked_winner : plain_winner;

    // Qualify with the credit, hold and drop state of this output
    assign any_request = (request != '0);
    assign eligible = block | (credit_level[0] & ~hold);
    assign granted = any_request & eligible;
    assign send = granted & ~block;
    assign grant = winner & {9{eligible}};

    // Move the priority past the winner
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= '0;
        end else if (granted) begin
            for (int index = 0; index < 9; index++) begin
                priority_mask[index] <= (winner & ((9'd1 << index) - 9'd1)) != '0;
            end
        end
    end

    // Crossbar column
    onehot_mux #(
        .INPUTS(9),
        .WIDTH (68)
    ) u_crossbar (
        .select  (winner),
        .data_in (head_body),
        .data_out(selected_body)
    );

    // Replace the port field with the source port
    always_comb begin
        source_port = '0;
        for (int index = 0; index < 9; index++) begin
            source_port = source_port | (4'(index) & {4{winner[index]}});
        end
    end

    // Output register, loaded only for a flit that is sent
    clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (send),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_flit <= {source_port, selected_body};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            dropped <= 1'b0;
        end else begin
            out_valid <= send;
            dropped <= granted & block;
        end
    end

    // Credits toward the receiver in thermometer code, bit k set while more than k are held
    // A shift keeps adders off the late send path, and a credit returned while full saturates,
    // because software may load the mesh count while credits are still on their way back.
    always_comb begin
        for (int index = 0; index < CREDITS; index++) begin
            loaded_level[index] = (credit_value > 4'(index));
        end
    end

    assign level_kept = credit_return ? {credit_level[CREDITS-2:0], 1'b1} : credit_level;
    assign level_sent = credit_return ? credit_level : {1'b0, credit_level[CREDITS-1:1]};

    always_ff @(posedge clk) begin
        if (!rst_n || credit_reset) begin
            credit_level <= '1;
        end else if (credit_load) begin
            credit_level <= loaded_level;
        end else begin
            credit_level <= send ? level_sent : level_kept;
        end
    end

    // Check credit limits
    always @(posedge clk) begin
        if (rst_n && !credit_reset) begin
            assert (!(send && !credit_level[0]))
                else $error("switch output sent without a credit");
            assert (LOADABLE || !(credit_return && !send && credit_level[CREDITS-1]))
                else $error("switch output credit returned beyond the receiver depth");
        end
    end

endmodule
