// AHB-Lite slave
module psr_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        ahb_hsel,
    input  logic [19:0] ahb_haddr,
    // IDLE and BUSY are answered alike, so htrans[0] is not read
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    input  logic        router_ready,
    input  logic        bridge_idle,
    output logic        bridge_req,
    output logic        bridge_write,
    output logic [16:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_done,
    input  logic        bridge_err,
    input  logic [31:0] bridge_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        PEND,
        RESPOND,
        ERROR
    } state_t;

    state_t state;

    logic address_phase;
    logic data_phase;
    logic reset_phase;
    logic format_ok;
    logic status_hit;
    logic register_hit;
    logic map_hit;
    logic partition_hit;
    logic router_hit;
    logic access_error;
    logic capture_address;
    logic status_access;
    logic load_status;
    logic load_response;
    logic response_err;
    logic address_clk;
    logic wdata_clk;
    logic response_clk;

    // Address decode
    assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign format_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
    assign status_hit = ahb_haddr[19:2] == 18'h00000;
    assign register_hit = (ahb_haddr[19:4] == 16'h0010) & (ahb_haddr[3:2] != 2'b11);
    assign map_hit = ahb_haddr[19:11] == 9'h002;
    assign partition_hit = ahb_haddr[19:18] == 2'b01;
    assign router_hit = register_hit | map_hit | partition_hit;
    assign access_error = !format_ok | !(status_hit | router_hit);

    // Data phase that the bus has given this slave. The bus takes an address phase whenever HSEL,
    // HREADY and HTRANS[1] are high, also while the slave is in reset or held by its reset
    // synchronizer, so this register is left out of the reset: it follows the bus alone and is
    // defined from the first edge at which HREADY is high.
    always_ff @(posedge clk) begin
        if (ahb_hready) begin
            data_phase <= ahb_hsel & ahb_htrans[1];
        end
    end

    // A data phase that is still open when the slave leaves reset was taken while the slave was in
    // reset, or was in progress when the reset came. It is answered with ERROR. HREADYOUT is low
    // in IDLE only in the first cycle after reset.
    assign reset_phase = (state == IDLE) & !ahb_hreadyout & data_phase;

    // Transfer state and response

    // HREADYOUT is held low in reset, unlike the usual AHB convention, so that a data phase that
    // the bus gives the slave in reset waits until the slave can refuse it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (reset_phase) begin
                        state <= ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end else if (address_phase & access_error) begin
                        state <= ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end else if (address_phase) begin
                        state <= WAIT;
                        ahb_hreadyout <= 1'b0;
                    end
                end

                // Decide only once the bridge is idle, because until then router_ready can still
                // show its reset value, and after a fabric reset the bridge can still be serving
                // an access made before it.
                WAIT: begin
                    if (bridge_idle & status_access) begin
                        state <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end else if (bridge_idle & router_ready) begin
                        state <= PEND;
                    end else if (bridge_idle) begin
                        state <= ERROR;
                        ahb_hresp <= 1'b1;
                    end
                end

                PEND: begin
                    if (bridge_done) begin
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (response_err) begin
                        state <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else begin
                        state <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

                // First error cycle, and the unused codes
                default: begin
                    state <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // Issue to the bridge
    assign bridge_req = (state == WAIT) & bridge_idle & router_ready & !status_access;

    // Capture the request fields
    assign capture_address = (state == IDLE) & address_phase;

    psr_clock_gate u_address_gate (
        .clk        (clk),
        .enable     (capture_address),
        .test_enable(test_enable),
        .gated_clk  (address_clk)
    );

    psr_clock_gate u_wdata_gate (
        .clk        (clk),
        .enable     (bridge_req),
        .test_enable(test_enable),
        .gated_clk  (wdata_clk)
    );

    // Leave the request fields out of reset, because the router half can still take them
    // after a fabric reset has cleared the request.
    always_ff @(posedge address_clk) begin
        status_access <= status_hit;
        bridge_addr <= ahb_haddr[18:2];
        bridge_write <= ahb_hwrite;
    end

    always_ff @(posedge wdata_clk) begin
        bridge_wdata <= ahb_hwdata;
    end

    // Response and read data

    // Take the router response through a clock gate that the synchronized acknowledge opens,
    // and answer one cycle later, so that the response bits feed no logic before a register.
    assign load_status = (state == WAIT) & bridge_idle & status_access;
    assign load_response = (state == PEND) & bridge_done;

    psr_clock_gate u_response_gate (
        .clk        (clk),
        .enable     (load_status | load_response),
        .test_enable(test_enable),
        .gated_clk  (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_err <= 1'b0;
        end else begin
            response_err <= bridge_err;
        end
    end

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else if (state == PEND) begin
            ahb_hrdata <= bridge_rdata;
        end else begin
            ahb_hrdata <= {31'd0, router_ready};
        end
    end

endmodule
