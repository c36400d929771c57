// Cluster input
module psr_clu_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_active,
    input  logic        seq_ready,
    input  logic [1:0]  seen_phase,
    input  logic        forward_start,
    input  logic        clu_in_valid,
    output logic        clu_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] clu_in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rx_valid,
    output logic [1:0]  rx_type,
    output logic [8:0]  rx_neuron,
    output logic        rx_phase,
    input  logic        rx_take,
    output logic        fwd_accept,
    output logic        rev_accept,
    output logic        word_error
);

    localparam logic [1:0] PHASE_FORWARD = 2'd1;
    localparam logic [1:0] PHASE_REVERSE = 2'd2;

    // Input buffer, head and one skid entry
    logic        head_valid;
    logic [11:0] head_word;
    logic        skid_valid;
    logic [11:0] skid_word;
    logic [11:0] in_word;
    logic        push;
    logic        pop;
    logic        head_free;
    logic        head_load;
    logic        skid_load;
    logic        head_valid_next;
    logic        skid_valid_next;

    // Phase window
    logic        in_end_forward;
    logic        in_end_reverse;
    logic        forward_closed;
    logic        reverse_closed;
    logic        forward_closed_next;
    logic        reverse_closed_next;
    logic        window;
    logic        head_forward;
    logic        head_reverse;
    logic        head_malformed;

    // Keep only the fields used downstream: type, marker phase and neuron
    assign in_word = {clu_in_data[31:29], clu_in_data[8:0]};
    assign push = clu_in_valid && clu_in_ready;

    // Check the head word against the phase it belongs to
    assign head_malformed = head_word[11:10] == 2'd3;
    assign head_forward = head_word[11:10] == 2'd0 || (head_word[11:10] == 2'd2 && !head_word[9]);
    assign head_reverse = head_word[11:10] == 2'd1 || (head_word[11:10] == 2'd2 && head_word[9]);

    assign rx_valid = head_valid && ((head_forward && seen_phase == PHASE_FORWARD) || (head_reverse && seen_phase == PHASE_REVERSE));
    assign rx_type = head_word[11:10];
    assign rx_phase = head_word[9];
    assign rx_neuron = head_word[8:0];

    // Drop malformed words at the head
    assign word_error = head_valid && head_malformed;
    assign pop = rx_take || word_error;
    assign fwd_accept = rx_take && head_word[11:10] == 2'd0;
    assign rev_accept = rx_take && head_word[11:10] == 2'd1;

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
        head_word <= skid_valid ? skid_word : in_word;
    end

    always_ff @(posedge skid_clk) begin
        skid_word <= in_word;
    end

    // Close the window behind each end marker
    // Ready is registered and falls at the edge that takes an end marker, so words of the next phase wait at the input.
    assign in_end_forward = push && clu_in_data[31:29] == 3'b100;
    assign in_end_reverse = push && clu_in_data[31:29] == 3'b101;
    assign forward_closed_next = !forward_start && (forward_closed || in_end_forward);
    assign reverse_closed_next = !forward_start && (reverse_closed || in_end_reverse);
    assign window = (seen_phase == PHASE_FORWARD && !forward_closed_next) || (seen_phase == PHASE_REVERSE && !reverse_closed_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            forward_closed <= 1'b0;
            reverse_closed <= 1'b0;
            clu_in_ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            forward_closed <= forward_closed_next;
            reverse_closed <= reverse_closed_next;
            clu_in_ready <= seq_ready && !bist_active && window && !skid_valid_next;
        end
    end

endmodule
