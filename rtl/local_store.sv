// Tile local store

module local_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fetch_request,
    input  logic [10:0] fetch_word,
    output logic        fetch_grant,
    output logic [63:0] fetch_data,

    input  logic        lsu_request,
    input  logic        lsu_write,
    input  logic        lsu_partial,
    input  logic [10:0] lsu_word,
    input  logic [63:0] lsu_wdata,
    input  logic [7:0]  lsu_strobe,
    output logic [63:0] lsu_rdata,

    input  logic        sw_request,
    input  logic [10:0] sw_word,
    input  logic [63:0] sw_wdata,
    output logic        sw_grant,

    output logic        hold_issue,

    input  logic        bist_start,
    output logic        bist_busy,
    output logic        bist_done,
    output logic [7:0]  bist_fail
);

    // Pending merge of a partial store
    logic        merge_read;
    logic        merge_write;
    logic        forward;
    logic [10:0] merge_word;
    logic [7:0]  merge_strobe;
    logic [63:0] merge_data;

    // Read mux selects, one-hot by bank
    logic [7:0]  fetch_select;
    logic [7:0]  lsu_select;

    // Waiting requesters
    logic [1:0]  fetch_wait;
    logic [1:0]  sw_wait;

    // March-test pins
    logic        bist_enable;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic        bist_value;

    // Bank pins and outputs
    logic [7:0]   bank_enable;
    logic [7:0]   bank_write;
    logic [63:0]  bank_address;
    logic [511:0] bank_wdata;
    logic [511:0] bank_rdata;

    // LSU slot: an LSU access or the merge write
    logic        lsu_slot_active;
    logic        lsu_slot_write;
    logic [10:0] lsu_slot_word;
    logic [63:0] lsu_slot_wdata;
    logic [2:0]  lsu_bank;
    logic [2:0]  sw_bank;
    logic [2:0]  fetch_bank;
    logic [2:0]  merge_bank;
    logic        lsu_read;
    logic        sw_blocked;
    logic        fetch_blocked;

    // Read mux halves
    logic [63:0] fetch_west;
    logic [63:0] fetch_east;
    logic [63:0] lsu_west;
    logic [63:0] lsu_east;
    logic [63:0] lsu_bank_data;

    // Choose the LSU slot owner
    assign lsu_slot_active = lsu_request || merge_write;
    assign lsu_slot_write = merge_write || lsu_write;
    assign lsu_slot_word = merge_write ? merge_word : lsu_word;
    assign lsu_bank = lsu_slot_word[2:0];
    assign sw_bank = sw_word[2:0];
    assign fetch_bank = fetch_word[2:0];
    assign merge_bank = merge_word[2:0];
    assign lsu_read = lsu_request && !lsu_write;

    // Arbitrate: LSU slot, then store-write port, then fetch
    // Keep the store-write port off a bank whose merge is in MR, or the merge write would undo its word.
    assign sw_blocked = (lsu_slot_active && (lsu_bank == sw_bank)) || (merge_read && (merge_bank == sw_bank));
    assign sw_grant = sw_request && !bist_busy && !sw_blocked;
    assign fetch_blocked = (lsu_slot_active && (lsu_bank == fetch_bank)) || (sw_grant && (sw_bank == fetch_bank));
    assign fetch_grant = fetch_request && !bist_busy && !fetch_blocked;

    // Share one write-data path between the LSU, the merge and the march test
    always_comb begin
        if (bist_busy) begin
            lsu_slot_wdata = {64{bist_value}};
        end else if (merge_write) begin
            lsu_slot_wdata = merge_data;
        end else begin
            lsu_slot_wdata = lsu_wdata;
        end
    end

    // Drive the bank pins
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            if (bist_busy) begin
                bank_enable[bank] = bist_enable;
                bank_write[bank] = bist_write;
                bank_address[8*bank +: 8] = bist_address;
                bank_wdata[64*bank +: 64] = lsu_slot_wdata;
            end else if (lsu_slot_active && (lsu_bank == 3'(bank))) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = lsu_slot_write;
                bank_address[8*bank +: 8] = lsu_slot_word[10:3];
                bank_wdata[64*bank +: 64] = lsu_slot_wdata;
            end else if (sw_grant && (sw_bank == 3'(bank))) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = 1'b1;
                bank_address[8*bank +: 8] = sw_word[10:3];
                bank_wdata[64*bank +: 64] = sw_wdata;
            end else begin
                bank_enable[bank] = fetch_grant && (fetch_bank == 3'(bank));
                bank_write[bank] = 1'b0;
                bank_address[8*bank +: 8] = fetch_word[10:3];
                bank_wdata[64*bank +: 64] = lsu_slot_wdata;
            end
        end
    end

    // Banks 0 to 3 in the west column, 4 to 7 in the east column
    for (genvar i = 0; i < 8; i++) begin : bank
        sram_256x64 u_sram (
            .clk          (clk),
            .chip_enable  (bank_enable[i]),
            .write_enable (bank_write[i]),
            .address      (bank_address[8*i +: 8]),
            .write_data   (bank_wdata[64*i +: 64]),
            .read_data    (bank_rdata[64*i +: 64])
        );
    end

    // Register the read mux selects
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_select <= 8'd0;
            lsu_select <= 8'd0;
        end else begin
            fetch_select <= fetch_grant ? (8'd1 << fetch_bank) : 8'd0;
            lsu_select <= (lsu_request && !bist_busy) ? (8'd1 << lsu_word[2:0]) : 8'd0;
        end
    end

    // Select the fetch word per column, then between columns
    bank_read_mux u_fetch_west (
        .select    (fetch_select[3:0]),
        .bank_data (bank_rdata[255:0]),
        .read_data (fetch_west)
    );

    bank_read_mux u_fetch_east (
        .select    (fetch_select[7:4]),
        .bank_data (bank_rdata[511:256]),
        .read_data (fetch_east)
    );

    assign fetch_data = fetch_west | fetch_east;

    // Select the LSU word per column, then between columns
    bank_read_mux u_lsu_west (
        .select    (lsu_select[3:0]),
        .bank_data (bank_rdata[255:0]),
        .read_data (lsu_west)
    );

    bank_read_mux u_lsu_east (
        .select    (lsu_select[7:4]),
        .bank_data (bank_rdata[511:256]),
        .read_data (lsu_east)
    );

    // Forward the merged word to a load one cycle behind a partial store, which read the bank before the merge write
    assign lsu_bank_data = lsu_west | lsu_east;
    assign lsu_rdata = forward ? merge_data : lsu_bank_data;

    // Track a partial store from its read to its write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_read <= 1'b0;
            merge_write <= 1'b0;
            forward <= 1'b0;
        end else begin
            merge_read <= lsu_request && lsu_partial && !bist_busy;
            merge_write <= merge_read;
            forward <= merge_read && lsu_read && (lsu_word == merge_word);
        end
    end

    // Capture the partial store address and byte mask
    always_ff @(posedge clk) begin
        if (lsu_request && lsu_partial) begin
            merge_word <= lsu_word;
            merge_strobe <= lsu_strobe;
        end
    end

    // Capture the store bytes in MA, then fill the other bytes from the bank in MR
    // The merged word stays in merge_data for the write in WB, because issue starts no store for two cycles.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (lsu_request && lsu_partial) begin
                merge_data[8*lane +: 8] <= lsu_wdata[8*lane +: 8];
            end else if (merge_read && !merge_strobe[lane]) begin
                merge_data[8*lane +: 8] <= lsu_bank_data[8*lane +: 8];
            end
        end
    end

    // Count the cycles each requester has waited
    // Pulse hold_issue on every fourth waiting cycle, so issue holds one cycle per four and the requester is not starved.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_wait <= 2'd0;
            sw_wait <= 2'd0;
            hold_issue <= 1'b0;
        end else begin
            fetch_wait <= (fetch_request && !fetch_grant && !bist_busy) ? fetch_wait + 2'd1 : 2'd0;
            sw_wait <= (sw_request && !sw_grant && !bist_busy) ? sw_wait + 2'd1 : 2'd0;
            hold_issue <= (fetch_request && !fetch_grant && !bist_busy && (fetch_wait == 2'd3)) || (sw_request && !sw_grant && !bist_busy && (sw_wait == 2'd3));
        end
    end

    march_bist u_march_bist (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_start     (bist_start),
        .bank_read_data (bank_rdata),
        .bank_enable    (bist_enable),
        .bank_write     (bist_write),
        .bank_address   (bist_address),
        .bank_value     (bist_value),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    // Checks start after the first reset
    // Before it, rst_n and the registers hold power-on values: the tile's rst_n comes from a cluster
    // register that takes its reset value only at the first clock edge.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the issue rules around a partial store
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(merge_write && lsu_request)) else $error("local_store: LSU access in the write cycle of a partial store");
            assert (!(merge_read && lsu_request && (lsu_write || lsu_partial))) else $error("local_store: store one cycle after a partial store");
            assert (!(lsu_write && lsu_partial)) else $error("local_store: full and partial write at once");
            assert (!(bist_busy && lsu_request)) else $error("local_store: LSU access during the march test");
        end
    end

endmodule
