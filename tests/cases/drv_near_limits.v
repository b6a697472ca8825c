// ----------------------------------------------------------------------------
// drv_near_limits.v  Kit cells loaded just past their limits
// ----------------------------------------------------------------------------
module drv_near_limits (a, y_near, y_nearer, y_under, y_slow, y_fan);
  input  a;
  output y_near, y_nearer, y_under, y_slow, y_fan;

  wire fan;

  sky130_fd_sc_hd__inv_1 u_near   (.A(a), .Y(y_near));
  sky130_fd_sc_hd__inv_1 u_nearer (.A(a), .Y(y_nearer));
  sky130_fd_sc_hd__inv_1 u_under  (.A(a), .Y(y_under));
  sky130_fd_sc_hd__buf_1 u_slow   (.A(a), .X(y_slow));
  sky130_fd_sc_hd__buf_2 u_fan    (.A(a), .X(fan));
  sky130_fd_sc_hd__buf_1 u_fan_0  (.A(fan), .X());
  sky130_fd_sc_hd__buf_1 u_fan_1  (.A(fan), .X());
  sky130_fd_sc_hd__buf_1 u_fan_2  (.A(fan), .X());
  sky130_fd_sc_hd__buf_1 u_fan_3  (.A(fan), .X(y_fan));
endmodule
