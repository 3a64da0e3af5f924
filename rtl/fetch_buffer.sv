// Fetch buffer storage

module fetch_buffer (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [3:0]  write_slot,
    input  logic [63:0] write_data,

    input  logic [4:0]  read_position,
    output logic [31:0] read0_data,
    output logic [31:0] read1_data
);

    logic [15:0][63:0] slots;
    logic [3:0]        head_slot;
    logic [2:0]        even_index;
    logic [2:0]        odd_index;
    logic [63:0]       even_word;
    logic [63:0]       odd_word;
    logic [63:0]       head_word;
    logic [63:0]       next_word;

    // Write each slot on its own gated clock
    for (genvar slot = 0; slot < 16; slot++) begin : buffer_slot
        logic        slot_clock;
        logic [63:0] slot_data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (write_enable && (write_slot == 4'(slot))),
            .scan_en   (scan_en),
            .gated_clk (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            slot_data <= write_data;
        end

        assign slots[slot] = slot_data;
    end

    // The head word and the word after it always differ in parity, so read one word of each
    assign head_slot = read_position[4:1];
    assign even_index = head_slot[3:1] + 3'(head_slot[0]);
    assign odd_index = head_slot[3:1];

    always_comb begin
        even_word = '0;
        odd_word = '0;
        for (int index = 0; index < 8; index++) begin
            even_word = even_word | (slots[2*index] & {64{even_index == 3'(index)}});
            odd_word = odd_word | (slots[2*index+1] & {64{odd_index == 3'(index)}});
        end
    end

    assign head_word = head_slot[0] ? odd_word : even_word;
    assign next_word = head_slot[0] ? even_word : odd_word;

    assign read0_data = read_position[0] ? head_word[63:32] : head_word[31:0];
    assign read1_data = read_position[0] ? next_word[31:0] : head_word[63:32];

endmodule
