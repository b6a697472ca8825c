// ----------------------------------------------------------------------------
// reset_monitor.sv  Edge outputs at each partition reset fall
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// One partition
// ============================================================================
// The edge outputs are read 1 ns after the partition's reset falls, which
// is before the next rising clk edge, so a register that clears only at a
// clock still shows its old value. Whether an edge fired is taken from the
// value held 1 ns after the last rising edge, because the outputs clear in
// the same time step as the fall. Falls count once rst_n has first risen,
// since the two-state start sets the synchronizers at the first edge.
module reset_probe #(
    parameter int PARTITION = 0
) (
    input wire        clk,
    input wire        started,
    input wire        reset_n,
    input wire [3:0]  edge_fire,
    input wire [39:0] edge_fine,
    input wire [7:0]  edge_type
);

    longint     falls   = 0;
    longint     firing  = 0;
    longint     faults  = 0;
    longint     late    = 0;
    longint     clocks  = 0;
    real        first   = -1.0;
    logic [3:0] settled = '0;
    logic [3:0] fired;
    longint     clock;

    always @(posedge clk) begin
        clocks++;
        #1;
        settled = edge_fire;
    end

    always @(negedge reset_n)
        if (started) begin
            fired = settled;
            clock  = clocks;
            falls++;
            if (fired != '0) firing++;
            #1;
            if (clocks != clock) late++;
            if (edge_fire !== '0 || edge_fine !== '0 || edge_type !== '0) begin
                faults++;
                if (first < 0) first = $realtime;
                if (faults <= 4)
                    $display("RESET_EDGES [%0t] partition %0d: edge_fire %b edge_fine %h edge_type %h 1 ns after reset_n fell, fired %b",
                             $time, PARTITION, edge_fire, edge_fine, edge_type, fired);
            end
        end

    final $display("RESET_EDGES partition %0d falls %0d firing %0d faults %0d late %0d first %.3f",
                   PARTITION, falls, firing, faults, late, first);

endmodule

// ============================================================================
// All partitions
// ============================================================================
module reset_monitor;

    logic   started = 1'b0;
    longint falls   = 0;

    always @(posedge sika_tg_tb.rst_n) started = 1'b1;

    always @(negedge sika_tg_tb.rst_n)
        if (started) falls++;

`define PARTITION(c) \
    reset_probe #(.PARTITION(c)) u_probe_``c`` ( \
        .clk       (sika_tg_tb.dut.u_channel_``c``.clk), \
        .started   (started), \
        .reset_n   (sika_tg_tb.dut.u_channel_``c``.reset_n), \
        .edge_fire (sika_tg_tb.dut.edge_fire[4*c +: 4]), \
        .edge_fine (sika_tg_tb.dut.edge_fine[40*c +: 40]), \
        .edge_type (sika_tg_tb.dut.edge_type[8*c +: 8]) \
    );

    `PARTITION(0)
    `PARTITION(1)
    `PARTITION(2)
    `PARTITION(3)

    final $display("RESET_EDGES rst_n falls %0d", falls);

endmodule
