// Tile channel unit

module channel_unit (
    input  logic        clk,
    input  logic        rst_n,

    output logic [71:0] tx_flit,
    output logic        tx_valid,
    input  logic        tx_credit,
    input  logic [71:0] rx_flit,
    input  logic        rx_valid,
    output logic        rx_credit,

    output logic        send_ready,
    output logic        recv_ready,
    input  logic        issue_push,
    input  logic        issue_pop,
    input  logic        kill_push,
    input  logic        kill_pop,
    input  logic [63:0] push_data,
    output logic [63:0] rx_data,

    input  logic        chdest_write,
    input  logic [7:0]  chdest_data,

    output logic        sw_request,
    output logic [10:0] sw_word,
    output logic [63:0] sw_wdata,
    input  logic        sw_grant,
    output logic        sw_drop
);

    localparam logic [2:0] SEND_CREDITS = 3'd6;

    // Send side
    logic [7:0] chdest;
    logic [2:0] send_count;
    logic [2:0] send_count_next;
    logic [3:0] send_credit_total;
    logic       push_pending;
    logic       push_restore;

    // Receive side
    logic        pop_pending;
    logic        fifo_read;
    logic        fifo_room;
    logic        fifo_write;
    logic [63:0] fifo_write_data;
    logic [1:0]  fifo_count;
    logic        head_valid;
    logic [71:0] head_flit;
    logic        head_channel;
    logic        move;
    logic        bypass;
    logic        store_release;
    logic        head_release;

    // Hold the header for pushes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chdest <= 8'd0;
        end else if (chdest_write) begin
            chdest <= chdest_data;
        end
    end

    // Spend a credit at issue and restore it for a squashed push
    assign push_restore = push_pending && kill_push;
    assign send_count_next = send_count - 3'(issue_push) + 3'(tx_credit) + 3'(push_restore);
    assign send_credit_total = {1'b0, send_count} + 4'(tx_credit) + 4'(push_restore);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_count <= SEND_CREDITS;
            send_ready <= 1'b1;
            push_pending <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            send_count <= send_count_next;
            send_ready <= (send_count_next != 3'd0);
            push_pending <= issue_push;
            tx_valid <= push_pending && !kill_push;
        end
    end

    // Load the send register in c1
    // A squashed push still loads the data and only keeps tx_valid low, so kill_push stays off the 72 enables.
    always_ff @(posedge clk) begin
        if (push_pending) begin
            tx_flit <= {chdest, push_data};
        end
    end

    tile_input_queue u_input_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .arrival_valid (rx_valid),
        .arrival_keep  (rx_valid && !bypass),
        .arrival_flit  (rx_flit),
        .head_release  (head_release),
        .head_valid    (head_valid),
        .head_flit     (head_flit)
    );

    // Dequeue a pop in c1 unless it was squashed; that entry makes room in the same cycle
    assign fifo_read = pop_pending && !kill_pop;
    assign fifo_room = (fifo_count != 2'd2) || fifo_read;

    // Move a channel flit from the queue head, or pass an arrival straight in when the queue is empty
    assign head_channel = head_valid && (head_flit[67:66] == 2'd0);
    assign move = head_channel && fifo_room;
    assign bypass = rx_valid && (rx_flit[67:66] == 2'd0) && !head_valid && fifo_room;
    assign fifo_write = move || bypass;
    assign fifo_write_data = head_valid ? head_flit[63:0] : rx_flit[63:0];
    assign head_release = move || store_release;

    receive_fifo u_receive_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (fifo_write),
        .write_data (fifo_write_data),
        .read       (fifo_read),
        .head_data  (rx_data),
        .count      (fifo_count)
    );

    store_write_port u_store_write_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .head_valid   (head_valid),
        .head_flit    (head_flit),
        .head_release (store_release),
        .sw_request   (sw_request),
        .sw_word      (sw_word),
        .sw_wdata     (sw_wdata),
        .sw_grant     (sw_grant),
        .sw_drop      (sw_drop)
    );

    // Claim an entry at issue and report the unclaimed ones
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_pending <= 1'b0;
            recv_ready <= 1'b0;
            rx_credit <= 1'b0;
        end else begin
            pop_pending <= issue_pop;
            recv_ready <= ({1'b0, fifo_count} + 3'(fifo_write)) > (3'(fifo_read) + 3'(issue_pop));
            rx_credit <= head_release || bypass;
        end
    end

    // Checks start after the first reset
    // Before it, rst_n and the registers hold power-on values: the tile's rst_n comes from a cluster
    // register that takes its reset value only at the first clock edge.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the credit and claim rules
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (send_credit_total <= 4'(SEND_CREDITS)) else $error("channel_unit: send credit count above six");
            assert (!(issue_push && (send_count == 3'd0))) else $error("channel_unit: push without a send credit");
            assert (!(issue_pop && !recv_ready)) else $error("channel_unit: pop issued while recv_ready is low");
        end
    end

endmodule
