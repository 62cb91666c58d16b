// Test data mux: a kit cell, so that case analysis on the select stops at its pin

module ccf_test_mux (
  input  logic data0,
  input  logic data1,
  input  logic select,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0(data0),
    .A1(data1),
    .S (select),
    .X (data_out)
  );

endmodule
