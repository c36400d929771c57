// Spike crossbar
module psr_xbar #(
    parameter int XBAR_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic [4:0]   in_valid,
    output logic [4:0]   in_ready,
    input  logic [159:0] in_data,
    output logic [4:0]   out_valid,
    input  logic [4:0]   out_ready,
    output logic [159:0] out_data
);

    localparam int Ports = 5;
    localparam int LinkPort = 4;

    logic [4:0] destination [Ports];
    logic [4:0] queue_push [Ports];
    logic [4:0] queue_pop [Ports];
    logic [4:0] queue_full [Ports];
    logic [4:0] queue_nonempty [Ports];
    logic [31:0] queue_head [Ports][Ports];

    // Decode destinations and input ready
    for (genvar source = 0; source < Ports; source++) begin : g_input
        logic [1:0] word_type;
        logic [4:0] word_mask;
        logic [4:0] marker_set;

        assign word_type = in_data[32*source+30+:2];
        assign word_mask = in_data[32*source+25+:5];
        assign marker_set = (source == LinkPort) ? 5'b01111 : 5'b11111;

        always_comb begin
            case (word_type)
                2'd0: destination[source] = word_mask;
                2'd1: destination[source] = {1'b0, word_mask[4:1]};
                2'd2: destination[source] = marker_set;
                default: destination[source] = 5'b00000;
            endcase
            if (source == LinkPort) begin
                destination[source][LinkPort] = 1'b0;
            end
        end

        // A word with no destination is accepted and dropped.
        assign in_ready[source] = &(~destination[source] | ~queue_full[source]);
        assign queue_push[source] = destination[source] & {5{in_valid[source] & in_ready[source]}};
    end

    // Build the pair queues
    for (genvar source = 0; source < Ports; source++) begin : g_source
        for (genvar target = 0; target < Ports; target++) begin : g_target
            if (source == LinkPort && target == LinkPort) begin : g_none
                assign queue_full[source][target] = 1'b0;
                assign queue_nonempty[source][target] = 1'b0;
                assign queue_head[source][target] = '0;
            end else begin : g_queue
                psr_xbar_queue #(
                    .DEPTH(XBAR_DEPTH)
                ) u_queue (
                    .clk        (clk),
                    .rst_n      (rst_n),
                    .test_enable(test_enable),
                    .push       (queue_push[source][target]),
                    .push_data  (in_data[32*source+2+:30]),
                    .pop        (queue_pop[source][target]),
                    .head_data  (queue_head[source][target]),
                    .full       (queue_full[source][target]),
                    .nonempty   (queue_nonempty[source][target])
                );
            end
        end
    end

    // Allocate each output
    for (genvar target = 0; target < Ports; target++) begin : g_output
        logic [4:0] request;
        logic [4:0] request_above;
        logic [4:0] grant;
        logic [4:0] priority_mask;
        logic [31:0] granted_word;
        logic load;
        logic valid_q;
        logic [31:0] data_q;

        for (genvar source = 0; source < Ports; source++) begin : g_request
            assign request[source] = queue_nonempty[source][target];
            assign queue_pop[source][target] = grant[source] & load;
        end

        // Grant the lowest requester above the last grant
        assign request_above = request & priority_mask;
        assign grant = (request_above != '0) ? (request_above & (~request_above + 1'b1)) : (request & (~request + 1'b1));

        always_comb begin
            granted_word = '0;
            for (int source = 0; source < Ports; source++) begin
                granted_word = granted_word | (queue_head[source][target] & {32{grant[source]}});
            end
        end

        assign load = !valid_q || out_ready[target];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                priority_mask <= '0;
                valid_q <= 1'b0;
                data_q <= '0;
            end else if (load) begin
                valid_q <= (request != '0);
                if (request != '0) begin
                    data_q <= granted_word;
                    priority_mask <= ~(grant | (grant - 1'b1));
                end
            end
        end

        assign out_valid[target] = valid_q;
        assign out_data[32*target+:32] = data_q;
    end

endmodule
