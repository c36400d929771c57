// Top BIST distribution
module psr_top_bist (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         bist_mode,
    input  logic [4:0]   bist_mem,
    input  logic         bist_port,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [8:0]   bist_addr,
    input  logic [31:0]  bist_din,
    input  logic [31:0]  bist_bm,
    output logic [31:0]  bist_dout,

    output logic         part_bist_mode,
    output logic [3:0]   part_bist_sel,
    output logic [1:0]   part_bist_mem,
    output logic         part_bist_port,
    output logic         part_bist_men,
    output logic         part_bist_wen,
    output logic         part_bist_ren,
    output logic [8:0]   part_bist_addr,
    output logic [31:0]  part_bist_din,
    output logic [31:0]  part_bist_bm,
    input  logic [127:0] part_bist_dout,

    output logic         map_bist_en_in,
    output logic         map_bist_en_out,
    output logic         map_bist_men,
    output logic         map_bist_wen,
    output logic         map_bist_ren,
    output logic [7:0]   map_bist_addr,
    output logic [31:0]  map_bist_din,
    output logic [31:0]  map_bist_bm,
    input  logic [31:0]  map_bist_dout_in,
    input  logic [31:0]  map_bist_dout_out
);

    // Register the ports for the partitions
    logic map_selected;
    logic [2:0] source_stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_bist_mode <= 1'b0;
            part_bist_sel <= '0;
            part_bist_mem <= '0;
            part_bist_port <= 1'b0;
            part_bist_men <= 1'b0;
            part_bist_wen <= 1'b0;
            part_bist_ren <= 1'b0;
            part_bist_addr <= '0;
            part_bist_din <= '0;
            part_bist_bm <= '0;
            map_selected <= 1'b0;
            source_stage1 <= '0;
        end else begin
            part_bist_mode <= bist_mode;
            for (int part = 0; part < 4; part++) begin
                part_bist_sel[part] <= bist_mode && !bist_mem[4] && (bist_mem[3:2] == 2'(part));
            end
            part_bist_mem <= bist_mem[1:0];
            part_bist_port <= bist_port;
            part_bist_men <= bist_men;
            part_bist_wen <= bist_wen;
            part_bist_ren <= bist_ren;
            part_bist_addr <= bist_addr;
            part_bist_din <= bist_din;
            part_bist_bm <= bist_bm;
            map_selected <= bist_mode && (bist_mem[4:1] == 4'b1000);
            source_stage1 <= bist_mem[4] ? {2'b10, bist_mem[0]} : {1'b0, bist_mem[3:2]};
        end
    end

    // Register again for the maps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_bist_en_in <= 1'b0;
            map_bist_en_out <= 1'b0;
            map_bist_men <= 1'b0;
            map_bist_wen <= 1'b0;
            map_bist_ren <= 1'b0;
            map_bist_addr <= '0;
            map_bist_din <= '0;
            map_bist_bm <= '0;
        end else begin
            map_bist_en_in <= map_selected && !source_stage1[0];
            map_bist_en_out <= map_selected && source_stage1[0];
            map_bist_men <= map_selected && part_bist_men;
            map_bist_wen <= part_bist_wen;
            map_bist_ren <= part_bist_ren;
            map_bist_addr <= part_bist_addr[7:0];
            map_bist_din <= part_bist_din;
            map_bist_bm <= part_bist_bm;
        end
    end

    // Register map data like the partition output
    logic [31:0] map_dout_in;
    logic [31:0] map_dout_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_dout_in <= '0;
            map_dout_out <= '0;
        end else begin
            map_dout_in <= map_bist_dout_in;
            map_dout_out <= map_bist_dout_out;
        end
    end

    // Delay the source select to the read data
    logic [2:0] source_stage2;
    logic [2:0] source_stage3;
    logic [2:0] source_stage4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_stage2 <= '0;
            source_stage3 <= '0;
            source_stage4 <= '0;
        end else begin
            source_stage2 <= source_stage1;
            source_stage3 <= source_stage2;
            source_stage4 <= source_stage3;
        end
    end

    // Select the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_dout <= '0;
        end else if (source_stage4[2]) begin
            bist_dout <= source_stage4[0] ? map_dout_out : map_dout_in;
        end else begin
            bist_dout <= part_bist_dout[32*source_stage4[1:0]+:32];
        end
    end

endmodule
