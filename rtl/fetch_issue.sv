// Fetch, decode and issue

module fetch_issue #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        ctl_run,
    output logic        ctl_halted,
    output logic        ctl_illegal,
    output logic        run,

    output logic        fetch_request,
    output logic [10:0] fetch_word,
    input  logic        fetch_grant,
    input  logic [63:0] fetch_data,
    input  logic        hold_issue,

    input  logic        send_ready,
    input  logic        recv_ready,
    output logic        issue_push,
    output logic        issue_pop,
    output logic        kill_push,
    output logic        kill_pop,

    output logic        int_issue,
    output logic [31:0] int_instruction,
    output logic [11:0] int_pc,
    output logic        int_predict_taken,
    output logic [11:0] int_alternate_pc,
    output logic        int_illegal,
    output logic        ex_kill,
    input  logic        redirect,
    input  logic [11:0] redirect_pc,
    input  logic        branch_mispredict,
    input  logic        halt_event,
    input  logic        illegal_event,
    input  logic [2:0]  load_pending,
    input  logic [14:0] load_pending_reg,

    output logic        s1_issue,
    output logic [2:0]  s1_op,
    output logic [4:0]  s1_vd,
    output logic [4:0]  s1_vs1,
    output logic [4:0]  s1_vs2,
    output logic        s1_pop,
    output logic        s1_push,
    output logic        s1_kill,
    output logic        s0_issue,
    output logic [4:0]  s0_vd,
    output logic [4:0]  s0_vs1,
    output logic        s0_pop,
    output logic        s0_push,
    output logic        s0_kill
);

    // Lane occupancy and result timing
    localparam int OCCUPANCY = 4 / LANES;
    localparam logic [3:0] LANE_RESULT_WAIT = 4'(4 + OCCUPANCY);
    localparam logic [1:0] LANE_BUSY_WAIT = 2'(OCCUPANCY - 1);

    // The fetch buffer keeps at most this many words ahead of decode once it is full,
    // so that the words behind decode stay for a loop of up to fifteen words.
    localparam logic [4:0] LOOKAHEAD = 5'd2;

    typedef struct packed {
        logic        valid;
        logic [31:0] instruction;
        logic [11:0] pc;
        logic [11:0] alternate_pc;
        logic        predict_taken;
        logic        illegal;
        logic        integer_op;
        logic        lane_op;
        logic        move;
        logic [2:0]  vector_op;
        logic        branch;
        logic        ends_pair;
        logic        never_pairs;
        logic        stops;
        logic        load;
        logic        store;
        logic        vector_memory;
        logic        vector_store;
        logic        fence_i;
        logic        rs1_used;
        logic        rs2_used;
        logic        pop;
        logic        push;
        logic        vs1_read;
        logic        vs1_pair;
        logic        vs2_read;
        logic        vs2_pair;
        logic        vd_read;
        logic        vd_write;
        logic [1:0]  vd_size;
    } entry_t;

    // Vector operands are aligned blocks of 1, 2, 4 or 8 registers, so two blocks
    // overlap exactly when they agree above the larger block's size.
    function automatic logic overlap(input logic [4:0] first, input logic [1:0] first_size, input logic [4:0] second, input logic [1:0] second_size);
        logic [1:0] size;
        size = (first_size > second_size) ? first_size : second_size;
        return ((first ^ second) >> size) == 5'd0;
    endfunction

    // Run and status
    logic        run_q;
    logic        halted_q;
    logic        illegal_q;
    logic        active;

    // Fetch buffer
    logic [10:0] low_q;
    logic [10:0] high_q;
    logic [15:0] slot_valid_q;
    logic        pending_q;
    logic [3:0]  pending_slot_q;
    logic [4:0]  buffer_size;
    logic [4:0]  ahead;
    logic        buffer_full;
    logic        evict_possible;
    logic        fetch_taken;

    logic [10:0] low_d;
    logic [10:0] high_d;
    logic [15:0] slot_valid_d;
    logic        pending_d;
    logic        flush;
    logic [10:0] flush_word;

    // Decode
    logic [11:0] head_q;
    logic [11:0] head_d;
    logic [11:0] decode_pc [2];
    logic [31:0] decode_instruction [2];
    logic [31:0] buffer_read [2];
    logic        decode_available [2];
    logic        decode_valid [2];
    logic        branch_target_in [2];
    logic        jump_target_in [2];
    logic [11:0] decode_target [2];
    logic        decode_redirect [2];
    logic        decode_ends_group [2];
    logic        decode_jal_flush [2];
    entry_t [1:0] decoded;
    logic [1:0]  consumed;
    logic        last_index;

    // Issue window, entry 0 is the older
    entry_t [1:0] window_q;
    entry_t [1:0] window_d;
    logic [1:0]  window_count;
    logic [1:0]  issue_count;
    logic [1:0]  remaining;

    // Scoreboard
    // Packed, so that synthesis keeps it as 120 named register bits: as an unpacked array it was
    // inferred as a memory and merged into two 64-bit words, whose bits no longer pair by name
    // with the RTL's registers (record Tile route 6)
    logic [29:0][3:0] vector_wait_q;
    logic [31:0] busy_single;
    logic [15:0] busy_pair;
    logic [7:0]  busy_quad;
    logic [3:0]  busy_oct;
    logic [31:0] load_single;
    logic [15:0] load_pair;
    logic [7:0]  load_quad;
    logic [3:0]  load_oct;
    logic [1:0]  lane_wait_q;
    logic [2:0]  memory_wait_q;
    logic [2:0]  store_wait_q;
    logic [4:0]  store_base_q;
    logic [1:0]  store_size_q;
    logic        partial_store_c1_q;
    logic        partial_store_c2_q;
    logic        store_reading;

    // Per-entry issue checks
    logic        int_ok [2];
    logic        vector_ok [2];
    logic        hazard_ok [2];
    logic        resource_ok [2];
    logic        ready [2];

    // Pairing and slots
    logic        move_slot0_ok;
    logic        older_move_slot0;
    logic        younger_move_slot0;
    logic        older_slot1;
    logic        slot_fit;
    logic        dependent;
    logic        pair;
    logic        go_older;
    logic        go_younger;
    entry_t      int_entry;
    entry_t      slot1_entry;
    entry_t      slot0_entry;
    logic        read_after_write;
    logic        write_after_write;
    logic        write_after_read;
    logic        lane_issue;
    logic [2:0]  load_word_mask;
    logic        vector_load_issue;
    logic        vector_store_issue;

    // Squash tracking for c1
    logic        redirect_q;
    logic [11:0] redirect_pc_q;
    logic        issue_stopped_q;
    logic        stop_issue;
    logic        push_c1_q;
    logic        pop_c1_q;
    logic        push_after_branch_q;
    logic        pop_after_branch_q;
    logic        slot1_after_branch_q;

    // Register the run bit at the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else begin
            run_q <= ctl_run;
        end
    end

    assign run = run_q;
    assign active = run_q && !halted_q && !illegal_q;

    // Record halt and illegal stops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            halted_q <= 1'b0;
            illegal_q <= 1'b0;
        end else if (!run_q) begin
            halted_q <= 1'b0;
            illegal_q <= 1'b0;
        end else begin
            halted_q <= halted_q || halt_event;
            illegal_q <= illegal_q || illegal_event;
        end
    end

    assign ctl_halted = halted_q;
    assign ctl_illegal = illegal_q;

    // Buffer occupancy
    assign buffer_size = 5'(high_q - low_q);
    assign ahead = 5'(high_q - head_q[11:1]);
    assign buffer_full = buffer_size == 5'd16;
    assign evict_possible = buffer_full && (ahead < LOOKAHEAD);

    // Request the next word while there is room, or replace the oldest word when decode runs short
    assign fetch_request = active && (!buffer_full || (ahead < LOOKAHEAD));
    assign fetch_word = high_q;
    assign fetch_taken = fetch_request && fetch_grant;

    // Write the fetched word in IR
    fetch_buffer u_buffer (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (pending_q),
        .write_slot    (pending_slot_q),
        .write_data    (fetch_data),
        .read_position (head_q[4:0]),
        .read0_data    (buffer_read[0]),
        .read1_data    (buffer_read[1])
    );

    // Read the two instructions at the head
    assign decode_pc[0] = head_q;
    assign decode_pc[1] = head_q + 12'd1;

    for (genvar i = 0; i < 2; i++) begin : decode_slot
        logic [10:0] word;
        logic [10:0] offset;
        logic [11:0] head_offset;
        logic [11:0] branch_distance;
        logic [11:0] jump_distance;
        logic [5:0]  lower_bound;

        logic        legal;
        logic        integer_op;
        logic        lane_op;
        logic        move;
        logic [2:0]  vector_op;
        logic        branch;
        logic        backward;
        logic        jal;
        logic        jalr;
        logic        csr;
        logic        fence_i;
        logic        halt;
        logic        load;
        logic        store;
        logic        vector_load;
        logic        vector_store;
        logic        rs1_used;
        logic        rs2_used;
        logic        pop;
        logic        push;
        logic        vs1_read;
        logic        vs1_pair;
        logic        vs2_read;
        logic        vs2_pair;
        logic        vd_read;
        logic        vd_write;
        logic [1:0]  vd_size;
        logic        predict;
        entry_t      entry_value;

        assign word = decode_pc[i][11:1];
        assign offset = word - low_q;
        assign decode_instruction[i] = buffer_read[i];
        assign decode_available[i] = (offset < 11'(buffer_size)) && slot_valid_q[word[3:0]];

        decoder u_decoder (
            .instruction     (decode_instruction[i]),
            .pc              (decode_pc[i]),
            .legal           (legal),
            .integer_op      (integer_op),
            .lane_op         (lane_op),
            .move            (move),
            .vector_op       (vector_op),
            .branch          (branch),
            .backward        (backward),
            .jal             (jal),
            .jalr            (jalr),
            .csr             (csr),
            .fence_i         (fence_i),
            .halt            (halt),
            .load            (load),
            .store           (store),
            .vector_load     (vector_load),
            .vector_store    (vector_store),
            .rs1_used        (rs1_used),
            .rs2_used        (rs2_used),
            .pop             (pop),
            .push            (push),
            .vs1_read        (vs1_read),
            .vs1_pair        (vs1_pair),
            .vs2_read        (vs2_read),
            .vs2_pair        (vs2_pair),
            .vd_read         (vd_read),
            .vd_write        (vd_write),
            .vd_size         (vd_size),
            .target          (decode_target[i])
        );

        // Place the target relative to the oldest word straight from the offset bits, so the
        // test runs beside the decoder; keep one word of margin when that word may be replaced.
        assign head_offset = {offset, decode_pc[i][0]};
        assign branch_distance = head_offset + {{2{decode_instruction[i][31]}}, decode_instruction[i][7], decode_instruction[i][30:25], decode_instruction[i][11:9]};
        assign jump_distance = head_offset + {decode_instruction[i][13:12], decode_instruction[i][20], decode_instruction[i][30:22]};
        assign lower_bound = {4'd0, evict_possible, 1'b0};
        assign branch_target_in[i] = (branch_distance[11:6] == 6'd0) && (branch_distance[5:0] >= lower_bound) && (branch_distance[5:0] < {buffer_size, 1'b0});
        assign jump_target_in[i] = (jump_distance[11:6] == 6'd0) && (jump_distance[5:0] >= lower_bound) && (jump_distance[5:0] < {buffer_size, 1'b0});

        // Predict a backward branch taken when its target is still in the buffer
        assign predict = branch && backward && branch_target_in[i];

        assign decode_redirect[i] = predict || jal;
        assign decode_jal_flush[i] = jal && !jump_target_in[i];
        assign decode_ends_group[i] = decode_redirect[i];

        // Build the window entry
        always_comb begin
            entry_value = '0;
            entry_value.valid = decode_valid[i];
            entry_value.instruction = decode_instruction[i];
            entry_value.pc = decode_pc[i];
            entry_value.alternate_pc = (branch && !predict) ? decode_target[i] : (decode_pc[i] + 12'd1);
            entry_value.predict_taken = predict;
            entry_value.illegal = !legal;
            entry_value.integer_op = integer_op || !legal;
            entry_value.ends_pair = predict || jal || jalr || csr || fence_i || halt || !legal;
            entry_value.never_pairs = csr || !legal;
            entry_value.stops = jalr || fence_i || halt || !legal;
            if (legal) begin
                entry_value.lane_op = lane_op;
                entry_value.move = move;
                entry_value.vector_op = vector_op;
                entry_value.branch = branch;
                entry_value.load = load;
                entry_value.store = store;
                entry_value.vector_memory = vector_load || vector_store;
                entry_value.vector_store = vector_store;
                entry_value.fence_i = fence_i;
                entry_value.rs1_used = rs1_used;
                entry_value.rs2_used = rs2_used;
                entry_value.pop = pop;
                entry_value.push = push;
                entry_value.vs1_read = vs1_read;
                entry_value.vs1_pair = vs1_pair;
                entry_value.vs2_read = vs2_read;
                entry_value.vs2_pair = vs2_pair;
                entry_value.vd_read = vd_read;
                entry_value.vd_write = vd_write;
                entry_value.vd_size = vd_size;
            end
        end

        assign decoded[i] = entry_value;
    end

    // Deliver the head instruction, and the next one unless the head ends the group
    assign decode_valid[0] = active && decode_available[0];
    assign decode_valid[1] = decode_valid[0] && decode_available[1] && !decode_ends_group[0];

    // Scoreboard views for every aligned block size; a vector load only needs each
    // register written before its own word arrives, at least three cycles later
    always_comb begin
        busy_single = '0;
        load_single = '0;
        for (int r = 0; r < 30; r++) begin
            busy_single[r] = vector_wait_q[r] != 4'd0;
            load_single[r] = vector_wait_q[r] > 4'd3;
        end
        for (int g = 0; g < 16; g++) begin
            busy_pair[g] = busy_single[2*g] || busy_single[2*g+1];
            load_pair[g] = load_single[2*g] || load_single[2*g+1];
        end
        for (int g = 0; g < 8; g++) begin
            busy_quad[g] = busy_pair[2*g] || busy_pair[2*g+1];
            load_quad[g] = load_pair[2*g] || load_pair[2*g+1];
        end
        for (int g = 0; g < 4; g++) begin
            busy_oct[g] = busy_quad[2*g] || busy_quad[2*g+1];
            load_oct[g] = load_quad[2*g] || load_quad[2*g+1];
        end
    end

    assign store_reading = store_wait_q != 3'd0;

    // Check each window entry against the scoreboard and the issue rules
    for (genvar i = 0; i < 2; i++) begin : check
        entry_t      entry;
        logic [4:0]  rd;
        logic [4:0]  rs1;
        logic [4:0]  rs2;
        logic        vs1_busy;
        logic        vs2_busy;
        logic        vd_busy;
        logic        memory;
        logic        late_write;

        assign entry = window_q[i];
        assign rd = entry.instruction[11:7];
        assign rs1 = entry.instruction[19:15];
        assign rs2 = entry.instruction[24:20];
        assign memory = entry.load || entry.store || entry.vector_memory;

        // Sources and destinations ready; a vector store waits for its whole group
        assign vs1_busy = entry.vs1_read && (entry.vs1_pair ? busy_pair[rs1[4:1]] : busy_single[rs1]);
        assign vs2_busy = entry.vs2_read && (entry.vs2_pair ? busy_pair[rs2[4:1]] : busy_single[rs2]);

        always_comb begin
            if (entry.vector_memory) begin
                case (entry.vd_size)
                    2'd0: vd_busy = entry.vector_store ? busy_single[rd] : load_single[rd];
                    2'd1: vd_busy = entry.vector_store ? busy_pair[rd[4:1]] : load_pair[rd[4:1]];
                    2'd2: vd_busy = entry.vector_store ? busy_quad[rd[4:2]] : load_quad[rd[4:2]];
                    default: vd_busy = entry.vector_store ? busy_oct[rd[4:3]] : load_oct[rd[4:3]];
                endcase
            end else begin
                vd_busy = (entry.vd_read || entry.vd_write) && (entry.vd_size[0] ? busy_pair[rd[4:1]] : busy_single[rd]);
            end
        end

        // A scalar load result is bypassed from WB, so a source only waits while its load is in EX, MA or MR
        always_comb begin
            int_ok[i] = 1'b1;
            for (int stage = 0; stage < 3; stage++) begin
                if (load_pending[stage] && (load_pending_reg[5*stage +: 5] != 5'd0)) begin
                    if (entry.rs1_used && (rs1 == load_pending_reg[5*stage +: 5])) begin
                        int_ok[i] = 1'b0;
                    end
                    if (entry.rs2_used && (rs2 == load_pending_reg[5*stage +: 5])) begin
                        int_ok[i] = 1'b0;
                    end
                end
            end
        end

        assign vector_ok[i] = !vs1_busy && !vs2_busy && !vd_busy;

        // Every source is read in c1 except the words of a vector store, so only those hold a write
        assign late_write = entry.vd_write && !entry.vector_memory;
        assign hazard_ok[i] = !(late_write && store_reading && overlap(rd, entry.vd_size, store_base_q, store_size_q));

        // Lanes, banks, store merges and channel flags
        always_comb begin
            resource_ok[i] = 1'b1;
            if (entry.lane_op && (lane_wait_q != 2'd0)) begin
                resource_ok[i] = 1'b0;
            end
            if (memory && (hold_issue || (memory_wait_q != 3'd0) || partial_store_c2_q)) begin
                resource_ok[i] = 1'b0;
            end
            if ((entry.store || entry.vector_memory) && partial_store_c1_q) begin
                resource_ok[i] = 1'b0;
            end
            if (entry.fence_i && ((memory_wait_q != 3'd0) || partial_store_c1_q || partial_store_c2_q)) begin
                resource_ok[i] = 1'b0;
            end
            if (entry.pop && !recv_ready) begin
                resource_ok[i] = 1'b0;
            end
            if (entry.push && !send_ready) begin
                resource_ok[i] = 1'b0;
            end
        end

        assign ready[i] = entry.valid && int_ok[i] && vector_ok[i] && hazard_ok[i] && resource_ok[i];
    end

    // Slot choice for vmv.v.v: slot 0 only beside a lane operation and while no vector store reads
    assign move_slot0_ok = !store_reading;
    assign older_move_slot0 = window_q[0].move && window_q[1].valid && window_q[1].lane_op && move_slot0_ok;
    assign younger_move_slot0 = window_q[1].move && window_q[0].lane_op && move_slot0_ok;
    assign older_slot1 = window_q[0].lane_op || (window_q[0].move && !older_move_slot0);

    assign slot_fit = (window_q[0].integer_op && (window_q[1].lane_op || window_q[1].move))
                   || (window_q[0].lane_op && (window_q[1].integer_op || younger_move_slot0))
                   || (window_q[0].move && (window_q[1].integer_op || (window_q[1].lane_op && older_move_slot0)));

    // The younger may not read or write what the older writes, nor write what an older vector store reads
    assign read_after_write = window_q[0].vd_write
                           && ((window_q[1].vs1_read && overlap(window_q[1].instruction[19:15], {1'b0, window_q[1].vs1_pair}, window_q[0].instruction[11:7], window_q[0].vd_size))
                            || (window_q[1].vs2_read && overlap(window_q[1].instruction[24:20], {1'b0, window_q[1].vs2_pair}, window_q[0].instruction[11:7], window_q[0].vd_size))
                            || (window_q[1].vd_read && overlap(window_q[1].instruction[11:7], window_q[1].vd_size, window_q[0].instruction[11:7], window_q[0].vd_size)));
    assign write_after_write = window_q[0].vd_write && window_q[1].vd_write
                            && overlap(window_q[1].instruction[11:7], window_q[1].vd_size, window_q[0].instruction[11:7], window_q[0].vd_size);
    assign write_after_read = window_q[1].vd_write && window_q[0].vector_store
                           && overlap(window_q[1].instruction[11:7], window_q[1].vd_size, window_q[0].instruction[11:7], window_q[0].vd_size);
    assign dependent = read_after_write || write_after_write || write_after_read;

    assign pair = window_q[1].valid && ready[1] && !window_q[0].ends_pair && !window_q[1].never_pairs && slot_fit && !dependent
               && !(window_q[0].push && window_q[1].push) && !(window_q[0].pop && window_q[1].pop);

    // Issue decision
    assign go_older = active && !issue_stopped_q && ready[0];
    assign go_younger = go_older && pair;
    assign issue_count = 2'(go_older) + 2'(go_younger);

    // Slot 0 integer pipe
    assign int_entry = window_q[0].integer_op ? window_q[0] : window_q[1];
    assign int_issue = (go_older && window_q[0].integer_op) || (go_younger && window_q[1].integer_op);
    assign int_instruction = int_entry.instruction;
    assign int_pc = int_entry.pc;
    assign int_predict_taken = int_entry.predict_taken;
    assign int_alternate_pc = int_entry.alternate_pc;
    assign int_illegal = int_entry.illegal;

    // Slot 1 and the slot 0 vmv.v.v
    assign slot1_entry = older_slot1 ? window_q[0] : window_q[1];
    assign slot0_entry = older_slot1 ? window_q[1] : window_q[0];

    assign s1_issue = (go_older && older_slot1) || (go_younger && !older_slot1);
    assign s1_op = slot1_entry.vector_op;
    assign s1_vd = slot1_entry.instruction[11:7];
    assign s1_vs1 = slot1_entry.instruction[19:15];
    assign s1_vs2 = slot1_entry.instruction[24:20];
    assign s1_pop = s1_issue && slot1_entry.pop;
    assign s1_push = s1_issue && slot1_entry.push;

    assign s0_issue = (go_older && window_q[0].move && !older_slot1) || (go_younger && window_q[1].move && older_slot1);
    assign s0_vd = slot0_entry.instruction[11:7];
    assign s0_vs1 = slot0_entry.instruction[19:15];
    assign s0_pop = s0_issue && slot0_entry.pop;
    assign s0_push = s0_issue && slot0_entry.push;

    assign issue_push = (go_older && window_q[0].push) || (go_younger && window_q[1].push);
    assign issue_pop = (go_older && window_q[0].pop) || (go_younger && window_q[1].pop);

    assign lane_issue = s1_issue && slot1_entry.lane_op;
    assign vector_load_issue = int_issue && int_entry.vector_memory && !int_entry.vector_store;
    assign vector_store_issue = int_issue && int_entry.vector_store;
    assign load_word_mask = ~(3'd7 << int_entry.vd_size);

    // Squash in c1: everything issued in the cycle after a redirect, and the slot 1 younger of a mispredicted branch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            redirect_q <= 1'b0;
            issue_stopped_q <= 1'b0;
            push_c1_q <= 1'b0;
            pop_c1_q <= 1'b0;
            push_after_branch_q <= 1'b0;
            pop_after_branch_q <= 1'b0;
            slot1_after_branch_q <= 1'b0;
        end else begin
            redirect_q <= redirect;
            issue_stopped_q <= run_q && !redirect_q && (issue_stopped_q || stop_issue);
            push_c1_q <= issue_push;
            pop_c1_q <= issue_pop;
            push_after_branch_q <= go_younger && window_q[0].branch && window_q[1].push;
            pop_after_branch_q <= go_younger && window_q[0].branch && window_q[1].pop;
            slot1_after_branch_q <= go_younger && window_q[0].branch;
        end
    end

    always_ff @(posedge clk) begin
        redirect_pc_q <= redirect_pc;
    end

    assign ex_kill = redirect_q;
    assign s0_kill = redirect_q;
    assign s1_kill = redirect_q || (branch_mispredict && slot1_after_branch_q);
    assign kill_push = push_c1_q && (redirect_q || (branch_mispredict && push_after_branch_q));
    assign kill_pop = pop_c1_q && (redirect_q || (branch_mispredict && pop_after_branch_q));

    // Stop issuing after a jump register, FENCE.I, a halt or an illegal word until the redirect or the stop
    assign stop_issue = (go_older && window_q[0].stops) || (go_younger && window_q[1].stops);

    // Vector scoreboard: lane results, then vector load words one cycle apart
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int r = 0; r < 30; r++) begin
                vector_wait_q[r] <= 4'd0;
            end
        end else begin
            for (int r = 0; r < 30; r++) begin
                if (lane_issue && overlap(5'(r), 2'd0, slot1_entry.instruction[11:7], slot1_entry.vd_size)) begin
                    vector_wait_q[r] <= LANE_RESULT_WAIT;
                end else if (vector_load_issue && overlap(5'(r), 2'd0, int_entry.instruction[11:7], int_entry.vd_size)) begin
                    vector_wait_q[r] <= 4'd3 + {1'b0, 3'(r) & load_word_mask};
                end else if (vector_wait_q[r] != 4'd0) begin
                    vector_wait_q[r] <= vector_wait_q[r] - 4'd1;
                end
            end
        end
    end

    // Lane, bank and register-read occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_wait_q <= 2'd0;
            memory_wait_q <= 3'd0;
            store_wait_q <= 3'd0;
            partial_store_c1_q <= 1'b0;
            partial_store_c2_q <= 1'b0;
        end else begin
            if (lane_issue) begin
                lane_wait_q <= LANE_BUSY_WAIT;
            end else if (lane_wait_q != 2'd0) begin
                lane_wait_q <= lane_wait_q - 2'd1;
            end

            if (int_issue && int_entry.vector_memory) begin
                memory_wait_q <= ~(3'd7 << int_entry.vd_size);
            end else if (memory_wait_q != 3'd0) begin
                memory_wait_q <= memory_wait_q - 3'd1;
            end

            if (vector_store_issue) begin
                store_wait_q <= ~(3'd7 << int_entry.vd_size);
            end else if (store_wait_q != 3'd0) begin
                store_wait_q <= store_wait_q - 3'd1;
            end

            partial_store_c1_q <= int_issue && int_entry.store;
            partial_store_c2_q <= partial_store_c1_q;
        end
    end

    // Registers still to be read by a vector store
    always_ff @(posedge clk) begin
        if (vector_store_issue) begin
            store_base_q <= int_entry.instruction[11:7];
            store_size_q <= int_entry.vd_size;
        end
    end

    // Shift the window by the issue count and refill it from decode
    assign window_count = 2'(window_q[0].valid) + 2'(window_q[1].valid);
    assign remaining = window_count - issue_count;

    always_comb begin
        window_d[0] = window_q[0];
        window_d[1] = window_q[1];
        consumed = 2'd0;
        case (remaining)
            2'd2: begin
                consumed = 2'd0;
            end
            2'd1: begin
                window_d[0] = (issue_count == 2'd0) ? window_q[0] : window_q[1];
                window_d[1] = decoded[0];
                consumed = 2'(decoded[0].valid);
            end
            default: begin
                window_d[0] = decoded[0];
                window_d[1] = decoded[1];
                consumed = 2'(decoded[0].valid) + 2'(decoded[1].valid);
            end
        endcase
    end

    // The last instruction taken from decode decides where decode goes next
    assign last_index = consumed == 2'd2;

    always_comb begin
        case (consumed)
            2'd1: head_d = decode_pc[1];
            2'd2: head_d = head_q + 12'd2;
            default: head_d = head_q;
        endcase
        flush = 1'b0;
        flush_word = '0;
        if (!run_q) begin
            head_d = '0;
            flush = 1'b1;
        end else if (redirect_q) begin
            head_d = redirect_pc_q;
            flush = 1'b1;
            flush_word = redirect_pc_q[11:1];
        end else if (consumed != 2'd0) begin
            if (decode_redirect[last_index]) begin
                head_d = decode_target[last_index];
            end
            if (decode_jal_flush[last_index]) begin
                flush = 1'b1;
                flush_word = decode_target[last_index][11:1];
            end
        end
    end

    // Fetch buffer bookkeeping
    always_comb begin
        low_d = low_q;
        high_d = high_q;
        slot_valid_d = slot_valid_q;
        pending_d = 1'b0;
        if (pending_q) begin
            slot_valid_d[pending_slot_q] = 1'b1;
        end
        if (fetch_taken) begin
            high_d = high_q + 11'd1;
            slot_valid_d[high_q[3:0]] = 1'b0;
            pending_d = 1'b1;
            if (buffer_full) begin
                low_d = low_q + 11'd1;
            end
        end
        if (flush) begin
            low_d = flush_word;
            high_d = flush_word;
            slot_valid_d = '0;
            pending_d = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_q <= '0;
            high_q <= '0;
            slot_valid_q <= '0;
            pending_q <= 1'b0;
            head_q <= '0;
        end else begin
            low_q <= low_d;
            high_q <= high_d;
            slot_valid_q <= slot_valid_d;
            pending_q <= pending_d;
            head_q <= head_d;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_taken) begin
            pending_slot_q <= high_q[3:0];
        end
    end

    // Window registers: only the valid bits are reset
    // A redirect empties the window at once, so nothing issues in the cycle after the squash, and
    // again a cycle later, when decode restarts from the registered target.
    always_ff @(posedge clk) begin
        window_q[0] <= window_d[0];
        window_q[1] <= window_d[1];
        if (!rst_n || !run_q || redirect || redirect_q) begin
            window_q[0].valid <= 1'b0;
            window_q[1].valid <= 1'b0;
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

    // Check the issue invariants
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(window_q[1].valid && !window_q[0].valid)) else $error("fetch_issue: window has a hole");
            assert (!(issue_push && !send_ready)) else $error("fetch_issue: push issued without send_ready");
            assert (!(issue_pop && !recv_ready)) else $error("fetch_issue: pop issued without recv_ready");
            assert (!(s0_issue && s1_issue && (s1_op == 3'd0))) else $error("fetch_issue: two vmv.v.v in one cycle");
            assert (buffer_size <= 5'd16) else $error("fetch_issue: fetch buffer over sixteen words");
        end
    end

endmodule
