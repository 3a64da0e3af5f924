// Store-write port

module store_write_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_valid,
    input  logic [71:0] head_flit,
    output logic        head_release,
    output logic        sw_request,
    output logic [10:0] sw_word,
    output logic [63:0] sw_wdata,
    input  logic        sw_grant,
    output logic        sw_drop
);

    localparam logic [1:0] KIND_ADDRESS = 2'd1;
    localparam logic [1:0] KIND_DATA = 2'd2;
    localparam logic [1:0] KIND_UNUSED = 2'd3;

    // One pointer per source tile, then one per mesh tag
    logic [10:0] pointer [12];
    logic [11:0] pointer_valid;

    logic [3:0]  source;
    logic [1:0]  kind;
    logic [3:0]  stream;
    logic        address_flit;
    logic        data_flit;
    logic        drop;

    // Decode the head flit
    assign source = head_flit[71:68];
    assign kind = head_flit[67:66];
    assign stream = source[3] ? (4'd8 + {2'd0, head_flit[65:64]}) : source;
    assign address_flit = head_valid && (kind == KIND_ADDRESS);
    assign data_flit = head_valid && (kind == KIND_DATA);

    // Request the bank for a data flit with a valid pointer
    assign sw_word = pointer[stream];
    assign sw_wdata = head_flit[63:0];
    assign sw_request = data_flit && pointer_valid[stream];

    // Drop data without a pointer and every flit of the unused kind
    assign drop = (data_flit && !pointer_valid[stream]) || (head_valid && (kind == KIND_UNUSED));
    assign head_release = address_flit || drop || (sw_request && sw_grant);

    // Load a pointer from an address flit and advance it after each write
    always_ff @(posedge clk) begin
        for (int index = 0; index < 12; index++) begin
            if (address_flit && (stream == 4'(index))) begin
                pointer[index] <= head_flit[13:3];
            end else if (sw_request && sw_grant && (stream == 4'(index))) begin
                pointer[index] <= sw_word + 11'd1;
            end
        end
    end

    // Mark a pointer valid after its address flit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer_valid <= 12'd0;
        end else if (address_flit) begin
            pointer_valid[stream] <= 1'b1;
        end
    end

    // Register the drop pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sw_drop <= 1'b0;
        end else begin
            sw_drop <= drop;
        end
    end

endmodule
