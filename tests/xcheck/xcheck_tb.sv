// Four-state reset check of mfa_top, whose control outputs must stay known after the minimum resets
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 3000;
  localparam int APB_TIMEOUT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc0_valid = 1'b0;
  logic         desc0_ready;
  logic [95:0]  desc0_data = '0;
  logic         desc1_valid = 1'b0;
  logic         desc1_ready;
  logic [95:0]  desc1_data = '0;
  logic         elig_valid = 1'b0;
  logic         elig_ready;
  logic [63:0]  elig_vector = '0;
  logic         ucast0_valid;
  logic [47:0]  ucast0_data;
  logic         ucast0_credit = 1'b0;
  logic         ucast1_valid;
  logic [47:0]  ucast1_data;
  logic         ucast1_credit = 1'b0;
  logic         ucast2_valid;
  logic [47:0]  ucast2_data;
  logic         ucast2_credit = 1'b0;
  logic         ucast3_valid;
  logic [47:0]  ucast3_data;
  logic         ucast3_credit = 1'b0;
  logic         frame_valid;
  logic         frame_ready = 1'b0;
  logic [127:0] frame_data;
  logic         free0_valid;
  logic         free0_ready = 1'b0;
  logic [23:0]  free0_data;
  logic         free1_valid;
  logic         free1_ready = 1'b0;
  logic [23:0]  free1_data;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [163:0] scan_in = '0;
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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Data inputs take new known values every cycle, and valids and credits stay low
  always @(posedge clk) begin
    desc0_data <= {$urandom, $urandom, $urandom};
    desc1_data <= {$urandom, $urandom, $urandom};
    elig_vector <= {$urandom, $urandom};
    frame_ready <= $urandom;
    free0_ready <= $urandom;
    free1_ready <= $urandom;
    scan_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // Resets at their minimum lengths, both asserted from time zero
  logic released = 1'b0;

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        #(APB_PERIOD / 4.0);
        apb_presetn = 1'b1;
      end
    join
    released = 1'b1;
  end

  // Control outputs, known in every cycle after reset
  int checked = 0;
  int unknown = 0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("cycle %0d after reset: %s is %b", checked, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (released && checked < CHECK_CYCLES) begin
      check_known("desc0_ready", desc0_ready);
      check_known("desc1_ready", desc1_ready);
      check_known("elig_ready", elig_ready);
      check_known("ucast0_valid", ucast0_valid);
      check_known("ucast1_valid", ucast1_valid);
      check_known("ucast2_valid", ucast2_valid);
      check_known("ucast3_valid", ucast3_valid);
      check_known("frame_valid", frame_valid);
      check_known("free0_valid", free0_valid);
      check_known("free1_valid", free1_valid);
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      checked++;
    end
  end

  // APB reads
  int reads = 0;
  int read_errors = 0;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge apb_pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    reads++;
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      read_errors++;
      $error("read of 0x%03h: no apb_pready in %0d cycles", address, APB_TIMEOUT);
    end else if ($isunknown(data) || $isunknown(error)) begin
      read_errors++;
      $error("read of 0x%03h: prdata %h, pslverr %b", address, data, error);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic error);
    logic [31:0] data;
    logic        answer;
    apb_read(address, data, answer);
    if (answer !== error || (data & mask) !== (expected & mask)) begin
      read_errors++;
      $error("read of 0x%03h: prdata %h, pslverr %b, expected %h under mask %h, pslverr %b",
             address, data, answer, expected, mask, error);
    end
  endtask

  // The first reads start at once after reset and may end with pslverr while the APB side still sees
  // the clk domain in reset, but never with an unknown. Then the reset values of the registers follow.
  // STATUS is only required to be known.
  logic reads_done = 1'b0;

  initial begin
    logic [31:0] data;
    logic        error;
    int          attempts;
    wait (released);
    attempts = 0;
    do begin
      apb_read(12'h000, data, error);
      attempts++;
    end while (error === 1'b1 && attempts < 16);
    if (error !== 1'b0 || data !== 32'h4D46_4101) begin
      read_errors++;
      $error("ID reads %h with pslverr %b after %0d attempts", data, error, attempts);
    end
    apb_expect(12'h004, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h008, 32'h0000_0310, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h00C, 32'h0000_0000, 32'h0000_0000, 1'b0);
    apb_expect(12'h014, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h018, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h020, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h0FC, 32'h0000_0000, 32'hFFFF_FFFF, 1'b1);
    reads_done = 1'b1;
  end

  // Self-test: +xcheck_inject drives an unknown onto frame_valid for one cycle after reset, which
  // must fail the run
  initial begin
    if ($test$plusargs("xcheck_inject")) begin
      wait (released);
      repeat (100) @(posedge clk);
      force frame_valid = 1'bx;
      @(posedge clk);
      release frame_valid;
    end
  end

  // End
  initial begin
    wait (released);
    wait (checked == CHECK_CYCLES);
    wait (reads_done);
    $display("xcheck: %0d cycles after reset, %0d unknown control outputs, %0d reads, %0d read errors",
             checked, unknown, reads, read_errors);
    if (unknown == 0 && read_errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("xcheck: FAIL, watchdog expired with %0d cycles checked and %0d reads", checked, reads);
    $finish;
  end

endmodule
