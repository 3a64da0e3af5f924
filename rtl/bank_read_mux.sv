// Bank column read mux

module bank_read_mux (
    input  logic [3:0]   select,
    input  logic [255:0] bank_data,
    output logic [63:0]  read_data
);

    // Gate each bank with its one-hot select so an idle bank's output never reaches the result
    always_comb begin
        read_data = '0;
        for (int bank = 0; bank < 4; bank++) begin
            read_data = read_data | (bank_data[64*bank +: 64] & {64{select[bank]}});
        end
    end

endmodule
