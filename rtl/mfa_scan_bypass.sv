// Test-mode select built from kit cells, so that synthesis keeps it as one
// gate and case analysis on scan_mode closes the test side in func and bist
module mfa_scan_bypass (
  input  logic scan_mode,
  input  logic functional,
  input  logic test,
  output logic selected
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(scan_mode),
    .A2(test),
    .B1(scan_mode_n),
    .B2(functional),
    .Y(selected)
  );

endmodule
