// Compute tile

module tile #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    output logic [71:0] tx_flit,
    output logic        tx_valid,
    input  logic        tx_credit,
    input  logic [71:0] rx_flit,
    input  logic        rx_valid,
    output logic        rx_credit,

    input  logic        ctl_run,
    output logic        ctl_halted,
    output logic        ctl_illegal,
    output logic        ctl_mac,
    output logic [31:0] ctl_mailbox,
    output logic        ctl_sw_drop,

    input  logic        bist_start,
    output logic        bist_busy,
    output logic        bist_done,
    output logic [7:0]  bist_fail,

    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    // Run control
    logic        run;

    // Fetch port
    logic        fetch_request;
    logic [10:0] fetch_word;
    logic        fetch_grant;
    logic [63:0] fetch_data;
    logic        hold_issue;

    // Slot 0 integer pipe
    logic        int_issue;
    logic [31:0] int_instruction;
    logic [11:0] int_pc;
    logic        int_predict_taken;
    logic [11:0] int_alternate_pc;
    logic        int_illegal;
    logic        ex_kill;
    logic        redirect;
    logic [11:0] redirect_pc;
    logic        branch_mispredict;
    logic        halt_event;
    logic        illegal_event;
    logic [2:0]  load_pending;
    logic [14:0] load_pending_reg;

    // Load/store unit port
    logic        lsu_request;
    logic        lsu_write;
    logic        lsu_partial;
    logic [10:0] lsu_word;
    logic [63:0] lsu_wdata;
    logic [7:0]  lsu_strobe;
    logic [63:0] lsu_rdata;

    // Vector issue
    logic        s1_issue;
    logic [2:0]  s1_op;
    logic [4:0]  s1_vd;
    logic [4:0]  s1_vs1;
    logic [4:0]  s1_vs2;
    logic        s1_pop;
    logic        s1_push;
    logic        s1_kill;
    logic        s0_issue;
    logic [4:0]  s0_vd;
    logic [4:0]  s0_vs1;
    logic        s0_pop;
    logic        s0_push;
    logic        s0_kill;

    // Vector register file ports of slot 0
    logic        store_read;
    logic [4:0]  store_reg;
    logic [63:0] store_data;
    logic        load_write;
    logic [4:0]  load_reg;
    logic [63:0] load_data;

    // Channels
    logic        send_ready;
    logic        recv_ready;
    logic        issue_push;
    logic        issue_pop;
    logic        kill_push;
    logic        kill_pop;
    logic [63:0] push_data;
    logic [63:0] rx_data;
    logic        chdest_write;
    logic [7:0]  chdest_data;

    // Store-write port
    logic        sw_request;
    logic [10:0] sw_word;
    logic [63:0] sw_wdata;
    logic        sw_grant;

    fetch_issue #(
        .LANES (LANES)
    ) u_fetch_issue (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .ctl_run           (ctl_run),
        .ctl_halted        (ctl_halted),
        .ctl_illegal       (ctl_illegal),
        .run               (run),
        .fetch_request     (fetch_request),
        .fetch_word        (fetch_word),
        .fetch_grant       (fetch_grant),
        .fetch_data        (fetch_data),
        .hold_issue        (hold_issue),
        .send_ready        (send_ready),
        .recv_ready        (recv_ready),
        .issue_push        (issue_push),
        .issue_pop         (issue_pop),
        .kill_push         (kill_push),
        .kill_pop          (kill_pop),
        .int_issue         (int_issue),
        .int_instruction   (int_instruction),
        .int_pc            (int_pc),
        .int_predict_taken (int_predict_taken),
        .int_alternate_pc  (int_alternate_pc),
        .int_illegal       (int_illegal),
        .ex_kill           (ex_kill),
        .redirect          (redirect),
        .redirect_pc       (redirect_pc),
        .branch_mispredict (branch_mispredict),
        .halt_event        (halt_event),
        .illegal_event     (illegal_event),
        .load_pending      (load_pending),
        .load_pending_reg  (load_pending_reg),
        .s1_issue          (s1_issue),
        .s1_op             (s1_op),
        .s1_vd             (s1_vd),
        .s1_vs1            (s1_vs1),
        .s1_vs2            (s1_vs2),
        .s1_pop            (s1_pop),
        .s1_push           (s1_push),
        .s1_kill           (s1_kill),
        .s0_issue          (s0_issue),
        .s0_vd             (s0_vd),
        .s0_vs1            (s0_vs1),
        .s0_pop            (s0_pop),
        .s0_push           (s0_push),
        .s0_kill           (s0_kill)
    );

    int_pipe u_int_pipe (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .run               (run),
        .int_issue         (int_issue),
        .int_instruction   (int_instruction),
        .int_pc            (int_pc),
        .int_predict_taken (int_predict_taken),
        .int_alternate_pc  (int_alternate_pc),
        .int_illegal       (int_illegal),
        .ex_kill           (ex_kill),
        .redirect          (redirect),
        .redirect_pc       (redirect_pc),
        .branch_mispredict (branch_mispredict),
        .halt_event        (halt_event),
        .illegal_event     (illegal_event),
        .load_pending      (load_pending),
        .load_pending_reg  (load_pending_reg),
        .ctl_mailbox       (ctl_mailbox),
        .chdest_write      (chdest_write),
        .chdest_data       (chdest_data),
        .lsu_request       (lsu_request),
        .lsu_write         (lsu_write),
        .lsu_partial       (lsu_partial),
        .lsu_word          (lsu_word),
        .lsu_wdata         (lsu_wdata),
        .lsu_strobe        (lsu_strobe),
        .lsu_rdata         (lsu_rdata),
        .store_read        (store_read),
        .store_reg         (store_reg),
        .store_data        (store_data),
        .load_write        (load_write),
        .load_reg          (load_reg),
        .load_data         (load_data)
    );

    vector_unit #(
        .LANES (LANES)
    ) u_vector_unit (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .s1_issue   (s1_issue),
        .s1_op      (s1_op),
        .s1_vd      (s1_vd),
        .s1_vs1     (s1_vs1),
        .s1_vs2     (s1_vs2),
        .s1_pop     (s1_pop),
        .s1_push    (s1_push),
        .s1_kill    (s1_kill),
        .s0_issue   (s0_issue),
        .s0_vd      (s0_vd),
        .s0_vs1     (s0_vs1),
        .s0_pop     (s0_pop),
        .s0_push    (s0_push),
        .s0_kill    (s0_kill),
        .store_read (store_read),
        .store_reg  (store_reg),
        .store_data (store_data),
        .load_write (load_write),
        .load_reg   (load_reg),
        .load_data  (load_data),
        .rx_data    (rx_data),
        .push_data  (push_data),
        .mac_done   (ctl_mac)
    );

    local_store u_local_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .fetch_request (fetch_request),
        .fetch_word    (fetch_word),
        .fetch_grant   (fetch_grant),
        .fetch_data    (fetch_data),
        .lsu_request   (lsu_request),
        .lsu_write     (lsu_write),
        .lsu_partial   (lsu_partial),
        .lsu_word      (lsu_word),
        .lsu_wdata     (lsu_wdata),
        .lsu_strobe    (lsu_strobe),
        .lsu_rdata     (lsu_rdata),
        .sw_request    (sw_request),
        .sw_word       (sw_word),
        .sw_wdata      (sw_wdata),
        .sw_grant      (sw_grant),
        .hold_issue    (hold_issue),
        .bist_start    (bist_start),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    channel_unit u_channel_unit (
        .clk          (clk),
        .rst_n        (rst_n),
        .tx_flit      (tx_flit),
        .tx_valid     (tx_valid),
        .tx_credit    (tx_credit),
        .rx_flit      (rx_flit),
        .rx_valid     (rx_valid),
        .rx_credit    (rx_credit),
        .send_ready   (send_ready),
        .recv_ready   (recv_ready),
        .issue_push   (issue_push),
        .issue_pop    (issue_pop),
        .kill_push    (kill_push),
        .kill_pop     (kill_pop),
        .push_data    (push_data),
        .rx_data      (rx_data),
        .chdest_write (chdest_write),
        .chdest_data  (chdest_data),
        .sw_request   (sw_request),
        .sw_word      (sw_word),
        .sw_wdata     (sw_wdata),
        .sw_grant     (sw_grant),
        .sw_drop      (ctl_sw_drop)
    );

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;

endmodule
