// Crossbar pair queue
module psr_xbar_queue #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        push,
    input  logic [31:2] push_data,
    input  logic        pop,
    output logic [31:0] head_data,
    output logic        full,
    output logic        nonempty
);

    localparam int PointerWidth = $clog2(DEPTH);
    localparam int CountWidth = $clog2(DEPTH + 1);
    localparam logic [PointerWidth-1:0] LastSlot = PointerWidth'(DEPTH - 1);
    localparam logic [CountWidth-1:0] FullCount = CountWidth'(DEPTH);

    logic [DEPTH-1:0] head;
    logic [PointerWidth-1:0] tail;
    logic [CountWidth-1:0] count;
    logic [CountWidth-1:0] count_next;
    logic [31:2] slots [DEPTH];

    // Gate the clock of each slot
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic slot_write;
        logic slot_clk;
        logic [31:2] value;

        assign slot_write = push && (tail == PointerWidth'(slot));

        psr_clock_gate u_gate (
            .clk        (clk),
            .enable     (slot_write),
            .test_enable(test_enable),
            .gated_clk  (slot_clk)
        );

        // Store bits 31:2 only, because no word format uses bits 1:0
        always_ff @(posedge slot_clk) begin
            value <= push_data;
        end

        assign slots[slot] = value;
    end

    // Keep the head pointer one-hot, because an AND-OR read maps to fewer
    // cells than a binary pointer and mux.
    always_comb begin
        head_data = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_data[31:2] = head_data[31:2] | (slots[slot] & {30{head[slot]}});
        end
    end

    // Update pointers and flags
    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 1'b1;
        end else if (pop && !push) begin
            count_next = count - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= DEPTH'(1);
            tail <= '0;
            count <= '0;
            full <= 1'b0;
            nonempty <= 1'b0;
        end else begin
            if (push) begin
                tail <= (tail == LastSlot) ? '0 : tail + 1'b1;
            end
            if (pop) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
            count <= count_next;
            full <= (count_next == FullCount);
            nonempty <= (count_next != '0);
        end
    end

endmodule
