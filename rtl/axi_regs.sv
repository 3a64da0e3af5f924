// AXI4-Lite register slave

module axi_regs (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_rst_n,
    input  logic [19:0] axi_awaddr,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    output logic [1:0]  axi_bresp,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [19:0] axi_araddr,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic        write_request,
    output logic [19:2] write_address,
    output logic [7:0]  write_data,
    output logic        write_strobe,
    input  logic        write_done,
    input  logic        write_error,
    output logic        read_request,
    output logic [19:2] read_address,
    input  logic        read_done,
    input  logic        read_error,
    input  logic [31:0] read_data
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [1:0] {
        WRITE_COLLECT,
        WRITE_WAIT,
        WRITE_RESPOND
    } write_state_t;

    typedef enum logic [1:0] {
        READ_COLLECT,
        READ_WAIT,
        READ_RESPOND
    } read_state_t;

    write_state_t write_state;
    write_state_t write_state_next;
    read_state_t  read_state;
    read_state_t  read_state_next;
    logic         address_fire;
    logic         data_fire;
    logic         address_held;
    logic         data_held;
    logic         address_have;
    logic         data_have;
    logic         address_held_next;
    logic         data_held_next;
    logic         write_issue;
    logic         read_fire;
    logic         read_held;
    logic         read_have;
    logic         read_held_next;
    logic         read_issue;

    // Write handshakes
    assign address_fire = axi_awvalid & axi_awready;
    assign data_fire = axi_wvalid & axi_wready;
    assign address_have = address_held | address_fire;
    assign data_have = data_held | data_fire;

    // Hold a request back until the core side has dropped its last acknowledge
    assign write_issue = (write_state == WRITE_COLLECT) & address_have & data_have & ~write_done;

    always_comb begin
        write_state_next = write_state;
        address_held_next = address_have;
        data_held_next = data_have;
        case (write_state)
            WRITE_COLLECT: begin
                if (write_issue) begin
                    write_state_next = WRITE_WAIT;
                end
            end
            WRITE_WAIT: begin
                if (write_done) begin
                    write_state_next = WRITE_RESPOND;
                end
            end
            WRITE_RESPOND: begin
                if (axi_bready) begin
                    write_state_next = WRITE_COLLECT;
                    address_held_next = 1'b0;
                    data_held_next = 1'b0;
                end
            end
            default: begin
                write_state_next = WRITE_COLLECT;
            end
        endcase
    end

    // Write state
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            write_state <= WRITE_COLLECT;
            address_held <= 1'b0;
            data_held <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
            write_request <= 1'b0;
        end else begin
            write_state <= write_state_next;
            address_held <= address_held_next;
            data_held <= data_held_next;
            axi_awready <= core_rst_n & (write_state_next == WRITE_COLLECT) & ~address_held_next;
            axi_wready <= core_rst_n & (write_state_next == WRITE_COLLECT) & ~data_held_next;
            if (write_issue) begin
                write_request <= 1'b1;
            end else if (write_state == WRITE_WAIT && write_done) begin
                write_request <= 1'b0;
                axi_bvalid <= 1'b1;
                axi_bresp <= write_error ? SLVERR : OKAY;
            end else if (write_state == WRITE_RESPOND && axi_bready) begin
                axi_bvalid <= 1'b0;
            end
        end
    end

    // Capture address and data
    always_ff @(posedge cfg_clk) begin
        if (address_fire) begin
            write_address <= axi_awaddr[19:2];
        end
        if (data_fire) begin
            write_data <= axi_wdata[7:0];
            write_strobe <= axi_wstrb[0];
        end
    end

    // Read handshake
    assign read_fire = axi_arvalid & axi_arready;
    assign read_have = read_held | read_fire;
    assign read_issue = (read_state == READ_COLLECT) & read_have & ~read_done;

    always_comb begin
        read_state_next = read_state;
        read_held_next = read_have;
        case (read_state)
            READ_COLLECT: begin
                if (read_issue) begin
                    read_state_next = READ_WAIT;
                end
            end
            READ_WAIT: begin
                if (read_done) begin
                    read_state_next = READ_RESPOND;
                end
            end
            READ_RESPOND: begin
                if (axi_rready) begin
                    read_state_next = READ_COLLECT;
                    read_held_next = 1'b0;
                end
            end
            default: begin
                read_state_next = READ_COLLECT;
            end
        endcase
    end

    // Read state
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            read_state <= READ_COLLECT;
            read_held <= 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rresp <= OKAY;
            axi_rdata <= '0;
            read_request <= 1'b0;
        end else begin
            read_state <= read_state_next;
            read_held <= read_held_next;
            axi_arready <= core_rst_n & (read_state_next == READ_COLLECT) & ~read_held_next;
            if (read_issue) begin
                read_request <= 1'b1;
            end else if (read_state == READ_WAIT && read_done) begin
                read_request <= 1'b0;
                axi_rvalid <= 1'b1;
                axi_rresp <= read_error ? SLVERR : OKAY;
                axi_rdata <= read_data;
            end else if (read_state == READ_RESPOND && axi_rready) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // Capture read address
    always_ff @(posedge cfg_clk) begin
        if (read_fire) begin
            read_address <= axi_araddr[19:2];
        end
    end

endmodule
