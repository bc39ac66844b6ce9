set "::so::activity(clk)" {2.15239e+08 0.5}
set "::so::activity(u_feedback.u_spare.A)" {1e+06 0.5}
set "::so::activity(u_feedback.u_spare.Y)" {1e+06 0.5}
