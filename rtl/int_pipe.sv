// Slot 0 integer pipeline

module int_pipe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,

    input  logic        int_issue,
    input  logic [31:0] int_instruction,
    input  logic [11:0] int_pc,
    input  logic        int_predict_taken,
    input  logic [11:0] int_alternate_pc,
    input  logic        int_illegal,
    input  logic        ex_kill,
    output logic        redirect,
    output logic [11:0] redirect_pc,
    output logic        branch_mispredict,
    output logic        halt_event,
    output logic        illegal_event,
    output logic [2:0]  load_pending,
    output logic [14:0] load_pending_reg,

    output logic [31:0] ctl_mailbox,
    output logic        chdest_write,
    output logic [7:0]  chdest_data,

    output logic        lsu_request,
    output logic        lsu_write,
    output logic        lsu_partial,
    output logic [10:0] lsu_word,
    output logic [63:0] lsu_wdata,
    output logic [7:0]  lsu_strobe,
    input  logic [63:0] lsu_rdata,

    output logic        store_read,
    output logic [4:0]  store_reg,
    input  logic [63:0] store_data,
    output logic        load_write,
    output logic [4:0]  load_reg,
    output logic [63:0] load_data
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
    localparam logic [6:0] OPCODE_LOAD_FP = 7'b0000111;
    localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;

    // Issue-stage decode
    logic [6:0]  opcode;
    logic [2:0]  funct3;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic        is_lui;
    logic        is_auipc;
    logic        is_jal;
    logic        is_jalr;
    logic        is_branch;
    logic        is_load;
    logic        is_store;
    logic        is_op_imm;
    logic        is_op;
    logic        is_fence_i;
    logic        is_halt;
    logic        is_csr;
    logic        is_vload;
    logic        is_vstore;
    logic        writes_in_ex;
    logic [31:0] immediate;
    logic [3:0]  alu_operation;
    logic [31:0] read0_data;
    logic [31:0] read1_data;
    logic [31:0] rs1_value;
    logic [31:0] rs2_value;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    // Execute stage
    logic        ex_valid;
    logic [31:0] ex_a;
    logic [31:0] ex_b;
    logic [31:0] ex_store_data;
    logic [11:0] ex_pc;
    logic [11:0] ex_alternate_pc;
    logic [3:0]  ex_alu_operation;
    logic [2:0]  ex_funct3;
    logic [4:0]  ex_rd;
    logic        ex_write;
    logic        ex_branch;
    logic        ex_branch_equal;
    logic        ex_branch_signed;
    logic        ex_branch_sense;
    logic        ex_jump;
    logic        ex_jalr;
    logic        ex_load;
    logic        ex_store;
    logic        ex_vector_memory;
    logic        ex_vector_store;
    logic [2:0]  ex_vector_last;
    logic        ex_csr;
    logic        ex_csr_write;
    logic        ex_csr_cycle;
    logic        ex_csr_chdest;
    logic        ex_fence_i;
    logic        ex_halt;
    logic        ex_illegal;

    logic        go;
    logic [31:0] alu_result;
    logic [31:0] link;
    logic [31:0] csr_read;
    logic [31:0] csr_new;
    logic [31:0] ex_result;
    logic        equal;
    logic        less_signed;
    logic        less_unsigned;
    logic        condition;
    logic [7:0]  scalar_strobe;
    logic [63:0] scalar_wdata;

    // Control and status registers
    logic [31:0] cycle_q;
    logic [31:0] mailbox_q;
    logic [7:0]  chdest_q;

    // Vector load and store sequencer
    logic [2:0]  sequence_left;
    logic [10:0] sequence_word;
    logic [4:0]  sequence_reg;
    logic        sequence_store;

    // Results on their way to WB
    logic        ma_write;
    logic [31:0] ma_result;
    logic        mr_write;
    logic [31:0] mr_result;
    logic        wb_write;
    logic [31:0] wb_result;

    // Memory stages
    logic        ma_load;
    logic        ma_vector_load;
    logic [4:0]  ma_reg;
    logic [4:0]  ma_vector_reg;
    logic [2:0]  ma_funct3;
    logic [2:0]  ma_offset;
    logic        mr_load;
    logic        mr_vector_load;
    logic [4:0]  mr_reg;
    logic [4:0]  mr_vector_reg;
    logic [2:0]  mr_funct3;
    logic [2:0]  mr_offset;
    logic        wb_load;
    logic        wb_vector_load;
    logic [4:0]  wb_reg;
    logic [4:0]  wb_vector_reg;
    logic [2:0]  wb_funct3;
    logic [2:0]  wb_offset;
    logic [63:0] wb_data;
    logic [31:0] wb_word;
    logic [15:0] wb_half;
    logic [7:0]  wb_byte;
    logic [31:0] wb_load_value;
    logic [31:0] wb_value;

    // Decode the slot 0 instruction in IS
    assign opcode = int_instruction[6:0];
    assign funct3 = int_instruction[14:12];
    assign rd = int_instruction[11:7];
    assign rs1 = int_instruction[19:15];
    assign rs2 = int_instruction[24:20];

    assign is_lui = !int_illegal && (opcode == OPCODE_LUI);
    assign is_auipc = !int_illegal && (opcode == OPCODE_AUIPC);
    assign is_jal = !int_illegal && (opcode == OPCODE_JAL);
    assign is_jalr = !int_illegal && (opcode == OPCODE_JALR);
    assign is_branch = !int_illegal && (opcode == OPCODE_BRANCH);
    assign is_load = !int_illegal && (opcode == OPCODE_LOAD);
    assign is_store = !int_illegal && (opcode == OPCODE_STORE);
    assign is_op_imm = !int_illegal && (opcode == OPCODE_OP_IMM);
    assign is_op = !int_illegal && (opcode == OPCODE_OP);
    assign is_fence_i = !int_illegal && (opcode == OPCODE_MISC_MEM) && funct3[0];
    assign is_halt = !int_illegal && (opcode == OPCODE_SYSTEM) && (funct3 == 3'b000);
    assign is_csr = !int_illegal && (opcode == OPCODE_SYSTEM) && (funct3 != 3'b000);
    assign is_vload = !int_illegal && (opcode == OPCODE_LOAD_FP);
    assign is_vstore = !int_illegal && (opcode == OPCODE_STORE_FP);

    assign writes_in_ex = (rd != 5'd0) && (is_lui || is_auipc || is_jal || is_jalr || is_op_imm || is_op || is_csr);

    always_comb begin
        if (is_store) begin
            immediate = {{20{int_instruction[31]}}, int_instruction[31:25], int_instruction[11:7]};
        end else if (is_lui || is_auipc) begin
            immediate = {int_instruction[31:12], 12'd0};
        end else if (is_vload || is_vstore) begin
            immediate = '0;
        end else begin
            immediate = {{20{int_instruction[31]}}, int_instruction[31:20]};
        end
    end

    always_comb begin
        if (is_op) begin
            alu_operation = {int_instruction[30], funct3};
        end else if (is_op_imm) begin
            alu_operation = {int_instruction[30] && (funct3 == 3'b101), funct3};
        end else begin
            alu_operation = 4'b0000;
        end
    end

    // Read the register file and bypass the youngest result still on its way to WB
    int_regfile u_regfile (
        .clk           (clk),
        .scan_en       (scan_en),
        .read0_address (rs1),
        .read0_data    (read0_data),
        .read1_address (rs2),
        .read1_data    (read1_data),
        .write_enable  (wb_write || wb_load),
        .write_address (wb_reg),
        .write_data    (wb_value)
    );

    always_comb begin
        if (ex_valid && ex_write && (ex_rd == rs1)) begin
            rs1_value = ex_result;
        end else if (ma_write && (ma_reg == rs1)) begin
            rs1_value = ma_result;
        end else if (mr_write && (mr_reg == rs1)) begin
            rs1_value = mr_result;
        end else if ((wb_write || wb_load) && (wb_reg == rs1)) begin
            rs1_value = wb_value;
        end else begin
            rs1_value = read0_data;
        end
        if (ex_valid && ex_write && (ex_rd == rs2)) begin
            rs2_value = ex_result;
        end else if (ma_write && (ma_reg == rs2)) begin
            rs2_value = ma_result;
        end else if (mr_write && (mr_reg == rs2)) begin
            rs2_value = mr_result;
        end else if ((wb_write || wb_load) && (wb_reg == rs2)) begin
            rs2_value = wb_value;
        end else begin
            rs2_value = read1_data;
        end
    end

    // Select the operands
    always_comb begin
        if (is_lui) begin
            operand_a = '0;
        end else if (is_auipc) begin
            operand_a = {18'd0, int_pc, 2'd0};
        end else if (is_csr && funct3[2]) begin
            operand_a = {27'd0, rs1};
        end else begin
            operand_a = rs1_value;
        end
        operand_b = (is_op || is_branch) ? rs2_value : immediate;
    end

    // Issue into EX
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ex_valid <= 1'b0;
        end else begin
            ex_valid <= int_issue;
        end
    end

    always_ff @(posedge clk) begin
        ex_a <= operand_a;
        ex_b <= operand_b;
        ex_store_data <= rs2_value;
        ex_pc <= int_pc;
        ex_alternate_pc <= int_alternate_pc;
        ex_alu_operation <= alu_operation;
        ex_funct3 <= funct3;
        ex_rd <= rd;
        ex_write <= writes_in_ex;
        ex_branch <= is_branch;
        ex_branch_equal <= !funct3[2];
        ex_branch_signed <= !funct3[1];
        ex_branch_sense <= funct3[0] ^ int_predict_taken;
        ex_jump <= is_jal || is_jalr;
        ex_jalr <= is_jalr;
        ex_load <= is_load;
        ex_store <= is_store;
        ex_vector_memory <= is_vload || is_vstore;
        ex_vector_store <= is_vstore;
        ex_vector_last <= int_instruction[31:29];
        ex_csr <= is_csr;
        ex_csr_write <= !funct3[1] || (rs1 != 5'd0);
        ex_csr_cycle <= int_instruction[31];
        ex_csr_chdest <= int_instruction[20];
        ex_fence_i <= is_fence_i;
        ex_halt <= is_halt;
        ex_illegal <= int_illegal;
    end

    // Execute
    assign go = ex_valid && !ex_kill;

    int_alu u_alu (
        .operand_a (ex_a),
        .operand_b (ex_b),
        .operation (ex_alu_operation),
        .result    (alu_result)
    );

    // The link is the 14-bit program counter plus four, without wrapping at the top of the store
    assign link = {17'd0, {1'b0, ex_pc} + 13'd1, 2'd0};

    always_comb begin
        if (ex_csr_cycle) begin
            csr_read = cycle_q;
        end else if (ex_csr_chdest) begin
            csr_read = {24'd0, chdest_q};
        end else begin
            csr_read = mailbox_q;
        end
    end

    always_comb begin
        if (ex_jump) begin
            ex_result = link;
        end else if (ex_csr) begin
            ex_result = csr_read;
        end else begin
            ex_result = alu_result;
        end
    end

    // Resolve branches against the decode prediction
    // The branch compare has its own comparators, because its result squashes the younger
    // instruction of the pair in this same cycle through the channel unit.
    assign equal = ex_a == ex_b;
    assign less_signed = $signed(ex_a) < $signed(ex_b);
    assign less_unsigned = ex_a < ex_b;

    always_comb begin
        if (ex_branch_equal) begin
            condition = equal;
        end else if (ex_branch_signed) begin
            condition = less_signed;
        end else begin
            condition = less_unsigned;
        end
    end

    assign branch_mispredict = ex_valid && ex_branch && (condition != ex_branch_sense);
    assign redirect = go && ((ex_branch && (condition != ex_branch_sense)) || ex_jalr || ex_fence_i);
    assign redirect_pc = ex_jalr ? alu_result[13:2] : ex_alternate_pc;

    assign halt_event = go && ex_halt;
    assign illegal_event = go && ex_illegal;

    // Scalar loads still short of WB, for the issue scoreboard
    assign load_pending = {mr_load, ma_load, ex_valid && ex_load};
    assign load_pending_reg = {mr_reg, ma_reg, ex_rd};

    // Update the CSRs in EX
    always_comb begin
        case (ex_funct3[1:0])
            2'b10: csr_new = csr_read | ex_a;
            2'b11: csr_new = csr_read & ~ex_a;
            default: csr_new = ex_a;
        endcase
    end

    assign chdest_write = go && ex_csr && ex_csr_write && ex_csr_chdest;
    assign chdest_data = csr_new[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_q <= '0;
            mailbox_q <= '0;
            chdest_q <= '0;
        end else begin
            cycle_q <= run ? (cycle_q + 32'd1) : 32'd0;
            if (go && ex_csr && ex_csr_write && !ex_csr_cycle && !ex_csr_chdest) begin
                mailbox_q <= csr_new;
            end
            if (chdest_write) begin
                chdest_q <= chdest_data;
            end
        end
    end

    assign ctl_mailbox = mailbox_q;

    // Place the store bytes in their lanes
    always_comb begin
        case (ex_funct3[1:0])
            2'b00: begin
                scalar_strobe = 8'b0000_0001 << alu_result[2:0];
                scalar_wdata = {8{ex_store_data[7:0]}};
            end
            2'b01: begin
                scalar_strobe = 8'b0000_0011 << {alu_result[2:1], 1'b0};
                scalar_wdata = {4{ex_store_data[15:0]}};
            end
            default: begin
                scalar_strobe = 8'b0000_1111 << {alu_result[2], 2'b00};
                scalar_wdata = {2{ex_store_data}};
            end
        endcase
    end

    // Read the next vector store word one cycle ahead of its MA
    // store_reg selects without ex_kill: issue never puts a vector store in EX while the
    // sequencer runs (asserted below), so where store_read is set the two selects agree, and the
    // late kill stays off the register file's read port.
    assign store_read = (go && ex_vector_store) || ((sequence_left != 3'd0) && sequence_store);
    assign store_reg = (ex_valid && ex_vector_store) ? ex_rd : sequence_reg;

    // Drive the bank request for MA from registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lsu_request <= 1'b0;
            lsu_write <= 1'b0;
            lsu_partial <= 1'b0;
            ma_load <= 1'b0;
            ma_vector_load <= 1'b0;
        end else if (go && (ex_load || ex_store)) begin
            lsu_request <= 1'b1;
            lsu_write <= 1'b0;
            lsu_partial <= ex_store;
            ma_load <= ex_load;
            ma_vector_load <= 1'b0;
        end else if (go && ex_vector_memory) begin
            lsu_request <= 1'b1;
            lsu_write <= ex_vector_store;
            lsu_partial <= 1'b0;
            ma_load <= 1'b0;
            ma_vector_load <= !ex_vector_store;
        end else if (sequence_left != 3'd0) begin
            lsu_request <= 1'b1;
            lsu_write <= sequence_store;
            lsu_partial <= 1'b0;
            ma_load <= 1'b0;
            ma_vector_load <= !sequence_store;
        end else begin
            lsu_request <= 1'b0;
            lsu_write <= 1'b0;
            lsu_partial <= 1'b0;
            ma_load <= 1'b0;
            ma_vector_load <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (go && (ex_load || ex_store)) begin
            lsu_word <= alu_result[13:3];
            lsu_wdata <= scalar_wdata;
            lsu_strobe <= scalar_strobe;
        end else if (go && ex_vector_memory) begin
            lsu_word <= alu_result[13:3];
            lsu_wdata <= store_data;
            lsu_strobe <= 8'hFF;
        end else begin
            lsu_word <= sequence_word;
            lsu_wdata <= store_data;
            lsu_strobe <= 8'hFF;
        end
        ma_reg <= ex_rd;
        ma_vector_reg <= (go && ex_vector_memory) ? ex_rd : sequence_reg;
        ma_funct3 <= ex_funct3;
        ma_offset <= alu_result[2:0];
        ma_result <= ex_result;
    end

    // Step the sequencer through the rest of the group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sequence_left <= 3'd0;
        end else if (go && ex_vector_memory) begin
            sequence_left <= ex_vector_last;
        end else if (sequence_left != 3'd0) begin
            sequence_left <= sequence_left - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (go && ex_vector_memory) begin
            sequence_word <= alu_result[13:3] + 11'd1;
            sequence_reg <= ex_rd + 5'd1;
            sequence_store <= ex_vector_store;
        end else if (sequence_left != 3'd0) begin
            sequence_word <= sequence_word + 11'd1;
            sequence_reg <= sequence_reg + 5'd1;
        end
    end

    // Carry results and loads through MR into WB
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ma_write <= 1'b0;
            mr_write <= 1'b0;
            wb_write <= 1'b0;
            mr_load <= 1'b0;
            mr_vector_load <= 1'b0;
            wb_load <= 1'b0;
            wb_vector_load <= 1'b0;
        end else begin
            ma_write <= go && ex_write;
            mr_write <= ma_write;
            wb_write <= mr_write;
            mr_load <= ma_load && (ma_reg != 5'd0);
            mr_vector_load <= ma_vector_load;
            wb_load <= mr_load;
            wb_vector_load <= mr_vector_load;
        end
    end

    always_ff @(posedge clk) begin
        mr_result <= ma_result;
        wb_result <= mr_result;
        mr_reg <= ma_reg;
        mr_vector_reg <= ma_vector_reg;
        mr_funct3 <= ma_funct3;
        mr_offset <= ma_offset;
        wb_reg <= mr_reg;
        wb_vector_reg <= mr_vector_reg;
        wb_funct3 <= mr_funct3;
        wb_offset <= mr_offset;
    end

    // The load data register captures the bank read in MR
    always_ff @(posedge clk) begin
        wb_data <= lsu_rdata;
    end

    // Align and extend the scalar load in WB
    assign wb_word = wb_offset[2] ? wb_data[63:32] : wb_data[31:0];
    assign wb_half = wb_offset[1] ? wb_word[31:16] : wb_word[15:0];
    assign wb_byte = wb_offset[0] ? wb_half[15:8] : wb_half[7:0];

    always_comb begin
        case (wb_funct3)
            3'b000: wb_load_value = {{24{wb_byte[7]}}, wb_byte};
            3'b001: wb_load_value = {{16{wb_half[15]}}, wb_half};
            3'b100: wb_load_value = {24'd0, wb_byte};
            3'b101: wb_load_value = {16'd0, wb_half};
            default: wb_load_value = wb_word;
        endcase
    end

    assign wb_value = wb_load ? wb_load_value : wb_result;

    assign load_write = wb_vector_load;
    assign load_reg = wb_vector_reg;
    assign load_data = wb_data;

    // Checks start after the first reset
    // Before it, rst_n and the registers hold power-on values: the tile's rst_n comes from a cluster
    // register that takes its reset value only at the first clock edge.
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check that issue kept memory instructions apart
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(go && (ex_load || ex_store || ex_vector_memory) && (sequence_left != 3'd0))) else $error("int_pipe: memory instruction while the vector sequencer runs");
            assert (!(ex_valid && ex_vector_store && (sequence_left != 3'd0))) else $error("int_pipe: vector store in EX, killed or not, while the vector sequencer runs");
        end
    end

endmodule
