// Chip-link port
module psr_chiplink (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        chiplink_in_valid,
    output logic        chiplink_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] chiplink_in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        chiplink_out_valid,
    input  logic        chiplink_out_ready,
    output logic [31:0] chiplink_out_data,

    output logic        xin_valid,
    input  logic        xin_ready,
    output logic [31:0] xin_data,
    input  logic        xout_valid,
    output logic        xout_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] xout_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [1:0]  phase,
    input  logic        link_enable,
    input  logic        link_enable_cfg,
    input  logic        router_ready,
    input  logic        bist_mode,
    output logic        link_done,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,

    input  logic        bist_en_in,
    input  logic        bist_en_out,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    output logic [31:0] bist_dout_in,
    output logic [31:0] bist_dout_out
);

    localparam logic [1:0] PhaseForward = 2'd1;
    localparam logic [1:0] PhaseReverse = 2'd2;
    localparam logic [1:0] TypeEvent = 2'd0;
    localparam logic [1:0] TypeMarker = 2'd2;
    localparam logic [2:0] LinkSource = 3'd4;
    localparam logic [31:0] LinkMarker = 32'h8000_0000;

    // Issue a word into a map read only while fewer than four words sit in the
    // read, the read data register and the output buffer. The receiver's ready
    // comes too late to stop a read, so the buffer must hold every word issued.
    localparam int BufferSlots = 4;

    // Find the forward phase start
    logic [1:0] phase_last;
    logic forward_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_last <= '0;
        end else begin
            phase_last <= phase;
        end
    end

    assign forward_open = (phase == PhaseForward) && (phase_last != PhaseForward);

    // Decode configuration accesses
    logic cfg_busy;
    logic cfg_started;
    logic cfg_map;
    logic cfg_map_cycle;
    logic cfg_in_cycle;
    logic cfg_out_cycle;
    logic cfg_in_wait;
    logic cfg_out_wait;
    logic cfg_in_data_ready;
    logic cfg_out_data_ready;
    logic cfg_register_cycle;
    logic cfg_finish;
    logic [15:0] link_errors;
    logic link_error_count;
    logic link_error_clear;

    assign cfg_map = !cfg_addr[9];
    assign cfg_map_cycle = cfg_busy && !cfg_started && cfg_map;
    assign cfg_in_cycle = cfg_map_cycle && !cfg_addr[8];
    assign cfg_out_cycle = cfg_map_cycle && cfg_addr[8];
    assign cfg_register_cycle = cfg_busy && !cfg_map;
    assign cfg_finish = cfg_register_cycle || cfg_in_data_ready || cfg_out_data_ready;
    assign link_error_clear = cfg_register_cycle && cfg_write && (cfg_addr[9:8] == 2'd2);

    // Connect the inbound map
    logic in_read;
    logic in_read_last;
    logic [7:0] in_map_addr;
    logic [31:0] in_map_dout;
    logic [31:0] in_rdata;

    psr_sram_1p_256x32 u_inbound_map (
        .clk      (clk),
        .men      ((in_read || cfg_in_cycle) && !bist_mode),
        .wen      (cfg_in_cycle && cfg_write),
        .ren      (in_read || (cfg_in_cycle && !cfg_write)),
        .addr     (in_map_addr),
        .din      (cfg_wdata),
        .dout     (in_map_dout),
        .bist_en  (bist_en_in),
        .bist_men (bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  (bist_bm)
    );

    assign bist_dout_in = in_map_dout;

    // Connect the outbound map
    logic out_read;
    logic out_read_last;
    logic [7:0] out_map_addr;
    logic [31:0] out_map_dout;
    logic [31:0] out_rdata;

    psr_sram_1p_256x32 u_outbound_map (
        .clk      (clk),
        .men      ((out_read || cfg_out_cycle) && !bist_mode),
        .wen      (cfg_out_cycle && cfg_write),
        .ren      (out_read || (cfg_out_cycle && !cfg_write)),
        .addr     (out_map_addr),
        .din      (cfg_wdata),
        .dout     (out_map_dout),
        .bist_en  (bist_en_out),
        .bist_men (bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  (bist_bm)
    );

    assign bist_dout_out = out_map_dout;

    // Register read data before any formatting
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_read_last <= 1'b0;
            out_read_last <= 1'b0;
            in_rdata <= '0;
            out_rdata <= '0;
        end else begin
            in_read_last <= in_read || (cfg_in_cycle && !cfg_write);
            out_read_last <= out_read || (cfg_out_cycle && !cfg_write);
            if (in_read_last) begin
                in_rdata <= in_map_dout;
            end
            if (out_read_last) begin
                out_rdata <= out_map_dout;
            end
        end
    end

    // Sequence configuration accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_busy <= 1'b0;
            cfg_started <= 1'b0;
            cfg_in_wait <= 1'b0;
            cfg_out_wait <= 1'b0;
            cfg_in_data_ready <= 1'b0;
            cfg_out_data_ready <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_in_wait <= cfg_in_cycle;
            cfg_out_wait <= cfg_out_cycle;
            cfg_in_data_ready <= cfg_in_wait;
            cfg_out_data_ready <= cfg_out_wait;
            cfg_ack <= cfg_finish;
            if (cfg_req) begin
                cfg_busy <= 1'b1;
                cfg_started <= 1'b0;
            end else if (cfg_finish) begin
                cfg_busy <= 1'b0;
            end else if (cfg_map_cycle) begin
                cfg_started <= 1'b1;
            end
            if (cfg_finish) begin
                cfg_err <= cfg_register_cycle && (cfg_addr[9:8] == 2'd3);
                if (cfg_in_data_ready && !cfg_write) begin
                    cfg_rdata <= in_rdata;
                end else if (cfg_out_data_ready && !cfg_write) begin
                    cfg_rdata <= out_rdata;
                end else if (cfg_register_cycle && cfg_addr[9:8] == 2'd2) begin
                    cfg_rdata <= {16'd0, link_errors};
                end else begin
                    cfg_rdata <= '0;
                end
            end
        end
    end

    // Count malformed words, with a clearing write winning over a count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_errors <= '0;
        end else if (link_error_clear) begin
            link_errors <= '0;
        end else if (link_error_count && link_errors != 16'hFFFF) begin
            link_errors <= link_errors + 1'b1;
        end
    end

    // Register the inbound port with a registered ready
    logic in_accept;
    logic in_store;
    logic [9:0] in_fields;
    logic in_main_valid;
    logic [9:0] in_main_data;
    logic in_skid_valid;
    logic [9:0] in_skid_data;
    logic in_skid_valid_next;
    logic in_pop;
    logic remote_marker_seen;
    logic remote_marker_seen_next;

    // Keep the type and the map index
    assign in_fields = {chiplink_in_data[31:30], chiplink_in_data[7:0]};
    assign in_accept = chiplink_in_valid && chiplink_in_ready;
    assign in_store = in_accept && link_enable;
    assign remote_marker_seen_next = (remote_marker_seen && !forward_open) || (in_store && chiplink_in_data[31:30] == TypeMarker);

    always_comb begin
        in_skid_valid_next = in_skid_valid;
        if (in_skid_valid && in_pop) begin
            in_skid_valid_next = 1'b0;
        end else if (in_store && in_main_valid && !in_pop) begin
            in_skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_main_valid <= 1'b0;
            in_main_data <= '0;
            in_skid_valid <= 1'b0;
            in_skid_data <= '0;
            remote_marker_seen <= 1'b0;
            chiplink_in_ready <= 1'b0;
        end else begin
            if (in_pop) begin
                if (in_skid_valid) begin
                    in_main_data <= in_skid_data;
                end else if (in_store) begin
                    in_main_data <= in_fields;
                end else begin
                    in_main_valid <= 1'b0;
                end
            end else if (in_store && !in_main_valid) begin
                in_main_valid <= 1'b1;
                in_main_data <= in_fields;
            end
            if (in_store && in_main_valid && !in_pop) begin
                in_skid_data <= in_fields;
            end
            in_skid_valid <= in_skid_valid_next;
            remote_marker_seen <= remote_marker_seen_next;

            // Close after the remote marker until the next forward phase opens
            // A link enable that is written but not yet in use keeps the input closed, so a
            // remote marker sent before the first enabled step waits on the link.
            if (!router_ready || bist_mode) begin
                chiplink_in_ready <= 1'b0;
            end else if (!link_enable && !link_enable_cfg) begin
                chiplink_in_ready <= 1'b1;
            end else if (!link_enable) begin
                chiplink_in_ready <= 1'b0;
            end else begin
                chiplink_in_ready <= (phase == PhaseForward) && !remote_marker_seen_next && !in_skid_valid_next;
            end
        end
    end

    // Issue inbound words and own markers
    logic in_credit;
    logic [2:0] in_in_flight;
    logic [2:0] in_buffer_count;
    logic in_stage1_valid;
    logic in_stage1_event;
    logic in_stage1_phase;
    logic in_stage2_valid;
    logic in_stage2_event;
    logic in_stage2_phase;
    logic forward_marker_sent;
    logic reverse_marker_sent;
    logic inject_forward;
    logic inject_reverse;
    logic inject;
    logic in_head_event;
    logic in_head_marker;
    logic in_head_malformed;
    logic in_issue_marker;

    assign in_in_flight = 3'(in_stage1_valid) + 3'(in_stage2_valid) + in_buffer_count;
    assign in_credit = in_in_flight < 3'(BufferSlots);

    assign inject_forward = (phase == PhaseForward) && !forward_open && !link_enable && !forward_marker_sent;
    assign inject_reverse = (phase == PhaseReverse) && !reverse_marker_sent;
    assign inject = (inject_forward || inject_reverse) && in_credit;

    assign in_head_event = in_main_valid && (in_main_data[9:8] == TypeEvent);
    assign in_head_marker = in_main_valid && (in_main_data[9:8] == TypeMarker);
    assign in_head_malformed = in_main_valid && in_main_data[8];

    // A configuration access takes the map port first, and the event waits.
    assign in_read = in_head_event && in_credit && !inject_forward && !inject_reverse && !cfg_in_cycle;
    assign in_issue_marker = in_head_marker && in_credit && !inject_forward && !inject_reverse;
    assign in_pop = in_read || in_issue_marker || in_head_malformed;
    assign link_error_count = in_head_malformed;
    assign in_map_addr = cfg_in_cycle ? cfg_addr[7:0] : in_main_data[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_marker_sent <= 1'b0;
            reverse_marker_sent <= 1'b0;
            in_stage1_valid <= 1'b0;
            in_stage1_event <= 1'b0;
            in_stage1_phase <= 1'b0;
            in_stage2_valid <= 1'b0;
            in_stage2_event <= 1'b0;
            in_stage2_phase <= 1'b0;
        end else begin
            if (forward_open) begin
                forward_marker_sent <= 1'b0;
                reverse_marker_sent <= 1'b0;
            end else if (inject) begin
                forward_marker_sent <= forward_marker_sent || inject_forward;
                reverse_marker_sent <= reverse_marker_sent || inject_reverse;
            end
            in_stage1_valid <= inject || in_read || in_issue_marker;
            in_stage1_event <= in_read;
            in_stage1_phase <= inject && inject_reverse;
            in_stage2_valid <= in_stage1_valid;
            in_stage2_event <= in_stage1_event;
            in_stage2_phase <= in_stage1_phase;
        end
    end

    // Format and buffer inbound words
    logic [31:0] in_word;
    logic in_push;
    logic in_buffer_pop;
    logic [BufferSlots-1:0] in_buffer_valid;
    logic [31:0] in_buffer_data [BufferSlots];
    logic [2:0] in_buffer_slot;

    always_comb begin
        in_word = '0;
        if (in_stage2_event) begin
            in_word[29:25] = {1'b0, in_rdata[3:0]};
            in_word[24:22] = LinkSource;
            in_word[21:12] = in_rdata[13:4];
        end else begin
            in_word[31:30] = TypeMarker;
            in_word[29] = in_stage2_phase;
            in_word[26:24] = LinkSource;
        end
    end

    // Drop an event whose map entry has an empty mask
    assign in_push = in_stage2_valid && (!in_stage2_event || in_rdata[3:0] != 4'd0);
    assign in_buffer_pop = in_buffer_valid[0] && xin_ready;
    assign in_buffer_slot = in_buffer_count - 3'(in_buffer_pop);

    always_comb begin
        in_buffer_count = '0;
        for (int slot = 0; slot < BufferSlots; slot++) begin
            in_buffer_count = in_buffer_count + 3'(in_buffer_valid[slot]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_buffer_valid <= '0;
            for (int slot = 0; slot < BufferSlots; slot++) begin
                in_buffer_data[slot] <= '0;
            end
        end else begin
            for (int slot = 0; slot < BufferSlots; slot++) begin
                if (in_push && in_buffer_slot == 3'(slot)) begin
                    in_buffer_data[slot] <= in_word;
                end else if (in_buffer_pop && slot < BufferSlots - 1) begin
                    in_buffer_data[slot] <= in_buffer_data[(slot + 1) % BufferSlots];
                end
            end
            if (in_push && !in_buffer_pop) begin
                in_buffer_valid <= {in_buffer_valid[BufferSlots-2:0], 1'b1};
            end else if (in_buffer_pop && !in_push) begin
                in_buffer_valid <= {1'b0, in_buffer_valid[BufferSlots-1:1]};
            end
        end
    end

    assign xin_valid = in_buffer_valid[0];
    assign xin_data = in_buffer_data[0];

    // Register crossbar output 4 with a registered ready
    logic out_accept;
    logic [13:0] out_fields;
    logic out_main_valid;
    logic [13:0] out_main_data;
    logic out_skid_valid;
    logic [13:0] out_skid_data;
    logic out_skid_valid_next;
    logic out_pop;

    // Keep the type, the marker phase and source, and the link index
    assign out_fields = {xout_data[31:29], xout_data[26:24], xout_data[11:4]};
    assign out_accept = xout_valid && xout_ready;

    always_comb begin
        out_skid_valid_next = out_skid_valid;
        if (out_skid_valid && out_pop) begin
            out_skid_valid_next = 1'b0;
        end else if (out_accept && out_main_valid && !out_pop) begin
            out_skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_main_valid <= 1'b0;
            out_main_data <= '0;
            out_skid_valid <= 1'b0;
            out_skid_data <= '0;
            xout_ready <= 1'b0;
        end else begin
            if (out_pop) begin
                if (out_skid_valid) begin
                    out_main_data <= out_skid_data;
                end else if (out_accept) begin
                    out_main_data <= out_fields;
                end else begin
                    out_main_valid <= 1'b0;
                end
            end else if (out_accept && !out_main_valid) begin
                out_main_valid <= 1'b1;
                out_main_data <= out_fields;
            end
            if (out_accept && out_main_valid && !out_pop) begin
                out_skid_data <= out_fields;
            end
            out_skid_valid <= out_skid_valid_next;
            xout_ready <= router_ready && !bist_mode && !out_skid_valid_next;
        end
    end

    // Issue outbound events and collect markers
    logic out_credit;
    logic [2:0] out_in_flight;
    logic [2:0] out_buffer_count;
    logic out_stage1_valid;
    logic out_stage1_event;
    logic out_stage2_valid;
    logic out_stage2_event;
    logic out_head_event;
    logic out_head_forward_marker;
    logic [3:0] markers_held;
    logic link_marker_queued;
    logic link_marker_issue;
    logic link_marker_sent;
    logic out_wait;

    assign out_in_flight = 3'(out_stage1_valid) + 3'(out_stage2_valid) + out_buffer_count;
    assign out_credit = out_in_flight < 3'(BufferSlots);

    assign out_head_event = out_main_valid && (out_main_data[13:12] == TypeEvent);
    assign out_head_forward_marker = out_main_valid && (out_main_data[13:12] == TypeMarker) && !out_main_data[11];

    // Queue no link marker in the first forward cycle, because the flags of
    // a step run with the link disabled are still set in that cycle.
    assign link_marker_issue = link_enable && !forward_open && (markers_held == 4'hF) && !link_marker_queued && out_credit;

    // With the link disabled, events are popped and dropped.
    assign out_wait = out_head_event && link_enable && (!out_credit || cfg_out_cycle || link_marker_issue);
    assign out_read = out_head_event && link_enable && !out_wait;
    assign out_pop = out_main_valid && !out_wait;
    assign out_map_addr = cfg_out_cycle ? cfg_addr[7:0] : out_main_data[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            markers_held <= '0;
            link_marker_queued <= 1'b0;
            out_stage1_valid <= 1'b0;
            out_stage1_event <= 1'b0;
            out_stage2_valid <= 1'b0;
            out_stage2_event <= 1'b0;
        end else begin
            if (forward_open) begin
                markers_held <= '0;
                link_marker_queued <= 1'b0;
            end else begin
                for (int source = 0; source < 4; source++) begin
                    if (out_head_forward_marker && out_main_data[10:8] == 3'(source)) begin
                        markers_held[source] <= 1'b1;
                    end
                end
                if (link_marker_issue) begin
                    link_marker_queued <= 1'b1;
                end
            end
            out_stage1_valid <= out_read || link_marker_issue;
            out_stage1_event <= out_read;
            out_stage2_valid <= out_stage1_valid;
            out_stage2_event <= out_stage1_event;
        end
    end

    // Format and buffer link words
    logic [31:0] out_word;
    logic out_buffer_pop;
    logic [BufferSlots-1:0] out_buffer_valid;
    logic [31:0] out_buffer_data [BufferSlots];
    logic [2:0] out_buffer_slot;

    assign out_word = out_stage2_event ? {2'b00, out_rdata[29:0]} : LinkMarker;
    assign out_buffer_pop = out_buffer_valid[0] && chiplink_out_ready;
    assign out_buffer_slot = out_buffer_count - 3'(out_buffer_pop);

    always_comb begin
        out_buffer_count = '0;
        for (int slot = 0; slot < BufferSlots; slot++) begin
            out_buffer_count = out_buffer_count + 3'(out_buffer_valid[slot]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_buffer_valid <= '0;
            for (int slot = 0; slot < BufferSlots; slot++) begin
                out_buffer_data[slot] <= '0;
            end
        end else begin
            for (int slot = 0; slot < BufferSlots; slot++) begin
                if (out_stage2_valid && out_buffer_slot == 3'(slot)) begin
                    out_buffer_data[slot] <= out_word;
                end else if (out_buffer_pop && slot < BufferSlots - 1) begin
                    out_buffer_data[slot] <= out_buffer_data[(slot + 1) % BufferSlots];
                end
            end
            if (out_stage2_valid && !out_buffer_pop) begin
                out_buffer_valid <= {out_buffer_valid[BufferSlots-2:0], 1'b1};
            end else if (out_buffer_pop && !out_stage2_valid) begin
                out_buffer_valid <= {1'b0, out_buffer_valid[BufferSlots-1:1]};
            end
        end
    end

    assign chiplink_out_valid = out_buffer_valid[0];
    assign chiplink_out_data = out_buffer_data[0];

    // Raise link done
    assign link_marker_sent = out_buffer_pop && out_buffer_data[0][31];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_done <= 1'b0;
        end else if (forward_open) begin
            link_done <= 1'b0;
        end else if (link_enable ? link_marker_sent : (markers_held == 4'hF)) begin
            link_done <= 1'b1;
        end
    end

endmodule
