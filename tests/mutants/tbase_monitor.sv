// ----------------------------------------------------------------------------
// tbase_monitor.sv  Counter-load edges of TBASE writes
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// One partition
// ============================================================================
// in_load is high in the clock that ends with the counter load, so a load
// seen at the falling edge after model clock m happens at m + 1. The count
// after that edge is read at the next falling edge, one below count_next.
module tbase_probe #(
    parameter int PARTITION = 0
) (
    input wire        clk,
    input int         clock,
    input int         phase,
    input wire        in_load,
    input wire [21:0] count_next
);

    longint loads   = 0;
    bit     reading = 1'b0;
    int     at;

    always @(negedge clk) begin
        if (reading) begin
            $display("TBASE_LOAD partition %0d phase %0d edge %0d count %0d",
                     PARTITION, phase, at, count_next - 22'd1);
            reading = 1'b0;
        end
        if (in_load === 1'b1) begin
            at      = clock + 1;
            reading = 1'b1;
            loads++;
        end
    end

    final $display("TBASE_MONITOR partition %0d loads %0d", PARTITION, loads);

endmodule

// ============================================================================
// Top and partitions
// ============================================================================
// tbase_write is high in the clock that ends with the landing edge a+1, and
// distribute in that clock means a cycle leaves the accumulator with it.
module tbase_monitor;

    longint writes = 0;
    int     clock;
    int     phase;

    assign clock = sika_tg_tb.edges - sika_tg_tb.offset;
    assign phase = sika_tg_tb.phase;

    always @(negedge sika_tg_tb.clk)
        if (sika_tg_tb.dut.tbase_write === 1'b1) begin
            writes++;
            $display("TBASE_WRITE phase %0d landing %0d met %0d", phase, clock + 1,
                     sika_tg_tb.dut.distribute === 1'b1);
        end

`define PARTITION(c) \
    tbase_probe #(.PARTITION(c)) u_probe_``c`` ( \
        .clk        (sika_tg_tb.dut.u_channel_``c``.clk), \
        .clock      (clock), \
        .phase      (phase), \
        .in_load    (sika_tg_tb.dut.u_channel_``c``.u_input.in_load), \
        .count_next (sika_tg_tb.dut.u_channel_``c``.u_input.count_next) \
    );

    `PARTITION(0)
    `PARTITION(1)
    `PARTITION(2)
    `PARTITION(3)

    final $display("TBASE_MONITOR writes %0d", writes);

endmodule
