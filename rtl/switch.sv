// Cluster flit switch

module switch (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [8:0][71:0] in_flit,
    input  logic [8:0]       in_valid,
    output logic [8:0]       in_credit,
    output logic [8:0][71:0] out_flit,
    output logic [8:0]       out_valid,
    input  logic [8:0]       out_credit,
    input  logic [7:0]       tile_reset,
    input  logic [7:0]       tile_test,
    input  logic             mesh_hold,
    input  logic             mesh_credit_load,
    input  logic [3:0]       mesh_credit_value,
    output logic [7:0]       mesh_credit_level,
    output logic [7:0]       tile_output_idle,
    output logic [8:0]       drop_port,
    output logic [8:0]       drop_blocked
);

    localparam int MESH = 8;

    logic [7:0]       reset_seen;
    logic [7:0]       test_seen;
    logic             hold_seen;
    logic             credit_load_seen;
    logic [3:0]       credit_value_seen;
    logic [8:0][3:0]  head_port;
    logic [8:0][67:0] head_body;
    logic [8:0]       head_valid;
    logic [8:0]       head_bad_port;
    logic [8:0][8:0]  request;
    logic [8:0][8:0]  grant;
    logic [8:0][8:0]  grant_to_input;
    logic [8:0]       pop;

    // Register control inputs at the switch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= '1;
            test_seen <= '0;
            hold_seen <= 1'b0;
            credit_load_seen <= 1'b0;
            credit_value_seen <= '0;
        end else begin
            reset_seen <= tile_reset;
            test_seen <= tile_test;
            hold_seen <= mesh_hold;
            credit_load_seen <= mesh_credit_load;
            credit_value_seen <= mesh_credit_value;
        end
    end

    // Input FIFOs, six flits from each tile and eight from the mesh
    for (genvar port = 0; port < 9; port++) begin : g_input
        logic clear;

        if (port == MESH) begin : g_mesh
            assign clear = 1'b0;

            switch_input_fifo #(
                .DEPTH(8)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (clear),
                .write     (in_valid[port]),
                .write_flit(in_flit[port]),
                .pop       (pop[port]),
                .head_port (head_port[port]),
                .head_body (head_body[port]),
                .head_valid(head_valid[port]),
                .credit    (in_credit[port])
            );
        end else begin : g_tile
            assign clear = reset_seen[port];

            switch_input_fifo #(
                .DEPTH(6)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (clear),
                .write     (in_valid[port]),
                .write_flit(in_flit[port]),
                .pop       (pop[port]),
                .head_port (head_port[port]),
                .head_body (head_body[port]),
                .head_valid(head_valid[port]),
                .credit    (in_credit[port])
            );
        end

        // Decode the destination of the head flit
        assign head_bad_port[port] = head_valid[port] & (head_port[port] > 4'd8);

        for (genvar target = 0; target < 9; target++) begin : g_request
            assign request[target][port] = head_valid[port] & (head_port[port] == 4'(target));
        end
    end

    // Pop a head that won its output or names no port
    for (genvar port = 0; port < 9; port++) begin : g_pop
        for (genvar target = 0; target < 9; target++) begin : g_column
            assign grant_to_input[port][target] = grant[target][port];
        end

        assign pop[port] = head_bad_port[port] | (grant_to_input[port] != '0);
    end

    // Output ports
    for (genvar target = 0; target < 9; target++) begin : g_output
        if (target == MESH) begin : g_mesh
            switch_output #(
                .CREDITS (8),
                .LOADABLE(1'b1)
            ) u_output (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .request      (request[target]),
                .head_body    (head_body),
                .block        (1'b0),
                .hold         (hold_seen),
                .credit_reset (1'b0),
                .credit_load  (credit_load_seen),
                .credit_value (credit_value_seen),
                .credit_return(out_credit[target]),
                .grant        (grant[target]),
                .out_flit     (out_flit[target]),
                .out_valid    (out_valid[target]),
                .dropped      (drop_blocked[target]),
                .credit_level (mesh_credit_level)
            );
        end else begin : g_tile
            logic [5:0] credit_level;

            switch_output #(
                .CREDITS (6),
                .LOADABLE(1'b0)
            ) u_output (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .request      (request[target]),
                .head_body    (head_body),
                .block        (reset_seen[target] | test_seen[target]),
                .hold         (1'b0),
                .credit_reset (reset_seen[target]),
                .credit_load  (1'b0),
                .credit_value (4'd0),
                .credit_return(out_credit[target]),
                .grant        (grant[target]),
                .out_flit     (out_flit[target]),
                .out_valid    (out_valid[target]),
                .dropped      (drop_blocked[target]),
                .credit_level (credit_level)
            );

            assign tile_output_idle[target] = !out_valid[target];
        end
    end

    // Report flits dropped for a port code above 8
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_port <= '0;
        end else begin
            drop_port <= head_bad_port;
        end
    end

endmodule
