// Partition BIST access
module psr_part_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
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
    output logic        bist_active,
    output logic        mem_wen,
    output logic        mem_ren,
    output logic [8:0]  mem_addr,
    output logic [31:0] mem_din,
    output logic [31:0] mem_bm,
    output logic        fwd_bist_en,
    output logic        fwd_bist_men,
    output logic        rev_bist_en,
    output logic        rev_bist_men,
    output logic [1:0]  bank_bist_en,
    output logic [1:0]  bank_a_bist_men,
    output logic [1:0]  bank_b_bist_men,
    input  logic [31:0] fwd_pin_data,
    input  logic [31:0] rev_pin_data,
    input  logic [31:0] bank0_a_dout,
    input  logic [31:0] bank0_b_dout,
    input  logic [31:0] bank1_a_dout,
    input  logic [31:0] bank1_b_dout
);

    logic       selected;
    logic [1:0] memory;
    logic       port;
    logic       enable;
    logic [3:0] memory_enable;

    // Register the bus at the boundary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_active <= 1'b0;
            selected <= 1'b0;
            memory <= 2'd0;
            port <= 1'b0;
            enable <= 1'b0;
        end else begin
            bist_active <= bist_mode;
            selected <= bist_sel;
            memory <= bist_mem;
            port <= bist_port;
            enable <= bist_men;
        end
    end

    logic bus_clk;

    psr_clock_gate u_bus_gate (
        .clk        (clk),
        .enable     (bist_mode),
        .test_enable(scan_en),
        .gated_clk  (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        mem_wen <= bist_wen;
        mem_ren <= bist_ren;
        mem_addr <= bist_addr;
        mem_din <= bist_din;
        mem_bm <= bist_bm;
    end

    // Decode the BIST enables only in BIST mode
    // Both ports of a trace bank enter BIST together, and only the chosen port gets the memory enable.
    for (genvar m = 0; m < 4; m++) begin : g_select
        assign memory_enable[m] = bist_active && selected && memory == 2'(m);
    end

    assign fwd_bist_en = memory_enable[0];
    assign fwd_bist_men = memory_enable[0] && enable;
    assign rev_bist_en = memory_enable[1];
    assign rev_bist_men = memory_enable[1] && enable;
    assign bank_bist_en = memory_enable[3:2];
    assign bank_a_bist_men = memory_enable[3:2] & {2{enable && !port}};
    assign bank_b_bist_men = memory_enable[3:2] & {2{enable && port}};

    // Delay the select to the read data
    logic [1:0] memory_delayed;
    logic       port_delayed;
    logic [1:0] memory_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_delayed <= 2'd0;
            port_delayed <= 1'b0;
            memory_data <= 2'd0;
        end else begin
            memory_delayed <= memory;
            port_delayed <= port;
            memory_data <= memory_delayed;
        end
    end

    // Register the selected bank port at its pins
    // The tables' read data is already registered at their pins, so every memory returns its data one edge after the macro.
    logic [31:0] bank_data;
    logic        bank_clk;

    psr_clock_gate u_bank_gate (
        .clk        (clk),
        .enable     (bist_active),
        .test_enable(scan_en),
        .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        case ({memory_delayed[0], port_delayed})
            2'b00: bank_data <= bank0_a_dout;
            2'b01: bank_data <= bank0_b_dout;
            2'b10: bank_data <= bank1_a_dout;
            default: bank_data <= bank1_b_dout;
        endcase
    end

    // Return read data of the selected memory
    always_comb begin
        case (memory_data)
            2'd0: bist_dout = fwd_pin_data;
            2'd1: bist_dout = rev_pin_data;
            default: bist_dout = bank_data;
        endcase
    end

endmodule
