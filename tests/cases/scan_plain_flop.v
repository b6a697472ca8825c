// ----------------------------------------------------------------------------
// scan_plain_flop.v  Bad scan case: a plain flop beside the spares
// ----------------------------------------------------------------------------
// Four one-flop chains, a spare group's flops and tie cell, and one plain
// functional flop (hold_reg) that no chain reaches. scan_run.py must pass
// the spares by name and fail on hold_reg:
//   tests/scan/scan_run.py tg_channel 4 --netlist tests/cases/scan_plain_flop.v
module tg_channel (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
    input clk;
    input rst_n;
    input scan_en;
    input scan_mode;
    input [3:0] scan_in;
    output [3:0] scan_out;
    wire held;
    wire spare_00_hi;
    wire spare_00_lo;

    sky130_fd_sc_hd__sdfrtp_1 chain_0_reg (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[0]));
    sky130_fd_sc_hd__sdfrtp_1 chain_1_reg (.CLK(clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[1]));
    sky130_fd_sc_hd__sdfrtp_1 chain_2_reg (.CLK(clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[2]));
    sky130_fd_sc_hd__sdfrtp_1 chain_3_reg (.CLK(clk), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[3]));

    sky130_fd_sc_hd__dfxtp_1 hold_reg (.CLK(clk), .D(scan_out[0]), .Q(held));

    sky130_fd_sc_hd__conb_1 spare_00_tie (.HI(spare_00_hi), .LO(spare_00_lo));
    sky130_fd_sc_hd__dfxtp_1 spare_00_clk_dfxtp_1 (.CLK(clk), .D(spare_00_lo), .Q());
    sky130_fd_sc_hd__dfrtp_1 spare_00_clk_dfrtp_1 (.CLK(clk), .D(spare_00_lo), .RESET_B(spare_00_hi), .Q());
endmodule
