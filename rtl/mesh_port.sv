// Mesh port registers

module mesh_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic        scan_en,
    input  logic [71:0] mesh_in_flit,
    input  logic        mesh_in_valid,
    output logic        mesh_in_credit,
    output logic [71:0] mesh_out_flit,
    output logic        mesh_out_valid,
    input  logic        mesh_out_credit,
    output logic [71:0] switch_in_flit,
    output logic        switch_in_valid,
    input  logic        switch_in_credit,
    input  logic [71:0] switch_out_flit,
    input  logic        switch_out_valid,
    output logic        switch_out_credit,
    output logic        reset_drop
);

    logic in_clk;
    logic out_clk;

    // Inbound flit
    clock_gate u_in_clock_gate (
        .clk      (clk),
        .enable   (mesh_in_valid),
        .scan_en  (scan_en),
        .gated_clk(in_clk)
    );

    always_ff @(posedge in_clk) begin
        switch_in_flit <= mesh_in_flit;
    end

    // Outbound flit
    clock_gate u_out_clock_gate (
        .clk      (clk),
        .enable   (switch_out_valid),
        .scan_en  (scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        mesh_out_flit <= switch_out_flit;
    end

    // Valid and credit registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            switch_in_valid <= 1'b0;
            mesh_out_valid <= 1'b0;
            mesh_in_credit <= 1'b0;
            switch_out_credit <= 1'b0;
        end else begin
            switch_in_valid <= mesh_in_valid;
            mesh_out_valid <= switch_out_valid;
            mesh_in_credit <= switch_in_credit;
            switch_out_credit <= mesh_out_credit;
        end
    end

    // Flag a flit that arrives while the core is in reset
    // This register runs on clk but is reset by cfg_rst_n, because DROP_MESH_RESET counts through a
    // core reset.
    always_ff @(posedge clk) begin
        if (!cfg_rst_n) begin
            reset_drop <= 1'b0;
        end else begin
            reset_drop <= mesh_in_valid & ~rst_n;
        end
    end

endmodule
