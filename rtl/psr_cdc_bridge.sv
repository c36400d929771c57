// Fabric to router bridge
module psr_cdc_bridge (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        clk_router,
    input  logic        rst_router_n,
    input  logic        test_enable,

    input  logic        fabric_req,
    input  logic        fabric_write,
    input  logic [16:0] fabric_addr,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_idle,
    output logic        fabric_done,
    output logic        fabric_err,
    output logic [31:0] fabric_rdata,
    output logic        fabric_router_ready,

    input  logic        router_ready,
    output logic        router_req,
    output logic        router_write,
    output logic [16:0] router_addr,
    output logic [31:0] router_wdata,
    input  logic        router_ack,
    input  logic        router_err,
    input  logic [31:0] router_rdata
);

    logic        req_q;
    logic        ack_sync;
    logic        busy_sync;
    logic        req_sync;
    logic        armed_q;
    logic        busy_q;
    logic        ack_q;
    logic        capture_response;
    logic        response_clk;
    logic        response_err_q;
    logic [31:0] response_rdata_q;

    // Fabric half

    psr_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
        .clk  (clk_fabric),
        .rst_n(rst_fabric_n),
        .d    (router_ready),
        .q    (fabric_router_ready)
    );

    psr_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk  (clk_fabric),
        .rst_n(rst_fabric_n),
        .d    (ack_q),
        .q    (ack_sync)
    );

    // Reset to busy, so that after a fabric reset no request is raised until the router half
    // has finished any access it started before.
    psr_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk  (clk_fabric),
        .rst_n(rst_fabric_n),
        .d    (busy_q),
        .q    (busy_sync)
    );

    // End the access on the acknowledge, or with an error when router_ready falls
    assign fabric_done = req_q & (ack_sync | !fabric_router_ready);
    assign fabric_err = !fabric_router_ready | response_err_q;
    assign fabric_rdata = response_rdata_q;
    assign fabric_idle = !req_q & !ack_sync & !busy_sync;

    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            req_q <= 1'b0;
        end else if (fabric_req) begin
            req_q <= 1'b1;
        end else if (fabric_done) begin
            req_q <= 1'b0;
        end
    end

    // Router half

    // Reset to high, so that a request is served only once it has been seen low after a
    // router reset.
    psr_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk  (clk_router),
        .rst_n(rst_router_n),
        .d    (req_q),
        .q    (req_sync)
    );

    assign router_req = armed_q & !busy_q & req_sync;
    assign router_write = fabric_write;
    assign router_addr = fabric_addr;
    assign router_wdata = fabric_wdata;

    always_ff @(posedge clk_router or negedge rst_router_n) begin
        if (!rst_router_n) begin
            armed_q <= 1'b0;
        end else if (!req_sync) begin
            armed_q <= 1'b1;
        end
    end

    always_ff @(posedge clk_router or negedge rst_router_n) begin
        if (!rst_router_n) begin
            busy_q <= 1'b0;
        end else if (router_req) begin
            busy_q <= 1'b1;
        end else if (ack_q & !req_sync) begin
            busy_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_router or negedge rst_router_n) begin
        if (!rst_router_n) begin
            ack_q <= 1'b0;
        end else if (capture_response) begin
            ack_q <= 1'b1;
        end else if (!req_sync) begin
            ack_q <= 1'b0;
        end
    end

    // Response held for the fabric half
    assign capture_response = busy_q & !ack_q & router_ack;

    psr_clock_gate u_response_gate (
        .clk        (clk_router),
        .enable     (capture_response),
        .test_enable(test_enable),
        .gated_clk  (response_clk)
    );

    // Leave the response out of reset, because the fabric half can take it in the cycles
    // before it sees router_ready fall.
    always_ff @(posedge response_clk) begin
        response_err_q <= router_err;
        response_rdata_q <= router_rdata;
    end

endmodule
