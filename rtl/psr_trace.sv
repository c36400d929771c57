// Trace unit
module psr_trace #(
    parameter int TW_DEPTH = 6
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              bist_active,
    input  logic [3:0]        seen_step,
    input  logic              scrub_start,
    input  logic              cmd_valid,
    input  logic              cmd_reverse,
    input  logic [9:0]        cmd_group,
    input  logic [8:0]        cmd_base,
    input  logic [2:0]        cmd_last_pair,
    input  logic [3:0]        cmd_tag,
    output logic              cmd_take,
    output logic              cmd_first,
    output logic              cmd_done,
    input  logic              out_room,
    output logic              tw_push,
    output logic [31:0]       tw_word,
    input  logic              tw_pop,
    input  logic [11:0]       trace_inc,
    input  logic              factor_write,
    input  logic [3:0]        factor_index,
    input  logic [11:0]       factor_wdata,
    output logic [11:0]       factor_rdata,
    input  logic              cfg_start,
    input  logic              cfg_write,
    input  logic [8:0]        cfg_addr,
    input  logic [31:0]       cfg_wdata,
    output logic              cfg_done,
    output logic [31:0]       cfg_rdata,
    output logic              sweep_done,
    output logic              scrub_done,
    output logic [2:0]        scrub_block,
    output logic              idle,
    input  logic              bist_wen,
    input  logic              bist_ren,
    input  logic [7:0]        bist_addr,
    input  logic [31:0]       bist_din,
    input  logic [31:0]       bist_bm,
    input  logic [1:0]        bank_bist_en,
    input  logic [1:0]        bank_a_bist_men,
    input  logic [1:0]        bank_b_bist_men,
    output logic [31:0]       bank0_a_dout,
    output logic [31:0]       bank0_b_dout,
    output logic [31:0]       bank1_a_dout,
    output logic [31:0]       bank1_b_dout
);

    // Command sources
    logic       cfg_pending;
    logic       cfg_read1;
    logic       hold;
    logic       sweep_armed;
    logic [7:0] sweep_row;
    logic       sweep_go;
    logic       scrub_busy;
    logic       scrub_wait;
    logic [5:0] scrub_index;
    logic       scrub_go;
    logic [2:0] group_offset;
    logic       group_last;
    logic [3:0] tw_count;
    logic       tw_room;
    logic       dispatch_ready;
    logic       dispatch_go;
    logic       issue;
    logic [8:0] issue_word;

    // Pipeline stages
    logic        stage1_valid;
    logic [8:0]  stage1_word;
    logic        stage1_increment;
    logic        stage1_half;
    logic        stage1_writeback;
    logic [3:0]  stage1_tag;
    logic [2:0]  stage1_pair;
    logic        stage1_last;
    logic [3:0]  stage1_select;
    logic        stage2_valid;
    logic [8:0]  stage2_word;
    logic        stage2_increment;
    logic        stage2_half;
    logic        stage2_writeback;
    logic [3:0]  stage2_tag;
    logic [2:0]  stage2_pair;
    logic        stage2_last;
    logic [3:0]  stage2_select;
    logic        stage3_valid;
    logic [8:0]  stage3_word;
    logic        stage3_increment;
    logic        stage3_half;
    logic        stage3_writeback;
    logic [3:0]  stage3_tag;
    logic [2:0]  stage3_pair;
    logic        stage3_last;
    logic [3:0]  stage3_select;
    logic        pipe_empty;
    logic        match1;
    logic        match2;
    logic        match3;
    logic [3:0]  issue_select;

    // Data path
    logic [31:0] read_data;
    logic        read_load;
    logic        read_bank;
    logic [3:0]  even_age;
    logic [3:0]  odd_age;
    logic [15:0] even_age_onehot;
    logic [15:0] odd_age_onehot;
    logic [11:0] even_factor;
    logic [11:0] odd_factor;
    logic [11:0] even_mul_sum;
    logic [11:0] even_mul_carry;
    logic [1:0]  even_mul_generate;
    logic        even_mul_propagate;
    logic [11:0] odd_mul_sum;
    logic [11:0] odd_mul_carry;
    logic [1:0]  odd_mul_generate;
    logic        odd_mul_propagate;
    logic [23:0] decay_sum;
    logic [23:0] decay_carry;
    logic [1:0][2:0] decay_low;
    logic [23:0] decayed_sum;
    logic [23:0] decayed_carry;
    logic [1:0][2:0] decayed_low;
    logic [23:0] result1;
    logic [23:0] result2;
    logic [23:0] result3;
    logic        result1_valid;
    logic        result2_valid;
    logic [23:0] forward_value;
    logic [23:0] base_sum;
    logic [23:0] base_carry;
    logic [1:0]  base_carry_low;
    logic [11:0] even_increment;
    logic [11:0] odd_increment;
    logic [12:0] even_sum;
    logic [12:0] odd_sum;
    logic [11:0] new_even;
    logic [11:0] new_odd;
    logic [3:0]  tw_tag;
    logic [2:0]  tw_pair;
    logic        tw_last;

    // Bank ports
    logic        cfg_access;
    logic        cfg_read_access;
    logic        cfg_write_access;
    logic [8:0]  read_word;
    logic        read_go;
    logic [1:0]  bank_a_men;
    logic [1:0]  bank_b_men;
    logic [7:0]  write_row;
    logic [31:0] write_data;

    // Choose the command source
    assign hold = cfg_pending || cfg_start || bist_active;
    assign sweep_go = sweep_armed && !sweep_done && !hold;
    assign scrub_go = sweep_done && scrub_busy && !hold;

    // Expand reverse groups, one word per cycle
    assign group_last = !cmd_reverse || group_offset == cmd_last_pair;
    assign tw_room = tw_count < 4'(TW_DEPTH);
    assign dispatch_ready = cmd_reverse ? tw_room && (group_offset != 3'd0 || out_room) : out_room;
    assign dispatch_go = sweep_done && !scrub_busy && !hold && cmd_valid && dispatch_ready;
    assign issue = scrub_go || dispatch_go;

    assign cmd_take = dispatch_go;
    assign cmd_first = group_offset == 3'd0;
    assign cmd_done = dispatch_go && group_last;

    always_comb begin
        if (scrub_go) begin
            issue_word = {scrub_block, scrub_index};
        end else if (cmd_reverse) begin
            issue_word = cmd_base + {6'd0, group_offset};
        end else begin
            issue_word = cmd_group[9:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_offset <= 3'd0;
        end else if (dispatch_go && cmd_reverse) begin
            group_offset <= group_last ? 3'd0 : group_offset + 3'd1;
        end
    end

    // Count write-back words in flight and queued
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_count <= 4'd0;
        end else begin
            tw_count <= tw_count + {3'd0, dispatch_go && cmd_reverse} - {3'd0, tw_pop};
        end
    end

    // Init sweep
    // The sweep starts one cycle after reset so that it never writes in the cycle before a BIST enable rises.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_armed <= 1'b0;
            sweep_row <= 8'd0;
            sweep_done <= 1'b0;
        end else begin
            sweep_armed <= 1'b1;
            if (sweep_go) begin
                sweep_row <= sweep_row + 8'd1;
                if (sweep_row == 8'd255) begin
                    sweep_done <= 1'b1;
                end
            end
        end
    end

    // Scrub
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_busy <= 1'b0;
            scrub_wait <= 1'b0;
            scrub_index <= 6'd0;
            scrub_done <= 1'b0;
            scrub_block <= 3'd0;
        end else if (scrub_start) begin
            scrub_busy <= 1'b1;
            scrub_wait <= 1'b0;
            scrub_index <= 6'd0;
            scrub_done <= 1'b0;
        end else if (scrub_go) begin
            scrub_index <= scrub_index + 6'd1;
            if (scrub_index == 6'd63) begin
                scrub_busy <= 1'b0;
                scrub_wait <= 1'b1;
            end
        end else if (scrub_wait && pipe_empty) begin
            scrub_wait <= 1'b0;
            scrub_done <= 1'b1;
            scrub_block <= scrub_block + 3'd1;
        end
    end

    // Match the issue word against the three words ahead of it
    // The word issued three cycles earlier writes port B in the same cycle as this read, which the SRAM does not resolve.
    assign match1 = stage1_valid && stage1_word == issue_word;
    assign match2 = stage2_valid && stage2_word == issue_word;
    assign match3 = stage3_valid && stage3_word == issue_word;
    assign issue_select[0] = !match1 && !match2 && !match3;
    assign issue_select[1] = match1;
    assign issue_select[2] = match2 && !match1;
    assign issue_select[3] = match3 && !match2 && !match1;
    assign pipe_empty = !stage1_valid && !stage2_valid && !stage3_valid;

    // Stage valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            result1_valid <= 1'b0;
            result2_valid <= 1'b0;
            tw_push <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            result1_valid <= stage3_valid;
            result2_valid <= result1_valid;
            tw_push <= stage3_valid && stage3_writeback;
        end
    end

    // Stage 1, bank address captured
    logic stage1_clk;

    psr_clock_gate u_stage1_gate (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_word <= issue_word;
        stage1_increment <= dispatch_go && !cmd_reverse;
        stage1_half <= cmd_group[0];
        stage1_writeback <= dispatch_go && cmd_reverse;
        stage1_tag <= cmd_tag;
        stage1_pair <= group_offset;
        stage1_last <= group_last;
        stage1_select <= issue_select;
    end

    // Stage 2, read data registered
    logic stage2_clk;

    psr_clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (stage1_valid),
        .test_enable(scan_en),
        .gated_clk  (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_word <= stage1_word;
        stage2_increment <= stage1_increment;
        stage2_half <= stage1_half;
        stage2_writeback <= stage1_writeback;
        stage2_tag <= stage1_tag;
        stage2_pair <= stage1_pair;
        stage2_last <= stage1_last;
        stage2_select <= stage1_select;
    end

    assign read_load = stage1_valid || cfg_read1;
    assign read_bank = cfg_read1 ? cfg_addr[0] : stage1_word[0];

    // Register each bank's read data and the age of its two traces at its own pins
    // Each bank has its own registers with no multiplexer in front, because the two banks lie far apart and the
    // SRAM read leaves little time. The age is the step minus the stamp, a 4-bit subtract whose stamp bits each
    // drive only a few gates. Both banks' registers load on every read and the bank not read loads zeros, so the
    // decay stage takes the OR of the two with no bank select.
    logic [1:0]  read_clk;
    logic [1:0]  bank_load;
    logic [31:0] bank_dout [2];
    logic [31:0] read_data_bank [2];
    logic [3:0]  even_age_bank [2];
    logic [3:0]  odd_age_bank [2];

    assign bank_dout[0] = bank0_a_dout;
    assign bank_dout[1] = bank1_a_dout;

    for (genvar bank = 0; bank < 2; bank++) begin : g_read
        logic [31:0] data_q;
        logic [3:0]  even_age_q;
        logic [3:0]  odd_age_q;

        assign bank_load[bank] = read_load && (read_bank == 1'(bank));

        psr_clock_gate u_read_gate (
            .clk        (clk),
            .enable     (read_load),
            .test_enable(scan_en),
            .gated_clk  (read_clk[bank])
        );

        always_ff @(posedge read_clk[bank]) begin
            data_q <= bank_load[bank] ? bank_dout[bank] : 32'd0;
            even_age_q <= bank_load[bank] ? seen_step - bank_dout[bank][15:12] : 4'd0;
            odd_age_q <= bank_load[bank] ? seen_step - bank_dout[bank][31:28] : 4'd0;
        end

        assign read_data_bank[bank] = data_q;
        assign even_age_bank[bank] = even_age_q;
        assign odd_age_bank[bank] = odd_age_q;
    end

    // Take the bank that was read: the other holds zeros
    assign read_data = read_data_bank[0] | read_data_bank[1];
    assign even_age = even_age_bank[0] | even_age_bank[1];
    assign odd_age = odd_age_bank[0] | odd_age_bank[1];

    // Decay factors
    // The factors stand here rather than in the configuration unit, because the decay stage reads all of them
    // and the configuration unit lies beyond bank 0. Every gate in front of a register with a reset is open
    // during reset.
    logic [15:0][11:0] decay_factor;
    logic              factor_write_q;
    logic [3:0]        factor_write_index;
    logic [11:0]       factor_write_data;
    logic              factor_write_clk;

    assign decay_factor[0] = 12'd0;

    // Register a factor write beside the factors, one cycle after the configuration unit takes it
    // The write crosses bank 0 from the configuration unit, and a write may take effect before or after any
    // update in flight.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_write_q <= 1'b0;
        end else begin
            factor_write_q <= factor_write;
        end
    end

    psr_clock_gate u_factor_write_gate (
        .clk        (clk),
        .enable     (factor_write),
        .test_enable(scan_en),
        .gated_clk  (factor_write_clk)
    );

    always_ff @(posedge factor_write_clk) begin
        factor_write_index <= factor_index;
        factor_write_data <= factor_wdata;
    end

    for (genvar d = 1; d < 16; d++) begin : g_decay
        logic decay_clk;
        logic [11:0] factor;

        psr_clock_gate u_decay_gate (
            .clk        (clk),
            .enable     ((factor_write_q && factor_write_index == 4'(d)) || !rst_n),
            .test_enable(scan_en),
            .gated_clk  (decay_clk)
        );

        always_ff @(posedge decay_clk or negedge rst_n) begin
            if (!rst_n) begin
                factor <= 12'(4096 - 256 * d);
            end else begin
                factor <= factor_write_data;
            end
        end

        assign decay_factor[d] = factor;
    end

    // Read a factor back for the configuration unit
    assign factor_rdata = decay_factor[factor_index];

    // Stage 3, both traces decayed to the current step
    // The age is decoded to one bit per factor, so each bit drives only one factor's select. The decayed traces are
    // registered in carry-save form and the add stage completes them, because the carry-propagate add would leave
    // this stage too little margin. An age of 0 bypasses the multiplier, because no 12-bit factor holds 1.0.
    always_comb begin
        even_age_onehot = 16'd0;
        odd_age_onehot = 16'd0;
        even_age_onehot[even_age] = 1'b1;
        odd_age_onehot[odd_age] = 1'b1;
    end

    always_comb begin
        even_factor = 12'd0;
        odd_factor = 12'd0;
        for (int d = 1; d < 16; d++) begin
            even_factor = even_factor | ({12{even_age_onehot[d]}} & decay_factor[d]);
            odd_factor = odd_factor | ({12{odd_age_onehot[d]}} & decay_factor[d]);
        end
    end

    psr_decay_mul u_even_mul (
        .value        (read_data[11:0]),
        .factor       (even_factor),
        .sum_high     (even_mul_sum),
        .carry_high   (even_mul_carry),
        .low_generate (even_mul_generate),
        .low_propagate(even_mul_propagate)
    );

    psr_decay_mul u_odd_mul (
        .value        (read_data[27:16]),
        .factor       (odd_factor),
        .sum_high     (odd_mul_sum),
        .carry_high   (odd_mul_carry),
        .low_generate (odd_mul_generate),
        .low_propagate(odd_mul_propagate)
    );

    assign decay_sum[11:0] = even_age_onehot[0] ? read_data[11:0] : even_mul_sum;
    assign decay_sum[23:12] = odd_age_onehot[0] ? read_data[27:16] : odd_mul_sum;
    assign decay_carry[11:0] = even_age_onehot[0] ? 12'd0 : even_mul_carry;
    assign decay_carry[23:12] = odd_age_onehot[0] ? 12'd0 : odd_mul_carry;
    assign decay_low[0] = even_age_onehot[0] ? 3'd0 : {even_mul_propagate, even_mul_generate};
    assign decay_low[1] = odd_age_onehot[0] ? 3'd0 : {odd_mul_propagate, odd_mul_generate};

    logic stage3_clk;

    psr_clock_gate u_stage3_gate (
        .clk        (clk),
        .enable     (stage2_valid),
        .test_enable(scan_en),
        .gated_clk  (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        decayed_sum <= decay_sum;
        decayed_carry <= decay_carry;
        decayed_low <= decay_low;
        stage3_word <= stage2_word;
        stage3_increment <= stage2_increment;
        stage3_half <= stage2_half;
        stage3_writeback <= stage2_writeback;
        stage3_tag <= stage2_tag;
        stage3_pair <= stage2_pair;
        stage3_last <= stage2_last;
        stage3_select <= stage2_select;
    end

    // Select the newest value of the word
    // A forwarded result is complete, so its carry vector is zero.
    assign forward_value = ({24{stage3_select[1]}} & result1)
                         | ({24{stage3_select[2]}} & result2)
                         | ({24{stage3_select[3]}} & result3);
    assign base_sum = ({24{stage3_select[0]}} & decayed_sum) | forward_value;
    assign base_carry = {24{stage3_select[0]}} & decayed_carry;
    assign base_carry_low[0] = stage3_select[0] && (decayed_low[0][1] || (decayed_low[0][2] && decayed_low[0][0]));
    assign base_carry_low[1] = stage3_select[0] && (decayed_low[1][1] || (decayed_low[1][2] && decayed_low[1][0]));

    // Complete the decayed value, increment the addressed trace and saturate
    assign even_increment = stage3_increment && !stage3_half ? trace_inc : 12'd0;
    assign odd_increment = stage3_increment && stage3_half ? trace_inc : 12'd0;
    assign even_sum = {1'b0, base_sum[11:0]} + {1'b0, base_carry[11:0]} + {1'b0, even_increment} + 13'(base_carry_low[0]);
    assign odd_sum = {1'b0, base_sum[23:12]} + {1'b0, base_carry[23:12]} + {1'b0, odd_increment} + 13'(base_carry_low[1]);
    assign new_even = even_sum[12] ? 12'hfff : even_sum[11:0];
    assign new_odd = odd_sum[12] ? 12'hfff : odd_sum[11:0];

    // Results of the last three words, newest first
    logic result1_clk;
    logic result2_clk;
    logic result3_clk;

    psr_clock_gate u_result1_gate (
        .clk        (clk),
        .enable     (stage3_valid),
        .test_enable(scan_en),
        .gated_clk  (result1_clk)
    );

    psr_clock_gate u_result2_gate (
        .clk        (clk),
        .enable     (result1_valid),
        .test_enable(scan_en),
        .gated_clk  (result2_clk)
    );

    psr_clock_gate u_result3_gate (
        .clk        (clk),
        .enable     (result2_valid),
        .test_enable(scan_en),
        .gated_clk  (result3_clk)
    );

    always_ff @(posedge result1_clk) begin
        result1 <= {new_odd, new_even};
    end

    always_ff @(posedge result2_clk) begin
        result2 <= result1;
    end

    always_ff @(posedge result3_clk) begin
        result3 <= result2;
    end

    // Write-back word
    logic tw_clk;

    psr_clock_gate u_tw_gate (
        .clk        (clk),
        .enable     (stage3_valid && stage3_writeback),
        .test_enable(scan_en),
        .gated_clk  (tw_clk)
    );

    always_ff @(posedge tw_clk) begin
        tw_tag <= stage3_tag;
        tw_pair <= stage3_pair;
        tw_last <= stage3_last;
    end

    assign tw_word = {tw_tag, tw_pair, tw_last, result1[23:12], result1[11:0]};

    // Configuration access
    // A trace word access waits until the pipeline is empty, so it sees every earlier update and no result crosses it.
    assign cfg_access = cfg_pending && pipe_empty;
    assign cfg_read_access = cfg_access && !cfg_write;
    assign cfg_write_access = cfg_access && cfg_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pending <= 1'b0;
            cfg_read1 <= 1'b0;
            cfg_done <= 1'b0;
        end else begin
            cfg_pending <= cfg_start || (cfg_pending && !cfg_access);
            cfg_read1 <= cfg_read_access;
            cfg_done <= cfg_write_access || cfg_read1;
        end
    end

    assign cfg_rdata = read_data;

    // Drive port A for reads
    assign read_go = (issue || cfg_read_access) && !bist_active;
    assign read_word = cfg_read_access ? cfg_addr : issue_word;
    assign bank_a_men[0] = read_go && !read_word[0];
    assign bank_a_men[1] = read_go && read_word[0];

    // Drive port B for writes
    always_comb begin
        if (sweep_go) begin
            write_row = sweep_row;
            write_data = 32'd0;
        end else if (cfg_write_access) begin
            write_row = cfg_addr[8:1];
            write_data = cfg_wdata;
        end else begin
            write_row = stage3_word[8:1];
            write_data = {seen_step, new_odd, seen_step, new_even};
        end
    end

    assign bank_b_men[0] = !bist_active && (sweep_go || (cfg_write_access && !cfg_addr[0]) || (stage3_valid && !stage3_word[0]));
    assign bank_b_men[1] = !bist_active && (sweep_go || (cfg_write_access && cfg_addr[0]) || (stage3_valid && stage3_word[0]));

    assign idle = pipe_empty && !tw_push;

    // Trace banks
    psr_sram_2p_256x32 u_bank0 (
        .clk        (clk),
        .a_men      (bank_a_men[0]),
        .a_ren      (bank_a_men[0]),
        .a_addr     (read_word[8:1]),
        .a_dout     (bank0_a_dout),
        .b_men      (bank_b_men[0]),
        .b_wen      (bank_b_men[0]),
        .b_addr     (write_row),
        .b_din      (write_data),
        .b_dout     (bank0_b_dout),
        .a_bist_en  (bank_bist_en[0]),
        .a_bist_men (bank_a_bist_men[0]),
        .a_bist_wen (bist_wen),
        .a_bist_ren (bist_ren),
        .a_bist_addr(bist_addr),
        .a_bist_din (bist_din),
        .a_bist_bm  (bist_bm),
        .b_bist_en  (bank_bist_en[0]),
        .b_bist_men (bank_b_bist_men[0]),
        .b_bist_wen (bist_wen),
        .b_bist_ren (bist_ren),
        .b_bist_addr(bist_addr),
        .b_bist_din (bist_din),
        .b_bist_bm  (bist_bm)
    );

    psr_sram_2p_256x32 u_bank1 (
        .clk        (clk),
        .a_men      (bank_a_men[1]),
        .a_ren      (bank_a_men[1]),
        .a_addr     (read_word[8:1]),
        .a_dout     (bank1_a_dout),
        .b_men      (bank_b_men[1]),
        .b_wen      (bank_b_men[1]),
        .b_addr     (write_row),
        .b_din      (write_data),
        .b_dout     (bank1_b_dout),
        .a_bist_en  (bank_bist_en[1]),
        .a_bist_men (bank_a_bist_men[1]),
        .a_bist_wen (bist_wen),
        .a_bist_ren (bist_ren),
        .a_bist_addr(bist_addr),
        .a_bist_din (bist_din),
        .a_bist_bm  (bist_bm),
        .b_bist_en  (bank_bist_en[1]),
        .b_bist_men (bank_b_bist_men[1]),
        .b_bist_wen (bist_wen),
        .b_bist_ren (bist_ren),
        .b_bist_addr(bist_addr),
        .b_bist_din (bist_din),
        .b_bist_bm  (bist_bm)
    );

endmodule
