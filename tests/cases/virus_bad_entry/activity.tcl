set "::so::activity(clk)" {2.25225e+09 0.5}
set "::so::activity(loc_in_data\[0\])" {5.6306e+08 0.5}
set "::so::activity(loc_in_data\[1\])" {5.6306e+08 0.5}
set "::so::activity(loc_wr_data\[0\])" {5.6306e+08 0.5}
set "::so::activity(loc_wr_data\[1\])" {5.6306e+08 0.5}
set "::so::activity(first.CLK)" {2.25225e+09 0.5}
set "::so::activity(first.D)" {5.6306e+08 0.5}
set "::so::activity(first.QN)" {5.6306e+08 0.5}
set "::so::activity(second.A)" {5.6306e+08 0.5}
set "::so::activity(second.Y)" {5.6306e+08
set "::so::activity(third.CLK)" {2.25225e+09 0.5}
set "::so::activity(third.D)" {5.6306e+08 0.5}
set "::so::activity(third.QN)" {5.6306e+08 0.5}
