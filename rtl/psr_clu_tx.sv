// Cluster output queues
module psr_clu_tx #(
    parameter int TW_DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        out_push,
    input  logic [31:0] out_word,
    output logic        out_room,
    output logic        clu_out_valid,
    input  logic        clu_out_ready,
    output logic [31:0] clu_out_data,
    input  logic        tw_push,
    input  logic [31:0] tw_word,
    output logic        tw_pop,
    output logic        clu_tw_valid,
    input  logic        clu_tw_ready,
    output logic [31:0] clu_tw_data,
    output logic        idle
);

    // Spike output queue, the output register and a ring of three
    localparam int OUT_RING = 3;

    logic [31:0] out_ring [OUT_RING];
    logic [1:0]  out_write_ptr;
    logic [1:0]  out_read_ptr;
    logic [1:0]  out_ring_count;
    logic [2:0]  out_count;
    logic        out_ring_empty;
    logic        out_pop;
    logic        out_free;
    logic        out_load;
    logic        out_ring_write;
    logic        out_ring_read;

    assign out_pop = clu_out_valid && clu_out_ready;
    assign out_ring_empty = out_ring_count == 2'd0;
    assign out_free = !clu_out_valid || out_pop;
    assign out_load = out_free && (!out_ring_empty || out_push);
    assign out_ring_read = out_free && !out_ring_empty;
    assign out_ring_write = out_push && !(out_free && out_ring_empty);
    assign out_room = out_count < 3'(OUT_RING + 1);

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
            clu_out_data <= 32'd0;
        end else begin
            clu_out_data <= out_ring_empty ? out_word : out_ring[out_read_ptr];
        end
    end

    for (genvar i = 0; i < OUT_RING; i++) begin : g_out_ring
        logic entry_clk;

        psr_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (out_ring_write && out_write_ptr == 2'(i)),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [31:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= out_word;
        end

        assign out_ring[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clu_out_valid <= 1'b0;
            out_write_ptr <= 2'd0;
            out_read_ptr <= 2'd0;
            out_ring_count <= 2'd0;
            out_count <= 3'd0;
        end else begin
            clu_out_valid <= out_free ? !out_ring_empty || out_push : 1'b1;
            if (out_ring_write) begin
                out_write_ptr <= out_write_ptr == 2'(OUT_RING - 1) ? 2'd0 : out_write_ptr + 2'd1;
            end
            if (out_ring_read) begin
                out_read_ptr <= out_read_ptr == 2'(OUT_RING - 1) ? 2'd0 : out_read_ptr + 2'd1;
            end
            out_ring_count <= out_ring_count + {1'b0, out_ring_write} - {1'b0, out_ring_read};
            out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
        end
    end

    // Write-back queue, the output register and a ring
    // The trace unit issues only against free entries here, so a push is never refused.
    localparam int TW_RING = TW_DEPTH - 1;

    logic [31:0] tw_ring [TW_RING];
    logic [2:0]  tw_write_ptr;
    logic [2:0]  tw_read_ptr;
    logic [2:0]  tw_ring_count;
    logic        tw_ring_empty;
    logic        tw_free;
    logic        tw_load;
    logic        tw_ring_write;
    logic        tw_ring_read;

    assign tw_pop = clu_tw_valid && clu_tw_ready;
    assign tw_ring_empty = tw_ring_count == 3'd0;
    assign tw_free = !clu_tw_valid || tw_pop;
    assign tw_load = tw_free && (!tw_ring_empty || tw_push);
    assign tw_ring_read = tw_free && !tw_ring_empty;
    assign tw_ring_write = tw_push && !(tw_free && tw_ring_empty);

    logic tw_clk;

    psr_clock_gate u_tw_gate (
        .clk        (clk),
        .enable     (tw_load || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (tw_clk)
    );

    always_ff @(posedge tw_clk or negedge rst_n) begin
        if (!rst_n) begin
            clu_tw_data <= 32'd0;
        end else begin
            clu_tw_data <= tw_ring_empty ? tw_word : tw_ring[tw_read_ptr];
        end
    end

    for (genvar i = 0; i < TW_RING; i++) begin : g_tw_ring
        logic entry_clk;

        psr_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (tw_ring_write && tw_write_ptr == 3'(i)),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [31:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= tw_word;
        end

        assign tw_ring[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clu_tw_valid <= 1'b0;
            tw_write_ptr <= 3'd0;
            tw_read_ptr <= 3'd0;
            tw_ring_count <= 3'd0;
        end else begin
            clu_tw_valid <= tw_free ? !tw_ring_empty || tw_push : 1'b1;
            if (tw_ring_write) begin
                tw_write_ptr <= tw_write_ptr == 3'(TW_RING - 1) ? 3'd0 : tw_write_ptr + 3'd1;
            end
            if (tw_ring_read) begin
                tw_read_ptr <= tw_read_ptr == 3'(TW_RING - 1) ? 3'd0 : tw_read_ptr + 3'd1;
            end
            tw_ring_count <= tw_ring_count + {2'd0, tw_ring_write} - {2'd0, tw_ring_read};
        end
    end

    assign idle = !clu_out_valid && !clu_tw_valid;

endmodule
