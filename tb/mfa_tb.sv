// Self-checking top-level testbench of Lydney-MFA
`timescale 1ns/1ps

module mfa_tb;

  real clk_period_ns = 1.176;
  real apb_period_ns = 10.0;

  logic         clk;
  logic         rst_n;
  logic         desc0_valid;
  logic         desc0_ready;
  logic [95:0]  desc0_data;
  logic         desc1_valid;
  logic         desc1_ready;
  logic [95:0]  desc1_data;
  logic         elig_valid;
  logic         elig_ready;
  logic [63:0]  elig_vector;
  logic         ucast0_valid;
  logic [47:0]  ucast0_data;
  logic         ucast0_credit;
  logic         ucast1_valid;
  logic [47:0]  ucast1_data;
  logic         ucast1_credit;
  logic         ucast2_valid;
  logic [47:0]  ucast2_data;
  logic         ucast2_credit;
  logic         ucast3_valid;
  logic [47:0]  ucast3_data;
  logic         ucast3_credit;
  logic         frame_valid;
  logic         frame_ready;
  logic [127:0] frame_data;
  logic         free0_valid;
  logic         free0_ready;
  logic [23:0]  free0_data;
  logic         free1_valid;
  logic         free1_ready;
  logic [23:0]  free1_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [163:0] scan_in;
  logic [163:0] scan_out;

  mfa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc0_valid(desc0_valid),
    .desc0_ready(desc0_ready),
    .desc0_data(desc0_data),
    .desc1_valid(desc1_valid),
    .desc1_ready(desc1_ready),
    .desc1_data(desc1_data),
    .elig_valid(elig_valid),
    .elig_ready(elig_ready),
    .elig_vector(elig_vector),
    .ucast0_valid(ucast0_valid),
    .ucast0_data(ucast0_data),
    .ucast0_credit(ucast0_credit),
    .ucast1_valid(ucast1_valid),
    .ucast1_data(ucast1_data),
    .ucast1_credit(ucast1_credit),
    .ucast2_valid(ucast2_valid),
    .ucast2_data(ucast2_data),
    .ucast2_credit(ucast2_credit),
    .ucast3_valid(ucast3_valid),
    .ucast3_data(ucast3_data),
    .ucast3_credit(ucast3_credit),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .free0_valid(free0_valid),
    .free0_ready(free0_ready),
    .free0_data(free0_data),
    .free1_valid(free1_valid),
    .free1_ready(free1_ready),
    .free1_data(free1_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string  test_name;
  int     seed;
  longint watchdog_cycles = 400000;

  `include "mfa_tb_state.svh"

  // The bench's functions and tasks live in one class, so that the simulator
  // compiles each of them once instead of inlining it at every call.
  class mfa_bench;
    `include "mfa_tb_model.svh"
    `include "mfa_tb_agents.svh"
    `include "mfa_tb_tests.svh"
    `include "mfa_tb_review.svh"

    function automatic void finish_run();
      $display("run %s: %0d arrivals, %0d frame descriptors, %0d copies, %0d free words, %0d queues compared, %0d cycles",
               test_name, arrivals_total, frames_total, copies_total, frees_total, queues_compared, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    task automatic run(string name);
      for (int key = 0; key < 2048; key++) begin
        queues[key].used = 1'b0;
      end
      model_reset(1'b1);
      model_forget_eligibility();
      receivers_reset();
      receivers_open();
      case (name)
        "workload":   test_workload();
        "elig":       test_elig();
        "bist":       test_bist();
        "bist_fault": test_bist_fault();
        "resets":     test_resets();
        "collisions": test_collisions();
        "cases":      test_cases();
        "stress":     test_stress();
        "sweep":      test_sweep();
        "random":     test_random();
        "regs":       test_regs();
        "records":    test_records();
        default:      fail($sformatf("unknown test %s", name));
      endcase
      finish_run();
    endtask
  endclass

  mfa_bench bench = new;

  `include "mfa_tb_ports.svh"

  // Clocks
  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.176;
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
  end

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      bench.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      bench.finish_run();
    end
  end

  initial begin
    // Nothing here depends on the simulator's start values
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    desc0_valid = 1'b0;
    desc1_valid = 1'b0;
    desc0_data = '0;
    desc1_data = '0;
    elig_valid = 1'b0;
    elig_vector = '0;
    frame_ready = 1'b0;
    free_ready = 2'b00;
    ucast_credit = 4'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state[0] = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    rng_state[1] = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 7);
    rng_state[2] = 64'h8CB9_2BA7_2F3D_8DD7 ^ (64'(seed) << 17);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    bench.run(test_name);
  end

endmodule
