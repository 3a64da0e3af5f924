// Cluster testbench runs

    task automatic read_tile(input int tile, input int index, output logic [31:0] value);
        reg_read(tile_register(tile, index), value);
    endtask

    task automatic wait_halted(input logic [7:0] mask, input int limit);
        logic [31:0] status;
        wait_stopped(mask, limit, status);
        if ((status[15:8] & mask) != 0)
            fail($sformatf("tiles %02h stopped on an illegal instruction: TILE_STATUS %08h", status[15:8] & mask, status));
    endtask

    function automatic string rate(input real value);
        return $sformatf("%0.3f", value);
    endfunction

    // Counts the mesh input flits that arrive while rst_n is low
    int mesh_flits_in_reset = 0;
    always @(posedge clk)
        if (!rst_n && mesh_in_valid)
            mesh_flits_in_reset <= mesh_flits_in_reset + 1;

    // Sustained kernel on all eight tiles
    localparam int WINDOW = 512;

    task automatic counter_snapshot(output logic [31:0] values[8][4]);
        for (int t = 0; t < 8; t++) begin
            read_tile(t, CYCLES, values[t][0]);
            read_tile(t, MACS, values[t][1]);
            read_tile(t, FLITS_SENT, values[t][2]);
            read_tile(t, FLITS_RECEIVED, values[t][3]);
        end
    endtask

    task automatic test_workload();
        logic [31:0] first[8][4];
        logic [31:0] last[8][4];
        logic [31:0] macs;
        longint start_cycle;
        realtime window_start;
        realtime window_end;
        real macs_per_cycle;
        real flits_per_cycle;
        real sent;
        real received;
        int waited;

        watchdog_cycles = 400000;
        case_load("workload");
        case_start(1'b1);

        // The loop has begun once tile 7 has completed a MAC
        waited = 0;
        do begin
            wait_cycles(32);
            waited += 32;
            read_tile(7, MACS, macs);
        end while (macs == 0 && waited < 100000);
        check(macs != 0, "the kernel loop never started (time-out)");
        wait_cycles(64);

        // Two identical snapshots exactly WINDOW cycles apart, on cfg_clk edges
        @(posedge cfg_clk);
        start_cycle = cycle;
        window_start = $realtime;
        counter_snapshot(first);
        check(cycle < start_cycle + WINDOW, "the counter reads take longer than the window");
        do
            @(posedge cfg_clk);
        while (cycle < start_cycle + WINDOW);
        counter_snapshot(last);
        window_end = $realtime;

        macs_per_cycle = 0.0;
        flits_per_cycle = 1.0e9;
        for (int t = 0; t < 8; t++) begin
            logic [31:0] cycles;
            cycles = last[t][0] - first[t][0];
            if (cycles != WINDOW) begin
                fail($sformatf("tile %0d ran %0d of the %0d window cycles: the window is not all in the loop", t, cycles,
                               WINDOW));
                cycles = WINDOW;
            end
            macs_per_cycle += real'(last[t][1] - first[t][1]) / real'(cycles);
            sent = real'(last[t][2] - first[t][2]) / real'(cycles);
            received = real'(last[t][3] - first[t][3]) / real'(cycles);
            note($sformatf("tile %0d: %0d MACs, %0d flits sent, %0d received in %0d cycles", t,
                           last[t][1] - first[t][1], last[t][2] - first[t][2], last[t][3] - first[t][3], cycles));
            if (sent < flits_per_cycle)
                flits_per_cycle = sent;
            if (received < flits_per_cycle)
                flits_per_cycle = received;
        end
        $display("FIGURE macs_per_cycle %s", rate(macs_per_cycle));
        $display("FIGURE flits_per_cycle %s", rate(flits_per_cycle));
        $display("FIGURE window_start_ns %0.3f", window_start);
        $display("FIGURE window_end_ns %0.3f", window_end);
        check(macs_per_cycle >= 16.0, $sformatf("macs_per_cycle %s, the limit is 16", rate(macs_per_cycle)));
        check(flits_per_cycle >= 1.0, $sformatf("flits_per_cycle %s, the limit is 1", rate(flits_per_cycle)));

        case_check("workload", 1'b1, 1'b1);
        set_run('0);
    endtask

    // Load-to-use and tile-to-tile latency
    task automatic test_latency();
        logic [31:0] probe;
        logic [31:0] send_cycle;
        logic [31:0] receive_cycle;
        int dependent;
        int independent;
        int load_to_use;
        int switch_latency;
        int latency;

        case_load("latency");
        case_start(1'b1);
        case_check("latency", 1'b1, 1'b1);

        // Load-to-use, calibrated by the same probe with an independent instruction
        read_tile(0, MAILBOX, probe);
        dependent = int'(probe[31:16]);
        independent = int'(probe[15:0]);
        load_to_use = dependent - independent + 1;
        note($sformatf("load probe: %0d cycles dependent, %0d independent", dependent, independent));
        check(independent == 3, $sformatf("a CSR read, a load, an independent instruction and a CSR read took %0d cycles, expected 3",
                                          independent));

        // Push issue cycle in the sender against pop issue cycle in the receiver
        switch_latency = 0;
        for (int pair = 0; pair < 2; pair++) begin
            int sender;
            int receiver;
            sender = pair == 0 ? 1 : 4;
            receiver = pair == 0 ? 6 : 3;
            read_tile(sender, MAILBOX, send_cycle);
            read_tile(receiver, MAILBOX, receive_cycle);
            latency = int'(receive_cycle) - 2 - int'(send_cycle);
            note($sformatf("tile %0d to tile %0d: push in cycle %0d, pop in cycle %0d", sender, receiver, send_cycle,
                           receive_cycle - 2));
            check(latency > 0, $sformatf("tile %0d to tile %0d: latency %0d is not positive", sender, receiver, latency));
            if (latency > switch_latency)
                switch_latency = latency;
        end

        $display("FIGURE load_to_use_cycles %0d", load_to_use);
        $display("FIGURE switch_latency_cycles %0d", switch_latency);
        check(load_to_use >= 1 && load_to_use <= 4, $sformatf("load-to-use %0d cycles, the limit is 4", load_to_use));
        check(switch_latency <= 6, $sformatf("tile to tile %0d cycles, the limit is 6", switch_latency));
        set_run('0);

        // Vector load words: a consumer of word k issues in c4 + k, an independent move pairs with the load
        case_load("lat_vload");
        case_start(1'b1);
        case_check("lat_vload", 1'b1, 1'b1);
        for (int t = 0; t < 8; t++) begin
            read_tile(t, MAILBOX, probe);
            note($sformatf("tile %0d vector load probe: %0d cycles independent, registers off time %08h", t,
                           probe[31:30], probe[29:0]));
            check(probe[31:30] == 2, $sformatf("tile %0d: a CSR read, a vector load paired with an independent move and a CSR read took %0d cycles, expected 2",
                                               t, probe[31:30]));
            check(probe[29:0] == 0, $sformatf("tile %0d: consumers of vector load words issued off the c4 + k timing for registers %08h",
                                              t, probe[29:0]));
        end
        set_run('0);
    endtask

    // BIST of all 64 banks, with flits sent to each tile while it is under test
    localparam int FLITS_UNDER_TEST = 12;

    task automatic run_bist(output logic [31:0] status, output logic [31:0] fail_low, output logic [31:0] fail_high,
                            output int flits_sent);
        logic [31:0] tile_status;
        logic [7:0] seen;
        int waited;

        flits_sent = 0;
        seen = '0;
        reg_expect(REG_BIST_STATUS, 32'h0, 32'h3, "BIST_STATUS before the test");
        reg_write(REG_BIST_CTRL, 32'h1);
        waited = 0;
        while (1) begin
            reg_read(REG_TILE_STATUS, tile_status);
            reg_read(REG_BIST_STATUS, status);
            if (status[1])
                break;
            check(status[0] == 1'b1, $sformatf("BIST_STATUS %08h: neither busy nor done during the test", status));
            if ($countones(tile_status[31:24]) > 1)
                fail($sformatf("TILE_STATUS %08h: more than one tile under test", tile_status));

            // Flits for a tile under test are dropped and their credits returned
            for (int t = 0; t < 8; t++) begin
                if (tile_status[24 + t] && !seen[t]) begin
                    logic [71:0] flits[$];
                    seen[t] = 1'b1;
                    for (int i = 0; i < FLITS_UNDER_TEST; i++)
                        flits.push_back(flit(t, KIND_CHANNEL, 0, 64'hB157_0000_0000_0000 + 64'(16 * t + i)));
                    flits.push_back(flit(t, KIND_ADDRESS, 0, 64'h400));
                    flits.push_back(flit(t, KIND_DATA, 0, 64'hB157_B157_B157_B157));
                    flits_sent += flits.size();
                    foreach (flits[i])
                        mesh.send(flits[i]);
                end
            end
            if (waited > 60000) begin
                fail($sformatf("BIST did not finish: BIST_STATUS %08h (time-out)", status));
                break;
            end
            wait_cycles(32);
            waited += 32;
        end
        mesh.drain(2000);
        check(seen == 8'hFF, $sformatf("tiles %02h were seen under test, expected all", seen));
        reg_read(REG_BIST_FAIL_LO, fail_low);
        reg_read(REG_BIST_FAIL_HI, fail_high);
        reg_expect(REG_TILE_STATUS, 32'h0, 32'hFF000000, "TILE_STATUS after the test: no tile under test");
        note($sformatf("BIST_STATUS %08h, BIST_FAIL %08h_%08h", status, fail_high, fail_low));
    endtask

    task automatic test_bist();
        logic [31:0] status;
        logic [31:0] fail_low;
        logic [31:0] fail_high;
        logic [31:0] drops;
        int flits_sent;

        watchdog_cycles = 120000;

        // Nonzero words in every bank, so that the test must clear them
        case_load("bist_fill");

        run_bist(status, fail_low, fail_high, flits_sent);
        $display("FIGURE bist_macros_passed %0d", status[15:8]);
        check(status[15:8] == 64, $sformatf("%0d banks passed, expected 64", status[15:8]));
        check(status[1:0] == 2'b10, $sformatf("BIST_STATUS %08h: expected done and not busy", status));
        check(fail_low == 0 && fail_high == 0, $sformatf("BIST_FAIL %08h_%08h, expected no failure", fail_high, fail_low));
        reg_read(REG_DROP_TILE, drops);
        check(drops == 32'(flits_sent), $sformatf("DROP_TILE %0d after %0d flits to tiles under test", drops, flits_sent));

        // Every link still loads code and carries channel flits both ways
        run_case("bist_check");

        bist_disturbed();
    endtask

    // A second BIST with tile 7 running, tile 5 held in reset before its test, tile 2 reset in its march and a
    // second start while busy
    localparam int MARCH_RESET_DELAY = 400;
    localparam int HELD_WAIT = 300;

    task automatic bist_disturbed();
        logic [31:0] status;
        logic [31:0] tile_status;
        logic [31:0] fail_low;
        logic [31:0] fail_high;
        logic [31:0] cycles_before;
        logic [31:0] value;
        bit march_reset_done;
        bit held_released;
        int current;
        int waited;

        note("second BIST: tile 7 running, tile 5 held in reset, tile 2 reset in its march, BIST_CTRL written again");
        case_load("tr_vl_spin");
        case_start(1'b1);
        reg_write(REG_TILE_RESET, 32'h20);
        read_tile(7, CYCLES, cycles_before);

        // The start clears done; a second write while busy is ignored
        reg_write(REG_BIST_CTRL, 32'h1);
        reg_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS after the second start: busy, done cleared");
        reg_write(REG_BIST_CTRL, 32'h1);

        march_reset_done = 1'b0;
        held_released = 1'b0;
        current = 0;
        waited = 0;
        while (1) begin
            reg_read(REG_TILE_STATUS, tile_status);
            reg_read(REG_BIST_STATUS, status);
            if (status[1])
                break;
            check(status[0] == 1'b1, $sformatf("BIST_STATUS %08h: neither busy nor done during the test", status));
            if ($countones(tile_status[31:24]) > 1)
                fail($sformatf("TILE_STATUS %08h: more than one tile under test", tile_status));

            // Tiles are tested in order, once, so a start that was not ignored shows as a step back
            for (int t = 0; t < 8; t++) begin
                if (tile_status[24 + t]) begin
                    if (t < current)
                        fail($sformatf("tile %0d under test after tile %0d: the sequencer started again", t, current));
                    if (t == 7 && current < 7) begin
                        read_tile(7, CYCLES, value);
                        check(value - cycles_before > 10000,
                              $sformatf("tile 7 ran %0d cycles while the other tiles were tested", value - cycles_before));
                    end
                    current = t;
                end
            end

            // Reset tile 2 while its march runs
            if (tile_status[26] && !march_reset_done) begin
                march_reset_done = 1'b1;
                wait_cycles(MARCH_RESET_DELAY);
                reg_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS in tile 2's march");
                reg_write(REG_TILE_RESET, 32'h24);
                wait_cycles(40);
                reg_expect(REG_TILE_STATUS, 32'h0424_0000, 32'hFFFF_0000, "TILE_STATUS with tile 2 reset in its test");
                reg_write(REG_TILE_RESET, 32'h20);
            end

            // Tile 5 is held: its march must wait for the end of the reset
            if (tile_status[29] && !held_released) begin
                held_released = 1'b1;
                wait_cycles(HELD_WAIT);
                reg_expect(REG_TILE_STATUS, 32'h2020_0000, 32'hFFFF_0000, "TILE_STATUS with tile 5 held under test");
                reg_expect(REG_BIST_STATUS, 32'h1, 32'h3, "BIST_STATUS while tile 5 is held");
                reg_write(REG_TILE_RESET, 32'h00);
            end

            if (waited > 80000) begin
                fail($sformatf("the second BIST did not finish: BIST_STATUS %08h (time-out)", status));
                break;
            end
            wait_cycles(32);
            waited += 32;
        end
        check(march_reset_done && held_released, "tiles 2 and 5 were not both seen under test");

        // Every bank passes after the retest of tile 2, and tile 7 restarted on a zeroed store
        reg_read(REG_BIST_FAIL_LO, fail_low);
        reg_read(REG_BIST_FAIL_HI, fail_high);
        note($sformatf("second BIST: BIST_STATUS %08h, BIST_FAIL %08h_%08h", status, fail_high, fail_low));
        check(status[15:8] == 64, $sformatf("second BIST: %0d banks passed, expected 64", status[15:8]));
        check(status[1:0] == 2'b10, $sformatf("second BIST: BIST_STATUS %08h, expected done and not busy", status));
        check(fail_low == 0 && fail_high == 0, $sformatf("second BIST: BIST_FAIL %08h_%08h, expected no failure",
                                                         fail_high, fail_low));
        wait_cycles(20);
        reg_expect(REG_TILE_STATUS, 32'h0000_8000, '1, "TILE_STATUS after the second BIST: tile 7 illegal");
        set_run('0);
        reg_expect(REG_TILE_STATUS, 32'h0, '1, "TILE_STATUS with the run bits clear");
    endtask

    // BIST with one planted bank fault
    task automatic test_bist_fault();
        logic [31:0] status;
        logic [31:0] fail_low;
        logic [31:0] fail_high;
        logic [63:0] expected;
        string target;
        int tile;
        int bank;
        int flits_sent;

        watchdog_cycles = 120000;
        tile = -1;
        bank = -1;
        if (!$value$plusargs("bist_fault=%s", target)) begin
            fail("the run needs +bist_fault=<path of one bank>");
            return;
        end
        for (int i = 0; i + 6 < target.len(); i++)
            if (target.substr(i, i + 5) == "u_tile")
                tile = target.getc(i + 6) - "0";
        for (int i = 0; i + 5 < target.len(); i++)
            if (target.substr(i, i + 4) == "bank[")
                bank = target.getc(i + 5) - "0";
        if (tile < 0 || tile > 7 || bank < 0 || bank > 7) begin
            fail($sformatf("cannot find u_tileT and bank[B] in the fault path %s", target));
            return;
        end
        note($sformatf("fault planted in tile %0d bank %0d", tile, bank));

        run_bist(status, fail_low, fail_high, flits_sent);
        expected = 64'h1 << (8 * tile + bank);
        check(status[1:0] == 2'b10, $sformatf("BIST_STATUS %08h: expected done and not busy", status));
        check(status[15:8] == 63, $sformatf("%0d banks passed, expected 63", status[15:8]));
        check({fail_high, fail_low} == expected, $sformatf("BIST_FAIL %08h_%08h, expected %016h", fail_high, fail_low,
                                                           expected));
    endtask

    // Word of vector register r after vl_spin.s: the block word that the register's last group gives it
    function automatic logic [63:0] spin_word(input int r);
        int k;
        if (r < 16)
            k = r % 8;
        else if (r < 20)
            k = r - 16;
        else if (r < 22)
            k = r - 20;
        else if (r == 22)
            k = 0;
        else if (r == 23)
            k = 7;
        else if (r < 28)
            k = r - 24;
        else
            k = r - 28;
        return 64'hA5A5_0000_0000_0000 + 64'(k);
    endfunction

    // Expect every source's mesh output to be its v0 to v29 after vl_spin.s
    task automatic expect_spin_words();
        int index[9];
        int source;
        index = '{default: 0};
        foreach (expect_mesh[i]) begin
            source = int'(expect_mesh[i][75:72]);
            expect_mesh[i] = {4'(source), flit(source, KIND_CHANNEL, 0, spin_word(index[source]))};
            index[source]++;
        end
    endtask

    // rst_n alone in mid-traffic
    localparam int TRAFFIC_COUNT = 256;

    task automatic test_rst();
        logic [31:0] value;
        logic [1:0] response;
        logic [71:0] flits[$];
        int in_reset_before;
        bit write_done;

        // Streams both ways on the mesh port and between tiles 4 and 5
        case_load("traffic");
        case_start(1'b1);
        wait_cycles(150);
        check(mesh.received_count > 0 && mesh.sent_count > 0, "no traffic on the mesh port before the reset");

        // A write presented during the reset, accepted only after it
        write_done = 1'b0;
        fork
            begin
                @(posedge cfg_clk);
                @(posedge cfg_clk);
                axi.write(REG_MESH_CTRL, 32'h1, 4'hF, response);
                write_done = 1'b1;
            end
        join_none

        in_reset_before = mesh_flits_in_reset;
        @(negedge clk);
        rst_n = 1'b0;
        mesh.send_queue.delete();
        wait_cycles(4);
        for (int i = 0; i < 3; i++)
            mesh.force_flit(flit(2, KIND_CHANNEL, 0, 64'hDEAD_0000_0000_0000 + 64'(i)));
        wait_cycles(12);
        check(!write_done, "an AXI write completed while rst_n was low");

        // A store-write to tile 2's count word, its address flit in the first cycle after the reset
        mesh.release_flit = flit(2, KIND_ADDRESS, 0, 64'h3F00);
        @(negedge clk);
        mesh.release_pending = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        mesh.send(flit(2, KIND_DATA, 0, 64'(TRAFFIC_COUNT)));
        mesh.drain(500);
        wait (write_done);
        check(response == OKAY, $sformatf("AXI write presented during the reset: response %0d", response));

        // The clk domain is back at its reset values, and the write and the store-write landed
        reg_expect(REG_MESH_CTRL, 32'h1, 32'h1, "MESH_CTRL written in the first cycles after the reset");
        reg_write(REG_MESH_CTRL, 32'h0);
        reg_expect(REG_TILE_RUN, 32'h0, 32'hFF, "TILE_RUN after rst_n");
        reg_expect(REG_TILE_STATUS, 32'h0, '1, "TILE_STATUS after rst_n");
        reg_expect(REG_MESH_CREDIT, 32'h8, 32'hF, "MESH_CREDIT after rst_n");
        reg_expect(REG_DROP_PORT, 32'h0, '1, "DROP_PORT after rst_n");
        reg_expect(REG_DROP_TILE, 32'h0, '1, "DROP_TILE after rst_n");
        reg_expect(REG_DROP_MESH_RESET, 32'(mesh_flits_in_reset - in_reset_before), '1,
                   $sformatf("DROP_MESH_RESET after %0d flits arrived in reset", mesh_flits_in_reset - in_reset_before));
        reg_expect(tile_register(2, FLITS_RECEIVED), 32'h2, '1, "tile 2 FLITS_RECEIVED: the two store-write flits");
        reg_expect(tile_register(2, SW_DROPS), 32'h0, '1, "tile 2 SW_DROPS: the data flit found its pointer");
        for (int t = 0; t < 8; t++)
            if (t != 2)
                for (int r = 0; r < 6; r++)
                    reg_expect(tile_register(t, r), 32'h0, '1, $sformatf("tile %0d register %0d after rst_n", t, r));
        check(mesh_flits_in_reset - in_reset_before >= 3, "the forced flits did not arrive in reset");

        // The same traffic again, at full credits, from the programs left in the banks
        run_bits = '0;
        read_counters(expect_mask);
        case_start(1'b1);
        case_check("traffic", 1'b1, 1'b0);
        set_run('0);

        rst_pulse_vector_loads();
    endtask

    // A one-cycle rst_n pulse with vector loads in flight on every tile, which keep their registers
    task automatic rst_pulse_vector_loads();
        note("rst_n pulse of one cycle with vector loads in flight on every tile");
        case_load("rst_vl_spin");
        case_start(1'b1);
        wait_cycles(300);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        run_bits = '0;
        wait_cycles(20);
        reg_expect(REG_TILE_RUN, 32'h0, 32'hFF, "TILE_RUN after the rst_n pulse");

        case_load("rst_vl_keep");
        expect_spin_words();
        case_start(1'b1);
        case_check("rst_vl_keep", 1'b1, 1'b1);
        set_run('0);
    endtask

    // cfg_rst_n alone in mid-traffic
    task automatic test_cfg_rst();
        logic [31:0] cycles_before;
        logic [31:0] value;
        logic [1:0] response;
        int in_reset;

        // A count in DROP_MESH_RESET, which only cfg_rst_n clears
        in_reset = mesh_flits_in_reset;
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(2);
        mesh.force_flit(flit(1, KIND_CHANNEL, 0, 64'hDEAD));
        mesh.force_flit(flit(1, KIND_CHANNEL, 0, 64'hBEEF));
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(4);
        reg_expect(REG_DROP_MESH_RESET, 32'(mesh_flits_in_reset - in_reset), '1, "DROP_MESH_RESET after a rst_n pulse");
        check(mesh_flits_in_reset - in_reset == 2, "the forced flits did not arrive in reset");

        case_load("traffic");
        case_start(1'b1);
        wait_cycles(120);
        read_tile(2, CYCLES, cycles_before);

        // Reset the AXI slave while it waits for the data of a write
        axi.address_only(REG_MESH_CTRL);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        axi.abandon();
        repeat (6) @(posedge cfg_clk);

        // A read in the first cycle after the reset
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        axi.read_now(REG_ID, value, response);
        check(value == 32'h00010008 && response == OKAY,
              $sformatf("read of ID in the first cycle after cfg_rst_n: %08h, response %0d", value, response));

        // The clk domain kept its state and the tiles kept running
        reg_expect(REG_DROP_MESH_RESET, 32'h0, '1, "DROP_MESH_RESET after cfg_rst_n");
        reg_expect(REG_TILE_RUN, 32'h34, 32'hFF, "TILE_RUN after cfg_rst_n");
        reg_expect(REG_MESH_CTRL, 32'h0, 32'h1, "MESH_CTRL after cfg_rst_n: the cut write had no data");
        read_tile(2, CYCLES, value);
        check(value > cycles_before + 10, $sformatf("tile 2 CYCLES went from %0d to %0d across cfg_rst_n", cycles_before, value));
        case_check("traffic", 1'b1, 1'b1);

        // A whole write and read after the reset
        reg_write(REG_MESH_CTRL, 32'h1);
        reg_expect(REG_MESH_CTRL, 32'h1, 32'h1, "MESH_CTRL write after cfg_rst_n");
        reg_write(REG_MESH_CTRL, 32'h0);
        set_run('0);
    endtask

    // One tile's reset: unread flits, then a store-write stream cut in the middle
    localparam int STREAM_SLOTS = 64;

    task automatic test_tile_reset();
        logic [31:0] value;
        logic [31:0] drops_before;
        logic [31:0] drops_after;
        logic [31:0] received_before;
        logic [31:0] sent_before;
        logic [31:0] status;
        logic [31:0] mailbox;
        logic [71:0] forwarded[$];
        int dropped_in_reset;
        int dropped_after;
        int found;
        int lost;
        logic [1:0] response;

        watchdog_cycles = 150000;

        // Address pattern in tile 6
        run_case("tr_pattern");

        // Tile 0 sends to tile 3; tiles 4 and 5 stream to the mesh port meanwhile
        case_load("tr_link");
        case_load("tr_background");
        case_start(1'b1);

        // Twelve flits for a stopped tile 3: eight in its queues, four in the switch
        mesh_store(0, 0, 16'h3F00, 64'd12);
        mesh.drain(500);
        wait_cycles(40);
        read_tile(3, FLITS_RECEIVED, received_before);
        read_tile(0, FLITS_SENT, sent_before);
        reg_read(REG_DROP_TILE, drops_before);
        set_run(run_bits | 8'h01);
        wait_halted(8'h01, 2000);
        wait_cycles(20);
        read_tile(0, FLITS_SENT, value);
        check(value - sent_before == 12, $sformatf("tile 0 sent %0d flits, expected 12", value - sent_before));
        read_tile(3, FLITS_RECEIVED, value);
        check(value - received_before == 8,
              $sformatf("tile 3 took %0d flits while stopped, expected 8 (six in its queue, two in its receive FIFO)",
                        value - received_before));

        // Reset tile 3 with its flits unread
        reg_write(REG_TILE_RESET, 32'h08);
        reg_expect(REG_TILE_STATUS, 32'h0008_0000, 32'h0008_0000, "TILE_STATUS in-reset bit of tile 3");
        reg_write(REG_TILE_RESET, 32'h00);
        wait_cycles(20);
        reg_expect(REG_TILE_STATUS, 32'h0, 32'h0008_0000, "TILE_STATUS in-reset bit of tile 3 after the reset");
        reg_read(REG_DROP_TILE, drops_after);
        check(drops_after - drops_before == 4,
              $sformatf("DROP_TILE rose by %0d in tile 3's reset, expected the 4 flits waiting in the switch",
                        drops_after - drops_before));
        for (int r = 0; r < 6; r++)
            reg_expect(tile_register(3, r), 32'h0, '1, $sformatf("tile 3 register %0d after its reset", r));

        // Both counters of the link are full: 6 in the switch input, 8 at tile 3, then tile 0 stalls
        set_run(run_bits & ~8'h01);
        mesh_store(0, 0, 16'h3F00, 64'd24);
        mesh.drain(500);
        wait_cycles(40);
        read_tile(0, FLITS_SENT, sent_before);
        set_run(run_bits | 8'h01);
        wait_cycles(200);
        read_tile(0, FLITS_SENT, value);
        check(value - sent_before == 14,
              $sformatf("tile 0 sent %0d flits to a stopped tile 3 after its reset, expected 14", value - sent_before));
        read_tile(3, FLITS_RECEIVED, value);
        check(value == 8, $sformatf("tile 3 took %0d flits after its reset, expected 8", value));

        // Tile 3 forwards all 24 to the mesh port, and none from before the reset
        set_run(run_bits | 8'h08);
        wait_halted(8'h09, 2000);
        wait_cycles(100);
        mesh.from_source(3, forwarded);
        check(forwarded.size() == 24, $sformatf("tile 3 forwarded %0d flits, expected 24", forwarded.size()));
        foreach (forwarded[i])
            if (forwarded[i] != flit(3, KIND_CHANNEL, 0, 64'h5E00_0000_0000_0000 + 64'(i % 8)))
                fail($sformatf("flit %0d forwarded by tile 3 is %018h, mismatch", i, forwarded[i]));
        reg_expect(tile_register(3, MAILBOX), 32'hF0D00003, '1, "tile 3 MAILBOX");
        set_run(run_bits & ~8'h09);

        // A stream of 64 data flits to tile 6, cut by a reset of tile 6
        reg_read(REG_DROP_TILE, drops_before);
        sent_before = 32'(mesh.sent_count);
        mesh.send(flit(6, KIND_ADDRESS, 1, 64'h200));
        for (int k = 0; k < STREAM_SLOTS; k++)
            mesh.send(flit(6, KIND_DATA, 1, {32'(k), 32'hC0DE0000 + 32'(k)}));
        wait (mesh.sent_count >= longint'(sent_before) + 16);
        axi.write_pair(REG_TILE_RESET, 32'h40, 32'h00, response);
        check(response == OKAY, $sformatf("TILE_RESET writes: response %0d", response));
        mesh.drain(1000);
        wait_cycles(40);
        reg_read(REG_DROP_TILE, drops_after);
        dropped_in_reset = int'(drops_after - drops_before);
        read_tile(6, SW_DROPS, value);
        dropped_after = int'(value);
        read_tile(6, FLITS_RECEIVED, value);
        check(value == 32'(dropped_after), $sformatf("tile 6 took %0d flits after its reset but dropped %0d", value,
                                                     dropped_after));

        // The checker reports the stream words it finds, and any other change
        case_load("tr_check");
        case_start(1'b0);
        wait_halted(8'h40, 20000);
        read_tile(6, MAILBOX, mailbox);
        found = int'(mailbox[15:0]);
        note($sformatf("stream: %0d words written, %0d dropped in the reset, %0d dropped after it", found,
                       dropped_in_reset, dropped_after));
        check(mailbox[31:16] == 0, $sformatf("%0d words outside the written part of the stream changed", mailbox[31:16]));
        // Flits already in the tile's input queue when the reset began are discarded with it
        lost = STREAM_SLOTS - found - dropped_in_reset - dropped_after;
        check(lost >= 0 && lost <= 6,
              $sformatf("%0d written + %0d dropped in reset + %0d dropped after leaves %0d of %0d, more than the input queue holds",
                        found, dropped_in_reset, dropped_after, lost, STREAM_SLOTS));
        check(found > 0 && found < STREAM_SLOTS, "the reset did not land inside the stream");
        check(dropped_in_reset >= 8, $sformatf("only %0d flits dropped during a reset of at least 8 cycles", dropped_in_reset));
        check(dropped_after > 0, "no data flit arrived after the reset to be dropped without a pointer");
        set_run(run_bits & ~8'h40);

        // The background traffic ran through both resets
        read_expect({CASES, "tr_background", ".expect.hex"});
        wait_halted(8'h30, 20000);
        for (int t = 0; t < 8; t++)
            if (t != 5)
                expect_mesh_count[t] = mesh.received_by_source[t];
        check_mesh_output("tr_background");
        reg_expect(tile_register(5, MAILBOX), 32'hF0D00005, '1, "tile 5 MAILBOX");
        set_run('0);

        tile_reset_vector_load();
        tile_reset_switch_fifo();
    endtask

    // Tile 7 reset with vector loads in flight, then a program whose loads are used at once
    task automatic tile_reset_vector_load();
        logic [31:0] value;
        note("tile 7 reset with vector loads in flight");
        case_load("tr_vl_spin");
        case_start(1'b1);
        wait_cycles(300);
        read_tile(7, CYCLES, value);
        check(value > 250, $sformatf("tile 7 ran %0d cycles before its reset", value));
        reg_write(REG_TILE_RESET, 32'h80);
        set_run(run_bits & ~8'h80);
        reg_write(REG_TILE_RESET, 32'h00);
        wait_cycles(20);
        reg_expect(tile_register(7, CYCLES), 32'h0, '1, "tile 7 CYCLES after its reset");

        // The register file has no reset, so every register still holds the word that vl_spin.s gave it
        case_load("tr_vl_keep");
        expect_spin_words();
        case_start(1'b1);
        case_check("tr_vl_keep", 1'b1, 1'b1);
        set_run(run_bits & ~8'h80);

        run_case("vl_ready");
    endtask

    // Tile 0's switch input FIFO full toward a stalled mesh neighbour, then a reset
    task automatic fifo_backlog(output logic [31:0] sent_before);
        case_load("tr_fifo_a");
        mesh.clear_received();
        mesh.sink_enable = 1'b0;
        read_tile(0, FLITS_SENT, sent_before);
        set_run(8'h01);
        wait_cycles(200);
    endtask

    // Word k of a send.s stream of count flits: eight words in turn, then the first for the remainder
    function automatic logic [63:0] send_word(input int k, input int count);
        return 64'h5E00_0000_0000_0000 + 64'(k < count / 8 * 8 ? k % 8 : 0);
    endfunction

    task automatic check_stream(input int first, input int count, input int tag, input string what);
        logic [71:0] got[$];
        mesh.from_source(0, got);
        check(got.size() == first + count, $sformatf("%s: %0d flits from tile 0, expected %0d", what, got.size(),
                                                      first + count));
        for (int i = 0; i < got.size() && i < first + count; i++) begin
            logic [71:0] wanted;
            wanted = i < first ? flit(0, KIND_CHANNEL, 0, send_word(i, 20))
                               : flit(0, KIND_CHANNEL, tag, send_word(i - first, count));
            if (got[i] != wanted) begin
                fail($sformatf("%s: flit %0d from tile 0 is %018h, expected %018h", what, i, got[i], wanted));
                break;
            end
        end
    endtask

    task automatic tile_reset_switch_fifo();
        logic [31:0] sent_before;
        logic [31:0] value;

        // 8 flits at the neighbour, 6 in the switch input FIFO, then TILE_RESET
        note("tile 0 reset with its switch input FIFO full");
        fifo_backlog(sent_before);
        read_tile(0, FLITS_SENT, value);
        check(value - sent_before == 14, $sformatf("tile 0 sent %0d flits toward a stalled neighbour, expected 14",
                                                   value - sent_before));
        check(mesh.rx_fifo.size() == 8, $sformatf("%0d flits wait at the stalled neighbour, expected 8",
                                                  mesh.rx_fifo.size()));
        reg_write(REG_TILE_RESET, 32'h01);
        set_run('0);
        reg_write(REG_TILE_RESET, 32'h00);
        wait_cycles(20);
        mesh.sink_enable = 1'b1;
        wait_cycles(60);

        // After the reset, 64 flits at one a cycle, and nothing from the FIFO
        case_load("tr_fifo_b");
        case_start(1'b0);
        wait_halted(8'h01, 5000);
        wait_cycles(100);
        check_stream(8, 64, 1, "after tile 0's reset");
        set_run('0);

        // The same backlog, then a rst_n pulse of one cycle
        note("rst_n pulse of one cycle with tile 0's switch input FIFO full");
        fifo_backlog(sent_before);
        check(mesh.rx_fifo.size() == 8, $sformatf("%0d flits wait at the stalled neighbour, expected 8",
                                                  mesh.rx_fifo.size()));
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        run_bits = '0;
        mesh.clear_received();
        mesh.sink_enable = 1'b1;
        wait_cycles(100);
        check(mesh.received_count == 0, $sformatf("%0d flits left the mesh output after the reset with no tile running",
                                                  mesh.received_count));
        reg_expect(REG_DROP_TILE, 32'h0, '1, "DROP_TILE after the rst_n pulse");
        reg_expect(REG_DROP_PORT, 32'h0, '1, "DROP_PORT after the rst_n pulse");
        reg_expect(tile_register(0, FLITS_SENT), 32'h0, '1, "tile 0 FLITS_SENT after the rst_n pulse");

        // The program left in the store runs again: its 20 flits once each
        set_run(8'h01);
        wait_halted(8'h01, 5000);
        wait_cycles(100);
        check_stream(20, 0, 0, "after the rst_n pulse");
        set_run('0);
    endtask

    // Flit rates of one tile over a window in the middle of a stream, from its counters
    localparam int RATE_WINDOW = 512;

    task automatic window_rate(input int tile, input int after, output real sent_rate, output real received_rate);
        logic [31:0] first[3];
        logic [31:0] last[3];
        logic [31:0] received;
        longint start_cycle;
        int waited;

        waited = 0;
        do begin
            wait_cycles(16);
            waited += 16;
            read_tile(tile, FLITS_RECEIVED, received);
        end while (received < after && waited < 20000);

        @(posedge cfg_clk);
        start_cycle = cycle;
        read_tile(tile, CYCLES, first[0]);
        read_tile(tile, FLITS_SENT, first[1]);
        read_tile(tile, FLITS_RECEIVED, first[2]);
        do
            @(posedge cfg_clk);
        while (cycle < start_cycle + RATE_WINDOW);
        read_tile(tile, CYCLES, last[0]);
        read_tile(tile, FLITS_SENT, last[1]);
        read_tile(tile, FLITS_RECEIVED, last[2]);

        check(last[0] - first[0] == RATE_WINDOW, $sformatf("tile %0d ran %0d of the %0d window cycles", tile,
                                                           last[0] - first[0], RATE_WINDOW));
        sent_rate = real'(last[1] - first[1]) / real'(RATE_WINDOW);
        received_rate = real'(last[2] - first[2]) / real'(RATE_WINDOW);
        note($sformatf("tile %0d: %0d flits sent and %0d received in %0d cycles", tile, last[1] - first[1],
                       last[2] - first[2], RATE_WINDOW));
    endtask

    // Credit loops, store-write ordering, wrong paths and mixed traffic
    task automatic test_channels();
        logic [31:0] value;
        real sent_rate;
        real received_rate;

        watchdog_cycles = 100000;

        // Tile 0 to tile 3 at one flit a cycle
        case_load("ch_stream");
        case_start(1'b1);
        window_rate(3, 200, sent_rate, received_rate);
        $display("FIGURE tile_stream_flits_per_cycle %s", rate(received_rate));
        check(received_rate >= 1.0, $sformatf("tile 0 to tile 3: %s flits a cycle", rate(received_rate)));
        case_check("ch_stream", 1'b1, 1'b1);
        read_tile(3, MAILBOX, value);
        note($sformatf("tile 3 counted %0d cycles from its ninth pop to after its last", value));
        set_run('0);

        // Mesh neighbour to tile 3 and back, at one flit a cycle each way
        case_load("ch_mesh");
        case_start(1'b1);
        window_rate(3, 200, sent_rate, received_rate);
        $display("FIGURE mesh_in_flits_per_cycle %s", rate(received_rate));
        $display("FIGURE mesh_out_flits_per_cycle %s", rate(sent_rate));
        check(received_rate >= 1.0, $sformatf("mesh input to tile 3: %s flits a cycle", rate(received_rate)));
        check(sent_rate >= 1.0, $sformatf("tile 3 to the mesh output: %s flits a cycle", rate(sent_rate)));
        case_check("ch_mesh", 1'b1, 1'b1);
        set_run('0);

    // Channel flits behind store-write data whose bank the loads hold
        run_case("ch_swahead");

        // Pushes and pops on wrong paths
        run_case("ch_wrongpath");

        // Pushes from slot 0 and slot 1 in successive cycles
        run_case("ch_order");

        // Channel, store-write, channel: the store-write flits do not wait for the pops
        case_load("ch_mixed");
        case_start(1'b1);
        window_rate(4, 200, sent_rate, received_rate);
        $display("FIGURE mixed_flits_per_cycle %s", rate(received_rate));
        check(received_rate >= 1.0, $sformatf("channel and store-write flits alternating into tile 4: %s flits a cycle",
                                              rate(received_rate)));
        case_check("ch_mixed", 1'b1, 1'b1);
        set_run('0);

        // The store-write words of the mixed stream, read back
        case_load("ch_dump");
        foreach (expect_mesh[i])
            expect_mesh[i] = {4'h4, flit(4, KIND_CHANNEL, 0, 64'h5500_0000_0000_0000 + 64'(i))};
        case_start(1'b1);
        case_check("ch_dump", 1'b1, 1'b1);
        set_run('0);

        // The same mixed stream on every tile in turn, then its store-write words
        run_case("ch_mix_all");
        run_case("ch_mix_slow");

        // Store-write streams from every tile to every tile, then from all tiles to one tile at a time
        run_case("sw_fan");
        run_case("sw_fan_same");
    endtask

    // Stores to one word at one, two and three cycles apart, and a store-write into a busy bank
    task automatic test_stores();
        run_case("stores");

        // A store-write flag into a bank that stores and loads keep busy
        run_case("stores_hold");
    endtask

    // Mesh port: tags, drops and credit setup; register block responses
    task automatic test_mesh();
        logic [31:0] value;
        logic [1:0] response;
        longint arrived;

        watchdog_cycles = 60000;
        check_reset_values("after power-on reset");

        // Register block responses
        axi.read(20'h0FC, value, response);
        check(response == SLVERR && value == 0, $sformatf("read of unmapped 0x0FC: %08h, response %0d", value, response));
        axi.read(20'h200, value, response);
        check(response == SLVERR && value == 0, $sformatf("read of unmapped 0x200: %08h, response %0d", value, response));
        reg_write_response(REG_ID, 32'hFFFFFFFF, 4'hF, SLVERR);
        reg_expect(REG_ID, 32'h00010008, '1, "ID after a write");
        reg_write_response(20'h0FC, 32'hFFFFFFFF, 4'hF, SLVERR);
        reg_write_response(tile_register(2, MAILBOX), 32'hFFFFFFFF, 4'hF, SLVERR);
        reg_expect(tile_register(2, MAILBOX), 32'h0, '1, "MAILBOX after a write");
        reg_write_response(REG_MESH_CTRL, 32'h1, 4'h0, OKAY);
        reg_expect(REG_MESH_CTRL, 32'h0, 32'h1, "MESH_CTRL after a write with no strobe");
        reg_write_response(REG_MESH_CTRL, 32'h1, 4'h1, OKAY);
        reg_expect(REG_MESH_CTRL, 32'h1, 32'h1, "MESH_CTRL after a write of byte 0");
        reg_write(REG_MESH_CTRL, 32'h0);
        reg_write_response(REG_TILE_RUN, 32'hFF, 4'hE, OKAY);
        reg_expect(REG_TILE_RUN, 32'h0, 32'hFF, "TILE_RUN after a write without byte 0");

        // Responses taken late stay offered and hold off the next access
        note("bready and rready held low for three cycles of each response");
        axi.response_delay = 3;
        reg_write(REG_MESH_CTRL, 32'h1);
        reg_expect(REG_MESH_CTRL, 32'h1, 32'h1, "MESH_CTRL after a write with a late bready");
        reg_write_response(REG_ID, 32'h0, 4'hF, SLVERR);
        axi.read(20'h0FC, value, response);
        check(response == SLVERR && value == 0, $sformatf("late rready, read of unmapped 0x0FC: %08h, response %0d",
                                                          value, response));
        reg_write(REG_MESH_CTRL, 32'h0);
        reg_expect(REG_MESH_CTRL, 32'h0, 32'h1, "MESH_CTRL after a second write with a late bready");
        reg_expect(REG_ID, 32'h00010008, '1, "ID with a late rready");
        axi.response_delay = 0;

        // Two tagged streams through the loopback and two from the neighbour, interleaved at tile 2
        mesh.loopback = 1'b1;
        run_case("mesh_tags");
        mesh.loopback = 1'b0;

        // Port codes 9 to 15 and kind 3, from the mesh and from a tile
        run_case("mesh_drops");

        // Credit setup: a full neighbour, a write to a live count, then writes while held
        case_load("mesh_credit");
        mesh.sink_enable = 1'b0;
        case_start(1'b1);
        wait_cycles(200);
        check(mesh.rx_fifo.size() == 8, $sformatf("%0d flits wait at the stalled neighbour, expected 8",
                                                  mesh.rx_fifo.size()));
        reg_expect(REG_MESH_CREDIT, 32'h0, 32'hF, "MESH_CREDIT with the neighbour full");
        reg_write_response(REG_MESH_CREDIT, 32'h4, 4'hF, SLVERR);
        wait_cycles(50);
        reg_expect(REG_MESH_CREDIT, 32'h0, 32'hF, "MESH_CREDIT after a write without HOLD");
        check(mesh.rx_fifo.size() == 8, "a write to the live credit count let flits through");

        reg_write(REG_MESH_CTRL, 32'h1);
        wait_cycles(10);
        arrived = mesh.arrived_count;
        mesh.sink_enable = 1'b1;
        wait_cycles(60);
        check(mesh.arrived_count == arrived, $sformatf("%0d flits left the mesh output while HOLD was set",
                                                       mesh.arrived_count - arrived));
        reg_expect(REG_MESH_CREDIT, 32'h8, 32'hF, "MESH_CREDIT after the neighbour drained, held");
        reg_write(REG_MESH_CREDIT, 32'hF);
        reg_expect(REG_MESH_CREDIT, 32'h8, 32'hF, "MESH_CREDIT written with 15: clamped to 8");
        reg_write(REG_MESH_CREDIT, 32'h3);
        reg_expect(REG_MESH_CREDIT, 32'h3, 32'hF, "MESH_CREDIT written with 3");

        mesh.sink_enable = 1'b0;
        reg_write(REG_MESH_CTRL, 32'h0);
        wait_cycles(100);
        check(mesh.rx_fifo.size() == 3, $sformatf("%0d flits at the stalled neighbour with three credits",
                                                  mesh.rx_fifo.size()));
        reg_expect(REG_MESH_CREDIT, 32'h0, 32'hF, "MESH_CREDIT after three flits");

        reg_write(REG_MESH_CTRL, 32'h1);
        mesh.sink_enable = 1'b1;
        wait_cycles(60);
        reg_expect(REG_MESH_CREDIT, 32'h3, 32'hF, "MESH_CREDIT after the three credits came back");
        reg_write(REG_MESH_CREDIT, 32'h8);
        reg_write(REG_MESH_CTRL, 32'h0);
        case_check("mesh_credit", 1'b1, 1'b1);
        reg_expect(REG_MESH_CREDIT, 32'h8, 32'hF, "MESH_CREDIT at the end");
        set_run('0);
    endtask

    // Instruction set, FENCE.I, illegal instructions and a second run of new code
    task automatic test_isa();
        logic [31:0] status;

        watchdog_cycles = 60000;
        run_case("isa_int");
        run_case("isa_vec");
        run_case("isa");
        run_case("pop_slots");
        run_case("decode_pair");

        // Set the two mailboxes here, because after FENCE the tile keeps the fetched routine and the model runs the new one
        case_load("fence_stale");
        expect_mailbox[0] = 32'h0101;
        expect_mailbox[2] = 32'h0101;
        case_start(1'b1);
        case_check("fence_stale", 1'b1, 1'b1);
        set_run('0);

        // Halt as the younger of a decode pair and as the older of an issue pair, load words in their first
        // ready cycle, far jumps and loops, links from the last word of the store
        run_case("halt_pair");
        run_case("halt_older");
        run_case("vl_ready");
        run_case("far_jump");
        run_case("link_top");
        reg_expect(REG_TILE_STATUS, 32'h0, 32'hFFFF, "TILE_STATUS halted and illegal bits with the run bits clear");

        // Run, halt, new code at the same addresses, run again
        run_case("run_a");
        case_load("run_b");
        case_start(1'b1);
        case_check("run_b", 1'b1, 1'b1);
        set_run('0);
    endtask
