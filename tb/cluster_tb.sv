// Cluster testbench

`timescale 1ns/1ps

module cluster_tb;

    // Register map
    localparam logic [19:0] REG_ID              = 20'h000;
    localparam logic [19:0] REG_TILE_RESET      = 20'h004;
    localparam logic [19:0] REG_TILE_RUN        = 20'h008;
    localparam logic [19:0] REG_TILE_STATUS     = 20'h00C;
    localparam logic [19:0] REG_MESH_CTRL       = 20'h010;
    localparam logic [19:0] REG_MESH_CREDIT     = 20'h014;
    localparam logic [19:0] REG_DROP_PORT       = 20'h018;
    localparam logic [19:0] REG_DROP_TILE       = 20'h01C;
    localparam logic [19:0] REG_BIST_CTRL       = 20'h020;
    localparam logic [19:0] REG_BIST_STATUS     = 20'h024;
    localparam logic [19:0] REG_BIST_FAIL_LO    = 20'h028;
    localparam logic [19:0] REG_BIST_FAIL_HI    = 20'h02C;
    localparam logic [19:0] REG_DROP_MESH_RESET = 20'h030;

    localparam int CYCLES         = 0;
    localparam int MACS           = 1;
    localparam int FLITS_SENT     = 2;
    localparam int FLITS_RECEIVED = 3;
    localparam int MAILBOX        = 4;
    localparam int SW_DROPS       = 5;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int KIND_CHANNEL = 0;
    localparam int KIND_ADDRESS = 1;
    localparam int KIND_DATA    = 2;
    localparam int KIND_UNUSED  = 3;

    localparam string CASES = "tests/cases/";
    localparam string RUNS[11] = '{"workload", "latency", "bist", "bist_fault", "rst", "cfg_rst", "tile_reset", "channels",
                                   "stores", "mesh", "isa"};

    // Clocks and resets
    real period_ns = 1.06667;
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    longint cycle = 0;

    // Cluster ports
    logic [19:0] axi_awaddr;
    logic        axi_awvalid;
    logic        axi_awready;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_wvalid;
    logic        axi_wready;
    logic [1:0]  axi_bresp;
    logic        axi_bvalid;
    logic        axi_bready;
    logic [19:0] axi_araddr;
    logic        axi_arvalid;
    logic        axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        axi_rvalid;
    logic        axi_rready;
    logic [71:0] mesh_in_flit;
    logic        mesh_in_valid;
    logic        mesh_in_credit;
    logic [71:0] mesh_out_flit;
    logic        mesh_out_valid;
    logic        mesh_out_credit;
    logic        scan_en = 1'b0;
    logic [17:0] scan_in = '0;
    logic [17:0] scan_out;

    cluster dut (
        .clk             (clk),
        .cfg_clk         (cfg_clk),
        .rst_n           (rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .axi_awaddr      (axi_awaddr),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bresp       (axi_bresp),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_araddr      (axi_araddr),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .mesh_in_flit    (mesh_in_flit),
        .mesh_in_valid   (mesh_in_valid),
        .mesh_in_credit  (mesh_in_credit),
        .mesh_out_flit   (mesh_out_flit),
        .mesh_out_valid  (mesh_out_valid),
        .mesh_out_credit (mesh_out_credit),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    axi_master axi (
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .rst_n     (rst_n),
        .awaddr    (axi_awaddr),
        .awvalid   (axi_awvalid),
        .awready   (axi_awready),
        .wdata     (axi_wdata),
        .wstrb     (axi_wstrb),
        .wvalid    (axi_wvalid),
        .wready    (axi_wready),
        .bresp     (axi_bresp),
        .bvalid    (axi_bvalid),
        .bready    (axi_bready),
        .araddr    (axi_araddr),
        .arvalid   (axi_arvalid),
        .arready   (axi_arready),
        .rdata     (axi_rdata),
        .rresp     (axi_rresp),
        .rvalid    (axi_rvalid),
        .rready    (axi_rready)
    );

    mesh_neighbour mesh (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_flit    (mesh_in_flit),
        .in_valid   (mesh_in_valid),
        .in_credit  (mesh_in_credit),
        .out_flit   (mesh_out_flit),
        .out_valid  (mesh_out_valid),
        .out_credit (mesh_out_credit)
    );

    // Clock generation: cfg_clk is clk divided by two, rising edges aligned
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            cfg_clk = !cfg_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Stimulus from the run processes changes at falling edges, away from the rising edges at which the
    // cluster and the bench's clocked processes sample, so no result depends on the order of processes at an edge

    // Bench state
    string test_name = "";
    int errors = 0;
    logic [7:0] run_bits = '0;
    longint watchdog_cycles = 200000;

    task automatic fail(input string message);
        errors++;
        $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    endtask

    task automatic note(input string message);
        $display("[%0t] %s: %s", $realtime, test_name, message);
    endtask

    task automatic check(input bit condition, input string message);
        if (!condition)
            fail(message);
    endtask

    function automatic int total_errors();
        return errors + axi.errors + mesh.errors;
    endfunction

    task automatic finish();
        int count;
        count = total_errors();
        if (count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", count);
            $display("BENCH FAIL %s", test_name);
        end
        $finish;
    endtask

    // Watchdog
    always @(posedge clk) begin
        if (cycle == watchdog_cycles) begin
            $display("[%0t] ERROR %s: watchdog time-out after %0d cycles", $realtime, test_name, cycle);
            $display("BENCH FAIL %s watchdog", test_name);
            $finish;
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Register access
    function automatic logic [19:0] tile_register(input int tile, input int index);
        return 20'h100 + 20'(tile) * 20'h20 + 20'(index) * 20'h4;
    endfunction

    task automatic reg_write(input logic [19:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi.write(address, data, 4'hF, response);
        if (response != OKAY)
            fail($sformatf("write %08h to %05h: response %0d, expected OKAY", data, address, response));
    endtask

    task automatic reg_write_response(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input logic [1:0] expected);
        logic [1:0] response;
        axi.write(address, data, strobe, response);
        if (response != expected)
            fail($sformatf("write %08h to %05h: response %0d, expected %0d", data, address, response, expected));
    endtask

    task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi.read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read of %05h: response %0d, expected OKAY", address, response));
    endtask

    task automatic reg_expect(input logic [19:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s: read %08h from %05h, expected %08h (mask %08h), mismatch", what, data, address,
                           expected, mask));
    endtask

    task automatic set_run(input logic [7:0] bits);
        run_bits = bits;
        reg_write(REG_TILE_RUN, {24'h0, bits});
    endtask

    // Flits
    function automatic logic [71:0] flit(input int port, input int kind, input int tag, input logic [63:0] data);
        return {4'(port), 2'(kind), 2'(tag), data};
    endfunction

    // Queue a store-write of one word for one tile on the mesh input
    task automatic mesh_store(input int tile, input int tag, input int byte_address, input logic [63:0] word);
        mesh.send(flit(tile, KIND_ADDRESS, tag, 64'(byte_address)));
        mesh.send(flit(tile, KIND_DATA, tag, word));
    endtask

    task automatic read_flits(input string path, output logic [71:0] flits[$]);
        int file;
        string line;
        logic [71:0] value;
        flits.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, file)) begin
            if (line.len() < 2 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h", value) == 1)
                flits.push_back(value);
        end
        $fclose(file);
    endtask

    // Expected results of a case, written by the reference model
    logic [7:0]  expect_mask;
    string       expect_state[8];
    logic [31:0] expect_mailbox[8];
    bit          expect_mailbox_known[8];
    longint      expect_counter[8][4];
    longint      expect_drop_port;
    int          expect_mesh_count[9];
    logic [75:0] expect_mesh[$];
    bit          expect_mesh_known[9];
    logic [71:0] case_mesh_flits[$];

    // Counter values before a case, for deltas
    logic [31:0] counter_base[8][6];
    logic [31:0] drop_port_base;

    task automatic do_read_expect(input string path);
        int file;
        string line;
        string key;
        string text;
        int tile;
        int source;
        longint value;
        logic [71:0] flit_value;

        expect_mask = '0;
        expect_drop_port = 0;
        for (int t = 0; t < 8; t++) begin
            expect_state[t] = "stopped";
            expect_mailbox[t] = '0;
            expect_mailbox_known[t] = 1'b1;
            for (int c = 0; c < 4; c++)
                expect_counter[t][c] = 0;
        end
        expect_mesh.delete();
        for (int s = 0; s < 9; s++) begin
            expect_mesh_count[s] = 0;
            expect_mesh_known[s] = 1'b1;
        end

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, file)) begin
            if (line.len() < 2 || line.substr(0, 1) == "//")
                continue;
            void'($sscanf(line, "%s", key));
            if (key == "run") begin
                void'($sscanf(line, "run %h", expect_mask));
            end else if (key == "status") begin
                void'($sscanf(line, "status %d %s", tile, text));
                expect_state[tile] = text;
            end else if (key == "mailbox") begin
                void'($sscanf(line, "mailbox %d %s", tile, text));
                if (text == "x")
                    expect_mailbox_known[tile] = 1'b0;
                else
                    void'($sscanf(text, "%h", expect_mailbox[tile]));
            end else if (key == "counter") begin
                void'($sscanf(line, "counter %d %s %d", tile, text, value));
                if (text == "macs")
                    expect_counter[tile][0] = value;
                else if (text == "sent")
                    expect_counter[tile][1] = value;
                else if (text == "received")
                    expect_counter[tile][2] = value;
                else if (text == "sw_drops")
                    expect_counter[tile][3] = value;
            end else if (key == "drop_port") begin
                void'($sscanf(line, "drop_port %d", expect_drop_port));
            end else if (key == "mesh_count") begin
                void'($sscanf(line, "mesh_count %d %d", source, value));
                expect_mesh_count[source] = int'(value);
            end else if (key == "mesh_out") begin
                void'($sscanf(line, "mesh_out %d %s", source, text));
                if (text == "x") begin
                    expect_mesh_known[source] = 1'b0;
                    expect_mesh.push_back({4'(source), 72'h0});
                end else begin
                    void'($sscanf(text, "%h", flit_value));
                    expect_mesh.push_back({4'(source), flit_value});
                end
            end
        end
        $fclose(file);
    endtask

    // Snapshot of the counters that a case is checked against
    task automatic do_read_counters(input logic [7:0] mask);
        for (int t = 0; t < 8; t++) begin
            if (mask[t]) begin
                reg_read(tile_register(t, MACS), counter_base[t][MACS]);
                reg_read(tile_register(t, FLITS_SENT), counter_base[t][FLITS_SENT]);
                reg_read(tile_register(t, FLITS_RECEIVED), counter_base[t][FLITS_RECEIVED]);
                reg_read(tile_register(t, SW_DROPS), counter_base[t][SW_DROPS]);
            end
        end
        reg_read(REG_DROP_PORT, drop_port_base);
    endtask

    // Send flits on the mesh input and wait until every credit is back
    task automatic send_and_drain(input logic [71:0] flits[$]);
        foreach (flits[i])
            mesh.send(flits[i]);
        mesh.drain(20 * flits.size() + 2000);
        // Let the last flits reach their store-write ports
        wait_cycles(40);
    endtask

    // Load a case's programs into stopped tiles
    task automatic do_case_load(input string name);
        logic [71:0] load[$];
        do_read_expect({CASES, name, ".expect.hex"});
        read_flits({CASES, name, ".mesh.hex"}, case_mesh_flits);
        do_read_counters(expect_mask | 8'h00);
        read_flits({CASES, name, ".load.hex"}, load);
        note($sformatf("case %s: loading %0d flits for tiles %02h", name, load.size(), expect_mask));
        send_and_drain(load);
    endtask

    // Start the case's tiles and send its extra mesh flits
    task automatic do_case_start(input bit clear);
        if (clear)
            mesh.clear_received();
        set_run(run_bits | expect_mask);
        foreach (case_mesh_flits[i])
            mesh.send(case_mesh_flits[i]);
    endtask

    // Wait until every tile of the mask has stopped
    task automatic do_wait_stopped(input logic [7:0] mask, input int limit, output logic [31:0] status);
        int waited = 0;
        while (1) begin
            reg_read(REG_TILE_STATUS, status);
            if (((status[7:0] | status[15:8]) & mask) == mask)
                return;
            if (waited > limit) begin
                fail($sformatf("tiles %02h did not stop within %0d cycles: TILE_STATUS %08h (time-out)", mask, limit,
                               status));
                return;
            end
            wait_cycles(16);
            waited += 16;
        end
    endtask

    // Wait for the mesh output of every source to reach its expected count
    task automatic wait_mesh_output(input int limit);
        int waited = 0;
        bit complete;
        do begin
            complete = 1'b1;
            for (int s = 0; s < 9; s++)
                if (mesh.received_by_source[s] < expect_mesh_count[s])
                    complete = 1'b0;
            if (!complete) begin
                wait_cycles(8);
                waited += 8;
            end
        end while (!complete && waited < limit);
        // Anything extra would arrive within a few cycles
        wait_cycles(64);
    endtask

    // Compare the cluster with the model's expectations
    task automatic do_case_check(input string name, input bit check_mailboxes, input bit check_counters);
        logic [31:0] status;
        logic [31:0] value;
        string state;

        do_wait_stopped(expect_mask, 200000, status);
        wait_mesh_output(4000);

        for (int t = 0; t < 8; t++) begin
            if (!expect_mask[t])
                continue;
            state = status[t] ? "halted" : (status[8 + t] ? "illegal" : "running");
            if (state != expect_state[t])
                fail($sformatf("case %s: tile %0d is %s, the model says %s", name, t, state, expect_state[t]));
            if (check_mailboxes && expect_mailbox_known[t]) begin
                reg_read(tile_register(t, MAILBOX), value);
                if (value != expect_mailbox[t])
                    fail($sformatf("case %s: tile %0d MAILBOX %08h, the model says %08h, mismatch", name, t, value,
                                   expect_mailbox[t]));
            end
            if (check_counters) begin
                reg_read(tile_register(t, MACS), value);
                check(value - counter_base[t][MACS] == 32'(expect_counter[t][0]),
                      $sformatf("case %s: tile %0d MACS rose by %0d, the model says %0d", name, t,
                                value - counter_base[t][MACS], expect_counter[t][0]));
                reg_read(tile_register(t, FLITS_SENT), value);
                check(value - counter_base[t][FLITS_SENT] == 32'(expect_counter[t][1]),
                      $sformatf("case %s: tile %0d FLITS_SENT rose by %0d, the model says %0d", name, t,
                                value - counter_base[t][FLITS_SENT], expect_counter[t][1]));
                reg_read(tile_register(t, FLITS_RECEIVED), value);
                check(value - counter_base[t][FLITS_RECEIVED] == 32'(expect_counter[t][2]),
                      $sformatf("case %s: tile %0d FLITS_RECEIVED rose by %0d, the model says %0d", name, t,
                                value - counter_base[t][FLITS_RECEIVED], expect_counter[t][2]));
                reg_read(tile_register(t, SW_DROPS), value);
                check(value - counter_base[t][SW_DROPS] == 32'(expect_counter[t][3]),
                      $sformatf("case %s: tile %0d SW_DROPS rose by %0d, the model says %0d", name, t,
                                value - counter_base[t][SW_DROPS], expect_counter[t][3]));
            end
        end
        if (check_counters) begin
            reg_read(REG_DROP_PORT, value);
            check(value - drop_port_base == 32'(expect_drop_port),
                  $sformatf("case %s: DROP_PORT rose by %0d, the model says %0d", name, value - drop_port_base,
                            expect_drop_port));
        end
        do_check_mesh_output(name);
    endtask

    task automatic do_check_mesh_output(input string name);
        logic [71:0] got[$];
        logic [71:0] wanted[$];
        int shown;
        for (int s = 0; s < 9; s++) begin
            mesh.from_source(s, got);
            wanted.delete();
            foreach (expect_mesh[i])
                if (expect_mesh[i][75:72] == 4'(s))
                    wanted.push_back(expect_mesh[i][71:0]);
            if (got.size() != expect_mesh_count[s])
                fail($sformatf("case %s: %0d flits from source %0d on the mesh output, the model says %0d", name,
                               got.size(), s, expect_mesh_count[s]));
            if (!expect_mesh_known[s])
                continue;
            shown = 0;
            for (int i = 0; i < got.size() && i < wanted.size(); i++) begin
                if (got[i] != wanted[i]) begin
                    if (shown < 4)
                        fail($sformatf("case %s: mesh output flit %0d from source %0d is %018h, the model says %018h, mismatch",
                                       name, i, s, got[i], wanted[i]));
                    shown++;
                end
            end
            if (shown > 4)
                fail($sformatf("case %s: %0d more mismatched flits from source %0d", name, shown - 4, s));
        end
    endtask


    // Case operations, served by one process so that their code is compiled once
    localparam int OP_NONE = 0;
    localparam int OP_EXPECT = 1;
    localparam int OP_COUNTERS = 2;
    localparam int OP_LOAD = 3;
    localparam int OP_START = 4;
    localparam int OP_STOPPED = 5;
    localparam int OP_CHECK = 6;
    localparam int OP_MESH = 7;
    localparam int OP_RESET_VALUES = 8;

    int          op_code = OP_NONE;
    string       op_name;
    logic [7:0]  op_mask;
    int          op_limit;
    bit          op_first;
    bit          op_second;
    logic [31:0] op_status;

    initial begin
        forever begin
            wait (op_code != OP_NONE);
            case (op_code)
                OP_EXPECT:       do_read_expect(op_name);
                OP_COUNTERS:     do_read_counters(op_mask);
                OP_LOAD:         do_case_load(op_name);
                OP_START:        do_case_start(op_first);
                OP_STOPPED:      do_wait_stopped(op_mask, op_limit, op_status);
                OP_CHECK:        do_case_check(op_name, op_first, op_second);
                OP_MESH:         do_check_mesh_output(op_name);
                OP_RESET_VALUES: do_check_reset_values(op_name);
                default:         fail($sformatf("unknown case operation %0d", op_code));
            endcase
            op_code = OP_NONE;
        end
    end

    task automatic operation(input int code);
        wait (op_code == OP_NONE);
        op_code = code;
        wait (op_code == OP_NONE);
    endtask

    task automatic read_expect(input string path);
        op_name = path;
        operation(OP_EXPECT);
    endtask

    task automatic read_counters(input logic [7:0] mask);
        op_mask = mask;
        operation(OP_COUNTERS);
    endtask

    task automatic case_load(input string name);
        op_name = name;
        operation(OP_LOAD);
    endtask

    task automatic case_start(input bit clear);
        op_first = clear;
        operation(OP_START);
    endtask

    task automatic wait_stopped(input logic [7:0] mask, input int limit, output logic [31:0] status);
        op_mask = mask;
        op_limit = limit;
        operation(OP_STOPPED);
        status = op_status;
    endtask

    task automatic case_check(input string name, input bit check_mailboxes, input bit check_counters);
        op_name = name;
        op_first = check_mailboxes;
        op_second = check_counters;
        operation(OP_CHECK);
    endtask

    task automatic check_mesh_output(input string name);
        op_name = name;
        operation(OP_MESH);
    endtask

    task automatic check_reset_values(input string when);
        op_name = when;
        operation(OP_RESET_VALUES);
    endtask

    // Load, run and check a whole case
    task automatic run_case(input string name);
        case_load(name);
        case_start(1'b1);
        case_check(name, 1'b1, 1'b1);
        set_run(run_bits & ~expect_mask);
    endtask

    // Reset both domains and check the reset values
    task automatic power_on_reset();
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        wait_cycles(8);
        @(negedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        wait_cycles(4);
    endtask

    task automatic do_check_reset_values(input string when);
        reg_expect(REG_ID, 32'h00010008, '1, {when, ": ID"});
        reg_expect(REG_TILE_RESET, 32'h0, 32'hFF, {when, ": TILE_RESET"});
        reg_expect(REG_TILE_RUN, 32'h0, 32'hFF, {when, ": TILE_RUN"});
        reg_expect(REG_TILE_STATUS, 32'h0, '1, {when, ": TILE_STATUS"});
        reg_expect(REG_MESH_CTRL, 32'h0, 32'h1, {when, ": MESH_CTRL"});
        reg_expect(REG_MESH_CREDIT, 32'h8, 32'hF, {when, ": MESH_CREDIT"});
        reg_expect(REG_DROP_PORT, 32'h0, '1, {when, ": DROP_PORT"});
        reg_expect(REG_DROP_TILE, 32'h0, '1, {when, ": DROP_TILE"});
        reg_expect(REG_BIST_STATUS, 32'h0, '1, {when, ": BIST_STATUS"});
        for (int t = 0; t < 8; t++)
            for (int r = 0; r < 6; r++)
                reg_expect(tile_register(t, r), 32'h0, '1, $sformatf("%s: tile %0d register %0d", when, t, r));
    endtask

    `include "cluster_tests.svh"

    // Test selection; each run is a process of its own, which keeps each compiled function small
    int started = -1;
    int selected = -1;
    bit done = 1'b0;

    initial begin wait (started == 0);  test_workload();   done = 1'b1; end
    initial begin wait (started == 1);  test_latency();    done = 1'b1; end
    initial begin wait (started == 2);  test_bist();       done = 1'b1; end
    initial begin wait (started == 3);  test_bist_fault(); done = 1'b1; end
    initial begin wait (started == 4);  test_rst();        done = 1'b1; end
    initial begin wait (started == 5);  test_cfg_rst();    done = 1'b1; end
    initial begin wait (started == 6);  test_tile_reset(); done = 1'b1; end
    initial begin wait (started == 7);  test_channels();   done = 1'b1; end
    initial begin wait (started == 8);  test_stores();     done = 1'b1; end
    initial begin wait (started == 9);  test_mesh();       done = 1'b1; end
    initial begin wait (started == 10); test_isa();        done = 1'b1; end

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("test %s, clk period %0.5f ns", test_name, period_ns);
        foreach (RUNS[i])
            if (RUNS[i] == test_name)
                selected = i;
        if (selected < 0) begin
            fail($sformatf("unknown test %s", test_name));
            finish();
        end
        power_on_reset();
        started = selected;
        wait (done);
        finish();
    end

endmodule
