// Integer ALU

module int_alu (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [3:0]  operation,
    output logic [31:0] result
);

    // Operation codes are {bit 30, funct3} of the OP encoding
    localparam logic [3:0] OP_ADD = 4'b0000;
    localparam logic [3:0] OP_SUB = 4'b1000;
    localparam logic [3:0] OP_SLL = 4'b0001;
    localparam logic [3:0] OP_SLT = 4'b0010;
    localparam logic [3:0] OP_SLTU = 4'b0011;
    localparam logic [3:0] OP_XOR = 4'b0100;
    localparam logic [3:0] OP_SRL = 4'b0101;
    localparam logic [3:0] OP_SRA = 4'b1101;
    localparam logic [3:0] OP_OR = 4'b0110;
    localparam logic [3:0] OP_AND = 4'b0111;

    logic        subtract;
    logic [32:0] sum;
    logic        less_signed;
    logic        less_unsigned;
    logic [31:0] reversed_a;
    logic [31:0] shift_input;
    logic [31:0] shift_output;
    logic [31:0] shift_reversed;

    // One adder serves add, subtract and both set-less-than operations
    assign subtract = (operation == OP_SUB) || (operation == OP_SLT) || (operation == OP_SLTU);
    assign sum = {1'b0, operand_a} + {1'b0, operand_b ^ {32{subtract}}} + 33'(subtract);
    assign less_unsigned = !sum[32];
    assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];

    // Shift left by reversing the bits around the right shifter
    always_comb begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            reversed_a[bit_index] = operand_a[31 - bit_index];
            shift_reversed[bit_index] = shift_output[31 - bit_index];
        end
    end

    assign shift_input = (operation == OP_SLL) ? reversed_a : operand_a;
    assign shift_output = 32'($signed({(operation == OP_SRA) && operand_a[31], shift_input}) >>> operand_b[4:0]);

    always_comb begin
        case (operation)
            OP_ADD: result = sum[31:0];
            OP_SUB: result = sum[31:0];
            OP_SLL: result = shift_reversed;
            OP_SLT: result = {31'd0, less_signed};
            OP_SLTU: result = {31'd0, less_unsigned};
            OP_XOR: result = operand_a ^ operand_b;
            OP_SRL: result = shift_output;
            OP_SRA: result = shift_output;
            OP_OR: result = operand_a | operand_b;
            OP_AND: result = operand_a & operand_b;
            default: result = sum[31:0];
        endcase
    end

endmodule
