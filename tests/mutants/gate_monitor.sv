// ----------------------------------------------------------------------------
// gate_monitor.sv  Activity monitor of the release 1.4 clock gates
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// ============================================================================
// One gate
// ============================================================================
// The enable is the one the design intends (the stage's valid bit), not the
// gate's pin, so that a changed pin shows as edges through a closed gate.
// The test condition is taken from the top's scan ports for the same
// reason, and the gate's test pin is compared with it.
// Edges are taken at the falling edge before, because the gated edge and
// the clk edge fall in the same time step. Counting starts once rst_n has
// risen, since the two-state start leaves unreset selects low before it.
module gate_probe #(
    parameter string NAME  = "",
    parameter int    PIN   = -1,
    parameter int    WIDTH = 1
) (
    input wire             clk,
    input wire             started,
    input wire             enable,
    input wire             test,
    input wire             sce,
    input wire             gated,
    input wire [WIDTH-1:0] data
);

    longint     edges   = 0;
    longint     opens   = 0;
    longint     leaks   = 0;
    longint     loads   = 0;
    longint     clocks  = 0;
    longint     misses  = 0;
    real        first   = -1.0;
    real        opened  = -1.0;
    longint     before_edges;
    logic [WIDTH-1:0] before_data;
    logic       open;
    logic       enabled;
    logic       pin_differs;
    logic       closed  = 1'b0;

    always @(posedge gated)
        if (started) begin
            edges++;
            if (opened < 0) opened = $realtime;
        end

    always @(negedge clk) begin
        before_edges = edges;
        before_data  = data;
    end

    always @(posedge clk) begin
        open        = enable | test;
        enabled     = enable;
        pin_differs = sce !== test;
        #0.001;
        closed = started && !open;
        if (started) begin
            clocks++;
            if (enabled) opens++;
            if (pin_differs) misses++;
        end
        if (closed && edges != before_edges) begin
            leaks++;
            if (first < 0) first = $realtime;
        end
        if (closed && data !== before_data) begin
            loads++;
            if (first < 0) first = $realtime;
        end
    end

    final $display("GATE_ACTIVITY gate %s pin %0d edges %0d opens %0d leaks %0d loads %0d misses %0d clocks %0d first %.3f opened %.3f",
                   NAME, PIN, edges, opens, leaks, loads, misses, clocks, first, opened);

endmodule

// ============================================================================
// All gates
// ============================================================================
module gate_monitor;

    longint deposits = 0;
    logic   started  = 1'b0;
    wire    test     = sika_tg_tb.dut.scan_en | sika_tg_tb.dut.scan_mode;

    always @(posedge sika_tg_tb.rst_n) started = 1'b1;

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------
    // After an edge at which a stage's gate was closed, its valid bit is low
    // for a clock, so its data is not read before the next load (in_load is
    // that bit for the load count). The monitor then inverts the data, which
    // a bypassed register would overwrite at the next closed edge. The
    // partial sum takes a fixed pattern instead, and its type and carry are
    // left alone, because inverted partial rows make the product come out
    // as the inverted output word, which a bypassed output stage would then
    // load unseen.
    // The code registers drive the edge outputs, which the bench compares in
    // every clock, so they are only watched.
`define CHANNEL(c) \
    gate_probe #(.NAME(`"u_channel_``c``.u_input.u_slot_gate`"), .WIDTH(64)) u_slot_``c`` ( \
        .clk     (sika_tg_tb.dut.u_channel_``c``.u_input.clk), \
        .started (started), \
        .enable  (|sika_tg_tb.dut.u_channel_``c``.u_input.reading), \
        .test    (test), \
        .sce     (sika_tg_tb.dut.u_channel_``c``.u_input.u_slot_gate.scan_en), \
        .gated   (sika_tg_tb.dut.u_channel_``c``.u_input.slot_clk), \
        .data    ({sika_tg_tb.dut.u_channel_``c``.u_input.slot_type, \
                   sika_tg_tb.dut.u_channel_``c``.u_input.slot_fraction}) \
    ); \
    gate_probe #(.NAME(`"u_channel_``c``.u_input.u_load_gate`"), .WIDTH(22)) u_load_``c`` ( \
        .clk     (sika_tg_tb.dut.u_channel_``c``.u_input.clk), \
        .started (started), \
        .enable  (sika_tg_tb.dut.u_channel_``c``.u_input.cyc_load), \
        .test    (test), \
        .sce     (sika_tg_tb.dut.u_channel_``c``.u_input.u_load_gate.scan_en), \
        .gated   (sika_tg_tb.dut.u_channel_``c``.u_input.load_clk), \
        .data    (sika_tg_tb.dut.u_channel_``c``.u_input.load_count) \
    ); \
    always @(posedge sika_tg_tb.dut.u_channel_``c``.u_input.clk) begin \
        #0.002; \
        if (u_slot_``c``.closed) begin \
            sika_tg_tb.dut.u_channel_``c``.u_input.slot_type     = ~sika_tg_tb.dut.u_channel_``c``.u_input.slot_type; \
            sika_tg_tb.dut.u_channel_``c``.u_input.slot_fraction = ~sika_tg_tb.dut.u_channel_``c``.u_input.slot_fraction; \
            deposits++; \
        end \
        if (u_load_``c``.closed) begin \
            sika_tg_tb.dut.u_channel_``c``.u_input.load_count = ~sika_tg_tb.dut.u_channel_``c``.u_input.load_count; \
            deposits++; \
        end \
    end \
    for (genvar p = 0; p < 4; p++) begin : g_channel_``c`` \
        gate_probe #(.NAME(`"u_channel_``c``.u_mult.u_cg_partial`"), .PIN(p), .WIDTH(70)) u_partial ( \
            .clk     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.clk), \
            .started (started), \
            .enable  (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.in_valid), \
            .test    (test), \
            .sce     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.u_cg_partial.scan_en), \
            .gated   (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_clk), \
            .data    ({sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_sum, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_carry, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_type}) \
        ); \
        gate_probe #(.NAME(`"u_channel_``c``.u_mult.u_cg_out`"), .PIN(p), .WIDTH(23)) u_out ( \
            .clk     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.clk), \
            .started (started), \
            .enable  (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_valid), \
            .test    (test), \
            .sce     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.u_cg_out.scan_en), \
            .gated   (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_clk), \
            .data    ({sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_offset, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_type}) \
        ); \
        gate_probe #(.NAME(`"u_channel_``c``.u_add.u_cg_edge`"), .PIN(p), .WIDTH(36)) u_edge ( \
            .clk     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.clk), \
            .started (started), \
            .enable  (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.in_valid), \
            .test    (test), \
            .sce     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.u_cg_edge.scan_en), \
            .gated   (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_clk), \
            .data    ({sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_time, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_type, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_tag}) \
        ); \
        gate_probe #(.NAME(`"u_channel_``c``.u_out.u_cg_code`"), .PIN(p), .WIDTH(12)) u_code ( \
            .clk     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.clk), \
            .started (started), \
            .enable  (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.fire | \
                      sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.edge_fire), \
            .test    (test), \
            .sce     (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.u_cg_code.scan_en), \
            .gated   (sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.code_clk), \
            .data    ({sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.edge_fine, \
                       sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_out.edge_type}) \
        ); \
        always @(posedge sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.clk) begin \
            #0.002; \
            if (u_partial.closed) begin \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.partial_sum ^= 34'h2_AAAA_AAAA; \
                deposits++; \
            end \
            if (u_out.closed) begin \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_offset = ~sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_offset; \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_type   = ~sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_mult.out_type; \
                deposits++; \
            end \
            if (u_edge.closed) begin \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_time = ~sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_time; \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_type = ~sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_type; \
                sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_tag  = ~sika_tg_tb.dut.u_channel_``c``.g_pin[p].u_add.edge_tag; \
                deposits++; \
            end \
        end \
    end

    `CHANNEL(0)
    `CHANNEL(1)
    `CHANNEL(2)
    `CHANNEL(3)

    // ------------------------------------------------------------------------
    // Profile SRAMs
    // ------------------------------------------------------------------------
    // The macro's own port 1 clock pin is watched, since the macro is what the
    // gate keeps still
`define PROFILE_RAM(r) \
    gate_probe #(.NAME(`"u_ram_``r``.u_cg_port1`")) u_port1_``r`` ( \
        .clk     (sika_tg_tb.dut.u_ram_``r``.clk), \
        .started (started), \
        .enable  (~sika_tg_tb.dut.u_ram_``r``.read_n | sika_tg_tb.dut.u_ram_``r``.read_done), \
        .test    (test), \
        .sce     (sika_tg_tb.dut.u_ram_``r``.u_cg_port1.scan_en), \
        .gated   (sika_tg_tb.dut.u_ram_``r``.u_sram.clk1), \
        .data    (1'b0) \
    );

    `PROFILE_RAM(a_even)
    `PROFILE_RAM(a_odd)
    `PROFILE_RAM(b_even)
    `PROFILE_RAM(b_odd)

    final $display("GATE_ACTIVITY deposits %0d", deposits);

endmodule
