// One-hot multiplexer

module onehot_mux #(
    parameter int INPUTS = 2,
    parameter int WIDTH = 1
) (
    input  logic [INPUTS-1:0]            select,
    input  logic [INPUTS-1:0][WIDTH-1:0] data_in,
    output logic [WIDTH-1:0]             data_out
);

    // AND-OR of the selected input
    always_comb begin
        data_out = '0;
        for (int index = 0; index < INPUTS; index++) begin
            data_out = data_out | (data_in[index] & {WIDTH{select[index]}});
        end
    end

endmodule
