// Router partition
module psr_part (
    input  logic        clk_router,
    input  logic        rst_router_n,
    input  logic [1:0]  part_id,
    input  logic        clu_in_valid,
    output logic        clu_in_ready,
    input  logic [31:0] clu_in_data,
    output logic        clu_out_valid,
    input  logic        clu_out_ready,
    output logic [31:0] clu_out_data,
    output logic        clu_tw_valid,
    input  logic        clu_tw_ready,
    output logic [31:0] clu_tw_data,
    output logic        xbar_out_valid,
    input  logic        xbar_out_ready,
    output logic [31:0] xbar_out_data,
    input  logic        xbar_in_valid,
    output logic        xbar_in_ready,
    input  logic [31:0] xbar_in_data,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,
    input  logic [1:0]  seq_phase,
    input  logic [3:0]  seq_step,
    output logic        seq_ready,
    output logic        seq_done,
    output logic [1:0]  seq_done_phase,
    input  logic        bist_mode,
    input  logic        bist_sel,
    input  logic [1:0]  bist_mem,
    input  logic        bist_port,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    output logic [31:0] bist_dout,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // Write-back queue depth, shared by the queue and the trace unit's credit count
    localparam int TW_DEPTH = 6;

    logic rst_n;

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    psr_reset_sync u_reset_sync (
        .clk      (clk_router),
        .rst_in_n (rst_router_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n)
    );

    // Phase and status
    logic [1:0] seen_phase;
    logic [3:0] seen_step;
    logic       forward_start;
    logic       scrub_start;
    logic       scrub_done;
    logic [2:0] scrub_block;
    logic       lookup_idle;
    logic       trace_idle;
    logic       tx_idle;

    assign seq_done_phase = seen_phase;

    // Cluster input to lookup
    logic       rx_valid;
    logic [1:0] rx_type;
    logic [8:0] rx_neuron;
    logic       rx_phase;
    logic       rx_take;
    logic       fwd_accept;
    logic       rev_accept;
    logic       word_error;

    // Crossbar input to trace unit and outputs
    logic        cmd_valid;
    logic        cmd_reverse;
    logic [9:0]  cmd_group;
    logic [8:0]  cmd_base;
    logic [2:0]  cmd_last_pair;
    logic [3:0]  cmd_tag;
    logic        cmd_take;
    logic        cmd_first;
    logic        cmd_done;
    logic        out_push;
    logic [31:0] out_word;
    logic        out_room;
    logic        tw_push;
    logic [31:0] tw_word;
    logic        tw_pop;
    logic        marker_error;

    // Configuration
    logic              access_write;
    logic [8:0]        access_addr;
    logic [31:0]       access_wdata;
    logic              table_start;
    logic              table_select;
    logic              table_done;
    logic [31:0]       table_rdata;
    logic              trace_start;
    logic              trace_done;
    logic [31:0]       trace_rdata;
    logic [11:0]       trace_inc;
    logic              factor_write;
    logic [3:0]        factor_index;
    logic [11:0]       factor_rdata;

    // BIST
    logic        bist_active;
    logic        mem_wen;
    logic        mem_ren;
    logic [8:0]  mem_addr;
    logic [31:0] mem_din;
    logic [31:0] mem_bm;
    logic        fwd_bist_en;
    logic        fwd_bist_men;
    logic        rev_bist_en;
    logic        rev_bist_men;
    logic [1:0]  bank_bist_en;
    logic [1:0]  bank_a_bist_men;
    logic [1:0]  bank_b_bist_men;
    logic [31:0] fwd_pin_data;
    logic [31:0] rev_pin_data;
    logic [31:0] bank0_a_dout;
    logic [31:0] bank0_b_dout;
    logic [31:0] bank1_a_dout;
    logic [31:0] bank1_b_dout;

    psr_clu_rx u_clu_rx (
        .clk          (clk_router),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .bist_active  (bist_active),
        .seq_ready    (seq_ready),
        .seen_phase   (seen_phase),
        .forward_start(forward_start),
        .clu_in_valid (clu_in_valid),
        .clu_in_ready (clu_in_ready),
        .clu_in_data  (clu_in_data),
        .rx_valid     (rx_valid),
        .rx_type      (rx_type),
        .rx_neuron    (rx_neuron),
        .rx_phase     (rx_phase),
        .rx_take      (rx_take),
        .fwd_accept   (fwd_accept),
        .rev_accept   (rev_accept),
        .word_error   (word_error)
    );

    psr_lookup u_lookup (
        .clk           (clk_router),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .bist_active   (bist_active),
        .part_id       (part_id),
        .rx_valid      (rx_valid),
        .rx_type       (rx_type),
        .rx_neuron     (rx_neuron),
        .rx_phase      (rx_phase),
        .rx_take       (rx_take),
        .xbar_out_valid(xbar_out_valid),
        .xbar_out_ready(xbar_out_ready),
        .xbar_out_data (xbar_out_data),
        .cfg_start     (table_start),
        .cfg_table     (table_select),
        .cfg_write     (access_write),
        .cfg_addr      (access_addr),
        .cfg_wdata     (access_wdata),
        .cfg_done      (table_done),
        .cfg_rdata     (table_rdata),
        .idle          (lookup_idle),
        .bist_wen      (mem_wen),
        .bist_ren      (mem_ren),
        .bist_addr     (mem_addr),
        .bist_din      (mem_din),
        .bist_bm       (mem_bm),
        .fwd_bist_en   (fwd_bist_en),
        .fwd_bist_men  (fwd_bist_men),
        .rev_bist_en   (rev_bist_en),
        .rev_bist_men  (rev_bist_men),
        .fwd_pin_data  (fwd_pin_data),
        .rev_pin_data  (rev_pin_data)
    );

    psr_xbar_rx u_xbar_rx (
        .clk          (clk_router),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .bist_active  (bist_active),
        .seq_ready    (seq_ready),
        .xbar_in_valid(xbar_in_valid),
        .xbar_in_ready(xbar_in_ready),
        .xbar_in_data (xbar_in_data),
        .seq_phase    (seq_phase),
        .seq_step     (seq_step),
        .seen_phase   (seen_phase),
        .seen_step    (seen_step),
        .forward_start(forward_start),
        .scrub_start  (scrub_start),
        .seq_done     (seq_done),
        .cmd_valid    (cmd_valid),
        .cmd_reverse  (cmd_reverse),
        .cmd_group    (cmd_group),
        .cmd_base     (cmd_base),
        .cmd_last_pair(cmd_last_pair),
        .cmd_tag      (cmd_tag),
        .cmd_take     (cmd_take),
        .cmd_first    (cmd_first),
        .cmd_done     (cmd_done),
        .out_push     (out_push),
        .out_word     (out_word),
        .out_room     (out_room),
        .marker_error (marker_error),
        .lookup_idle  (lookup_idle),
        .trace_idle   (trace_idle),
        .tx_idle      (tx_idle),
        .scrub_done   (scrub_done)
    );

    psr_trace #(
        .TW_DEPTH(TW_DEPTH)
    ) u_trace (
        .clk            (clk_router),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .bist_active    (bist_active),
        .seen_step      (seen_step),
        .scrub_start    (scrub_start),
        .cmd_valid      (cmd_valid),
        .cmd_reverse    (cmd_reverse),
        .cmd_group      (cmd_group),
        .cmd_base       (cmd_base),
        .cmd_last_pair  (cmd_last_pair),
        .cmd_tag        (cmd_tag),
        .cmd_take       (cmd_take),
        .cmd_first      (cmd_first),
        .cmd_done       (cmd_done),
        .out_room       (out_room),
        .tw_push        (tw_push),
        .tw_word        (tw_word),
        .tw_pop         (tw_pop),
        .trace_inc      (trace_inc),
        .factor_write   (factor_write),
        .factor_index   (factor_index),
        .factor_wdata   (access_wdata[11:0]),
        .factor_rdata   (factor_rdata),
        .cfg_start      (trace_start),
        .cfg_write      (access_write),
        .cfg_addr       (access_addr),
        .cfg_wdata      (access_wdata),
        .cfg_done       (trace_done),
        .cfg_rdata      (trace_rdata),
        .sweep_done     (seq_ready),
        .scrub_done     (scrub_done),
        .scrub_block    (scrub_block),
        .idle           (trace_idle),
        .bist_wen       (mem_wen),
        .bist_ren       (mem_ren),
        .bist_addr      (mem_addr[7:0]),
        .bist_din       (mem_din),
        .bist_bm        (mem_bm),
        .bank_bist_en   (bank_bist_en),
        .bank_a_bist_men(bank_a_bist_men),
        .bank_b_bist_men(bank_b_bist_men),
        .bank0_a_dout   (bank0_a_dout),
        .bank0_b_dout   (bank0_b_dout),
        .bank1_a_dout   (bank1_a_dout),
        .bank1_b_dout   (bank1_b_dout)
    );

    psr_clu_tx #(
        .TW_DEPTH(TW_DEPTH)
    ) u_clu_tx (
        .clk          (clk_router),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .out_push     (out_push),
        .out_word     (out_word),
        .out_room     (out_room),
        .clu_out_valid(clu_out_valid),
        .clu_out_ready(clu_out_ready),
        .clu_out_data (clu_out_data),
        .tw_push      (tw_push),
        .tw_word      (tw_word),
        .tw_pop       (tw_pop),
        .clu_tw_valid (clu_tw_valid),
        .clu_tw_ready (clu_tw_ready),
        .clu_tw_data  (clu_tw_data),
        .idle         (tx_idle)
    );

    psr_part_cfg u_cfg (
        .clk          (clk_router),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_err      (cfg_err),
        .cfg_rdata    (cfg_rdata),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .table_start  (table_start),
        .table_select (table_select),
        .table_done   (table_done),
        .table_rdata  (table_rdata),
        .trace_start  (trace_start),
        .trace_done   (trace_done),
        .trace_rdata  (trace_rdata),
        .trace_inc    (trace_inc),
        .factor_write (factor_write),
        .factor_index (factor_index),
        .factor_rdata (factor_rdata),
        .fwd_accept   (fwd_accept),
        .rev_accept   (rev_accept),
        .word_error   (word_error),
        .marker_error (marker_error),
        .seq_ready    (seq_ready),
        .seen_phase   (seen_phase),
        .seen_step    (seen_step),
        .scrub_block  (scrub_block)
    );

    psr_part_bist u_bist (
        .clk            (clk_router),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .bist_mode      (bist_mode),
        .bist_sel       (bist_sel),
        .bist_mem       (bist_mem),
        .bist_port      (bist_port),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_bm        (bist_bm),
        .bist_dout      (bist_dout),
        .bist_active    (bist_active),
        .mem_wen        (mem_wen),
        .mem_ren        (mem_ren),
        .mem_addr       (mem_addr),
        .mem_din        (mem_din),
        .mem_bm         (mem_bm),
        .fwd_bist_en    (fwd_bist_en),
        .fwd_bist_men   (fwd_bist_men),
        .rev_bist_en    (rev_bist_en),
        .rev_bist_men   (rev_bist_men),
        .bank_bist_en   (bank_bist_en),
        .bank_a_bist_men(bank_a_bist_men),
        .bank_b_bist_men(bank_b_bist_men),
        .fwd_pin_data   (fwd_pin_data),
        .rev_pin_data   (rev_pin_data),
        .bank0_a_dout   (bank0_a_dout),
        .bank0_b_dout   (bank0_b_dout),
        .bank1_a_dout   (bank1_a_dout),
        .bank1_b_dout   (bank1_b_dout)
    );

endmodule
