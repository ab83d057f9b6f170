// A behavioural register in place of a cell
module case_top (clk, scan_mode, scan_en, bist_active, bist_addr, func_ce, func_addr, func_data, out_data);
  input clk;
  input scan_mode;
  input scan_en;
  input bist_active;
  input bist_addr;
  input func_ce;
  input func_addr;
  input func_data;
  output out_data;
  wire bist_active_n;
  wire bist_on;
  wire bist_addr_n;
  wire scan_mode_n;
  wire ce_n;
  wire ce;
  wire addr_n;
  wire data_n;
  wire select_macro;
  wire select_bist;
  wire standin;
  wire ram_ce;
  wire ram_we;
  wire ram_addr;
  wire ram_wdata;
  wire ram_rdata;
  wire rdata;
  wire [30:0] unused;

  // Registers
  DFFHQNx1_ASAP7_75t_R bist_active_q (.QN(bist_active_n), .CLK(clk), .D(bist_active));
  DFFHQNx1_ASAP7_75t_R bist_addr_q (.QN(bist_addr_n), .CLK(clk), .D(bist_addr));
  DFFHQNx1_ASAP7_75t_R ce_q (.QN(ce_n), .CLK(clk), .D(func_ce));
  DFFHQNx1_ASAP7_75t_R addr_q (.QN(addr_n), .CLK(clk), .D(func_addr));
  DFFHQNx1_ASAP7_75t_R data_q (.QN(data_n), .CLK(clk), .D(func_data));
  DFFHQNx1_ASAP7_75t_R standin_q (.QN(standin), .CLK(clk), .D(ram_wdata));
  reg out_data;
  always @(posedge clk) out_data <= rdata;

  // Selects
  INVx1_ASAP7_75t_R u_bist_on (.Y(bist_on), .A(bist_active_n));
  INVx1_ASAP7_75t_R u_scan_mode_n (.Y(scan_mode_n), .A(scan_mode));
  INVx1_ASAP7_75t_R u_ce (.Y(ce), .A(ce_n));
  NOR2xp33_ASAP7_75t_R u_select_macro (.Y(select_macro), .A(scan_mode), .B(bist_on));
  AND2x2_ASAP7_75t_R u_select_bist (.Y(select_bist), .A(bist_on), .B(scan_mode_n));

  // Address and control muxes
  AO22x1_ASAP7_75t_R u_addr_mux (.Y(ram_addr), .A1(addr_n), .A2(bist_active_n), .B1(bist_addr_n), .B2(bist_on));
  AO22x1_ASAP7_75t_R u_ce_mux (.Y(ram_ce), .A1(ce), .A2(bist_active_n), .B1(bist_on), .B2(bist_on));
  AO22x1_ASAP7_75t_R u_we_mux (.Y(ram_we), .A1(ce), .A2(bist_active_n), .B1(bist_addr_n), .B2(bist_on));

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in({8{ram_addr}}),
    .wd_in({32{ram_wdata}}),
    .rd_out({unused, ram_rdata})
  );

  // Read gate
  AO221x1_ASAP7_75t_R u_read_gate (.Y(rdata), .A1(ram_rdata), .A2(select_macro), .B1(standin), .B2(scan_mode),
    .C(select_bist));

  // Update loop
  XOR2xp5_ASAP7_75t_R u_update (.Y(ram_wdata), .A(rdata), .B(data_n));
endmodule
