// Router top
module psr_top #(
    parameter int XBAR_DEPTH = 6
) (
    input  logic        clk_router,
    input  logic        clk_fabric,
    input  logic        rst_router_n,
    input  logic        rst_fabric_n,

    input  logic        clu0_in_valid,
    output logic        clu0_in_ready,
    input  logic [31:0] clu0_in_data,
    output logic        clu0_out_valid,
    input  logic        clu0_out_ready,
    output logic [31:0] clu0_out_data,
    output logic        clu0_tw_valid,
    input  logic        clu0_tw_ready,
    output logic [31:0] clu0_tw_data,

    input  logic        clu1_in_valid,
    output logic        clu1_in_ready,
    input  logic [31:0] clu1_in_data,
    output logic        clu1_out_valid,
    input  logic        clu1_out_ready,
    output logic [31:0] clu1_out_data,
    output logic        clu1_tw_valid,
    input  logic        clu1_tw_ready,
    output logic [31:0] clu1_tw_data,

    input  logic        clu2_in_valid,
    output logic        clu2_in_ready,
    input  logic [31:0] clu2_in_data,
    output logic        clu2_out_valid,
    input  logic        clu2_out_ready,
    output logic [31:0] clu2_out_data,
    output logic        clu2_tw_valid,
    input  logic        clu2_tw_ready,
    output logic [31:0] clu2_tw_data,

    input  logic        clu3_in_valid,
    output logic        clu3_in_ready,
    input  logic [31:0] clu3_in_data,
    output logic        clu3_out_valid,
    input  logic        clu3_out_ready,
    output logic [31:0] clu3_out_data,
    output logic        clu3_tw_valid,
    input  logic        clu3_tw_ready,
    output logic [31:0] clu3_tw_data,

    input  logic        chiplink_in_valid,
    output logic        chiplink_in_ready,
    input  logic [31:0] chiplink_in_data,
    output logic        chiplink_out_valid,
    input  logic        chiplink_out_ready,
    output logic [31:0] chiplink_out_data,

    input  logic        ahb_hsel,
    // Address bits 31:20 are not decoded
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] ahb_haddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    input  logic        ts_start_valid,
    output logic        ts_start_ready,
    output logic [1:0]  ts_phase,
    output logic [15:0] ts_step,
    output logic        ts_done,
    output logic        ts_ready,

    input  logic        bist_mode,
    input  logic [4:0]  bist_mem,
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
    // Chains 16 to 19 are connected by scan insertion
    // verilator lint_off UNUSEDSIGNAL
    input  logic [19:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [19:0] scan_out
);

    logic         router_rst_n;
    logic         fabric_rst_n;

    logic [4:0]   xbar_in_valid;
    logic [4:0]   xbar_in_ready;
    logic [159:0] xbar_in_data;
    logic [4:0]   xbar_out_valid;
    logic [4:0]   xbar_out_ready;
    logic [159:0] xbar_out_data;

    logic [3:0]   part_cfg_req;
    logic         part_cfg_write;
    logic [11:0]  part_cfg_addr;
    logic [31:0]  part_cfg_wdata;
    logic [3:0]   part_cfg_ack;
    logic [3:0]   part_cfg_err;
    logic [127:0] part_cfg_rdata;
    logic         link_cfg_req;
    logic         link_cfg_write;
    logic [9:0]   link_cfg_addr;
    logic [31:0]  link_cfg_wdata;
    logic         link_cfg_ack;
    logic         link_cfg_err;
    logic [31:0]  link_cfg_rdata;

    logic [3:0]   part_ready;
    logic [3:0]   part_done;
    logic [7:0]   part_done_phase;
    logic         link_done;
    logic         link_enable_cfg;
    logic         link_enable;
    logic [1:0]   seq_phase;
    logic [3:0]   seq_step_stamp;
    logic         router_ready;

    logic         part_bist_mode;
    logic [3:0]   part_bist_sel;
    logic [1:0]   part_bist_mem;
    logic         part_bist_port;
    logic         part_bist_men;
    logic         part_bist_wen;
    logic         part_bist_ren;
    logic [8:0]   part_bist_addr;
    logic [31:0]  part_bist_din;
    logic [31:0]  part_bist_bm;
    logic [127:0] part_bist_dout;
    logic         map_bist_en_in;
    logic         map_bist_en_out;
    logic         map_bist_men;
    logic         map_bist_wen;
    logic         map_bist_ren;
    logic [7:0]   map_bist_addr;
    logic [31:0]  map_bist_din;
    logic [31:0]  map_bist_bm;
    logic [31:0]  map_bist_dout_in;
    logic [31:0]  map_bist_dout_out;

    logic         bridge_req;
    logic         bridge_write;
    logic [16:0]  bridge_addr;
    logic [31:0]  bridge_wdata;
    logic         bridge_idle;
    logic         bridge_done;
    logic         bridge_err;
    logic [31:0]  bridge_rdata;
    logic         fabric_router_ready;
    logic         cfg_req;
    logic         cfg_write;
    logic [16:0]  cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic         cfg_err;
    logic [31:0]  cfg_rdata;

    // Reset synchronizers
    psr_reset_sync u_router_reset_sync (
        .clk      (clk_router),
        .rst_in_n (rst_router_n),
        .test_mode(test_mode),
        .rst_out_n(router_rst_n)
    );

    psr_reset_sync u_fabric_reset_sync (
        .clk      (clk_fabric),
        .rst_in_n (rst_fabric_n),
        .test_mode(test_mode),
        .rst_out_n(fabric_rst_n)
    );

    // Partitions
    psr_part u_part0 (
        .clk_router    (clk_router),
        .rst_router_n  (router_rst_n),
        .part_id       (2'd0),
        .clu_in_valid  (clu0_in_valid),
        .clu_in_ready  (clu0_in_ready),
        .clu_in_data   (clu0_in_data),
        .clu_out_valid (clu0_out_valid),
        .clu_out_ready (clu0_out_ready),
        .clu_out_data  (clu0_out_data),
        .clu_tw_valid  (clu0_tw_valid),
        .clu_tw_ready  (clu0_tw_ready),
        .clu_tw_data   (clu0_tw_data),
        .xbar_out_valid(xbar_in_valid[0]),
        .xbar_out_ready(xbar_in_ready[0]),
        .xbar_out_data (xbar_in_data[31:0]),
        .xbar_in_valid (xbar_out_valid[0]),
        .xbar_in_ready (xbar_out_ready[0]),
        .xbar_in_data  (xbar_out_data[31:0]),
        .cfg_req       (part_cfg_req[0]),
        .cfg_write     (part_cfg_write),
        .cfg_addr      (part_cfg_addr),
        .cfg_wdata     (part_cfg_wdata),
        .cfg_ack       (part_cfg_ack[0]),
        .cfg_err       (part_cfg_err[0]),
        .cfg_rdata     (part_cfg_rdata[31:0]),
        .seq_phase     (seq_phase),
        .seq_step      (seq_step_stamp),
        .seq_ready     (part_ready[0]),
        .seq_done      (part_done[0]),
        .seq_done_phase(part_done_phase[1:0]),
        .bist_mode     (part_bist_mode),
        .bist_sel      (part_bist_sel[0]),
        .bist_mem      (part_bist_mem),
        .bist_port     (part_bist_port),
        .bist_men      (part_bist_men),
        .bist_wen      (part_bist_wen),
        .bist_ren      (part_bist_ren),
        .bist_addr     (part_bist_addr),
        .bist_din      (part_bist_din),
        .bist_bm       (part_bist_bm),
        .bist_dout     (part_bist_dout[31:0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    psr_part u_part1 (
        .clk_router    (clk_router),
        .rst_router_n  (router_rst_n),
        .part_id       (2'd1),
        .clu_in_valid  (clu1_in_valid),
        .clu_in_ready  (clu1_in_ready),
        .clu_in_data   (clu1_in_data),
        .clu_out_valid (clu1_out_valid),
        .clu_out_ready (clu1_out_ready),
        .clu_out_data  (clu1_out_data),
        .clu_tw_valid  (clu1_tw_valid),
        .clu_tw_ready  (clu1_tw_ready),
        .clu_tw_data   (clu1_tw_data),
        .xbar_out_valid(xbar_in_valid[1]),
        .xbar_out_ready(xbar_in_ready[1]),
        .xbar_out_data (xbar_in_data[63:32]),
        .xbar_in_valid (xbar_out_valid[1]),
        .xbar_in_ready (xbar_out_ready[1]),
        .xbar_in_data  (xbar_out_data[63:32]),
        .cfg_req       (part_cfg_req[1]),
        .cfg_write     (part_cfg_write),
        .cfg_addr      (part_cfg_addr),
        .cfg_wdata     (part_cfg_wdata),
        .cfg_ack       (part_cfg_ack[1]),
        .cfg_err       (part_cfg_err[1]),
        .cfg_rdata     (part_cfg_rdata[63:32]),
        .seq_phase     (seq_phase),
        .seq_step      (seq_step_stamp),
        .seq_ready     (part_ready[1]),
        .seq_done      (part_done[1]),
        .seq_done_phase(part_done_phase[3:2]),
        .bist_mode     (part_bist_mode),
        .bist_sel      (part_bist_sel[1]),
        .bist_mem      (part_bist_mem),
        .bist_port     (part_bist_port),
        .bist_men      (part_bist_men),
        .bist_wen      (part_bist_wen),
        .bist_ren      (part_bist_ren),
        .bist_addr     (part_bist_addr),
        .bist_din      (part_bist_din),
        .bist_bm       (part_bist_bm),
        .bist_dout     (part_bist_dout[63:32]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    psr_part u_part2 (
        .clk_router    (clk_router),
        .rst_router_n  (router_rst_n),
        .part_id       (2'd2),
        .clu_in_valid  (clu2_in_valid),
        .clu_in_ready  (clu2_in_ready),
        .clu_in_data   (clu2_in_data),
        .clu_out_valid (clu2_out_valid),
        .clu_out_ready (clu2_out_ready),
        .clu_out_data  (clu2_out_data),
        .clu_tw_valid  (clu2_tw_valid),
        .clu_tw_ready  (clu2_tw_ready),
        .clu_tw_data   (clu2_tw_data),
        .xbar_out_valid(xbar_in_valid[2]),
        .xbar_out_ready(xbar_in_ready[2]),
        .xbar_out_data (xbar_in_data[95:64]),
        .xbar_in_valid (xbar_out_valid[2]),
        .xbar_in_ready (xbar_out_ready[2]),
        .xbar_in_data  (xbar_out_data[95:64]),
        .cfg_req       (part_cfg_req[2]),
        .cfg_write     (part_cfg_write),
        .cfg_addr      (part_cfg_addr),
        .cfg_wdata     (part_cfg_wdata),
        .cfg_ack       (part_cfg_ack[2]),
        .cfg_err       (part_cfg_err[2]),
        .cfg_rdata     (part_cfg_rdata[95:64]),
        .seq_phase     (seq_phase),
        .seq_step      (seq_step_stamp),
        .seq_ready     (part_ready[2]),
        .seq_done      (part_done[2]),
        .seq_done_phase(part_done_phase[5:4]),
        .bist_mode     (part_bist_mode),
        .bist_sel      (part_bist_sel[2]),
        .bist_mem      (part_bist_mem),
        .bist_port     (part_bist_port),
        .bist_men      (part_bist_men),
        .bist_wen      (part_bist_wen),
        .bist_ren      (part_bist_ren),
        .bist_addr     (part_bist_addr),
        .bist_din      (part_bist_din),
        .bist_bm       (part_bist_bm),
        .bist_dout     (part_bist_dout[95:64]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    psr_part u_part3 (
        .clk_router    (clk_router),
        .rst_router_n  (router_rst_n),
        .part_id       (2'd3),
        .clu_in_valid  (clu3_in_valid),
        .clu_in_ready  (clu3_in_ready),
        .clu_in_data   (clu3_in_data),
        .clu_out_valid (clu3_out_valid),
        .clu_out_ready (clu3_out_ready),
        .clu_out_data  (clu3_out_data),
        .clu_tw_valid  (clu3_tw_valid),
        .clu_tw_ready  (clu3_tw_ready),
        .clu_tw_data   (clu3_tw_data),
        .xbar_out_valid(xbar_in_valid[3]),
        .xbar_out_ready(xbar_in_ready[3]),
        .xbar_out_data (xbar_in_data[127:96]),
        .xbar_in_valid (xbar_out_valid[3]),
        .xbar_in_ready (xbar_out_ready[3]),
        .xbar_in_data  (xbar_out_data[127:96]),
        .cfg_req       (part_cfg_req[3]),
        .cfg_write     (part_cfg_write),
        .cfg_addr      (part_cfg_addr),
        .cfg_wdata     (part_cfg_wdata),
        .cfg_ack       (part_cfg_ack[3]),
        .cfg_err       (part_cfg_err[3]),
        .cfg_rdata     (part_cfg_rdata[127:96]),
        .seq_phase     (seq_phase),
        .seq_step      (seq_step_stamp),
        .seq_ready     (part_ready[3]),
        .seq_done      (part_done[3]),
        .seq_done_phase(part_done_phase[7:6]),
        .bist_mode     (part_bist_mode),
        .bist_sel      (part_bist_sel[3]),
        .bist_mem      (part_bist_mem),
        .bist_port     (part_bist_port),
        .bist_men      (part_bist_men),
        .bist_wen      (part_bist_wen),
        .bist_ren      (part_bist_ren),
        .bist_addr     (part_bist_addr),
        .bist_din      (part_bist_din),
        .bist_bm       (part_bist_bm),
        .bist_dout     (part_bist_dout[127:96]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    // Tie off the top's own chains until scan insertion
    assign scan_out[19:16] = 4'd0;

    // Crossbar
    psr_xbar #(
        .XBAR_DEPTH(XBAR_DEPTH)
    ) u_xbar (
        .clk        (clk_router),
        .rst_n      (router_rst_n),
        .test_enable(scan_en),
        .in_valid   (xbar_in_valid),
        .in_ready   (xbar_in_ready),
        .in_data    (xbar_in_data),
        .out_valid  (xbar_out_valid),
        .out_ready  (xbar_out_ready),
        .out_data   (xbar_out_data)
    );

    // Chip link
    psr_chiplink u_chiplink (
        .clk               (clk_router),
        .rst_n             (router_rst_n),
        .chiplink_in_valid (chiplink_in_valid),
        .chiplink_in_ready (chiplink_in_ready),
        .chiplink_in_data  (chiplink_in_data),
        .chiplink_out_valid(chiplink_out_valid),
        .chiplink_out_ready(chiplink_out_ready),
        .chiplink_out_data (chiplink_out_data),
        .xin_valid         (xbar_in_valid[4]),
        .xin_ready         (xbar_in_ready[4]),
        .xin_data          (xbar_in_data[159:128]),
        .xout_valid        (xbar_out_valid[4]),
        .xout_ready        (xbar_out_ready[4]),
        .xout_data         (xbar_out_data[159:128]),
        .phase             (seq_phase),
        .link_enable       (link_enable),
        .link_enable_cfg   (link_enable_cfg),
        .router_ready      (router_ready),
        .bist_mode         (part_bist_mode),
        .link_done         (link_done),
        .cfg_req           (link_cfg_req),
        .cfg_write         (link_cfg_write),
        .cfg_addr          (link_cfg_addr),
        .cfg_wdata         (link_cfg_wdata),
        .cfg_ack           (link_cfg_ack),
        .cfg_err           (link_cfg_err),
        .cfg_rdata         (link_cfg_rdata),
        .bist_en_in        (map_bist_en_in),
        .bist_en_out       (map_bist_en_out),
        .bist_men          (map_bist_men),
        .bist_wen          (map_bist_wen),
        .bist_ren          (map_bist_ren),
        .bist_addr         (map_bist_addr),
        .bist_din          (map_bist_din),
        .bist_bm           (map_bist_bm),
        .bist_dout_in      (map_bist_dout_in),
        .bist_dout_out     (map_bist_dout_out)
    );

    // Timestep sequencer
    psr_seq u_seq (
        .clk            (clk_router),
        .rst_n          (router_rst_n),
        .ts_start_valid (ts_start_valid),
        .ts_start_ready (ts_start_ready),
        .ts_phase       (ts_phase),
        .ts_step        (ts_step),
        .ts_done        (ts_done),
        .ts_ready       (ts_ready),
        .bist_mode      (part_bist_mode),
        .part_ready     (part_ready),
        .part_done      (part_done),
        .part_done_phase(part_done_phase),
        .link_done      (link_done),
        .link_enable_cfg(link_enable_cfg),
        .link_enable    (link_enable),
        .phase          (seq_phase),
        .step_stamp     (seq_step_stamp),
        .router_ready   (router_ready)
    );

    // BIST distribution
    psr_top_bist u_top_bist (
        .clk              (clk_router),
        .rst_n            (router_rst_n),
        .bist_mode        (bist_mode),
        .bist_mem         (bist_mem),
        .bist_port        (bist_port),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_din         (bist_din),
        .bist_bm          (bist_bm),
        .bist_dout        (bist_dout),
        .part_bist_mode   (part_bist_mode),
        .part_bist_sel    (part_bist_sel),
        .part_bist_mem    (part_bist_mem),
        .part_bist_port   (part_bist_port),
        .part_bist_men    (part_bist_men),
        .part_bist_wen    (part_bist_wen),
        .part_bist_ren    (part_bist_ren),
        .part_bist_addr   (part_bist_addr),
        .part_bist_din    (part_bist_din),
        .part_bist_bm     (part_bist_bm),
        .part_bist_dout   (part_bist_dout),
        .map_bist_en_in   (map_bist_en_in),
        .map_bist_en_out  (map_bist_en_out),
        .map_bist_men     (map_bist_men),
        .map_bist_wen     (map_bist_wen),
        .map_bist_ren     (map_bist_ren),
        .map_bist_addr    (map_bist_addr),
        .map_bist_din     (map_bist_din),
        .map_bist_bm      (map_bist_bm),
        .map_bist_dout_in (map_bist_dout_in),
        .map_bist_dout_out(map_bist_dout_out)
    );

    // Configuration path
    psr_ahb_slave u_ahb_slave (
        .clk          (clk_fabric),
        .rst_n        (fabric_rst_n),
        .test_enable  (scan_en),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr[19:0]),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hsize    (ahb_hsize),
        .ahb_hwdata   (ahb_hwdata),
        .ahb_hready   (ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .ahb_hrdata   (ahb_hrdata),
        .router_ready (fabric_router_ready),
        .bridge_idle  (bridge_idle),
        .bridge_req   (bridge_req),
        .bridge_write (bridge_write),
        .bridge_addr  (bridge_addr),
        .bridge_wdata (bridge_wdata),
        .bridge_done  (bridge_done),
        .bridge_err   (bridge_err),
        .bridge_rdata (bridge_rdata)
    );

    psr_cdc_bridge u_cdc_bridge (
        .clk_fabric         (clk_fabric),
        .rst_fabric_n       (fabric_rst_n),
        .clk_router         (clk_router),
        .rst_router_n       (router_rst_n),
        .test_enable        (scan_en),
        .fabric_req         (bridge_req),
        .fabric_write       (bridge_write),
        .fabric_addr        (bridge_addr),
        .fabric_wdata       (bridge_wdata),
        .fabric_idle        (bridge_idle),
        .fabric_done        (bridge_done),
        .fabric_err         (bridge_err),
        .fabric_rdata       (bridge_rdata),
        .fabric_router_ready(fabric_router_ready),
        .router_ready       (router_ready),
        .router_req         (cfg_req),
        .router_write       (cfg_write),
        .router_addr        (cfg_addr),
        .router_wdata       (cfg_wdata),
        .router_ack         (cfg_ack),
        .router_err         (cfg_err),
        .router_rdata       (cfg_rdata)
    );

    psr_cfg_master u_cfg_master (
        .clk            (clk_router),
        .rst_n          (router_rst_n),
        .test_enable    (scan_en),
        .req            (cfg_req),
        .req_write      (cfg_write),
        .req_addr       (cfg_addr),
        .req_wdata      (cfg_wdata),
        .resp_ack       (cfg_ack),
        .resp_err       (cfg_err),
        .resp_rdata     (cfg_rdata),
        .part_cfg_req   (part_cfg_req),
        .part_cfg_write (part_cfg_write),
        .part_cfg_addr  (part_cfg_addr),
        .part_cfg_wdata (part_cfg_wdata),
        .part_cfg_ack   (part_cfg_ack),
        .part_cfg_err   (part_cfg_err),
        .part_cfg_rdata (part_cfg_rdata),
        .link_cfg_req   (link_cfg_req),
        .link_cfg_write (link_cfg_write),
        .link_cfg_addr  (link_cfg_addr),
        .link_cfg_wdata (link_cfg_wdata),
        .link_cfg_ack   (link_cfg_ack),
        .link_cfg_err   (link_cfg_err),
        .link_cfg_rdata (link_cfg_rdata),
        .link_enable_cfg(link_enable_cfg),
        .step           (ts_step),
        .phase          (seq_phase)
    );

endmodule
