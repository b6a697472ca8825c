set "::so::activity(clk)" {1.66667e+08 0.5}
set "::so::activity(cfg_valid)" {1.0e+06 0.01}
set "::so::activity(cyc_valid)" {1.6e+07 0.1}
set "::so::activity(u_input.in_valid_reg.CLK)" {1.66667e+08 0.5}
set "::so::activity(u_input.in_valid_reg.D)" {1.6e+07 0.1}
