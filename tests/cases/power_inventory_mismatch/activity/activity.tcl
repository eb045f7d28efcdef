set "::so::activity(u_ifetch.g_bank\[0\].u_bank.u_macro.clk)" {1.70068e+09 0.5}
set "::so::activity(u_ifetch.g_bank\[0\].u_bank.u_macro.ce_in)" {4.0e+08 0.25}
