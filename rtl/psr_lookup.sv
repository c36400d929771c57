// Table lookup
module psr_lookup (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_active,
    input  logic [1:0]  part_id,
    input  logic        rx_valid,
    input  logic [1:0]  rx_type,
    input  logic [8:0]  rx_neuron,
    input  logic        rx_phase,
    output logic        rx_take,
    output logic        xbar_out_valid,
    input  logic        xbar_out_ready,
    output logic [31:0] xbar_out_data,
    input  logic        cfg_start,
    input  logic        cfg_table,
    input  logic        cfg_write,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,
    output logic        idle,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    input  logic        fwd_bist_en,
    input  logic        fwd_bist_men,
    input  logic        rev_bist_en,
    input  logic        rev_bist_men,
    output logic [31:0] fwd_pin_data,
    output logic [31:0] rev_pin_data
);

    localparam logic [1:0] TYPE_SPIKE = 2'd0;
    localparam logic [1:0] TYPE_POST = 2'd1;

    // Words between issue and the crossbar, with the output register and ring counted
    localparam logic [2:0] OUT_DEPTH = 3'd4;

    logic        issue;
    logic        table_busy;
    logic [2:0]  occupancy;
    logic        fwd_cfg;
    logic        rev_cfg;
    logic        fwd_men;
    logic        fwd_wen;
    logic        rev_men;
    logic        rev_wen;
    logic [8:0]  fwd_addr;
    logic [8:0]  rev_addr;
    logic        fwd_read;
    logic        rev_read;
    logic        cfg_read1;
    logic [31:0] fwd_data;
    logic [31:0] rev_data;
    logic [31:0] fwd_dout;
    logic [31:0] rev_dout;

    logic        stage1_valid;
    logic [1:0]  stage1_type;
    logic        stage1_phase;
    logic [8:0]  stage1_neuron;
    logic        stage2_valid;
    logic [1:0]  stage2_type;
    logic        stage2_phase;
    logic [8:0]  stage2_neuron;

    logic [31:0] word;
    logic        drop;
    logic        push;
    logic        pop;

    // Issue one word a cycle when the output has room for every word in flight
    // A configuration access takes the table port first, and a lookup of that table waits a cycle.
    assign fwd_cfg = cfg_start && !cfg_table;
    assign rev_cfg = cfg_start && cfg_table;
    assign table_busy = (rx_type == TYPE_SPIKE && fwd_cfg) || (rx_type == TYPE_POST && rev_cfg);
    assign issue = rx_valid && occupancy < OUT_DEPTH && !bist_active && !table_busy;
    assign rx_take = issue;

    // Drive the table ports
    assign fwd_men = !bist_active && (fwd_cfg || (issue && rx_type == TYPE_SPIKE));
    assign fwd_wen = fwd_cfg && cfg_write;
    assign fwd_addr = fwd_cfg ? cfg_addr : rx_neuron;
    assign rev_men = !bist_active && (rev_cfg || (issue && rx_type == TYPE_POST));
    assign rev_wen = rev_cfg && cfg_write;
    assign rev_addr = rev_cfg ? cfg_addr : rx_neuron;

    psr_sram_1p_512x32 u_fwd_table (
        .clk      (clk),
        .men      (fwd_men),
        .wen      (fwd_wen),
        .ren      (fwd_men && !fwd_wen),
        .addr     (fwd_addr),
        .din      (cfg_wdata),
        .dout     (fwd_dout),
        .bist_en  (fwd_bist_en),
        .bist_men (fwd_bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  (bist_bm)
    );

    psr_sram_1p_512x32 u_rev_table (
        .clk      (clk),
        .men      (rev_men),
        .wen      (rev_wen),
        .ren      (rev_men && !rev_wen),
        .addr     (rev_addr),
        .din      (cfg_wdata),
        .dout     (rev_dout),
        .bist_en  (rev_bist_en),
        .bist_men (rev_bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  (bist_bm)
    );

    // Track reads and configuration answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_read <= 1'b0;
            rev_read <= 1'b0;
            cfg_read1 <= 1'b0;
            cfg_done <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            fwd_read <= fwd_men && !fwd_wen;
            rev_read <= rev_men && !rev_wen;
            cfg_read1 <= cfg_start && !cfg_write;
            cfg_done <= (cfg_start && cfg_write) || cfg_read1;
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
        end
    end

    // Stage 1, table address captured
    logic stage1_clk;

    psr_clock_gate u_stage1_gate (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_type <= rx_type;
        stage1_phase <= rx_phase;
        stage1_neuron <= rx_neuron;
    end

    // Stage 2, read data registered at the table pins
    // Nothing may sit between the macro output and these registers, because the 512-word read takes most of the cycle.
    logic fwd_data_clk;
    logic rev_data_clk;
    logic stage2_clk;

    psr_clock_gate u_fwd_data_gate (
        .clk        (clk),
        .enable     (fwd_read || bist_active),
        .test_enable(scan_en),
        .gated_clk  (fwd_data_clk)
    );

    psr_clock_gate u_rev_data_gate (
        .clk        (clk),
        .enable     (rev_read || bist_active),
        .test_enable(scan_en),
        .gated_clk  (rev_data_clk)
    );

    psr_clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (stage1_valid),
        .test_enable(scan_en),
        .gated_clk  (stage2_clk)
    );

    always_ff @(posedge fwd_data_clk) begin
        fwd_data <= fwd_dout;
    end

    always_ff @(posedge rev_data_clk) begin
        rev_data <= rev_dout;
    end

    always_ff @(posedge stage2_clk) begin
        stage2_type <= stage1_type;
        stage2_phase <= stage1_phase;
        stage2_neuron <= stage1_neuron;
    end

    assign cfg_rdata = cfg_table ? rev_data : fwd_data;

    // BIST reads share the pin registers, which load every cycle in BIST mode
    assign fwd_pin_data = fwd_data;
    assign rev_pin_data = rev_data;

    // Format the crossbar word
    always_comb begin
        case (stage2_type)
            TYPE_SPIKE: word = {2'd0, fwd_data[4:0], 1'b0, part_id, fwd_data[14:5], fwd_data[22:15], 4'd0};
            TYPE_POST: word = {2'd1, rev_data[3:0], part_id, stage2_neuron, rev_data[12:4], rev_data[16:13], 2'd0};
            default: word = {2'd2, stage2_phase, 2'd0, 1'b0, part_id, 24'd0};
        endcase
    end

    // Drop events whose mask is empty
    assign drop = (stage2_type == TYPE_SPIKE && fwd_data[4:0] == 5'd0) || (stage2_type == TYPE_POST && rev_data[3:0] == 4'd0);
    assign push = stage2_valid && !drop;
    assign pop = xbar_out_valid && xbar_out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
        end else begin
            occupancy <= occupancy + {2'd0, issue} - {2'd0, pop} - {2'd0, stage2_valid && drop};
        end
    end

    assign idle = occupancy == 3'd0;

    // Output queue, the output register and a ring of three
    logic [31:0] ring [3];
    logic [1:0]  ring_write_ptr;
    logic [1:0]  ring_read_ptr;
    logic [1:0]  ring_count;
    logic        ring_empty;
    logic        out_free;
    logic        out_load;
    logic        ring_write;
    logic        ring_read;

    assign ring_empty = ring_count == 2'd0;
    assign out_free = !xbar_out_valid || pop;
    assign out_load = out_free && (!ring_empty || push);
    assign ring_read = out_free && !ring_empty;
    assign ring_write = push && !(out_free && ring_empty);

    // Open the gate during reset. A reset that is low from time zero has no edge, so simulation applies it only at a clock edge.
    logic out_clk;

    psr_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_load || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            xbar_out_data <= 32'd0;
        end else begin
            xbar_out_data <= ring_empty ? word : ring[ring_read_ptr];
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_ring
        logic entry_clk;

        psr_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (ring_write && ring_write_ptr == 2'(i)),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [31:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= word;
        end

        assign ring[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xbar_out_valid <= 1'b0;
            ring_write_ptr <= 2'd0;
            ring_read_ptr <= 2'd0;
            ring_count <= 2'd0;
        end else begin
            xbar_out_valid <= out_free ? !ring_empty || push : 1'b1;
            if (ring_write) begin
                ring_write_ptr <= ring_write_ptr == 2'd2 ? 2'd0 : ring_write_ptr + 2'd1;
            end
            if (ring_read) begin
                ring_read_ptr <= ring_read_ptr == 2'd2 ? 2'd0 : ring_read_ptr + 2'd1;
            end
            ring_count <= ring_count + {1'b0, ring_write} - {1'b0, ring_read};
        end
    end

endmodule
