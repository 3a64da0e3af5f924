// Tringa cluster

module cluster (
    input  logic        clk,
    input  logic        cfg_clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic [19:0] axi_awaddr,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    output logic [1:0]  axi_bresp,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [19:0] axi_araddr,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    input  logic [71:0] mesh_in_flit,
    input  logic        mesh_in_valid,
    output logic        mesh_in_credit,
    output logic [71:0] mesh_out_flit,
    output logic        mesh_out_valid,
    input  logic        mesh_out_credit,
    input  logic        scan_en,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    logic             write_request;
    logic [19:2]      write_address;
    logic [7:0]       write_data;
    logic             write_strobe;
    logic             write_done;
    logic             write_error;
    logic             read_request;
    logic [19:2]      read_address;
    logic             read_done;
    logic             read_error;
    logic [31:0]      read_data;
    logic [7:0]       tile_hold;
    logic [7:0]       tile_rst_n;
    logic [7:0]       tile_run;
    logic [7:0]       tile_under_test;
    logic [7:0][71:0] tile_tx_flit;
    logic [7:0]       tile_tx_valid;
    logic [7:0]       tile_tx_credit;
    logic [7:0][71:0] tile_rx_flit;
    logic [7:0]       tile_rx_valid;
    logic [7:0]       tile_rx_credit;
    logic [7:0]       tile_halted;
    logic [7:0]       tile_illegal;
    logic [7:0]       tile_mac;
    logic [7:0][31:0] tile_mailbox;
    logic [7:0]       tile_sw_drop;
    logic [7:0]       tile_bist_start;
    logic [7:0]       tile_bist_busy;
    logic [7:0]       tile_bist_done;
    logic [7:0][7:0]  tile_bist_fail;
    logic [71:0]      mesh_switch_in_flit;
    logic             mesh_switch_in_valid;
    logic             mesh_switch_in_credit;
    logic [71:0]      mesh_switch_out_flit;
    logic             mesh_switch_out_valid;
    logic             mesh_switch_out_credit;
    logic [8:0][71:0] switch_out_flit;
    logic [8:0]       switch_out_valid;
    logic [8:0]       switch_in_credit;
    logic             mesh_hold;
    logic             mesh_credit_load;
    logic [3:0]       mesh_credit_value;
    logic [7:0]       mesh_credit_level;
    logic [7:0]       tile_output_idle;
    logic [8:0]       drop_port;
    logic [8:0]       drop_blocked;
    logic             mesh_reset_drop;
    logic             bist_request;
    logic             bist_busy;
    logic             bist_done;
    logic [6:0]       bist_passed;
    logic [63:0]      bist_fail;

    // Register block, configuration clock side
    axi_regs u_axi_regs (
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .core_rst_n   (rst_n),
        .axi_awaddr   (axi_awaddr),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_bresp    (axi_bresp),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_araddr   (axi_araddr),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .write_request(write_request),
        .write_address(write_address),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .write_done   (write_done),
        .write_error  (write_error),
        .read_request (read_request),
        .read_address (read_address),
        .read_done    (read_done),
        .read_error   (read_error),
        .read_data    (read_data)
    );

    // Register block, core clock side
    control_regs u_control_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_rst_n        (cfg_rst_n),
        .scan_en          (scan_en),
        .write_request    (write_request),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .write_done       (write_done),
        .write_error      (write_error),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_done        (read_done),
        .read_error       (read_error),
        .read_data        (read_data),
        .tile_hold        (tile_hold),
        .tile_rst_n       (tile_rst_n),
        .tile_run         (tile_run),
        .tile_halted      (tile_halted),
        .tile_illegal     (tile_illegal),
        .tile_mac         (tile_mac),
        .tile_sent        (tile_tx_valid),
        .tile_received    (tile_rx_valid),
        .tile_sw_drop     (tile_sw_drop),
        .tile_mailbox     (tile_mailbox),
        .tile_under_test  (tile_under_test),
        .mesh_hold        (mesh_hold),
        .mesh_credit_load (mesh_credit_load),
        .mesh_credit_value(mesh_credit_value),
        .mesh_credit_level(mesh_credit_level),
        .drop_port        (drop_port),
        .drop_blocked     (drop_blocked),
        .mesh_reset_drop  (mesh_reset_drop),
        .bist_request     (bist_request),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .bist_passed      (bist_passed),
        .bist_fail        (bist_fail)
    );

    // Memory BIST
    bist_sequencer u_bist_sequencer (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_request),
        .tile_hold  (tile_hold),
        .output_idle(tile_output_idle),
        .under_test (tile_under_test),
        .march_start(tile_bist_start),
        .march_busy (tile_bist_busy),
        .march_done (tile_bist_done),
        .march_fail (tile_bist_fail),
        .busy       (bist_busy),
        .done       (bist_done),
        .passed     (bist_passed),
        .fail       (bist_fail)
    );

    // Tile resets
    tile_reset u_tile_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .tile_hold (tile_hold),
        .tile_rst_n(tile_rst_n)
    );

    // Switch
    switch u_switch (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .in_flit          ({mesh_switch_in_flit, tile_tx_flit}),
        .in_valid         ({mesh_switch_in_valid, tile_tx_valid}),
        .in_credit        (switch_in_credit),
        .out_flit         (switch_out_flit),
        .out_valid        (switch_out_valid),
        .out_credit       ({mesh_switch_out_credit, tile_rx_credit}),
        .tile_reset       (tile_hold),
        .tile_test        (tile_under_test),
        .mesh_hold        (mesh_hold),
        .mesh_credit_load (mesh_credit_load),
        .mesh_credit_value(mesh_credit_value),
        .mesh_credit_level(mesh_credit_level),
        .tile_output_idle (tile_output_idle),
        .drop_port        (drop_port),
        .drop_blocked     (drop_blocked)
    );

    assign tile_tx_credit = switch_in_credit[7:0];
    assign mesh_switch_in_credit = switch_in_credit[8];
    assign tile_rx_flit = switch_out_flit[7:0];
    assign tile_rx_valid = switch_out_valid[7:0];
    assign mesh_switch_out_flit = switch_out_flit[8];
    assign mesh_switch_out_valid = switch_out_valid[8];

    // Mesh port
    mesh_port u_mesh_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_rst_n        (cfg_rst_n),
        .scan_en          (scan_en),
        .mesh_in_flit     (mesh_in_flit),
        .mesh_in_valid    (mesh_in_valid),
        .mesh_in_credit   (mesh_in_credit),
        .mesh_out_flit    (mesh_out_flit),
        .mesh_out_valid   (mesh_out_valid),
        .mesh_out_credit  (mesh_out_credit),
        .switch_in_flit   (mesh_switch_in_flit),
        .switch_in_valid  (mesh_switch_in_valid),
        .switch_in_credit (mesh_switch_in_credit),
        .switch_out_flit  (mesh_switch_out_flit),
        .switch_out_valid (mesh_switch_out_valid),
        .switch_out_credit(mesh_switch_out_credit),
        .reset_drop       (mesh_reset_drop)
    );

    // Tile 0
    tile u_tile0 (
        .clk        (clk),
        .rst_n      (tile_rst_n[0]),
        .tx_flit    (tile_tx_flit[0]),
        .tx_valid   (tile_tx_valid[0]),
        .tx_credit  (tile_tx_credit[0]),
        .rx_flit    (tile_rx_flit[0]),
        .rx_valid   (tile_rx_valid[0]),
        .rx_credit  (tile_rx_credit[0]),
        .ctl_run    (tile_run[0]),
        .ctl_halted (tile_halted[0]),
        .ctl_illegal(tile_illegal[0]),
        .ctl_mac    (tile_mac[0]),
        .ctl_mailbox(tile_mailbox[0]),
        .ctl_sw_drop(tile_sw_drop[0]),
        .bist_start (tile_bist_start[0]),
        .bist_busy  (tile_bist_busy[0]),
        .bist_done  (tile_bist_done[0]),
        .bist_fail  (tile_bist_fail[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    // Tile 1
    tile u_tile1 (
        .clk        (clk),
        .rst_n      (tile_rst_n[1]),
        .tx_flit    (tile_tx_flit[1]),
        .tx_valid   (tile_tx_valid[1]),
        .tx_credit  (tile_tx_credit[1]),
        .rx_flit    (tile_rx_flit[1]),
        .rx_valid   (tile_rx_valid[1]),
        .rx_credit  (tile_rx_credit[1]),
        .ctl_run    (tile_run[1]),
        .ctl_halted (tile_halted[1]),
        .ctl_illegal(tile_illegal[1]),
        .ctl_mac    (tile_mac[1]),
        .ctl_mailbox(tile_mailbox[1]),
        .ctl_sw_drop(tile_sw_drop[1]),
        .bist_start (tile_bist_start[1]),
        .bist_busy  (tile_bist_busy[1]),
        .bist_done  (tile_bist_done[1]),
        .bist_fail  (tile_bist_fail[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    // Tile 2
    tile u_tile2 (
        .clk        (clk),
        .rst_n      (tile_rst_n[2]),
        .tx_flit    (tile_tx_flit[2]),
        .tx_valid   (tile_tx_valid[2]),
        .tx_credit  (tile_tx_credit[2]),
        .rx_flit    (tile_rx_flit[2]),
        .rx_valid   (tile_rx_valid[2]),
        .rx_credit  (tile_rx_credit[2]),
        .ctl_run    (tile_run[2]),
        .ctl_halted (tile_halted[2]),
        .ctl_illegal(tile_illegal[2]),
        .ctl_mac    (tile_mac[2]),
        .ctl_mailbox(tile_mailbox[2]),
        .ctl_sw_drop(tile_sw_drop[2]),
        .bist_start (tile_bist_start[2]),
        .bist_busy  (tile_bist_busy[2]),
        .bist_done  (tile_bist_done[2]),
        .bist_fail  (tile_bist_fail[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    // Tile 3
    tile u_tile3 (
        .clk        (clk),
        .rst_n      (tile_rst_n[3]),
        .tx_flit    (tile_tx_flit[3]),
        .tx_valid   (tile_tx_valid[3]),
        .tx_credit  (tile_tx_credit[3]),
        .rx_flit    (tile_rx_flit[3]),
        .rx_valid   (tile_rx_valid[3]),
        .rx_credit  (tile_rx_credit[3]),
        .ctl_run    (tile_run[3]),
        .ctl_halted (tile_halted[3]),
        .ctl_illegal(tile_illegal[3]),
        .ctl_mac    (tile_mac[3]),
        .ctl_mailbox(tile_mailbox[3]),
        .ctl_sw_drop(tile_sw_drop[3]),
        .bist_start (tile_bist_start[3]),
        .bist_busy  (tile_bist_busy[3]),
        .bist_done  (tile_bist_done[3]),
        .bist_fail  (tile_bist_fail[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    // Tile 4
    tile u_tile4 (
        .clk        (clk),
        .rst_n      (tile_rst_n[4]),
        .tx_flit    (tile_tx_flit[4]),
        .tx_valid   (tile_tx_valid[4]),
        .tx_credit  (tile_tx_credit[4]),
        .rx_flit    (tile_rx_flit[4]),
        .rx_valid   (tile_rx_valid[4]),
        .rx_credit  (tile_rx_credit[4]),
        .ctl_run    (tile_run[4]),
        .ctl_halted (tile_halted[4]),
        .ctl_illegal(tile_illegal[4]),
        .ctl_mac    (tile_mac[4]),
        .ctl_mailbox(tile_mailbox[4]),
        .ctl_sw_drop(tile_sw_drop[4]),
        .bist_start (tile_bist_start[4]),
        .bist_busy  (tile_bist_busy[4]),
        .bist_done  (tile_bist_done[4]),
        .bist_fail  (tile_bist_fail[4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[9:8]),
        .scan_out   (scan_out[9:8])
    );

    // Tile 5
    tile u_tile5 (
        .clk        (clk),
        .rst_n      (tile_rst_n[5]),
        .tx_flit    (tile_tx_flit[5]),
        .tx_valid   (tile_tx_valid[5]),
        .tx_credit  (tile_tx_credit[5]),
        .rx_flit    (tile_rx_flit[5]),
        .rx_valid   (tile_rx_valid[5]),
        .rx_credit  (tile_rx_credit[5]),
        .ctl_run    (tile_run[5]),
        .ctl_halted (tile_halted[5]),
        .ctl_illegal(tile_illegal[5]),
        .ctl_mac    (tile_mac[5]),
        .ctl_mailbox(tile_mailbox[5]),
        .ctl_sw_drop(tile_sw_drop[5]),
        .bist_start (tile_bist_start[5]),
        .bist_busy  (tile_bist_busy[5]),
        .bist_done  (tile_bist_done[5]),
        .bist_fail  (tile_bist_fail[5]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:10]),
        .scan_out   (scan_out[11:10])
    );

    // Tile 6
    tile u_tile6 (
        .clk        (clk),
        .rst_n      (tile_rst_n[6]),
        .tx_flit    (tile_tx_flit[6]),
        .tx_valid   (tile_tx_valid[6]),
        .tx_credit  (tile_tx_credit[6]),
        .rx_flit    (tile_rx_flit[6]),
        .rx_valid   (tile_rx_valid[6]),
        .rx_credit  (tile_rx_credit[6]),
        .ctl_run    (tile_run[6]),
        .ctl_halted (tile_halted[6]),
        .ctl_illegal(tile_illegal[6]),
        .ctl_mac    (tile_mac[6]),
        .ctl_mailbox(tile_mailbox[6]),
        .ctl_sw_drop(tile_sw_drop[6]),
        .bist_start (tile_bist_start[6]),
        .bist_busy  (tile_bist_busy[6]),
        .bist_done  (tile_bist_done[6]),
        .bist_fail  (tile_bist_fail[6]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[13:12]),
        .scan_out   (scan_out[13:12])
    );

    // Tile 7
    tile u_tile7 (
        .clk        (clk),
        .rst_n      (tile_rst_n[7]),
        .tx_flit    (tile_tx_flit[7]),
        .tx_valid   (tile_tx_valid[7]),
        .tx_credit  (tile_tx_credit[7]),
        .rx_flit    (tile_rx_flit[7]),
        .rx_valid   (tile_rx_valid[7]),
        .rx_credit  (tile_rx_credit[7]),
        .ctl_run    (tile_run[7]),
        .ctl_halted (tile_halted[7]),
        .ctl_illegal(tile_illegal[7]),
        .ctl_mac    (tile_mac[7]),
        .ctl_mailbox(tile_mailbox[7]),
        .ctl_sw_drop(tile_sw_drop[7]),
        .bist_start (tile_bist_start[7]),
        .bist_busy  (tile_bist_busy[7]),
        .bist_done  (tile_bist_done[7]),
        .bist_fail  (tile_bist_fail[7]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:14]),
        .scan_out   (scan_out[15:14])
    );

    // Cluster chains, stitched after placement
    assign scan_out[17:16] = 2'b00;

endmodule
