// The macro's address and control pins each pass one mux on bist_active,
// its write data comes straight from func_wdata, and its read data passes
// one AND-OR gate that picks the macro, the scan stand-in flops
// (scan_mode) or the BIST write data (bist_active). During BIST the users
// loop func_rdata back to func_wdata, so the pattern reaches the macro
// without a test gate on the write data. The comparator checks the macro
// output in the cycle after each BIST read and keeps a sticky bist_fail.
module mfa_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] func_rdata,
  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_clear,
  output logic             bist_fail,
  input  logic             scan_mode,
  input  logic             scan_en
);

  logic [7:0]       ram_addr;
  logic             ram_ce;
  logic             ram_we;
  logic [WIDTH-1:0] ram_rdata;
  logic             func_select;

  // Test muxes on address and control. The gates are kit cells because
  // synthesis otherwise builds each mux as an inverting gate and an inverter,
  // two gates on a path that may hold only one.
  assign func_select = ~bist_active;

  for (genvar i = 0; i < 8; i++) begin : g_addr
    AO22x1_ASAP7_75t_R u_mux (
      .Y(ram_addr[i]),
      .A1(func_addr[i]),
      .A2(func_select),
      .B1(bist_addr[i]),
      .B2(bist_active)
    );
  end

  AO22x1_ASAP7_75t_R u_ce_mux (
    .Y(ram_ce),
    .A1(func_ce),
    .A2(func_select),
    .B1(bist_valid),
    .B2(bist_active)
  );

  AO22x1_ASAP7_75t_R u_we_mux (
    .Y(ram_we),
    .A1(func_we),
    .A2(func_select),
    .B1(bist_write),
    .B2(bist_active)
  );

  // Macro
  if (WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .rd_out(ram_rdata),
      .addr_in(ram_addr),
      .we_in(ram_we),
      .wd_in(func_wdata),
      .clk(clk),
      .ce_in(ram_ce)
    );
  end else if (WIDTH == 34) begin : g_macro
    fakeram7_256x34 u_macro (
      .rd_out(ram_rdata),
      .addr_in(ram_addr),
      .we_in(ram_we),
      .wd_in(func_wdata),
      .clk(clk),
      .ce_in(ram_ce)
    );
  end else begin : g_macro
    fakeram7_256x32 u_macro (
      .rd_out(ram_rdata),
      .addr_in(ram_addr),
      .we_in(ram_we),
      .wd_in(func_wdata),
      .clk(clk),
      .ce_in(ram_ce)
    );
  end

  // BIST data, even and odd bits
  logic [1:0] bist_data;

  assign bist_data[0] = bist_pattern[0] ^ (bist_pattern[1] & bist_addr[0]);
  assign bist_data[1] = bist_pattern[0] ^ (bist_pattern[1] & ~bist_addr[0]);

  // Scan stand-in flops, clocked only in scan_mode. Their capture also
  // observes the address and control pins through an XOR, so no separate
  // observation flops are needed, which synthesis would remove as unloaded.
  logic             scan_clk;
  logic [WIDTH-1:0] observed;
  logic [WIDTH-1:0] standin;

  mfa_clock_gate u_scan_gate (
    .clk(clk),
    .enable(scan_mode),
    .test_enable(scan_en),
    .gated_clk(scan_clk)
  );

  assign observed = func_wdata ^ WIDTH'({ram_addr, ram_we, ram_ce});

  always_ff @(posedge scan_clk) begin
    standin <= observed;
  end

  // Read data gate, a kit cell like the muxes above, with its selects
  // decoded once for all bits
  logic       select_macro;
  logic       select_scan;
  logic [1:0] select_bist;

  assign select_macro = ~(scan_mode | bist_active);
  assign select_scan = scan_mode;
  assign select_bist = {2{~scan_mode & bist_active}} & bist_data;

  for (genvar i = 0; i < WIDTH; i++) begin : g_rdata
    AO221x1_ASAP7_75t_R u_select (
      .Y(func_rdata[i]),
      .A1(ram_rdata[i]),
      .A2(select_macro),
      .B1(standin[i]),
      .B2(select_scan),
      .C(select_bist[i % 2])
    );
  end

  // Comparator
  logic             check;
  logic [1:0]       expected;
  logic [WIDTH-1:0] expected_word;
  logic             mismatch;

  always_ff @(posedge clk) begin
    check <= bist_active & bist_valid & ~bist_write;
    expected <= bist_data;
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_expected
    assign expected_word[i] = expected[i % 2];
  end

  assign mismatch = |(ram_rdata ^ expected_word);

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
