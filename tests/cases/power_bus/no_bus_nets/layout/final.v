module iloilo (clk, spare_in, spare_out);
 input clk;
 input spare_in;
 output spare_out;

 sg13g2_inv_1 \u_feedback.u_spare  (.A(spare_in),
    .Y(spare_out));
endmodule
