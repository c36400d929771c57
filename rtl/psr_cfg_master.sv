// Configuration master
module psr_cfg_master (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         req,
    input  logic         req_write,
    input  logic [16:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         resp_ack,
    output logic         resp_err,
    output logic [31:0]  resp_rdata,

    output logic [3:0]   part_cfg_req,
    output logic         part_cfg_write,
    output logic [11:0]  part_cfg_addr,
    output logic [31:0]  part_cfg_wdata,
    input  logic [3:0]   part_cfg_ack,
    input  logic [3:0]   part_cfg_err,
    input  logic [127:0] part_cfg_rdata,

    output logic         link_cfg_req,
    output logic         link_cfg_write,
    output logic [9:0]   link_cfg_addr,
    output logic [31:0]  link_cfg_wdata,
    input  logic         link_cfg_ack,
    input  logic         link_cfg_err,
    input  logic [31:0]  link_cfg_rdata,

    output logic         link_enable_cfg,
    input  logic [15:0]  step,
    input  logic [1:0]   phase
);

    logic        capture_clk;
    logic        write_q;
    logic [16:0] addr_q;
    logic [31:0] wdata_q;
    logic        decode_q;
    logic        partition_hit;
    logic        offset_ok;
    logic        map_hit;
    logic        ctrl_hit;
    logic        step_hit;
    logic        link_hit;
    logic [3:0]  partition_select;
    logic [3:0]  part_target_q;
    logic        link_target_q;
    logic        ctrl_target_q;
    logic        step_target_q;
    logic        offset_error_q;
    logic        local_ack_q;
    logic [31:0] part_rdata;

    // Capture the request from the bridge

    // The fields come straight from fabric registers, which are held while the request is up,
    // so they are taken only through this gate.
    psr_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (req),
        .test_enable(test_enable),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            addr_q <= '0;
            wdata_q <= '0;
        end else begin
            write_q <= req_write;
            addr_q <= req_addr;
            wdata_q <= req_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_q <= 1'b0;
        end else begin
            decode_q <= req;
        end
    end

    // Target decode

    // The AHB slave passes only the listed top addresses, so bits 1:0 alone select the register.
    assign partition_hit = addr_q[16];
    assign offset_ok = addr_q[13:12] == 2'b00;
    assign map_hit = !addr_q[16] & addr_q[10];
    assign link_hit = map_hit | (!addr_q[16] & !addr_q[10] & addr_q[1]);
    assign ctrl_hit = !addr_q[16] & !addr_q[10] & !addr_q[1] & !addr_q[0];
    assign step_hit = !addr_q[16] & !addr_q[10] & !addr_q[1] & addr_q[0];

    assign partition_select = {4{partition_hit & offset_ok}} & (4'b0001 << addr_q[15:14]);

    // Issue the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_cfg_req <= '0;
            link_cfg_req <= 1'b0;
            local_ack_q <= 1'b0;
        end else begin
            part_cfg_req <= {4{decode_q}} & partition_select;
            link_cfg_req <= decode_q & link_hit;
            local_ack_q <= decode_q & (ctrl_hit | step_hit | (partition_hit & !offset_ok));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_target_q <= '0;
            link_target_q <= 1'b0;
            ctrl_target_q <= 1'b0;
            step_target_q <= 1'b0;
            offset_error_q <= 1'b0;
        end else if (decode_q) begin
            part_target_q <= partition_select;
            link_target_q <= link_hit;
            ctrl_target_q <= ctrl_hit;
            step_target_q <= step_hit;
            offset_error_q <= partition_hit & !offset_ok;
        end
    end

    assign part_cfg_write = write_q;
    assign part_cfg_addr = addr_q[11:0];
    assign part_cfg_wdata = wdata_q;
    assign link_cfg_write = write_q;
    assign link_cfg_wdata = wdata_q;
    assign link_cfg_addr = map_hit ? {1'b0, addr_q[8:0]} : 10'h200;

    // Top control register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_enable_cfg <= 1'b0;
        end else if (decode_q & ctrl_hit & write_q) begin
            link_enable_cfg <= wdata_q[0];
        end
    end

    // Response to the bridge
    always_comb begin
        part_rdata = '0;
        for (int p = 0; p < 4; p++) begin
            part_rdata = part_rdata | (part_cfg_rdata[32 * p +: 32] & {32{part_target_q[p]}});
        end
    end

    assign resp_ack = local_ack_q | (|(part_cfg_ack & part_target_q)) | (link_cfg_ack & link_target_q);
    assign resp_err = offset_error_q | (|(part_cfg_err & part_target_q)) | (link_cfg_err & link_target_q);
    assign resp_rdata = part_rdata
                      | (link_cfg_rdata & {32{link_target_q}})
                      | ({14'd0, phase, step} & {32{step_target_q}})
                      | ({31'd0, link_enable_cfg} & {32{ctrl_target_q}});

endmodule
