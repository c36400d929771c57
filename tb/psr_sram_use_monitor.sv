// SRAM use monitor

`timescale 1ns / 1ps

// Macro instance paths
`ifndef SRAM_USE_FWD_TABLE
`define SRAM_USE_FWD_TABLE u_lookup.u_fwd_table
`endif
`ifndef SRAM_USE_REV_TABLE
`define SRAM_USE_REV_TABLE u_lookup.u_rev_table
`endif
`ifndef SRAM_USE_BANK0
`define SRAM_USE_BANK0 u_trace.u_bank0
`endif
`ifndef SRAM_USE_BANK1
`define SRAM_USE_BANK1 u_trace.u_bank1
`endif
`ifndef SRAM_USE_INBOUND_MAP
`define SRAM_USE_INBOUND_MAP u_chiplink.u_inbound_map
`endif
`ifndef SRAM_USE_OUTBOUND_MAP
`define SRAM_USE_OUTBOUND_MAP u_chiplink.u_outbound_map
`endif

`define SRAM_USE_TEXT(path) `"path`"

// Connect one macro port
`define SRAM_USE_PORT(name, label, path, port, load, use, discard) \
    psr_sram_use_port #(.PORT(`"port`")) name ( \
        .scope    (label), \
        .clk      (path.u_macro.port``_CLK), \
        .men      (path.u_macro.port``_MEN), \
        .wen      (path.u_macro.port``_WEN), \
        .ren      (path.u_macro.port``_REN), \
        .bist_en  (path.u_macro.port``_BIST_EN), \
        .bist_men (path.u_macro.port``_BIST_MEN), \
        .bist_wen (path.u_macro.port``_BIST_WEN), \
        .bist_ren (path.u_macro.port``_BIST_REN), \
        .loaded   (load), \
        .used     (use), \
        .discarded(discard) \
    );

// Counts of one macro port
module psr_sram_use_port #(
    parameter string PORT = "A"
) (
    input string scope,
    input logic  clk,
    input logic  men,
    input logic  wen,
    input logic  ren,
    input logic  bist_en,
    input logic  bist_men,
    input logic  bist_wen,
    input logic  bist_ren,
    input logic  loaded,
    input logic  used,
    input logic  discarded
);

    longint cycles = 0;
    longint reads = 0;
    longint writes = 0;
    longint loaded_reads = 0;
    longint used_reads = 0;
    longint discarded_reads = 0;
    longint bist_accesses = 0;

    function automatic string ratio(longint part, longint whole);
        if (whole == 0)
            return "-";
        return $sformatf("%0.4f", real'(part) / real'(whole));
    endfunction

    // Count at the macro clock, as the macro decodes its pins
    always @(posedge clk) begin
        cycles++;
        if (bist_en) begin
            if (bist_men && (bist_wen || bist_ren))
                bist_accesses++;
        end else if (men && wen) begin
            writes++;
        end else if (men && ren) begin
            reads++;
        end
        if (loaded)
            loaded_reads++;
        if (used)
            used_reads++;
        if (discarded)
            discarded_reads++;
    end

    final
        $display("sram_use: %s port %s cycles %0d reads %0d (%s per cycle) loaded %0d used %0d (%s of reads) discarded %0d writes %0d bist %0d",
                 scope, PORT, cycles, reads, ratio(reads, cycles), loaded_reads, used_reads, ratio(used_reads, reads),
                 discarded_reads, writes, bist_accesses);

endmodule

// Partition SRAMs
module psr_sram_use_part;

    string path;
    int    dots [$];
    string part;
    string fwd_scope;
    string rev_scope;
    string bank0_scope;
    string bank1_scope;

    // Name the partition after its instance
    // The block declares nothing, because a block with declarations adds its own name to %m.
    initial begin
        path = $sformatf("%m");
        for (int i = 0; i < path.len(); i++)
            if (path[i] == ".")
                dots.push_back(i);
        part = dots.size() >= 2 ? path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1) : path;
        fwd_scope = {part, ".", `SRAM_USE_TEXT(`SRAM_USE_FWD_TABLE)};
        rev_scope = {part, ".", `SRAM_USE_TEXT(`SRAM_USE_REV_TABLE)};
        bank0_scope = {part, ".", `SRAM_USE_TEXT(`SRAM_USE_BANK0)};
        bank1_scope = {part, ".", `SRAM_USE_TEXT(`SRAM_USE_BANK1)};
    end

    // Lookup words pushed or dropped
    logic fwd_pushed;
    logic fwd_dropped;
    logic rev_pushed;
    logic rev_dropped;

    assign fwd_pushed = u_lookup.stage2_valid && u_lookup.stage2_type == 2'd0 && !u_lookup.drop;
    assign fwd_dropped = u_lookup.stage2_valid && u_lookup.stage2_type == 2'd0 && u_lookup.drop;
    assign rev_pushed = u_lookup.stage2_valid && u_lookup.stage2_type == 2'd1 && !u_lookup.drop;
    assign rev_dropped = u_lookup.stage2_valid && u_lookup.stage2_type == 2'd1 && u_lookup.drop;

    // Lookup configuration reads answered
    logic fwd_answered;
    logic rev_answered;

    assign fwd_answered = u_lookup.cfg_done && !u_lookup.cfg_write && !u_lookup.cfg_table;
    assign rev_answered = u_lookup.cfg_done && !u_lookup.cfg_write && u_lookup.cfg_table;

    // Trace words merged or replaced by a forwarded result
    logic [1:0] bank_merged;
    logic [1:0] bank_forwarded;
    logic [1:0] bank_answered;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_merged[bank] = u_trace.stage3_valid && u_trace.stage3_select[0] && u_trace.stage3_word[0] == 1'(bank);
        assign bank_forwarded[bank] = u_trace.stage3_valid && !u_trace.stage3_select[0] && u_trace.stage3_word[0] == 1'(bank);
        assign bank_answered[bank] = u_trace.cfg_done && !u_trace.cfg_write && u_trace.cfg_addr[0] == 1'(bank);
    end

    // Table ports
    `SRAM_USE_PORT(u_fwd_a, fwd_scope, `SRAM_USE_FWD_TABLE, A,
        u_lookup.fwd_read && !u_lookup.bist_active, fwd_pushed || fwd_answered, fwd_dropped)
    `SRAM_USE_PORT(u_rev_a, rev_scope, `SRAM_USE_REV_TABLE, A,
        u_lookup.rev_read && !u_lookup.bist_active, rev_pushed || rev_answered, rev_dropped)

    // Trace bank ports
    `SRAM_USE_PORT(u_bank0_a, bank0_scope, `SRAM_USE_BANK0, A,
        u_trace.bank_load[0], bank_merged[0] || bank_answered[0], bank_forwarded[0])
    `SRAM_USE_PORT(u_bank0_b, bank0_scope, `SRAM_USE_BANK0, B, 1'b0, 1'b0, 1'b0)
    `SRAM_USE_PORT(u_bank1_a, bank1_scope, `SRAM_USE_BANK1, A,
        u_trace.bank_load[1], bank_merged[1] || bank_answered[1], bank_forwarded[1])
    `SRAM_USE_PORT(u_bank1_b, bank1_scope, `SRAM_USE_BANK1, B, 1'b0, 1'b0, 1'b0)

endmodule

// Chip-link SRAMs and the router clock
module psr_sram_use_top (
    input logic clk_router
);

    string inbound_scope = `SRAM_USE_TEXT(`SRAM_USE_INBOUND_MAP);
    string outbound_scope = `SRAM_USE_TEXT(`SRAM_USE_OUTBOUND_MAP);

    // Inbound words pushed or dropped, and configuration reads answered
    logic in_pushed;
    logic in_dropped;
    logic in_answered;

    assign in_pushed = u_chiplink.in_stage2_valid && u_chiplink.in_stage2_event && u_chiplink.in_rdata[3:0] != 4'd0;
    assign in_dropped = u_chiplink.in_stage2_valid && u_chiplink.in_stage2_event && u_chiplink.in_rdata[3:0] == 4'd0;
    assign in_answered = u_chiplink.cfg_finish && u_chiplink.cfg_in_data_ready && !u_chiplink.cfg_write;

    // Outbound words pushed, and configuration reads answered
    logic out_pushed;
    logic out_answered;

    assign out_pushed = u_chiplink.out_stage2_valid && u_chiplink.out_stage2_event;
    assign out_answered = u_chiplink.cfg_finish && u_chiplink.cfg_out_data_ready && !u_chiplink.cfg_write
                          && !u_chiplink.cfg_in_data_ready;

    // Map ports
    `SRAM_USE_PORT(u_inbound_a, inbound_scope, `SRAM_USE_INBOUND_MAP, A,
        u_chiplink.in_read_last, in_pushed || in_answered, in_dropped)
    `SRAM_USE_PORT(u_outbound_a, outbound_scope, `SRAM_USE_OUTBOUND_MAP, A,
        u_chiplink.out_read_last, out_pushed || out_answered, 1'b0)

    // Count router cycles
    longint router_cycles = 0;
    longint stop_cycle = 0;

    initial
        void'($value$plusargs("sram_use_stop=%d", stop_cycle));

    // Stop a short run at the given router cycle
    always @(posedge clk_router) begin
        router_cycles++;
        if (stop_cycle > 0 && router_cycles == stop_cycle) begin
            $display("sram_use: stopped after %0d router cycles", router_cycles);
            $finish;
        end
    end

    final
        $display("sram_use: clk_router cycles %0d", router_cycles);

endmodule

bind psr_part psr_sram_use_part u_sram_use ();
bind psr_top psr_sram_use_top u_sram_use (.clk_router(clk_router));
