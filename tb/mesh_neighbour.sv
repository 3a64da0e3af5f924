// Mesh neighbour cluster model for the cluster testbench

module mesh_neighbour (
    input  logic        clk,
    input  logic        rst_n,

    // Toward the cluster's mesh input
    output logic [71:0] in_flit,
    output logic        in_valid,
    input  logic        in_credit,

    // From the cluster's mesh output
    input  logic [71:0] out_flit,
    input  logic        out_valid,
    output logic        out_credit
);

    localparam int DEPTH = 8;

    int errors = 0;

    // Flits waiting to be sent, and the send side's state
    logic [71:0] send_queue[$];
    int send_credits = DEPTH;
    logic send_enable = 1'b1;
    logic [71:0] stage_flit = '0;
    logic stage_valid = 1'b0;
    logic credit_in_reg = 1'b0;
    longint sent_count = 0;
    longint arrived_count = 0;

    // Receive side: port register, mesh input FIFO of eight, credit return register
    logic [71:0] port_flit = '0;
    logic port_valid = 1'b0;
    logic [71:0] rx_fifo[$];
    logic credit_return = 1'b0;

    // Consumer modes: sink takes a flit a cycle, loopback sends it back to the cluster
    logic sink_enable = 1'b1;
    logic loopback = 1'b0;

    // Everything received, in order; the port field names the source
    logic [71:0] received[$];
    int received_by_source[0:15];
    longint received_count = 0;

    // Raw flits driven once, whatever the credits and the reset
    logic [71:0] forced_queue[$];

    // A flit driven on the last reset edge, so that it arrives in the first cycle after the reset
    logic [71:0] release_flit = '0;
    logic release_pending = 1'b0;

    initial begin
        in_flit = '0;
        in_valid = 1'b0;
        out_credit = 1'b0;
        for (int port = 0; port < 16; port++)
            received_by_source[port] = 0;
    end

    task automatic fail(input string message);
        errors++;
        $display("[%0t] ERROR mesh: %s", $realtime, message);
    endtask

    // Queue a flit for the cluster's mesh input
    task automatic send(input logic [71:0] flit);
        send_queue.push_back(flit);
    endtask

    // Drive a flit on the next cycle with no credit, as a neighbour whose reset came late
    task automatic force_flit(input logic [71:0] flit);
        forced_queue.push_back(flit);
    endtask

    // The flits received from one source, in order
    function automatic void from_source(input int source, output logic [71:0] flits[$]);
        flits.delete();
        foreach (received[i])
            if (received[i][71:68] == 4'(source))
                flits.push_back(received[i]);
    endfunction

    // Forget what was received
    task automatic clear_received();
        received.delete();
        for (int port = 0; port < 16; port++)
            received_by_source[port] = 0;
        received_count = 0;
    endtask

    // Wait until every queued flit has left and every credit has come back
    task automatic drain(input int limit);
        int waited = 0;
        while (send_queue.size() != 0 || stage_valid || in_valid || send_credits != DEPTH || forced_queue.size() != 0) begin
            @(posedge clk);
            if (++waited > limit) begin
                fail($sformatf("mesh input did not drain: %0d queued, %0d credits (time-out)", send_queue.size(), send_credits));
                return;
            end
        end
    endtask

    // One process for both directions, because the loopback moves a flit from the receive FIFO to the send path
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        logic take_loop;
        logic take_queue;
        logic take_sink;
        logic [71:0] next_flit;

        reset_seen <= !rst_n;
        if (!rst_n) begin
            send_credits <= DEPTH;
            stage_valid <= 1'b0;
            credit_in_reg <= 1'b0;
            in_valid <= 1'b0;
            port_valid <= 1'b0;
            rx_fifo.delete();
            credit_return <= 1'b0;
            out_credit <= 1'b0;
            if (release_pending) begin
                in_flit <= release_flit;
                in_valid <= 1'b1;
                send_credits <= DEPTH - 1;
                sent_count <= sent_count + 1;
                release_pending = 1'b0;
            end

            // Valid and credit outputs are low from the first reset edge on
            if (reset_seen && out_valid)
                fail("mesh_out_valid is high while rst_n is low");
            if (reset_seen && in_credit)
                fail("mesh_in_credit is high while rst_n is low");
        end else begin
            // Send side
            credit_in_reg <= in_credit;
            take_loop = loopback && rx_fifo.size() != 0 && send_credits > 0 && send_enable;
            take_queue = !take_loop && send_queue.size() != 0 && send_credits > 0 && send_enable;
            take_sink = !loopback && sink_enable && rx_fifo.size() != 0;
            next_flit = '0;
            if (take_queue)
                next_flit = send_queue.pop_front();
            send_credits <= send_credits - int'(take_loop || take_queue) + int'(credit_in_reg);
            if (send_credits + int'(credit_in_reg) > DEPTH)
                fail("mesh_in_credit returned a credit that was never spent");
            in_valid <= stage_valid;
            if (stage_valid) begin
                in_flit <= stage_flit;
                sent_count <= sent_count + 1;
            end

            // Receive side
            if (take_loop || take_sink) begin
                logic [71:0] head;
                head = rx_fifo.pop_front();
                if (take_loop)
                    next_flit = head;
                received.push_back(head);
                received_by_source[head[71:68]]++;
                received_count <= received_count + 1;
            end
            stage_valid <= take_loop || take_queue;
            if (take_loop || take_queue)
                stage_flit <= next_flit;
            port_valid <= out_valid;
            port_flit <= out_flit;
            if (port_valid) begin
                arrived_count <= arrived_count + 1;
                if (rx_fifo.size() >= DEPTH)
                    fail($sformatf("mesh output overflow: flit %018h arrived with %0d entries full", port_flit, rx_fifo.size()));
                else
                    rx_fifo.push_back(port_flit);
            end
            credit_return <= take_loop || take_sink;
            out_credit <= credit_return;
        end

        // A forced flit goes straight to the port register, in reset or not
        if (forced_queue.size() != 0) begin
            in_flit <= forced_queue.pop_front();
            in_valid <= 1'b1;
        end
    end

endmodule
