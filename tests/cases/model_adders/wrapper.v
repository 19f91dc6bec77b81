module adders_wrapper (clk, d1, d2, d3, d4, d5, d6, d7, e, free, q1, q2, q3, q4, q5, q6, q7);
  input clk, d1, d2, d3, d4, d5, d6, d7, e, free;
  output q1, q2, q3, q4, q5, q6, q7;
  adders u_adders (.clk(clk), .d1(d1), .d2(d2), .d3(d3), .d4(d4), .d5(d5), .d6(d6), .d7(d7), .e(e), .free(free),
      .q1(q1), .q2(q2), .q3(q3), .q4(q4), .q5(q5), .q6(q6), .q7(q7));
endmodule
