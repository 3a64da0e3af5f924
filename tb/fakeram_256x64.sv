// Behavioural model of fakeram_256x64

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [256];

    string       fault_target;
    int          fault_bit;
    logic [63:0] fault_mask;

    // Find whether this instance carries the planted fault
    // The target's dot-separated names must appear in the path in order. A flattened netlist keeps
    // the names but may join them with '/' or prefix them (u_tile5.u_u_local_store.bank[2]), so
    // each name is searched for on its own after the previous one.
    function automatic int find_from(string path, string name, int from);
        for (int start = from; start + name.len() <= path.len(); start++) begin
            if (path.substr(start, start + name.len() - 1) == name) begin
                return start + name.len();
            end
        end
        return -1;
    endfunction

    function automatic bit path_contains(string path, string target);
        int position = 0;
        int name_start = 0;
        if (target.len() == 0) begin
            return 1'b0;
        end
        for (int index = 0; index <= target.len(); index++) begin
            if (index == target.len() || target[index] == ".") begin
                if (index > name_start) begin
                    position = find_from(path, target.substr(name_start, index - 1), position);
                    if (position < 0) begin
                        return 1'b0;
                    end
                end
                name_start = index + 1;
            end
        end
        return 1'b1;
    endfunction

    // Read the fault plusargs
    initial begin
        fault_mask = 64'd0;
        fault_bit = 0;
        if ($value$plusargs("bist_fault=%s", fault_target)) begin
            void'($value$plusargs("bist_fault_bit=%d", fault_bit));
            if (path_contains($sformatf("%m"), fault_target)) begin
                fault_mask = 64'd1 << fault_bit;
                $display("fakeram_256x64: %m reads bit %0d stuck at 0", fault_bit);
            end
        end
    end

    // Write the whole word and register the read on an enabled edge
    always @(posedge clk) begin
        if (ce_in) begin
            if ($isunknown(we_in) || $isunknown(addr_in)) begin
                for (int row = 0; row < 256; row++) begin
                    memory[row] <= 'x;
                end
                $display("fakeram_256x64: %m unknown we_in %b or addr_in %h with ce_in high", we_in, addr_in);
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in] & ~fault_mask;
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
