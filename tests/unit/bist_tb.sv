// BIST controller driving the four SRAM wrappers of one slice
module bist_tb;

  localparam int BIST_PIPE = 3;
  localparam int FAIL_PIPE = 2;
  localparam int OPERATIONS = 5120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #1000000;
    $error("watchdog expired");
    $finish;
  end

  // Controller
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic [15:0] cycles;
  logic [31:0] fail;
  logic [31:0] slice_fail;
  logic        bist_active;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;

  mfa_bist_controller #(
    .BIST_PIPE(BIST_PIPE),
    .FAIL_PIPE(FAIL_PIPE)
  ) u_controller (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .cycles(cycles),
    .fail(fail),
    .slice_fail(slice_fail),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear)
  );

  // Command pipe after the controller's own register
  typedef struct packed {
    logic       active;
    logic       valid;
    logic       write;
    logic [7:0] addr;
    logic [1:0] pattern;
    logic       clear;
  } command_t;

  command_t pipe [BIST_PIPE];
  command_t slice_command;

  assign pipe[0] = '{bist_active, bist_valid, bist_write, bist_addr, bist_pattern, bist_clear};

  for (genvar s = 1; s < BIST_PIPE; s++) begin : g_pipe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe[s] <= '0;
      end else begin
        pipe[s] <= pipe[s-1];
      end
    end
  end

  assign slice_command = pipe[BIST_PIPE-1];

  // Wrappers with the users' write-data loop
  logic       scan_mode = 1'b0;
  logic       func_ce = 1'b0;
  logic       func_we = 1'b0;
  logic [7:0] func_addr = '0;
  logic [63:0] func_data = '0;
  logic [3:0] macro_fail;

  logic        loop_select;
  logic [63:0] rdata [4];
  logic [63:0] wdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_select <= 1'b0;
    end else begin
      loop_select <= slice_command.active;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_loop
    assign wdata[m] = loop_select ? rdata[m] : func_data;
  end

  mfa_sram #(.WIDTH(64)) u_residue (
    .clk(clk),
    .func_ce(func_ce),
    .func_we(func_we),
    .func_addr(func_addr),
    .func_wdata(wdata[0]),
    .func_rdata(rdata[0]),
    .bist_active(slice_command.active),
    .bist_valid(slice_command.valid),
    .bist_write(slice_command.write),
    .bist_addr(slice_command.addr),
    .bist_pattern(slice_command.pattern),
    .bist_clear(slice_command.clear),
    .bist_fail(macro_fail[0]),
    .scan_mode(scan_mode),
    .scan_en(1'b0)
  );

  mfa_sram #(.WIDTH(32)) u_queue_state (
    .clk(clk),
    .func_ce(func_ce),
    .func_we(func_we),
    .func_addr(func_addr),
    .func_wdata(wdata[1][31:0]),
    .func_rdata(rdata[1][31:0]),
    .bist_active(slice_command.active),
    .bist_valid(slice_command.valid),
    .bist_write(slice_command.write),
    .bist_addr(slice_command.addr),
    .bist_pattern(slice_command.pattern),
    .bist_clear(slice_command.clear),
    .bist_fail(macro_fail[1]),
    .scan_mode(scan_mode),
    .scan_en(1'b0)
  );

  mfa_sram #(.WIDTH(34)) u_bank0 (
    .clk(clk),
    .func_ce(func_ce),
    .func_we(func_we),
    .func_addr(func_addr),
    .func_wdata(wdata[2][33:0]),
    .func_rdata(rdata[2][33:0]),
    .bist_active(slice_command.active),
    .bist_valid(slice_command.valid),
    .bist_write(slice_command.write),
    .bist_addr(slice_command.addr),
    .bist_pattern(slice_command.pattern),
    .bist_clear(slice_command.clear),
    .bist_fail(macro_fail[2]),
    .scan_mode(scan_mode),
    .scan_en(1'b0)
  );

  mfa_sram #(.WIDTH(34)) u_bank1 (
    .clk(clk),
    .func_ce(func_ce),
    .func_we(func_we),
    .func_addr(func_addr),
    .func_wdata(wdata[3][33:0]),
    .func_rdata(rdata[3][33:0]),
    .bist_active(slice_command.active),
    .bist_valid(slice_command.valid),
    .bist_write(slice_command.write),
    .bist_addr(slice_command.addr),
    .bist_pattern(slice_command.pattern),
    .bist_clear(slice_command.clear),
    .bist_fail(macro_fail[3]),
    .scan_mode(scan_mode),
    .scan_en(1'b0)
  );

  assign rdata[1][63:32] = '0;
  assign rdata[2][63:34] = '0;
  assign rdata[3][63:34] = '0;

  // Return pipe into slice 1's bits
  logic [3:0] fail_pipe [FAIL_PIPE + 1];

  assign fail_pipe[0] = macro_fail;

  for (genvar s = 1; s <= FAIL_PIPE; s++) begin : g_fail_pipe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail_pipe[s] <= '0;
      end else begin
        fail_pipe[s] <= fail_pipe[s-1];
      end
    end
  end

  assign slice_fail = {24'd0, fail_pipe[FAIL_PIPE], 4'd0};

  // Expected March C- command stream
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
    logic [1:0] pattern;
  } operation_t;

  operation_t expected_ops[$];
  int         issued = 0;
  int         last_check = 0;
  int         finish_cycle = 0;

  function automatic void add_element(bit down, int first_invert, int second_invert, bit background);
    for (int k = 0; k < 256; k++) begin
      logic [7:0] a;
      a = down ? 8'(255 - k) : 8'(k);
      if (first_invert >= 0) begin
        expected_ops.push_back('{1'b0, a, {background, 1'(first_invert)}});
      end
      if (second_invert >= 0) begin
        expected_ops.push_back('{1'b1, a, {background, 1'(second_invert)}});
      end
    end
  endfunction

  function automatic void build_march();
    expected_ops.delete();
    for (int b = 0; b < 2; b++) begin
      add_element(1'b0, -1, 0, 1'(b));
      add_element(1'b0, 0, 1, 1'(b));
      add_element(1'b0, 1, 0, 1'(b));
      add_element(1'b1, 0, 1, 1'(b));
      add_element(1'b1, 1, 0, 1'(b));
      add_element(1'b1, 0, -1, 1'(b));
    end
  endfunction

  // Command and timing monitor
  always @(posedge clk) begin
    if (rst_n && bist_valid) begin
      operation_t got;
      got = '{bist_write, bist_addr, bist_pattern};
      if (expected_ops.size() == 0) begin
        $error("operation %0d beyond the March", issued);
        errors++;
      end else begin
        operation_t want;
        want = expected_ops.pop_front();
        if (got != want) begin
          $error("operation %0d is %p, expected %p", issued, got, want);
          errors++;
        end
      end
      issued <= issued + 1;
    end
    if (rst_n && bist_valid && !bist_active) begin
      $error("command without bist_active");
      errors++;
    end
    if (u_residue.check) begin
      last_check <= cycle;
    end
    if (u_controller.finish) begin
      finish_cycle <= cycle;
    end
  end

  // Test steps
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] expected_fail();
    string       fault;
    string       names[4];
    logic [31:0] bits;
    names = '{"bist_tb.u_residue.", "bist_tb.u_queue_state.", "bist_tb.u_bank0.", "bist_tb.u_bank1."};
    bits = '0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      for (int m = 0; m < 4; m++) begin
        if (contains({names[m], "g_macro.u_macro"}, fault)) begin
          bits[4 + m] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  task automatic run_bist(logic [31:0] want, bit poke);
    int begin_cycle;
    build_march();
    issued = 0;
    @(negedge clk);
    start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy || !bist_active) begin
      $error("run did not start");
      errors++;
    end

    // start while busy must be ignored
    if (poke) begin
      repeat (1000) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end

    while (busy) begin
      @(negedge clk);
    end
    if (!done || bist_active) begin
      $error("run ended without done");
      errors++;
    end
    if (issued != OPERATIONS || expected_ops.size() != 0) begin
      $error("%0d operations issued, %0d missing", issued, expected_ops.size());
      errors++;
    end
    if (32'(cycles) != cycle - begin_cycle - 1 || cycles > 16'd6000) begin
      $error("cycles %0d, run took %0d", cycles, cycle - begin_cycle - 1);
      errors++;
    end
    if (finish_cycle != last_check + 1 + FAIL_PIPE) begin
      $error("fail sampled in cycle %0d, last compare in cycle %0d", finish_cycle, last_check);
      errors++;
    end
    if (fail != want) begin
      $error("fail %h, expected %h", fail, want);
      errors++;
    end
    $display("BIST run: %0d cycles, fail %h, expected %h", cycles, fail, want);
    $display("FIGURE bist_cycles %0d", cycles);

    // bist_active is still on its way down the pipe
    repeat (BIST_PIPE) @(negedge clk);
  endtask

  // Functional writes and reads through the wrappers, and the scan stand-ins
  task automatic check_function(logic [31:0] faulty);
    logic [63:0] words [16];
    for (int k = 0; k < 16; k++) begin
      words[k] = {$urandom, $urandom};
      @(negedge clk);
      func_ce = 1'b1;
      func_we = 1'b1;
      func_addr = 8'(k * 17);
      func_data = words[k];
    end
    for (int k = 0; k < 16; k++) begin
      @(negedge clk);
      func_ce = 1'b1;
      func_we = 1'b0;
      func_addr = 8'(k * 17);
      @(negedge clk);
      func_ce = 1'b0;
      if ((!faulty[4] && rdata[0] != words[k]) ||
          (!faulty[5] && rdata[1][31:0] != words[k][31:0]) ||
          (!faulty[6] && rdata[2][33:0] != words[k][33:0]) ||
          (!faulty[7] && rdata[3][33:0] != words[k][33:0])) begin
        $error("functional read of address %0d wrong", k * 17);
        errors++;
      end
    end

    @(negedge clk);
    scan_mode = 1'b1;
    func_ce = 1'b1;
    func_we = 1'b0;
    func_addr = 8'h5a;
    func_data = {$urandom, $urandom};
    @(negedge clk);
    if (rdata[0] != (func_data ^ 64'h169) || rdata[2][33:0] != (func_data[33:0] ^ 34'h169)) begin
      $error("scan stand-in holds %h", rdata[0]);
      errors++;
    end
    scan_mode = 1'b0;
    func_ce = 1'b0;
  endtask

  initial begin
    logic [31:0] want;
    want = expected_fail();
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    check_function(want);
    run_bist(want, 1'b1);
    check_function(want);
    run_bist(want, 1'b0);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
