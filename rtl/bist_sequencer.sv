// Memory BIST sequencer

module bist_sequencer (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            start,
    input  logic [7:0]      tile_hold,
    input  logic [7:0]      output_idle,
    output logic [7:0]      under_test,
    output logic [7:0]      march_start,
    input  logic [7:0]      march_busy,
    input  logic [7:0]      march_done,
    input  logic [7:0][7:0] march_fail,
    output logic            busy,
    output logic            done,
    output logic [6:0]      passed,
    output logic [63:0]     fail
);

    // Wait sixteen cycles after marking a tile before its march can start. The switch registers the
    // mark, and the tile stops issuing three cycles after it, after which a vector load or store keeps
    // its banks for up to nine more cycles. The credit count toward the tile is not awaited, because
    // unread channel flits keep their queue entries and the count would never be full.
    localparam logic [3:0] SETTLE_CYCLES = 4'd15;

    typedef enum logic [2:0] {
        SEQUENCE_IDLE,
        SEQUENCE_MARK,
        SEQUENCE_SETTLE,
        SEQUENCE_WAIT_IDLE,
        SEQUENCE_WAIT_START,
        SEQUENCE_WAIT_DONE,
        SEQUENCE_RECORD
    } sequence_state_t;

    sequence_state_t state;
    logic [2:0]      tile;
    logic [3:0]      settle_count;
    logic            idle_seen;
    logic            busy_seen;
    logic            done_seen;
    logic [7:0]      fail_seen;
    logic [3:0]      failed_banks;

    // Register the status of the tile under test
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_seen <= 1'b0;
            busy_seen <= 1'b0;
            done_seen <= 1'b0;
        end else begin
            idle_seen <= output_idle[tile];
            busy_seen <= march_busy[tile];
            done_seen <= march_done[tile];
        end
    end

    always_ff @(posedge clk) begin
        fail_seen <= march_fail[tile];
    end

    // Count the failed banks of the tile
    always_comb begin
        failed_banks = '0;
        for (int bank = 0; bank < 8; bank++) begin
            failed_banks = failed_banks + 4'(fail_seen[bank]);
        end
    end

    // Test the tiles one after another
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= SEQUENCE_IDLE;
            tile <= '0;
            settle_count <= '0;
            under_test <= '0;
            march_start <= '0;
            busy <= 1'b0;
            done <= 1'b0;
            passed <= '0;
            fail <= '0;
        end else begin
            march_start <= '0;
            case (state)
                SEQUENCE_IDLE: begin
                    if (start) begin
                        busy <= 1'b1;
                        done <= 1'b0;
                        passed <= '0;
                        fail <= '0;
                        tile <= '0;
                        state <= SEQUENCE_MARK;
                    end
                end

                // Stop the tile and drop flits sent to it
                SEQUENCE_MARK: begin
                    under_test[tile] <= 1'b1;
                    settle_count <= '0;
                    state <= SEQUENCE_SETTLE;
                end

                SEQUENCE_SETTLE: begin
                    settle_count <= settle_count + 1'b1;
                    if (settle_count == SETTLE_CYCLES) begin
                        state <= SEQUENCE_WAIT_IDLE;
                    end
                end

                // Start the march test once no flit is on its way to the tile
                SEQUENCE_WAIT_IDLE: begin
                    if (idle_seen && !tile_hold[tile]) begin
                        march_start[tile] <= 1'b1;
                        state <= SEQUENCE_WAIT_START;
                    end
                end

                // Wait for the tile to take the start, then for the result
                // A tile reset meanwhile loses the test, and the tile is tested again after it.
                SEQUENCE_WAIT_START: begin
                    if (tile_hold[tile]) begin
                        settle_count <= '0;
                        state <= SEQUENCE_SETTLE;
                    end else if (busy_seen || !done_seen) begin
                        state <= SEQUENCE_WAIT_DONE;
                    end
                end

                SEQUENCE_WAIT_DONE: begin
                    if (tile_hold[tile]) begin
                        settle_count <= '0;
                        state <= SEQUENCE_SETTLE;
                    end else if (done_seen && !busy_seen) begin
                        state <= SEQUENCE_RECORD;
                    end
                end

                // Record the result and move on
                SEQUENCE_RECORD: begin
                    for (int index = 0; index < 8; index++) begin
                        if (tile == 3'(index)) begin
                            fail[index*8 +: 8] <= fail_seen;
                        end
                    end
                    passed <= passed + 7'(4'd8 - failed_banks);
                    under_test[tile] <= 1'b0;
                    if (tile == 3'd7) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= SEQUENCE_IDLE;
                    end else begin
                        tile <= tile + 1'b1;
                        state <= SEQUENCE_MARK;
                    end
                end

                default: begin
                    state <= SEQUENCE_IDLE;
                end
            endcase
        end
    end

endmodule
