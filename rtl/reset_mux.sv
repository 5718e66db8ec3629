// Reset bypass: the input pin drives the domain reset in test mode
module reset_mux (
  input  logic synced_n,
  input  logic pin_n,
  input  logic test_mode,
  output logic rst_n
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (synced_n),
    .A1 (pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
