set "::so::activity(clk)" {3e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {3e+08 0.5}
set "::so::activity(u_unit.value\$_DFF_PN0_.CLK)" {3e+08 0.5}
set "::so::activity(u_unit.value\$_DFF_PN0_.Q)" {1.5e+07 0.5}
set "::so::activity(_1_.Y)" {1.5e+07 0.5}
