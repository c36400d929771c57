// Crossbar input and phase tracking
module psr_xbar_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_active,
    input  logic        seq_ready,
    input  logic        xbar_in_valid,
    output logic        xbar_in_ready,
    input  logic [31:0] xbar_in_data,
    input  logic [1:0]  seq_phase,
    input  logic [3:0]  seq_step,
    output logic [1:0]  seen_phase,
    output logic [3:0]  seen_step,
    output logic        forward_start,
    output logic        scrub_start,
    output logic        seq_done,
    output logic        cmd_valid,
    output logic        cmd_reverse,
    output logic [9:0]  cmd_group,
    output logic [8:0]  cmd_base,
    output logic [2:0]  cmd_last_pair,
    output logic [3:0]  cmd_tag,
    input  logic        cmd_take,
    input  logic        cmd_first,
    input  logic        cmd_done,
    output logic        out_push,
    output logic [31:0] out_word,
    input  logic        out_room,
    output logic        marker_error,
    input  logic        lookup_idle,
    input  logic        trace_idle,
    input  logic        tx_idle,
    input  logic        scrub_done
);

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_FORWARD = 2'd1;
    localparam logic [1:0] PHASE_REVERSE = 2'd2;
    localparam logic [1:0] PHASE_SCRUB = 2'd3;

    // Input buffer, head and one skid entry
    logic        head_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] head_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        skid_valid;
    logic [31:0] skid_word;
    logic        push;
    logic        pop;
    logic        head_free;
    logic        head_load;
    logic        skid_load;
    logic        head_valid_next;
    logic        skid_valid_next;

    // Phases and markers
    logic        entering;
    logic        marker_take;
    logic        marker_phase;
    logic [2:0]  marker_source;
    logic        marker_known;
    logic        marker_seen;
    logic        marker_collect;
    logic        marker_accept;
    logic [4:0]  forward_flags;
    logic [4:0]  reverse_flags;
    logic        step_pending;
    logic [1:0]  step_kind;
    logic        step_push;
    logic        event_push;
    logic [3:0]  tag;
    logic        quiet;
    logic        phase_complete;

    assign push = xbar_in_valid && xbar_in_ready;

    // Dispatch the head word
    // Step markers go out first, so events of a new phase never pass the marker that opens it.
    assign marker_take = head_valid && head_word[31:30] == 2'd2;
    assign cmd_valid = head_valid && !head_word[31] && !step_pending;
    assign cmd_reverse = head_word[30];
    assign cmd_group = head_word[21:12];
    assign cmd_base = head_word[14:6];
    assign cmd_last_pair = head_word[5:3];
    assign cmd_tag = tag;
    assign pop = cmd_done || (head_valid && head_word[31]);

    // Move words through the buffer
    assign head_free = !head_valid || pop;
    assign head_load = head_free && (skid_valid || push);
    assign skid_load = push && !(head_free && !skid_valid);
    assign head_valid_next = head_free ? skid_valid || push : 1'b1;
    assign skid_valid_next = head_free ? skid_valid && push : skid_valid || push;

    logic head_clk;
    logic skid_clk;

    psr_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_load),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    psr_clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        head_word <= skid_valid ? skid_word : xbar_in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_word <= xbar_in_data;
    end

    // Check each crossbar end marker
    assign marker_phase = head_word[29];
    assign marker_source = head_word[26:24];
    assign marker_known = marker_source <= 3'd4;
    assign marker_collect = marker_phase ? seen_phase == PHASE_REVERSE : seen_phase == PHASE_FORWARD;
    assign marker_seen = marker_phase ? reverse_flags[marker_source] : forward_flags[marker_source];
    assign marker_accept = marker_take && marker_known && marker_collect && !marker_seen;
    assign marker_error = marker_take && !marker_accept;

    // Push spikes, learning headers and step markers to the cluster
    assign event_push = cmd_take && (!cmd_reverse || cmd_first);
    assign step_push = step_pending && out_room;
    assign out_push = step_push || event_push;

    always_comb begin
        if (step_pending) begin
            out_word = {2'd2, step_kind, 24'd0, seen_step};
        end else if (cmd_reverse) begin
            out_word = {2'd1, head_word[25:24], head_word[23:15], head_word[14:6], head_word[5:2], 2'd0, tag};
        end else begin
            out_word = {5'd0, head_word[24:22], 14'd0, head_word[21:12]};
        end
    end

    // Follow the sequencer
    assign entering = seq_phase != seen_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_phase <= PHASE_IDLE;
            seen_step <= 4'd0;
            forward_start <= 1'b0;
            scrub_start <= 1'b0;
            step_pending <= 1'b0;
            step_kind <= 2'd0;
        end else begin
            seen_phase <= seq_phase;
            seen_step <= seq_step;
            forward_start <= entering && seq_phase == PHASE_FORWARD;
            scrub_start <= entering && seq_phase == PHASE_SCRUB;
            if (entering && seq_phase != PHASE_IDLE) begin
                step_pending <= 1'b1;
                step_kind <= seq_phase - 2'd1;
            end else if (step_push) begin
                step_pending <= 1'b0;
            end
        end
    end

    // Collect one end marker per source and phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_flags <= 5'd0;
            reverse_flags <= 5'd0;
        end else if (entering && seq_phase == PHASE_FORWARD) begin
            forward_flags <= 5'd0;
            reverse_flags <= 5'd0;
        end else if (marker_accept) begin
            if (marker_phase) begin
                reverse_flags[marker_source] <= 1'b1;
            end else begin
                forward_flags[marker_source] <= 1'b1;
            end
        end
    end

    // Tag each reverse group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= 4'd0;
        end else if (cmd_done && cmd_reverse) begin
            tag <= tag + 4'd1;
        end
    end

    // Report the seen phase done
    assign quiet = !head_valid && !skid_valid && !step_pending && lookup_idle && trace_idle && tx_idle;

    always_comb begin
        case (seen_phase)
            PHASE_IDLE: phase_complete = seq_ready;
            PHASE_FORWARD: phase_complete = &forward_flags;
            PHASE_REVERSE: phase_complete = &reverse_flags;
            default: phase_complete = scrub_done && !scrub_start;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            xbar_in_ready <= 1'b0;
            seq_done <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            xbar_in_ready <= seq_ready && !bist_active && !skid_valid_next;
            seq_done <= !entering && quiet && phase_complete;
        end
    end

endmodule
