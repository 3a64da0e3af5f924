// Instruction predecode

module decoder (
    input  logic [31:0] instruction,
    input  logic [11:0] pc,

    output logic        legal,
    output logic        integer_op,
    output logic        lane_op,
    output logic        move,
    output logic [2:0]  vector_op,

    output logic        branch,
    output logic        backward,
    output logic        jal,
    output logic        jalr,
    output logic        csr,
    output logic        fence_i,
    output logic        halt,
    output logic        load,
    output logic        store,
    output logic        vector_load,
    output logic        vector_store,

    output logic        rs1_used,
    output logic        rs2_used,

    output logic        pop,
    output logic        push,
    output logic        vs1_read,
    output logic        vs1_pair,
    output logic        vs2_read,
    output logic        vs2_pair,
    output logic        vd_read,
    output logic        vd_write,
    output logic [1:0]  vd_size,

    output logic [11:0] target
);

    localparam logic [6:0] OPCODE_LUI = 7'b0110111;
    localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
    localparam logic [6:0] OPCODE_JAL = 7'b1101111;
    localparam logic [6:0] OPCODE_JALR = 7'b1100111;
    localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
    localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
    localparam logic [6:0] OPCODE_STORE = 7'b0100011;
    localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
    localparam logic [6:0] OPCODE_OP = 7'b0110011;
    localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
    localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;
    localparam logic [6:0] OPCODE_OP_V = 7'b1010111;
    localparam logic [6:0] OPCODE_LOAD_FP = 7'b0000111;
    localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;

    localparam logic [2:0] OPIVV = 3'b000;
    localparam logic [2:0] OPFVV = 3'b001;

    localparam logic [5:0] FUNCT6_VFADD = 6'b000000;
    localparam logic [5:0] FUNCT6_VMV = 6'b010111;
    localparam logic [5:0] FUNCT6_VMFEQ = 6'b011000;
    localparam logic [5:0] FUNCT6_VMFLE = 6'b011001;
    localparam logic [5:0] FUNCT6_VMFLT = 6'b011011;
    localparam logic [5:0] FUNCT6_VFWMACCBF16 = 6'b111011;

    localparam logic [2:0] VOP_MOVE = 3'd0;
    localparam logic [2:0] VOP_MACC = 3'd1;
    localparam logic [2:0] VOP_ADD = 3'd2;
    localparam logic [2:0] VOP_EQ = 3'd3;
    localparam logic [2:0] VOP_LT = 3'd4;
    localparam logic [2:0] VOP_LE = 3'd5;

    localparam logic [11:0] CSR_CYCLE = 12'hC00;
    localparam logic [11:0] CSR_MAILBOX = 12'h7C0;
    localparam logic [11:0] CSR_CHDEST = 12'h7C1;

    logic [6:0]  opcode;
    logic [2:0]  funct3;
    logic [6:0]  funct7;
    logic [5:0]  funct6;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [11:0] csr_number;

    logic        is_lui;
    logic        is_auipc;
    logic        is_jal;
    logic        is_jalr;
    logic        is_branch;
    logic        is_load;
    logic        is_store;
    logic        is_op_imm;
    logic        is_op;
    logic        is_fence;
    logic        is_fence_i;
    logic        is_ecall;
    logic        is_ebreak;
    logic        is_csr;
    logic        csr_legal;
    logic        shift_imm;
    logic        shift_legal;
    logic        op_legal;

    logic        is_macc;
    logic        is_add;
    logic        is_compare;
    logic        is_move;
    logic        is_vload;
    logic        is_vstore;
    logic        unmasked;
    logic        whole_register;
    logic        group_size_legal;
    logic [3:0]  group_size;
    logic [1:0]  group_size_log;
    logic        group_legal;
    logic        macc_legal;
    logic        add_legal;
    logic        compare_legal;
    logic        move_legal;

    logic        vd_even;
    logic        vs1_even;
    logic        vs2_even;
    logic        vd_pair_legal;
    logic        vs1_pair_legal;
    logic        vs2_pair_legal;
    logic        vs1_channel;
    logic        vs2_channel;
    logic        vd_channel;

    logic [11:0] branch_offset;
    logic [11:0] jump_offset;

    // Split the fields
    assign opcode = instruction[6:0];
    assign funct3 = instruction[14:12];
    assign funct7 = instruction[31:25];
    assign funct6 = instruction[31:26];
    assign rd = instruction[11:7];
    assign rs1 = instruction[19:15];
    assign rs2 = instruction[24:20];
    assign csr_number = instruction[31:20];

    // Scalar classes
    assign is_lui = opcode == OPCODE_LUI;
    assign is_auipc = opcode == OPCODE_AUIPC;
    assign is_jal = opcode == OPCODE_JAL;
    assign is_jalr = (opcode == OPCODE_JALR) && (funct3 == 3'b000);
    assign is_branch = (opcode == OPCODE_BRANCH) && (funct3 != 3'b010) && (funct3 != 3'b011);
    assign is_load = (opcode == OPCODE_LOAD) && (funct3 != 3'b011) && (funct3 != 3'b110) && (funct3 != 3'b111);
    assign is_store = (opcode == OPCODE_STORE) && (funct3[2] == 1'b0) && (funct3[1:0] != 2'b11);
    assign is_fence = (opcode == OPCODE_MISC_MEM) && (funct3 == 3'b000);
    assign is_fence_i = (opcode == OPCODE_MISC_MEM) && (funct3 == 3'b001);
    assign is_ecall = instruction == 32'h00000073;
    assign is_ebreak = instruction == 32'h00100073;

    // Shifts by immediate take a 5-bit amount and only SRAI sets bit 30
    assign shift_imm = funct3[1:0] == 2'b01;
    assign shift_legal = (funct7 == 7'b0000000) || ((funct7 == 7'b0100000) && (funct3 == 3'b101));
    assign is_op_imm = (opcode == OPCODE_OP_IMM) && (!shift_imm || shift_legal);

    assign op_legal = (funct7 == 7'b0000000) || ((funct7 == 7'b0100000) && ((funct3 == 3'b000) || (funct3 == 3'b101)));
    assign is_op = (opcode == OPCODE_OP) && op_legal;

    // A read-only cycle CSR may only be read without a write
    always_comb begin
        case (csr_number)
            CSR_CYCLE: csr_legal = funct3[1] && (rs1 == 5'd0);
            CSR_MAILBOX: csr_legal = 1'b1;
            CSR_CHDEST: csr_legal = 1'b1;
            default: csr_legal = 1'b0;
        endcase
    end

    assign is_csr = (opcode == OPCODE_SYSTEM) && (funct3 != 3'b000) && (funct3 != 3'b100) && csr_legal;

    // Vector arithmetic encodings
    assign unmasked = instruction[25];
    assign is_macc = (opcode == OPCODE_OP_V) && (funct3 == OPFVV) && (funct6 == FUNCT6_VFWMACCBF16) && unmasked;
    assign is_add = (opcode == OPCODE_OP_V) && (funct3 == OPFVV) && (funct6 == FUNCT6_VFADD) && unmasked;
    assign is_compare = (opcode == OPCODE_OP_V) && (funct3 == OPFVV) && unmasked && ((funct6 == FUNCT6_VMFEQ) || (funct6 == FUNCT6_VMFLE) || (funct6 == FUNCT6_VMFLT));
    assign is_move = (opcode == OPCODE_OP_V) && (funct3 == OPIVV) && (funct6 == FUNCT6_VMV) && unmasked && (rs2 == 5'd0);

    // Whole-register loads and stores: mew 0, mop 00, lumop or sumop 01000
    assign whole_register = (instruction[28:26] == 3'b000) && unmasked && (rs2 == 5'b01000);
    assign group_size_legal = (instruction[31:29] == 3'd0) || (instruction[31:29] == 3'd1) || (instruction[31:29] == 3'd3) || (instruction[31:29] == 3'd7);
    assign group_size = 4'(instruction[31:29]) + 4'd1;
    assign group_size_log = instruction[31] ? 2'd3 : (instruction[30] ? 2'd2 : {1'b0, instruction[29]});
    assign is_vload = (opcode == OPCODE_LOAD_FP) && (funct3 == 3'b111) && whole_register && group_size_legal;
    assign is_vstore = (opcode == OPCODE_STORE_FP) && (funct3 == 3'b000) && whole_register && group_size_legal;

    // Register rules for pairs, groups and the channel registers
    assign vd_even = rd[0] == 1'b0;
    assign vs1_even = rs1[0] == 1'b0;
    assign vs2_even = rs2[0] == 1'b0;
    assign vd_pair_legal = vd_even && (rd <= 5'd28);
    assign vs1_pair_legal = vs1_even && (rs1 <= 5'd28);
    assign vs2_pair_legal = vs2_even && (rs2 <= 5'd28);
    assign vs1_channel = rs1 == 5'd30;
    assign vs2_channel = rs2 == 5'd30;
    assign vd_channel = rd == 5'd31;

    assign macc_legal = vd_pair_legal && (rs1 != 5'd31) && (rs2 != 5'd31) && !(vs1_channel && vs2_channel);
    assign add_legal = vd_pair_legal && vs1_pair_legal && vs2_pair_legal;
    assign compare_legal = (rd <= 5'd29) && vs1_pair_legal && vs2_pair_legal;
    assign move_legal = (rd != 5'd30) && (rs1 != 5'd31);

    // The group must be aligned and must stop below v30
    assign group_legal = ((rd & 5'(group_size - 4'd1)) == 5'd0) && ({1'b0, rd} + 6'(group_size) <= 6'd30);

    // Classify
    assign integer_op = is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store || is_op_imm || is_op || is_fence || is_fence_i || is_ecall || is_ebreak || is_csr || ((is_vload || is_vstore) && group_legal);
    assign lane_op = (is_macc && macc_legal) || (is_add && add_legal) || (is_compare && compare_legal);
    assign move = is_move && move_legal;
    assign legal = integer_op || lane_op || move;

    always_comb begin
        if (is_move) begin
            vector_op = VOP_MOVE;
        end else if (is_macc) begin
            vector_op = VOP_MACC;
        end else if (is_add) begin
            vector_op = VOP_ADD;
        end else if (funct6 == FUNCT6_VMFEQ) begin
            vector_op = VOP_EQ;
        end else if (funct6 == FUNCT6_VMFLT) begin
            vector_op = VOP_LT;
        end else begin
            vector_op = VOP_LE;
        end
    end

    assign branch = is_branch;
    assign backward = instruction[31];
    assign jal = is_jal;
    assign jalr = is_jalr;
    assign csr = is_csr;
    assign fence_i = is_fence_i;
    assign halt = is_ecall || is_ebreak;
    assign load = is_load;
    assign store = is_store;
    assign vector_load = is_vload && group_legal;
    assign vector_store = is_vstore && group_legal;

    // Integer register use
    assign rs1_used = is_jalr || is_branch || is_load || is_store || is_op_imm || is_op || (is_csr && !funct3[2]) || is_vload || is_vstore;
    assign rs2_used = is_branch || is_store || is_op;

    // Vector register blocks; v30 and v31 are channels and have no storage
    assign pop = (is_macc && (vs1_channel || vs2_channel)) || (is_move && vs1_channel);
    assign push = is_move && vd_channel;
    assign vs1_read = ((is_macc || is_move) && !vs1_channel) || is_add || is_compare;
    assign vs1_pair = is_add || is_compare;
    assign vs2_read = (is_macc && !vs2_channel) || is_add || is_compare;
    assign vs2_pair = is_add || is_compare;
    assign vd_read = is_macc || is_vstore;
    assign vd_write = is_macc || is_add || is_compare || (is_move && !vd_channel) || is_vload;
    assign vd_size = (is_vload || is_vstore) ? group_size_log : {1'b0, is_macc || is_add};

    // Branch and jump targets in words; offset bits [1:0] cannot carry into a word address
    assign branch_offset = {instruction[31], instruction[31], instruction[7], instruction[30:25], instruction[11:9]};
    assign jump_offset = {instruction[13:12], instruction[20], instruction[30:22]};
    assign target = pc + (is_jal ? jump_offset : branch_offset);

endmodule
