// Vector unit

module vector_unit #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        s1_issue,
    input  logic [2:0]  s1_op,
    input  logic [4:0]  s1_vd,
    input  logic [4:0]  s1_vs1,
    input  logic [4:0]  s1_vs2,
    input  logic        s1_pop,
    input  logic        s1_push,
    input  logic        s1_kill,

    input  logic        s0_issue,
    input  logic [4:0]  s0_vd,
    input  logic [4:0]  s0_vs1,
    input  logic        s0_pop,
    input  logic        s0_push,
    input  logic        s0_kill,

    input  logic        store_read,
    input  logic [4:0]  store_reg,
    output logic [63:0] store_data,

    input  logic        load_write,
    input  logic [4:0]  load_reg,
    input  logic [63:0] load_data,

    input  logic [63:0] rx_data,
    output logic [63:0] push_data,
    output logic        mac_done
);

    localparam int GROUPS = 4 / LANES;
    localparam int BF16_STEP = 16 * LANES;
    localparam int FLOAT_STEP = 32 * LANES;
    localparam int HOLD_WIDTH = 128 - FLOAT_STEP;
    localparam int SOURCE_A_WIDTH = 32 * LANES;
    localparam int SOURCE_B_WIDTH = 16 * LANES;
    localparam int FLAG_HOLD_WIDTH = 4 - LANES;

    localparam logic [2:0] OP_MOVE = 3'd0;
    localparam logic [2:0] OP_MAC = 3'd1;
    localparam logic [2:0] OP_EQUAL = 3'd3;
    localparam logic [2:0] OP_LESS = 3'd4;
    localparam logic [2:0] OP_LESS_EQUAL = 3'd5;
    localparam logic [4:0] RECEIVE_REGISTER = 5'd30;
    localparam logic [4:0] SEND_REGISTER = 5'd31;
    localparam int ROWS = 30;

    // One-hot row select of a register number
    // v30 and v31 have no row, so their select is all zero and a read of them gives 0.
    function automatic logic [ROWS-1:0] row_select(input logic [4:0] register);
        row_select = '0;
        for (int row = 0; row < ROWS; row++) begin
            row_select[row] = register == 5'(row);
        end
    endfunction

    // One-hot pair select of a register number's pair
    // Pair 15 (v30 and v31) has no rows, so its select is all zero.
    function automatic logic [ROWS/2-1:0] pair_row_select(input logic [3:0] pair);
        pair_row_select = '0;
        for (int index = 0; index < ROWS / 2; index++) begin
            pair_row_select[index] = pair == 4'(index);
        end
    endfunction

    // Move a select to the other register of its pair
    // The row of the pair is kept and the low bit of the register number becomes pair_bit.
    function automatic logic [ROWS-1:0] pair_select(input logic [ROWS-1:0] select, input logic pair_bit);
        for (int pair = 0; pair < ROWS / 2; pair++) begin
            pair_select[2*pair] = (select[2*pair] || select[2*pair+1]) && !pair_bit;
            pair_select[2*pair+1] = (select[2*pair] || select[2*pair+1]) && pair_bit;
        end
    endfunction

    // Issue registers (c0 into VR)
    logic       vr1_move;
    logic       vr1_lane;
    logic       vr0_move;
    logic [4:0] move1_vd;
    logic [4:0] move0_vd;
    logic [ROWS-1:0] move0_select;
    logic       move0_pop;
    logic       pop_a;
    logic       pop_b;
    logic [ROWS-1:0] read0_select;
    logic [ROWS-1:0] read1_select;
    logic [ROWS-1:0] read2_select;
    logic [ROWS/2-1:0] read3_select;
    logic [ROWS-1:0] read4_select;

    logic       lane_mac;
    logic       lane_compare;
    logic       lane_equal;
    logic       lane_less;
    logic [4:0] lane_vd;

    logic       s1_lane_issue;
    logic       group_active;
    logic [1:0] group_index;
    logic [1:0] read_group;
    logic [1:0] next_group;
    logic       read_last;
    logic       read_valid;
    logic       read_busy;
    logic       group_continue;
    logic       read_pair_bit;
    logic       next_pair_bit;
    logic [4:0] read_register;

    assign s1_lane_issue = s1_issue && s1_op != OP_MOVE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vr1_move <= 1'b0;
            vr1_lane <= 1'b0;
            vr0_move <= 1'b0;
        end else begin
            vr1_move <= s1_issue && s1_op == OP_MOVE;
            vr1_lane <= s1_lane_issue;
            vr0_move <= s0_issue;
        end
    end

    // Register the read selects for VR
    // Every source register is read in the first VR cycle, and only the accumulator is read
    // group by group. A younger vmv.v.v can write the second register of a source pair at the
    // end of c1, so a later read of that register would see the new value.
    // Port 0 reads vs1, port 1 vs2 of a MAC or vs2 + 1, port 2 the accumulator or vs2, and
    // port 3 vs1 + 1. Only an issue loads them, so the read muxes stay idle in between.
    // Port 3 reads only the odd register of a pair, so it takes a select by pair. A select by
    // row had 15 bits that were always 0, which synthesis could not take out across the register
    // file's boundary: one tie cell drove 150 loads of dead read logic, 1.68 ns slew in the routed
    // tile of run tile route 5.
    // The selects are decoded to one row each in c0, so that a read in VR starts at a register:
    // decoding a registered address there took about 400 ps of the 1,067 ps cycle in the routed
    // tile, and read paths into the lanes missed setup.
    always_ff @(posedge clk) begin
        if (s1_issue) begin
            move1_vd <= s1_vd;
            pop_a <= s1_pop && s1_vs1 == RECEIVE_REGISTER;
            pop_b <= s1_pop && s1_vs2 == RECEIVE_REGISTER;
            read0_select <= row_select(s1_vs1);
            read1_select <= row_select(s1_op == OP_MAC ? s1_vs2 : {s1_vs2[4:1], 1'b1});
            read3_select <= pair_row_select(s1_vs1[4:1]);
        end
        if (s0_issue) begin
            move0_vd <= s0_vd;
            move0_select <= row_select(s0_vs1);
            move0_pop <= s0_pop;
        end
        if (group_continue) begin
            read2_select <= pair_select(read2_select, next_pair_bit);
        end else if (s1_lane_issue) begin
            read2_select <= row_select(s1_op == OP_MAC ? s1_vd : s1_vs2);
        end
    end

    // Hold the lane operation for its later groups
    always_ff @(posedge clk) begin
        if (s1_lane_issue) begin
            lane_mac <= s1_op == OP_MAC;
            lane_compare <= s1_op == OP_EQUAL || s1_op == OP_LESS || s1_op == OP_LESS_EQUAL;
            lane_equal <= s1_op == OP_EQUAL || s1_op == OP_LESS_EQUAL;
            lane_less <= s1_op == OP_LESS || s1_op == OP_LESS_EQUAL;
            lane_vd <= s1_vd;
        end
    end

    // Step through the element groups
    // A killed operation still steps port 2 and the holding registers, which is harmless
    // because no other lane operation can issue before its last group, and it keeps the
    // late kill off those enables.
    assign read_group = group_active ? group_index : 2'd0;
    assign next_group = read_group + 2'd1;
    assign read_last = read_group == 2'(GROUPS - 1);
    assign read_valid = (vr1_lane && !s1_kill) || group_active;
    assign read_busy = vr1_lane || group_active;
    assign group_continue = read_busy && !read_last;
    assign read_pair_bit = LANES == 2 ? read_group[0] : read_group[1];
    assign next_pair_bit = LANES == 2 ? next_group[0] : next_group[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_active <= 1'b0;
        end else begin
            group_active <= read_valid && !read_last;
        end
    end

    always_ff @(posedge clk) begin
        group_index <= next_group;
    end

    // Address the result of this group
    assign read_register = lane_compare ? lane_vd : {lane_vd[4:1], read_pair_bit};

    // Register file
    logic [63:0] read0_data;
    logic [63:0] read1_data;
    logic [63:0] read2_data;
    logic [63:0] read3_data;
    logic [63:0] read4_data;
    logic [1:0]  lane_write_enable;
    logic [4:0]  lane_write_address;
    logic [63:0] lane_write_data;
    logic        move_write_enable;
    logic [4:0]  move_write_address;
    logic [63:0] move_source;

    vector_regfile #(
        .ROWS (ROWS)
    ) u_regfile (
        .clk                (clk),
        .scan_en            (scan_en),
        .read0_select       (read0_select),
        .read0_data         (read0_data),
        .read1_select       (read1_select),
        .read1_data         (read1_data),
        .read2_select       (read2_select),
        .read2_data         (read2_data),
        .read3_select       (read3_select),
        .read3_data         (read3_data),
        .read4_select       (read4_select),
        .read4_data         (read4_data),
        .lane_write_enable  (lane_write_enable),
        .lane_write_address (lane_write_address),
        .lane_write_data    (lane_write_data),
        .move_write_enable  (move_write_enable),
        .move_write_address (move_write_address),
        .move_write_data    (move_source),
        .load_write_enable  (load_write),
        .load_write_address (load_reg),
        .load_write_data    (load_data)
    );

    // Share port 4 between slot 0 vmv.v.v and vector stores
    // store_reg reaches store_data in the same cycle, as the store sequencer expects.
    // The two never read in one cycle (asserted below), so the port follows the registered
    // vr0_move: store_read carries the late ex_kill, which through this select was the routed
    // tile's worst setup path into the register-file rows.
    assign read4_select = vr0_move ? move0_select : row_select(store_reg);
    assign store_data = read4_data;

    // Move and push in VR
    // A popped source comes from rx_data in this cycle, so rx_data reaches push_data and
    // the register write without a register when vmv.v.v v31, v30 forwards a flit.
    logic [63:0] live_a;
    logic [63:0] live_b;
    logic [63:0] slot0_source;

    assign live_a = pop_a ? rx_data : read0_data;
    assign live_b = pop_b ? rx_data : read1_data;
    assign slot0_source = move0_pop ? rx_data : read4_data;
    assign move_source = vr1_move ? live_a : slot0_source;
    assign push_data = move_source;

    // v31 has no row, so a push-only move writes nothing
    assign move_write_enable = (vr1_move && !s1_kill) || (vr0_move && !s0_kill);
    assign move_write_address = vr1_move ? move1_vd : move0_vd;

    // Source holding registers
    // The first group saves what the later groups need: the rest of vs1 and vs2 for a MAC,
    // or the rest of both source pairs for an FP32 operation. Each later group shifts the
    // next elements down.
    logic [HOLD_WIDTH-1:0] hold_a;
    logic [HOLD_WIDTH-1:0] hold_b;
    logic [HOLD_WIDTH-1:0] hold_a_next;
    logic [HOLD_WIDTH-1:0] hold_b_next;
    logic                  hold_clk;

    always_comb begin
        if (group_active && lane_mac) begin
            hold_a_next = hold_a >> BF16_STEP;
            hold_b_next = hold_b >> BF16_STEP;
        end else if (group_active) begin
            hold_a_next = HOLD_WIDTH'({{FLOAT_STEP{1'b0}}, hold_a} >> FLOAT_STEP);
            hold_b_next = HOLD_WIDTH'({{FLOAT_STEP{1'b0}}, hold_b} >> FLOAT_STEP);
        end else if (lane_mac) begin
            hold_a_next = HOLD_WIDTH'(live_a >> BF16_STEP);
            hold_b_next = HOLD_WIDTH'(live_b >> BF16_STEP);
        end else begin
            hold_a_next = HOLD_WIDTH'({read3_data, read0_data} >> FLOAT_STEP);
            hold_b_next = HOLD_WIDTH'({read1_data, read2_data} >> FLOAT_STEP);
        end
    end

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (group_continue),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_a <= hold_a_next;
        hold_b <= hold_b_next;
    end

    // Lane operands for this group
    logic [SOURCE_A_WIDTH-1:0] source_a;
    logic [SOURCE_B_WIDTH-1:0] source_b;
    logic [4:0]  stage_enable;
    logic [LANES-1:0][31:0] lane_result;
    logic [LANES-1:0]       lane_flag;

    assign source_a = group_active ? hold_a[SOURCE_A_WIDTH-1:0] : live_a[SOURCE_A_WIDTH-1:0];
    assign source_b = group_active ? hold_b[SOURCE_B_WIDTH-1:0] : live_b[SOURCE_B_WIDTH-1:0];

    // Lane control pipeline
    logic       l1_valid;
    logic       l2_valid;
    logic       l3_valid;
    logic       l4_valid;
    logic       vw_valid;
    logic       l1_mac;
    logic       l2_mac;
    logic       l3_mac;
    logic       l4_mac;
    logic       l1_compare;
    logic       l2_compare;
    logic       l3_compare;
    logic       l4_compare;
    logic       vw_compare;
    logic       l1_last;
    logic       l2_last;
    logic       l3_last;
    logic       l4_last;
    logic       vw_last;
    logic [1:0] l1_group;
    logic [1:0] l2_group;
    logic [1:0] l3_group;
    logic [1:0] l4_group;
    logic [1:0] vw_group;
    logic [4:0] l1_register;
    logic [4:0] l2_register;
    logic [4:0] l3_register;
    logic [4:0] l4_register;
    logic [4:0] vw_register;

    assign stage_enable = {l4_valid, l3_valid, l2_valid, l1_valid, read_busy};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [31:0] operand_a;
        logic [15:0] operand_b;
        logic [31:0] operand_c;
        logic        accumulator_half;

        // Pick this lane's BF16 or FP32 element from the same source
        assign operand_a[31:16] = source_a[32*lane+16 +: 16];
        assign operand_a[15:0] = lane_mac ? source_a[16*lane +: 16] : source_a[32*lane +: 16];
        assign operand_b = source_b[16*lane +: 16];

        // Read the accumulator half of this element, or vs2 of an FP32 operation
        assign accumulator_half = LANES == 2 ? 1'(lane) : read_group[0];
        assign operand_c = lane_mac || !group_active
                         ? read2_data[32*accumulator_half +: 32]
                         : hold_b[32*lane +: 32];

        vector_lane u_lane (
            .clk           (clk),
            .scan_en       (scan_en),
            .stage_enable  (stage_enable),
            .multiply      (lane_mac),
            .compare_equal (lane_equal),
            .compare_less  (lane_less),
            .operand_a     (operand_a),
            .operand_b     (operand_b),
            .operand_c     (operand_c),
            .result        (lane_result[lane]),
            .compare       (lane_flag[lane])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            l4_valid <= 1'b0;
            vw_valid <= 1'b0;
            mac_done <= 1'b0;
        end else begin
            l1_valid <= read_valid;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            l4_valid <= l3_valid;
            vw_valid <= l4_valid;
            mac_done <= l4_valid && l4_mac && l4_last;
        end
    end

    always_ff @(posedge clk) begin
        l1_mac <= lane_mac;
        l1_compare <= lane_compare;
        l1_last <= read_last;
        l1_group <= read_group;
        l1_register <= read_register;
        l2_mac <= l1_mac;
        l2_compare <= l1_compare;
        l2_last <= l1_last;
        l2_group <= l1_group;
        l2_register <= l1_register;
        l3_mac <= l2_mac;
        l3_compare <= l2_compare;
        l3_last <= l2_last;
        l3_group <= l2_group;
        l3_register <= l2_register;
        l4_mac <= l3_mac;
        l4_compare <= l3_compare;
        l4_last <= l3_last;
        l4_group <= l3_group;
        l4_register <= l3_register;
        vw_compare <= l4_compare;
        vw_last <= l4_last;
        vw_group <= l4_group;
        vw_register <= l4_register;
    end

    // Collect compare results until the last group
    logic [FLAG_HOLD_WIDTH-1:0] flag_hold;
    logic                       lane_write;

    always_ff @(posedge clk) begin
        if (vw_valid && vw_compare && !vw_last) begin
            flag_hold[vw_group*LANES +: LANES] <= lane_flag;
        end
    end

    // Write results in VW
    // With one lane each group fills one half of the destination register.
    assign lane_write = vw_valid && (!vw_compare || vw_last);
    assign lane_write_address = vw_register;

    assign lane_write_enable = LANES == 2 || vw_compare
                             ? {2{lane_write}}
                             : {lane_write && vw_group[0], lane_write && !vw_group[0]};

    assign lane_write_data = vw_compare ? {60'd0, lane_flag, flag_hold} : {(2 / LANES){lane_result}};

    // Check the issue rules this unit relies on
    logic move_hits_load;
    logic lane_hits_move;
    logic lane_hits_load;

    assign move_hits_load = move_write_enable && load_write && move_write_address == load_reg;
    assign lane_hits_move = lane_write && move_write_enable && lane_write_address == move_write_address;
    assign lane_hits_load = lane_write && load_write && lane_write_address == load_reg;

    // Checks start after the first reset
    // Before it, rst_n and the registers hold power-on values: the tile's rst_n comes from a cluster
    // register that takes its reset value only at the first clock edge.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(vr1_lane && group_active))
                else $error("lane operation issued while the lanes are busy");
            assert (!(s0_issue && s1_issue && s1_op == OP_MOVE))
                else $error("two vmv.v.v issued together");
            assert (!(store_read && vr0_move))
                else $error("vector store read and slot 0 vmv.v.v in one cycle");
            assert (!(s1_issue && s1_push) || (s1_op == OP_MOVE && s1_vd == SEND_REGISTER))
                else $error("slot 1 push without vmv.v.v to v31");
            assert (!(s0_issue && s0_push) || s0_vd == SEND_REGISTER)
                else $error("slot 0 push without vmv.v.v to v31");
            assert (!(s1_issue && s1_pop && s1_op != OP_MOVE && s1_op != OP_MAC))
                else $error("slot 1 pop by an FP32 operation");
            assert (!(move_hits_load || lane_hits_move || lane_hits_load))
                else $error("two vector register writes to one register in a cycle");
        end
    end

endmodule
