// ----------------------------------------------------------------------------
// fourstate_tb.v  Unknown outputs of sika_tg around both resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    reg          clk         = 1'b0;
    reg          pclk        = 1'b0;
    reg          rst_n       = 1'b0;
    reg          presetn     = 1'b0;
    reg          vec_valid   = 1'b0;
    reg  [83:0]  vec_data    = 84'd0;
    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [15:0]  apb_paddr   = 16'd0;
    reg  [31:0]  apb_pwdata  = 32'd0;
    reg  [96:0]  fail_in     = 97'd0;
    reg          scan_en     = 1'b0;
    reg          scan_mode   = 1'b0;
    reg  [19:0]  scan_in     = 20'd0;

    wire         vec_ready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  edge_fire;
    wire [159:0] edge_fine;
    wire [31:0]  edge_type;
    wire [96:0]  fail_out;
    wire [19:0]  scan_out;

    // pclk starts 3 ns late so that no edge of the two clocks meets
    always #6.0 clk = ~clk;

    initial begin
        #3.0;
        forever #10.0 pclk = ~pclk;
    end

    sika_tg dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .vec_valid   (vec_valid),
        .vec_ready   (vec_ready),
        .vec_data    (vec_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .edge_fire   (edge_fire),
        .edge_fine   (edge_fine),
        .edge_type   (edge_type),
        .fail_in     (fail_in),
        .fail_out    (fail_out),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Outputs are sampled mid-cycle on both clocks. The control outputs
    // decide the verdict, and the data outputs are counted beside them.
    localparam CONTROL = 6;
    localparam PORTS   = 9;

    reg          checking = 1'b0;
    integer      samples  = 0;
    integer      misses [0:PORTS-1];
    real         first  [0:PORTS-1];
    integer      index;

    initial
        for (index = 0; index < PORTS; index = index + 1) begin
            misses[index] = 0;
            first[index]  = -1.0;
        end

    task note;
        input integer port;
        input         unknown;
        begin
            if (unknown) begin
                if (misses[port] == 0)
                    first[port] = $realtime;
                misses[port] = misses[port] + 1;
            end
        end
    endtask

    task sample;
        begin
            samples = samples + 1;
            note(0, ^vec_ready   === 1'bx);
            note(1, ^apb_pready  === 1'bx);
            note(2, ^apb_pslverr === 1'bx);
            note(3, ^edge_fire   === 1'bx);
            note(4, ^scan_out    === 1'bx);
            note(5, ^fail_out    === 1'bx);
            note(6, ^apb_prdata  === 1'bx);
            note(7, ^edge_fine   === 1'bx);
            note(8, ^edge_type   === 1'bx);
        end
    endtask

    always @(negedge clk)
        if (checking)
            sample;

    always @(negedge pclk)
        if (checking)
            sample;

    function [8*12-1:0] port_name;
        input integer port;
        case (port)
            0:       port_name = "vec_ready";
            1:       port_name = "apb_pready";
            2:       port_name = "apb_pslverr";
            3:       port_name = "edge_fire";
            4:       port_name = "scan_out";
            5:       port_name = "fail_out";
            6:       port_name = "apb_prdata";
            7:       port_name = "edge_fine";
            default: port_name = "edge_type";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clock-gate enables
    // ------------------------------------------------------------------------
    // The RTL's gates of release 1.4 are probed by name from the first
    // release of rst_n on, through the later resets of each domain.
`ifdef RTL_GATES
    localparam GATES = 76;

    reg          released    = 1'b0;
    integer      gate_misses [0:GATES-1];
    real         gate_first  [0:GATES-1];
    reg  [8*40-1:0] gate_names [0:GATES-1];
    wire [GATES-1:0] enables;

    `define PIN_GATES(channel, pin, base) \
        assign enables[base+0] = dut.channel.g_pin[pin].u_mult.u_cg_partial.enable; \
        assign enables[base+1] = dut.channel.g_pin[pin].u_mult.u_cg_out.enable; \
        assign enables[base+2] = dut.channel.g_pin[pin].u_add.u_cg_edge.enable; \
        assign enables[base+3] = dut.channel.g_pin[pin].u_out.u_cg_code.enable; \
        initial begin \
            gate_names[base+0] = {`"channel`", " pin ", 8'd48 + 8'd``pin, " u_cg_partial"}; \
            gate_names[base+1] = {`"channel`", " pin ", 8'd48 + 8'd``pin, " u_cg_out"}; \
            gate_names[base+2] = {`"channel`", " pin ", 8'd48 + 8'd``pin, " u_cg_edge"}; \
            gate_names[base+3] = {`"channel`", " pin ", 8'd48 + 8'd``pin, " u_cg_code"}; \
        end

    `define CHANNEL_GATES(channel, base) \
        `PIN_GATES(channel, 0, base) \
        `PIN_GATES(channel, 1, base+4) \
        `PIN_GATES(channel, 2, base+8) \
        `PIN_GATES(channel, 3, base+12) \
        assign enables[base+16] = dut.channel.u_input.u_slot_gate.enable; \
        assign enables[base+17] = dut.channel.u_input.u_load_gate.enable; \
        initial begin \
            gate_names[base+16] = {`"channel`", " u_slot_gate"}; \
            gate_names[base+17] = {`"channel`", " u_load_gate"}; \
        end

    `define RAM_GATES(ram, base) \
        assign enables[base] = dut.ram.u_cg_port1.enable; \
        initial gate_names[base] = {`"ram`", " u_cg_port1"};

    `CHANNEL_GATES(u_channel_0, 0)
    `CHANNEL_GATES(u_channel_1, 18)
    `CHANNEL_GATES(u_channel_2, 36)
    `CHANNEL_GATES(u_channel_3, 54)
    `RAM_GATES(u_ram_a_even, 72)
    `RAM_GATES(u_ram_a_odd, 73)
    `RAM_GATES(u_ram_b_even, 74)
    `RAM_GATES(u_ram_b_odd, 75)

    initial
        for (index = 0; index < GATES; index = index + 1) begin
            gate_misses[index] = 0;
            gate_first[index]  = -1.0;
        end

    always @(posedge rst_n)
        released <= 1'b1;

    integer gate;

    always @(negedge clk)
        if (checking && released)
            for (gate = 0; gate < GATES; gate = gate + 1)
                if (enables[gate] === 1'bx || enables[gate] === 1'bz) begin
                    if (gate_misses[gate] == 0)
                        gate_first[gate] = $realtime;
                    gate_misses[gate] = gate_misses[gate] + 1;
                end
`endif

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Both resets are asserted from time 0 and released apart, off the clock
    // edges. Then each reset is applied once alone while the other domain
    // runs on.
    integer control_misses;

    initial begin
        repeat (2) @(posedge clk);
        repeat (2) @(posedge pclk);
        checking = 1'b1;

        #97.3  presetn = 1'b1;
        #31.9  rst_n   = 1'b1;
        repeat (80) @(posedge clk);

        #4.1   rst_n   = 1'b0;
        repeat (6) @(posedge clk);
        #2.7   rst_n   = 1'b1;
        repeat (60) @(posedge clk);

        #7.3   presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #5.9   presetn = 1'b1;
        repeat (60) @(posedge clk);

        checking = 1'b0;

        control_misses = 0;
        for (index = 0; index < PORTS; index = index + 1) begin
            if (misses[index] != 0)
                $display("fourstate: %0s unknown at %0d samples, first at %0.1f ns",
                         port_name(index), misses[index], first[index]);
            if (index < CONTROL)
                control_misses = control_misses + misses[index];
        end
`ifdef RTL_GATES
        control_misses = 0;
        for (index = 0; index < GATES; index = index + 1) begin
            if (gate_misses[index] != 0)
                $display("fourstate: gate %0s unknown at %0d samples, first at %0.1f ns",
                         gate_names[index], gate_misses[index], gate_first[index]);
            control_misses = control_misses + gate_misses[index];
        end
        $display("fourstate: gates %0d gate_misses %0d", GATES, control_misses);
        control_misses = 0;
        for (index = 0; index < CONTROL; index = index + 1)
            control_misses = control_misses + misses[index];
`endif
        $display("fourstate: samples %0d control_misses %0d data_misses %0d",
                 samples, control_misses,
                 misses[6] + misses[7] + misses[8]);
        $finish;
    end

endmodule
