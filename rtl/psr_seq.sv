// Timestep sequencer
module psr_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ts_start_valid,
    output logic        ts_start_ready,
    output logic [1:0]  ts_phase,
    output logic [15:0] ts_step,
    output logic        ts_done,
    output logic        ts_ready,
    input  logic        bist_mode,
    input  logic [3:0]  part_ready,
    input  logic [3:0]  part_done,
    input  logic [7:0]  part_done_phase,
    input  logic        link_done,
    input  logic        link_enable_cfg,
    output logic        link_enable,
    output logic [1:0]  phase,
    output logic [3:0]  step_stamp,
    output logic        router_ready
);

    localparam logic [1:0] PhaseIdle = 2'd0;
    localparam logic [1:0] PhaseForward = 2'd1;
    localparam logic [1:0] PhaseReverse = 2'd2;
    localparam logic [1:0] PhaseScrub = 2'd3;

    // Register the partition status
    logic [3:0] ready_seen;
    logic [3:0] done_seen;
    logic [7:0] done_phase_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= '0;
            done_seen <= '0;
            done_phase_seen <= '0;
        end else begin
            ready_seen <= part_ready;
            done_seen <= part_done;
            done_phase_seen <= part_done_phase;
        end
    end

    // Take a done level only when it names the current phase
    logic phase_done;

    always_comb begin
        phase_done = 1'b1;
        for (int part = 0; part < 4; part++) begin
            if (!done_seen[part] || done_phase_seen[2*part+:2] != phase) begin
                phase_done = 1'b0;
            end
        end
    end

    // Step through the phases
    logic ready_next;
    logic start;
    logic [1:0] phase_next;
    logic step_end;

    assign ready_next = (&ready_seen) && !bist_mode;
    assign start = ts_start_valid && ts_start_ready;

    always_comb begin
        phase_next = phase;
        step_end = 1'b0;
        if (!router_ready) begin
            phase_next = PhaseIdle;
        end else begin
            case (phase)
                PhaseIdle: begin
                    if (start) begin
                        phase_next = PhaseForward;
                    end
                end
                PhaseForward: begin
                    if (phase_done && link_done) begin
                        phase_next = PhaseReverse;
                    end
                end
                PhaseReverse: begin
                    if (phase_done) begin
                        phase_next = PhaseScrub;
                    end
                end
                default: begin
                    if (phase_done) begin
                        phase_next = PhaseIdle;
                        step_end = 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            router_ready <= 1'b0;
            phase <= PhaseIdle;
            ts_step <= '0;
            ts_done <= 1'b0;
            ts_start_ready <= 1'b0;
            link_enable <= 1'b0;
        end else begin
            router_ready <= ready_next;
            phase <= phase_next;
            ts_done <= step_end;
            if (step_end) begin
                ts_step <= ts_step + 1'b1;
            end
            if (start) begin
                link_enable <= link_enable_cfg;
            end
            ts_start_ready <= ready_next && (phase_next == PhaseIdle);
        end
    end

    assign ts_phase = phase;
    assign ts_ready = router_ready;
    assign step_stamp = ts_step[3:0];

endmodule
