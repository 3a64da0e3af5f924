// Tile status counters

module tile_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        tile_rst_n,
    input  logic        run,
    input  logic        halted,
    input  logic        illegal,
    input  logic        mac,
    input  logic        sent,
    input  logic        received,
    input  logic        sw_drop,
    input  logic [31:0] mailbox_csr,
    output logic        halted_seen,
    output logic        illegal_seen,
    output logic [31:0] cycles,
    output logic [31:0] macs,
    output logic [31:0] flits_sent,
    output logic [31:0] flits_received,
    output logic [31:0] mailbox_seen,
    output logic [31:0] sw_drops
);

    logic clear;
    logic run_event;
    logic mac_event;
    logic sent_event;
    logic received_event;
    logic drop_event;

    // Register the tile's status at the register block
    // The clear is delayed with the events, so an event from the cycle before a tile reset is still
    // cleared.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear <= 1'b1;
            run_event <= 1'b0;
            mac_event <= 1'b0;
            sent_event <= 1'b0;
            received_event <= 1'b0;
            drop_event <= 1'b0;
            halted_seen <= 1'b0;
            illegal_seen <= 1'b0;
            mailbox_seen <= '0;
        end else begin
            clear <= ~tile_rst_n;
            run_event <= run & ~halted & ~illegal & tile_rst_n;
            mac_event <= mac;
            sent_event <= sent;
            received_event <= received;
            drop_event <= sw_drop;
            halted_seen <= halted;
            illegal_seen <= illegal;
            mailbox_seen <= mailbox_csr;
        end
    end

    // Counters
    event_counter u_cycles (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (clear),
        .step   (run_event),
        .count  (cycles)
    );

    // Count MACs in fours
    event_counter #(
        .WIDTH(30)
    ) u_macs (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (clear),
        .step   (mac_event),
        .count  (macs[31:2])
    );

    assign macs[1:0] = 2'b00;

    event_counter u_flits_sent (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (clear),
        .step   (sent_event),
        .count  (flits_sent)
    );

    event_counter u_flits_received (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (clear),
        .step   (received_event),
        .count  (flits_received)
    );

    event_counter u_sw_drops (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (clear),
        .step   (drop_event),
        .count  (sw_drops)
    );

endmodule
