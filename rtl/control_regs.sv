// Core clock control registers

module control_regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             cfg_rst_n,
    input  logic             scan_en,
    input  logic             write_request,
    input  logic [19:2]      write_address,
    input  logic [7:0]       write_data,
    input  logic             write_strobe,
    output logic             write_done,
    output logic             write_error,
    input  logic             read_request,
    input  logic [19:2]      read_address,
    output logic             read_done,
    output logic             read_error,
    output logic [31:0]      read_data,
    output logic [7:0]       tile_hold,
    input  logic [7:0]       tile_rst_n,
    output logic [7:0]       tile_run,
    input  logic [7:0]       tile_halted,
    input  logic [7:0]       tile_illegal,
    input  logic [7:0]       tile_mac,
    input  logic [7:0]       tile_sent,
    input  logic [7:0]       tile_received,
    input  logic [7:0]       tile_sw_drop,
    input  logic [7:0][31:0] tile_mailbox,
    input  logic [7:0]       tile_under_test,
    output logic             mesh_hold,
    output logic             mesh_credit_load,
    output logic [3:0]       mesh_credit_value,
    input  logic [7:0]       mesh_credit_level,
    input  logic [8:0]       drop_port,
    input  logic [8:0]       drop_blocked,
    input  logic             mesh_reset_drop,
    output logic             bist_request,
    input  logic             bist_busy,
    input  logic             bist_done,
    input  logic [6:0]       bist_passed,
    input  logic [63:0]      bist_fail
);

    localparam logic [31:0] ID_VALUE = 32'h0001_0008;
    localparam logic [3:0]  RESET_HOLD_CYCLES = 4'd8;

    // Word offsets of the global registers
    localparam logic [5:0] WORD_ID = 6'h00;
    localparam logic [5:0] WORD_TILE_RESET = 6'h01;
    localparam logic [5:0] WORD_TILE_RUN = 6'h02;
    localparam logic [5:0] WORD_TILE_STATUS = 6'h03;
    localparam logic [5:0] WORD_MESH_CTRL = 6'h04;
    localparam logic [5:0] WORD_MESH_CREDIT = 6'h05;
    localparam logic [5:0] WORD_DROP_PORT = 6'h06;
    localparam logic [5:0] WORD_DROP_TILE = 6'h07;
    localparam logic [5:0] WORD_BIST_CTRL = 6'h08;
    localparam logic [5:0] WORD_BIST_STATUS = 6'h09;
    localparam logic [5:0] WORD_BIST_FAIL_LO = 6'h0A;
    localparam logic [5:0] WORD_BIST_FAIL_HI = 6'h0B;
    localparam logic [5:0] WORD_DROP_MESH_RESET = 6'h0C;
    localparam int GLOBAL_WORDS = 13;
    localparam int TILE_WORDS = 6;
    localparam int READ_WORDS = GLOBAL_WORDS + 8 * TILE_WORDS;

    logic                        write_action;
    logic                        write_global;
    logic [5:0]                  write_word;
    logic                        write_tile_reset;
    logic                        write_tile_run;
    logic                        write_mesh_ctrl;
    logic                        write_mesh_credit;
    logic                        write_bist_ctrl;
    logic                        write_writable;
    logic                        write_rejected;
    logic                        write_low_byte;
    logic                        read_action;
    logic                        read_global;
    logic                        read_tile;
    logic [READ_WORDS-1:0]       read_select;
    logic [READ_WORDS-1:0][31:0] read_word;
    logic [31:0]                 read_value;
    logic                        read_mapped;
    logic [7:0]                  reset_request;
    logic [7:0][3:0]             reset_hold_count;
    logic [7:0]                  run_request;
    logic [7:0]                  credit_seen;
    logic [3:0]                  credit_count;
    logic [3:0]                  drop_port_total;
    logic [3:0]                  drop_tile_total;
    logic [3:0]                  drop_port_step;
    logic [3:0]                  drop_tile_step;
    logic                        mesh_reset_seen;
    logic [31:0]                 drop_port_count;
    logic [31:0]                 drop_tile_count;
    logic [31:0]                 drop_mesh_reset_count;
    logic [7:0]                  halted_seen;
    logic [7:0]                  illegal_seen;
    logic [7:0][31:0]            cycles;
    logic [7:0][31:0]            macs;
    logic [7:0][31:0]            flits_sent;
    logic [7:0][31:0]            flits_received;
    logic [7:0][31:0]            mailbox_seen;
    logic [7:0][31:0]            sw_drops;

    // Detect a new request from the configuration clock domain
    // The acknowledge flags are delayed copies of their requests and have no reset. They keep
    // answering while rst_n is low, so a response that is already due is still given.
    always_ff @(posedge clk) begin
        write_done <= write_request;
        read_done <= read_request;
    end

    assign write_action = write_request & ~write_done;
    assign read_action = read_request & ~read_done;

    // Decode the write address
    assign write_global = (write_address[19:8] == '0);
    assign write_word = write_address[7:2];
    assign write_tile_reset = write_global & (write_word == WORD_TILE_RESET);
    assign write_tile_run = write_global & (write_word == WORD_TILE_RUN);
    assign write_mesh_ctrl = write_global & (write_word == WORD_MESH_CTRL);
    assign write_mesh_credit = write_global & (write_word == WORD_MESH_CREDIT);
    assign write_bist_ctrl = write_global & (write_word == WORD_BIST_CTRL);
    assign write_low_byte = write_action & write_strobe;

    // Reject read-only and unmapped addresses, and a credit load on a live link
    assign write_writable = write_tile_reset | write_tile_run | write_mesh_ctrl | write_mesh_credit | write_bist_ctrl;
    assign write_rejected = ~write_writable | (write_mesh_credit & ~mesh_hold);

    always_ff @(posedge clk) begin
        if (write_action) begin
            write_error <= write_rejected;
        end
    end

    // Tile reset with a minimum hold
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reset_request[tile] <= 1'b0;
                reset_hold_count[tile] <= '0;
            end else if (write_low_byte && write_tile_reset) begin
                reset_request[tile] <= write_data[tile];
                if (write_data[tile]) begin
                    reset_hold_count[tile] <= RESET_HOLD_CYCLES;
                end else if (reset_hold_count[tile] != '0) begin
                    reset_hold_count[tile] <= reset_hold_count[tile] - 1'b1;
                end
            end else if (reset_hold_count[tile] != '0) begin
                reset_hold_count[tile] <= reset_hold_count[tile] - 1'b1;
            end
        end

        assign tile_hold[tile] = reset_request[tile] | (reset_hold_count[tile] != '0);
    end

    // Run, mesh and BIST controls
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_request <= '0;
            tile_run <= '0;
            mesh_hold <= 1'b0;
            mesh_credit_load <= 1'b0;
            mesh_credit_value <= 4'd8;
            bist_request <= 1'b0;
        end else begin
            if (write_low_byte && write_tile_run) begin
                run_request <= write_data;
            end
            tile_run <= run_request & ~tile_under_test;
            if (write_low_byte && write_mesh_ctrl) begin
                mesh_hold <= write_data[0];
            end
            mesh_credit_load <= write_low_byte & write_mesh_credit & mesh_hold;
            if (write_low_byte && write_mesh_credit && mesh_hold) begin
                mesh_credit_value <= (write_data[3:0] > 4'd8) ? 4'd8 : write_data[3:0];
            end
            bist_request <= write_low_byte & write_bist_ctrl & write_data[0];
        end
    end

    // Convert the mesh credit level to a count
    always_comb begin
        credit_count = '0;
        for (int index = 0; index < 8; index++) begin
            credit_count = credit_count + 4'(credit_seen[index]);
        end
    end

    // Count the drops reported in this cycle
    always_comb begin
        drop_port_total = '0;
        drop_tile_total = '0;
        for (int port = 0; port < 9; port++) begin
            drop_port_total = drop_port_total + 4'(drop_port[port]);
            drop_tile_total = drop_tile_total + 4'(drop_blocked[port]);
        end
    end

    // Register switch status at the register block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_seen <= '1;
            drop_port_step <= '0;
            drop_tile_step <= '0;
        end else begin
            credit_seen <= mesh_credit_level;
            drop_port_step <= drop_port_total;
            drop_tile_step <= drop_tile_total;
        end
    end

    // Switch drop counters
    event_counter #(
        .STEP_WIDTH(4)
    ) u_drop_port (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (1'b0),
        .step   (drop_port_step),
        .count  (drop_port_count)
    );

    event_counter #(
        .STEP_WIDTH(4)
    ) u_drop_tile (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .clear  (1'b0),
        .step   (drop_tile_step),
        .count  (drop_tile_count)
    );

    // Count mesh flits that arrive during a core reset
    // These two registers run on clk but take cfg_rst_n as their reset, so the count survives
    // rst_n.
    always_ff @(posedge clk) begin
        if (!cfg_rst_n) begin
            mesh_reset_seen <= 1'b0;
        end else begin
            mesh_reset_seen <= mesh_reset_drop;
        end
    end

    event_counter u_drop_mesh_reset (
        .clk    (clk),
        .rst_n  (cfg_rst_n),
        .scan_en(scan_en),
        .clear  (1'b0),
        .step   (mesh_reset_seen),
        .count  (drop_mesh_reset_count)
    );

    // Tile counters
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
        tile_counters u_counters (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .tile_rst_n    (tile_rst_n[tile]),
            .run           (tile_run[tile]),
            .halted        (tile_halted[tile]),
            .illegal       (tile_illegal[tile]),
            .mac           (tile_mac[tile]),
            .sent          (tile_sent[tile]),
            .received      (tile_received[tile]),
            .sw_drop       (tile_sw_drop[tile]),
            .mailbox_csr   (tile_mailbox[tile]),
            .halted_seen   (halted_seen[tile]),
            .illegal_seen  (illegal_seen[tile]),
            .cycles        (cycles[tile]),
            .macs          (macs[tile]),
            .flits_sent    (flits_sent[tile]),
            .flits_received(flits_received[tile]),
            .mailbox_seen  (mailbox_seen[tile]),
            .sw_drops      (sw_drops[tile])
        );
    end

    // Decode the read address
    assign read_global = (read_address[19:8] == '0);
    assign read_tile = (read_address[19:9] == '0) & read_address[8];

    always_comb begin
        for (int word = 0; word < GLOBAL_WORDS; word++) begin
            read_select[word] = read_global & (read_address[7:2] == 6'(word));
        end
        for (int tile = 0; tile < 8; tile++) begin
            for (int index = 0; index < TILE_WORDS; index++) begin
                read_select[GLOBAL_WORDS + TILE_WORDS * tile + index] = read_tile & (read_address[7:2] == {3'(tile), 3'(index)});
            end
        end
    end

    assign read_mapped = (read_select != '0);

    // Gather the readable words
    always_comb begin
        read_word = '0;
        read_word[WORD_ID] = ID_VALUE;
        read_word[WORD_TILE_RESET] = {24'd0, tile_hold};
        read_word[WORD_TILE_RUN] = {24'd0, run_request};
        read_word[WORD_TILE_STATUS] = {tile_under_test, tile_hold, illegal_seen, halted_seen};
        read_word[WORD_MESH_CTRL] = {31'd0, mesh_hold};
        read_word[WORD_MESH_CREDIT] = {28'd0, credit_count};
        read_word[WORD_DROP_PORT] = drop_port_count;
        read_word[WORD_DROP_TILE] = drop_tile_count;
        read_word[WORD_BIST_STATUS] = {16'd0, 1'b0, bist_passed, 6'd0, bist_done, bist_busy};
        read_word[WORD_BIST_FAIL_LO] = bist_fail[31:0];
        read_word[WORD_BIST_FAIL_HI] = bist_fail[63:32];
        read_word[WORD_DROP_MESH_RESET] = drop_mesh_reset_count;
        for (int tile = 0; tile < 8; tile++) begin
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 0] = cycles[tile];
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 1] = macs[tile];
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 2] = flits_sent[tile];
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 3] = flits_received[tile];
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 4] = mailbox_seen[tile];
            read_word[GLOBAL_WORDS + TILE_WORDS * tile + 5] = sw_drops[tile];
        end
    end

    // Select the addressed word
    always_comb begin
        read_value = '0;
        for (int word = 0; word < READ_WORDS; word++) begin
            read_value = read_value | (read_word[word] & {32{read_select[word]}});
        end
    end

    // Capture the read result for the configuration clock domain
    always_ff @(posedge clk) begin
        if (read_action) begin
            read_data <= read_value;
            read_error <= ~read_mapped;
        end
    end

endmodule
