// Partition configuration
module psr_part_cfg (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              cfg_req,
    input  logic              cfg_write,
    input  logic [11:0]       cfg_addr,
    input  logic [31:0]       cfg_wdata,
    output logic              cfg_ack,
    output logic              cfg_err,
    output logic [31:0]       cfg_rdata,
    output logic              access_write,
    output logic [8:0]        access_addr,
    output logic [31:0]       access_wdata,
    output logic              table_start,
    output logic              table_select,
    input  logic              table_done,
    input  logic [31:0]       table_rdata,
    output logic              trace_start,
    input  logic              trace_done,
    input  logic [31:0]       trace_rdata,
    output logic [11:0]       trace_inc,
    output logic              factor_write,
    output logic [3:0]        factor_index,
    input  logic [11:0]       factor_rdata,
    input  logic              fwd_accept,
    input  logic              rev_accept,
    input  logic              word_error,
    input  logic              marker_error,
    input  logic              seq_ready,
    input  logic [1:0]        seen_phase,
    input  logic [3:0]        seen_step,
    input  logic [2:0]        scrub_block
);

    localparam logic [5:0] INDEX_TRACE_INC = 6'd0;
    localparam logic [5:0] INDEX_MARKER_ERR = 6'd16;
    localparam logic [5:0] INDEX_WORD_ERR = 6'd17;
    localparam logic [5:0] INDEX_FWD_COUNT = 6'd18;
    localparam logic [5:0] INDEX_REV_COUNT = 6'd19;
    localparam logic [5:0] INDEX_PART_STATUS = 6'd20;

    logic        request;
    logic [11:0] request_addr;
    logic [2:0]  target;
    logic [5:0]  index;
    logic        table_hit;
    logic        trace_hit;
    logic        register_hit;
    logic        local_done;
    logic        register_write;
    logic [31:0] register_data;
    logic        ack_next;
    logic [31:0] rdata_next;

    logic [15:0] marker_errors;
    logic [15:0] word_errors;
    logic [31:0] fwd_count;
    logic [31:0] rev_count;

    // Register the request at the boundary
    logic request_clk;

    psr_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (cfg_req),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        access_write <= cfg_write;
        request_addr <= cfg_addr;
        access_wdata <= cfg_wdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // Decode the target
    assign target = request_addr[11:9];
    assign index = request_addr[5:0];
    assign access_addr = request_addr[8:0];
    assign table_select = request_addr[9];
    assign table_hit = target == 3'd0 || target == 3'd1;
    assign trace_hit = target == 3'd2;
    assign register_hit = target == 3'd4 && request_addr[8:6] == 3'd0 && index <= INDEX_PART_STATUS;
    assign table_start = request && table_hit;
    assign trace_start = request && trace_hit;
    assign local_done = request && !table_hit && !trace_hit;
    assign register_write = request && register_hit && access_write;

    // Trace increment
    // Every gate in front of a register with a reset is open during reset.
    // A reset that is low from time zero has no edge, so simulation applies it only at a clock edge.
    logic inc_clk;

    psr_clock_gate u_inc_gate (
        .clk        (clk),
        .enable     ((register_write && index == INDEX_TRACE_INC) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (inc_clk)
    );

    always_ff @(posedge inc_clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_inc <= 12'h100;
        end else begin
            trace_inc <= access_wdata[11:0];
        end
    end

    // Write a decay factor in the trace unit, which holds the factors beside the decay stage
    assign factor_write = register_write && index >= 6'd1 && index <= 6'd15;
    assign factor_index = index[3:0];

    // Error counters and event counters
    // A write clears a counter, and the clear wins over an increment in the same cycle.
    logic marker_clear;
    logic word_clear;
    logic fwd_clear;
    logic rev_clear;
    logic marker_clk;
    logic word_clk;
    logic fwd_clk;
    logic rev_clk;

    assign marker_clear = register_write && index == INDEX_MARKER_ERR;
    assign word_clear = register_write && index == INDEX_WORD_ERR;
    assign fwd_clear = register_write && index == INDEX_FWD_COUNT;
    assign rev_clear = register_write && index == INDEX_REV_COUNT;

    psr_clock_gate u_marker_gate (
        .clk        (clk),
        .enable     (marker_clear || (marker_error && marker_errors != 16'hffff) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (marker_clk)
    );

    psr_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_clear || (word_error && word_errors != 16'hffff) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    psr_clock_gate u_fwd_gate (
        .clk        (clk),
        .enable     (fwd_clear || (fwd_accept && fwd_count != 32'hffffffff) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (fwd_clk)
    );

    psr_clock_gate u_rev_gate (
        .clk        (clk),
        .enable     (rev_clear || (rev_accept && rev_count != 32'hffffffff) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (rev_clk)
    );

    always_ff @(posedge marker_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_errors <= 16'd0;
        end else begin
            marker_errors <= marker_clear ? 16'd0 : marker_errors + 16'd1;
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_errors <= 16'd0;
        end else begin
            word_errors <= word_clear ? 16'd0 : word_errors + 16'd1;
        end
    end

    always_ff @(posedge fwd_clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_count <= 32'd0;
        end else begin
            fwd_count <= fwd_clear ? 32'd0 : fwd_count + 32'd1;
        end
    end

    always_ff @(posedge rev_clk or negedge rst_n) begin
        if (!rst_n) begin
            rev_count <= 32'd0;
        end else begin
            rev_count <= rev_clear ? 32'd0 : rev_count + 32'd1;
        end
    end

    // Read a register
    always_comb begin
        case (index)
            INDEX_TRACE_INC: register_data = {20'd0, trace_inc};
            INDEX_MARKER_ERR: register_data = {16'd0, marker_errors};
            INDEX_WORD_ERR: register_data = {16'd0, word_errors};
            INDEX_FWD_COUNT: register_data = fwd_count;
            INDEX_REV_COUNT: register_data = rev_count;
            INDEX_PART_STATUS: register_data = {21'd0, scrub_block, seen_step, seen_phase, 1'b0, seq_ready};
            default: register_data = {20'd0, factor_rdata};
        endcase
    end

    // Answer the request
    assign ack_next = local_done || table_done || trace_done;

    always_comb begin
        if (table_done) begin
            rdata_next = table_rdata;
        end else if (trace_done) begin
            rdata_next = trace_rdata;
        end else if (register_hit && !access_write) begin
            rdata_next = register_data;
        end else begin
            rdata_next = 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
        end else begin
            cfg_ack <= ack_next;
            cfg_err <= local_done && !register_hit;
        end
    end

    logic rdata_clk;

    psr_clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (ack_next || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= rdata_next;
        end
    end

endmodule
