// Four-state reset bench of the cluster

`timescale 1ns/1ps

module four_state_tb;

    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 32;

    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic [19:0] axi_awaddr = '0;
    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [1:0]  axi_bresp;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [19:0] axi_araddr = '0;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;
    logic [71:0] mesh_in_flit = '0;
    logic        mesh_in_valid = 1'b0;
    logic        mesh_in_credit;
    logic [71:0] mesh_out_flit;
    logic        mesh_out_valid;
    logic        mesh_out_credit = 1'b0;
    logic        scan_en = 1'b0;
    logic [17:0] scan_in = '0;
    logic [17:0] scan_out;

    int samples = 0;
    int errors = 0;

    cluster dut (.*);

    // Clocks: cfg_clk rises on every second clk edge
    always #0.53333 clk = ~clk;
    always @(posedge clk) cfg_clk <= ~cfg_clk;

    // One signal, X or Z in any bit
    task automatic check(input string name, input logic [127:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 40) begin
                $display("ERROR %0t: %s has X or Z: %h", $realtime, name, value);
            end
        end
    endtask

    // Data buses count only while their valid is high
    task automatic check_cluster();
        check("axi_awready", axi_awready);
        check("axi_wready", axi_wready);
        check("axi_bvalid", axi_bvalid);
        check("axi_bresp", axi_bresp);
        check("axi_arready", axi_arready);
        check("axi_rvalid", axi_rvalid);
        check("axi_rresp", axi_rresp);
        if (axi_rvalid !== 1'b0) check("axi_rdata", axi_rdata);
        check("mesh_in_credit", mesh_in_credit);
        check("mesh_out_valid", mesh_out_valid);
        if (mesh_out_valid !== 1'b0) check("mesh_out_flit", mesh_out_flit);
        check("scan_out", scan_out);
    endtask

`define CHECK_TILE(T) \
        check(`"T.tx_valid`", dut.T.tx_valid); \
        if (dut.T.tx_valid !== 1'b0) check(`"T.tx_flit`", dut.T.tx_flit); \
        check(`"T.rx_credit`", dut.T.rx_credit); \
        check(`"T.ctl_halted`", dut.T.ctl_halted); \
        check(`"T.ctl_illegal`", dut.T.ctl_illegal); \
        check(`"T.ctl_mac`", dut.T.ctl_mac); \
        check(`"T.ctl_mailbox`", dut.T.ctl_mailbox); \
        check(`"T.ctl_sw_drop`", dut.T.ctl_sw_drop); \
        check(`"T.bist_busy`", dut.T.bist_busy); \
        check(`"T.bist_done`", dut.T.bist_done); \
        check(`"T.bist_fail`", dut.T.bist_fail); \
        check(`"T.scan_out`", dut.T.scan_out);

    task automatic check_tiles();
        `CHECK_TILE(u_tile0)
        `CHECK_TILE(u_tile1)
        `CHECK_TILE(u_tile2)
        `CHECK_TILE(u_tile3)
        `CHECK_TILE(u_tile4)
        `CHECK_TILE(u_tile5)
        `CHECK_TILE(u_tile6)
        `CHECK_TILE(u_tile7)
    endtask

    // Sample between edges
    task automatic sample();
        @(negedge clk);
        check_cluster();
        check_tiles();
        samples++;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        $display("four_state_tb: both resets low for %0d clk cycles, inputs at 0", RESET_CYCLES);
        repeat (RESET_CYCLES - 1) @(posedge clk);
        // Last cycle of reset
        sample();
        @(posedge cfg_clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("four_state_tb: resets released at %0t, checking %0d idle cycles", $realtime, IDLE_CYCLES);
        repeat (IDLE_CYCLES) sample();
        $display("four_state_tb: %0d samples of 8 tiles and the cluster ports, %0d unknown values", samples, errors);
        if (errors == 0) $display("FOUR-STATE PASS");
        else $display("FOUR-STATE FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #10000;
        $display("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
