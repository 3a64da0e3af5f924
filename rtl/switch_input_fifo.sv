// Switch input FIFO

module switch_input_fifo #(
    parameter int DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        write,
    input  logic [71:0] write_flit,
    input  logic        pop,
    output logic [3:0]  head_port,
    output logic [67:0] head_body,
    output logic        head_valid,
    output logic        credit
);

    logic [DEPTH-1:0][67:0] entry_body;
    logic [DEPTH-1:0][3:0]  entry_port;
    logic [DEPTH-1:0]       write_select;
    logic [DEPTH-1:0]       read_select;
    logic [DEPTH-1:0]       second_select;
    logic [DEPTH-1:0]       occupancy;
    logic [DEPTH-1:0]       occupancy_kept;
    logic [DEPTH-1:0]       occupancy_popped;
    logic [3:0]             second_port;
    logic [3:0]             following_port;

    // Storage, one clock gate per entry
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [71:0] stored;

        assign entry_enable = write & write_select[index];

        clock_gate u_clock_gate (
            .clk      (clk),
            .enable   (entry_enable),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_flit;
        end

        assign entry_body[index] = stored[67:0];
        assign entry_port[index] = stored[71:68];
    end

    // Occupancy in thermometer code, bit k set while more than k flits are held
    // Both successors are prepared so that pop, which arrives late from the arbiters, only selects.
    assign occupancy_kept = write ? {occupancy[DEPTH-2:0], 1'b1} : occupancy;
    assign occupancy_popped = write ? occupancy : {1'b0, occupancy[DEPTH-1:1]};

    // One-hot pointers
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            write_select <= DEPTH'(1);
            read_select <= DEPTH'(1);
            occupancy <= '0;
        end else begin
            if (write) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            occupancy <= pop ? occupancy_popped : occupancy_kept;
        end
    end

    // Head flit body
    onehot_mux #(
        .INPUTS(DEPTH),
        .WIDTH (68)
    ) u_head_mux (
        .select  (read_select),
        .data_in (entry_body),
        .data_out(head_body)
    );

    // Port field of the entry behind the head
    assign second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    onehot_mux #(
        .INPUTS(DEPTH),
        .WIDTH (4)
    ) u_second_mux (
        .select  (second_select),
        .data_in (entry_port),
        .data_out(second_port)
    );

    assign following_port = occupancy[1] ? second_port : write_flit[71:68];

    // Keep the head's port field in its own register, so the arbiters start from a flop
    always_ff @(posedge clk) begin
        if (pop) begin
            head_port <= following_port;
        end else if (!occupancy[0]) begin
            head_port <= write_flit[71:68];
        end
    end

    assign head_valid = occupancy[0];

    // Return one credit per flit that leaves
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

    // Check occupancy limits and the head port copy
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(write && occupancy[DEPTH-1]))
                else $error("switch input FIFO overflow");
            assert (!(pop && !occupancy[0]))
                else $error("switch input FIFO popped while empty");
            for (int index = 0; index < DEPTH; index++) begin
                assert (!(occupancy[0] && read_select[index] && head_port != entry_port[index]))
                    else $error("switch input FIFO head port copy differs from the head entry");
            end
        end
    end

endmodule
