// APB slave and register file across the two clocks: every register, unmapped
// addresses, the DBG_QUEUE wait, and both resets at their minimum length in
// every phase of a transfer
`timescale 1ns / 1ps
module apb_tb;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SWEEP = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_FAIL = 12'h014;
  localparam logic [11:0] BIST_CYCLES = 12'h018;
  localparam logic [11:0] DBG_QUEUE = 12'h020;
  localparam logic [11:0] DBG_STATE = 12'h024;
  localparam logic [11:0] DBG_RESIDUE_LO = 12'h028;
  localparam logic [11:0] DBG_RESIDUE_HI = 12'h02C;

  localparam int RST_N_CYCLES = 64;
  localparam int PRESETN_CYCLES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #0.588 clk = ~clk;

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #3000000;
    $error("watchdog expired");
    $finish;
  end

  // Resets as in the top: synchronizer, root and west registers
  logic core_reset_n;
  logic apb_reset_n;
  logic reset_root;
  logic reset_west;

  mfa_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(core_reset_n)
  );

  mfa_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_async_n(presetn),
    .scan_mode(1'b0),
    .rst_sync_n(apb_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_root <= 1'b0;
      reset_west <= 1'b0;
    end else begin
      reset_root <= 1'b1;
      reset_west <= reset_root;
    end
  end

  // Device
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_active;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  mfa_apb_slave u_apb_slave (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .core_active(core_active),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  logic [7:0]   cfg_sweep_interval;
  logic [1:0]   cfg_idle_limit;
  logic         cfg_drain;
  logic [7:0]   dbg_req_valid;
  logic [7:0]   dbg_req_queue;
  logic [3:0]   column_rsp_valid = '0;
  logic [127:0] column_rsp_state = '0;
  logic [255:0] column_rsp_residue = '0;
  logic [7:0]   slice_idle = '0;
  logic [7:0]   slice_init_busy = '0;
  logic         merge_idle = 1'b0;
  logic         dispatcher_empty = 1'b0;
  logic         elig_seen = 1'b0;
  logic         bist_start;
  logic         bist_busy = 1'b0;
  logic         bist_done = 1'b0;
  logic [15:0]  bist_cycles = '0;
  logic [31:0]  bist_fail = '0;
  logic         arrival_hold;

  mfa_registers u_registers (
    .clk(clk),
    .rst_n(reset_west),
    .active(core_active),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .cfg_sweep_interval(cfg_sweep_interval),
    .cfg_idle_limit(cfg_idle_limit),
    .cfg_drain(cfg_drain),
    .dbg_req_valid(dbg_req_valid),
    .dbg_req_queue(dbg_req_queue),
    .column_rsp_valid(column_rsp_valid),
    .column_rsp_state(column_rsp_state),
    .column_rsp_residue(column_rsp_residue),
    .slice_idle(slice_idle),
    .slice_init_busy(slice_init_busy),
    .merge_idle(merge_idle),
    .dispatcher_empty(dispatcher_empty),
    .elig_seen(elig_seen),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cycles(bist_cycles),
    .bist_fail(bist_fail),
    .arrival_hold(arrival_hold)
  );

  // Slice stand-in for debug reads. The answer of a queue is made from its
  // key so that a stale answer shows.
  int   rsp_delay = 20;
  logic rsp_enable = 1'b1;
  int   rsp_countdown = -1;
  int   requests = 0;
  int   answered_cycle = 0;
  logic [10:0] rsp_key;

  function automatic logic [31:0] state_of(logic [10:0] key);
    return {5'h15, key, 5'h0A, key};
  endfunction

  function automatic logic [63:0] residue_of(logic [10:0] key);
    return {key, 21'h1ACE5, key, 21'h0BEEF};
  endfunction

  always @(posedge clk) begin
    column_rsp_valid <= '0;
    if (!core_reset_n) begin
      rsp_countdown <= -1;
    end else begin
      if (|dbg_req_valid) begin
        int slice;
        slice = -1;
        for (int s = 0; s < 8; s++) begin
          if (dbg_req_valid[s]) begin
            slice = (slice < 0) ? s : 99;
          end
        end
        if (slice > 7) begin
          $error("debug request to more than one slice");
          errors++;
        end
        requests <= requests + 1;
        rsp_key <= {dbg_req_queue, 3'(slice)};
        rsp_countdown <= rsp_enable ? rsp_delay : -1;
      end else if (rsp_countdown > 0) begin
        rsp_countdown <= rsp_countdown - 1;
      end else if (rsp_countdown == 0) begin
        int column;
        column = int'(rsp_key[1:0]);
        column_rsp_valid[column] <= 1'b1;
        column_rsp_state[column*32 +: 32] <= state_of(rsp_key);
        column_rsp_residue[column*64 +: 64] <= residue_of(rsp_key);
        answered_cycle <= cycle;
        rsp_countdown <= -1;
      end
    end
  end

  int starts = 0;

  always @(posedge clk) begin
    if (bist_start) begin
      starts <= starts + 1;
    end
  end

  // APB master. An access is abandoned if apb_presetn falls during it.
  logic [31:0] read_data;
  logic        read_error;
  int          wait_states;
  logic        abandoned;

  task automatic access(logic write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    wait_states = 0;
    abandoned = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        read_error = pslverr;
        break;
      end
      wait_states++;
      if (wait_states > 2000) begin
        $error("access to %h never ended", address);
        errors++;
        break;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (!abandoned && wait_states < 1) begin
      $error("access to %h ended with no wait state", address);
      errors++;
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value);
    access(1'b0, address, '0);
    if (abandoned || read_error || read_data !== value) begin
      $error("read %h: %h error %b, expected %h", address, read_data, read_error, value);
      errors++;
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic error);
    access(1'b1, address, value);
    if (abandoned || read_error !== error) begin
      $error("write %h: error %b, expected %b", address, read_error, error);
      errors++;
    end
  endtask

  task automatic expect_error_read(logic [11:0] address);
    access(1'b0, address, '0);
    if (abandoned || !read_error || read_data !== '0) begin
      $error("read %h: %h error %b, expected zero with error", address, read_data, read_error);
      errors++;
    end
  endtask

  task automatic pulse_rst_n(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic clear_slices(logic [7:0] slices);
    @(negedge clk);
    slice_init_busy = slices;
    repeat (30) @(negedge clk);
    slice_init_busy = '0;
  endtask

  task automatic check_hold(logic value, string where);
    repeat (6) @(posedge clk);
    if (arrival_hold !== value) begin
      $error("arrival hold %b %s", arrival_hold, where);
      errors++;
    end
  endtask

  task automatic wait_core_active();
    int count;
    count = 0;
    while (!u_apb_slave.core_ready && count < 100) begin
      @(posedge pclk);
      count++;
    end
    repeat (2) @(posedge pclk);
  endtask

  initial begin
    int requests_before;
    int cut_reads;

    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (RST_N_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    wait_core_active();

    // Reset values
    $display("%0t: reset values", $time);
    expect_read(ID, 32'h4D46_4101);
    expect_read(CTRL, 32'h0);
    expect_read(SWEEP, 32'h310);
    expect_read(BIST_CTRL, 32'h0);
    expect_read(BIST_FAIL, 32'h0);
    expect_read(BIST_CYCLES, 32'h0);
    expect_read(DBG_QUEUE, 32'h0);
    expect_read(DBG_STATE, 32'h0);
    expect_read(DBG_RESIDUE_LO, 32'h0);
    expect_read(DBG_RESIDUE_HI, 32'h0);
    expect_read(STATUS, 32'h0);

    // Read-write registers and their outputs
    $display("%0t: read-write registers", $time);
    expect_write(CTRL, 32'hFFFF_FFFF, 1'b0);
    expect_read(CTRL, 32'h1);
    if (cfg_drain !== 1'b1) begin
      $error("cfg_drain not set");
      errors++;
    end
    expect_write(CTRL, 32'hFFFF_FFFE, 1'b0);
    expect_read(CTRL, 32'h0);
    expect_write(SWEEP, 32'hFFFF_F2A5, 1'b0);
    expect_read(SWEEP, 32'h2A5);
    if (cfg_sweep_interval !== 8'hA5 || cfg_idle_limit !== 2'd2) begin
      $error("sweep outputs %h %h", cfg_sweep_interval, cfg_idle_limit);
      errors++;
    end
    expect_write(SWEEP, 32'h0, 1'b0);
    expect_read(SWEEP, 32'h0);

    // Read-only registers ignore writes without an error
    expect_write(ID, 32'h1234_5678, 1'b0);
    expect_read(ID, 32'h4D46_4101);
    expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_write(BIST_FAIL, 32'hFFFF_FFFF, 1'b0);
    expect_write(BIST_CYCLES, 32'hFFFF_FFFF, 1'b0);
    expect_write(DBG_STATE, 32'hFFFF_FFFF, 1'b0);
    expect_write(DBG_RESIDUE_LO, 32'hFFFF_FFFF, 1'b0);
    expect_write(DBG_RESIDUE_HI, 32'hFFFF_FFFF, 1'b0);
    expect_read(DBG_STATE, 32'h0);
    expect_read(DBG_RESIDUE_LO, 32'h0);
    expect_read(DBG_RESIDUE_HI, 32'h0);

    // Unmapped addresses, with bits 1:0 of the address ignored
    $display("%0t: unmapped addresses", $time);
    expect_error_read(12'h01C);
    expect_error_read(12'h030);
    expect_error_read(12'hFFC);
    expect_error_read(12'h01F);
    expect_write(12'h01C, 32'h1, 1'b1);
    expect_write(12'h400, 32'h1, 1'b1);
    expect_read(12'h003, 32'h4D46_4101);
    expect_read(12'h00A, 32'h0);

    // Status, one bit at a time
    $display("%0t: status", $time);
    slice_idle = 8'hFF;
    merge_idle = 1'b1;
    dispatcher_empty = 1'b1;
    expect_read(STATUS, 32'h01);
    slice_idle = 8'hEF;
    expect_read(STATUS, 32'h00);
    slice_idle = 8'hFF;
    merge_idle = 1'b0;
    expect_read(STATUS, 32'h00);
    merge_idle = 1'b1;
    dispatcher_empty = 1'b0;
    expect_read(STATUS, 32'h00);
    dispatcher_empty = 1'b1;
    bist_busy = 1'b1;
    expect_read(STATUS, 32'h03);
    expect_read(BIST_CTRL, 32'h1);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    expect_read(STATUS, 32'h05);
    expect_read(BIST_CTRL, 32'h0);
    slice_init_busy = 8'h40;
    expect_read(STATUS, 32'h0D);
    slice_init_busy = 8'h00;
    elig_seen = 1'b1;
    expect_read(STATUS, 32'h15);

    // BIST start, results and the ignored start
    $display("%0t: BIST control", $time);
    requests_before = starts;
    expect_write(BIST_CTRL, 32'h0, 1'b0);
    if (starts != requests_before) begin
      $error("BIST started by a write of 0");
      errors++;
    end
    expect_write(BIST_CTRL, 32'h1, 1'b0);
    if (starts != requests_before + 1) begin
      $error("BIST start not issued");
      errors++;
    end
    bist_busy = 1'b1;
    expect_write(BIST_CTRL, 32'h1, 1'b0);
    if (starts != requests_before + 1) begin
      $error("BIST start issued while busy");
      errors++;
    end
    bist_busy = 1'b0;
    bist_fail = 32'hDEAD_BEEF;
    bist_cycles = 16'h1450;
    expect_read(BIST_FAIL, 32'hDEAD_BEEF);
    expect_read(BIST_CYCLES, 32'h1450);

    // Descriptor hold: it falls once every slice has been seen clearing and
    // done, and a BIST start raises it again until the clear after the run
    $display("%0t: descriptor hold", $time);
    clear_slices(8'hFF);
    check_hold(1'b0, "after the clear");
    expect_write(BIST_CTRL, 32'h1, 1'b0);
    check_hold(1'b1, "after the BIST start");
    bist_busy = 1'b1;
    repeat (40) @(posedge clk);
    bist_busy = 1'b0;
    repeat (10) @(posedge clk);
    check_hold(1'b1, "between the run and the clear");
    clear_slices(8'h7F);
    check_hold(1'b1, "with slice 7 not yet cleared");
    clear_slices(8'h80);
    check_hold(1'b0, "after the last slice cleared");

    // DBG_QUEUE: the write ends only after the slice has answered
    $display("%0t: debug window", $time);
    for (int n = 0; n < 8; n++) begin
      logic [10:0] key;
      int          ended;
      key = 11'($urandom);
      rsp_delay = (n == 0) ? 120 : $urandom_range(16, 24);
      expect_write(DBG_QUEUE, ($urandom & 32'hFFFF_F800) | 32'(key), 1'b0);
      ended = cycle;
      if (answered_cycle == 0 || answered_cycle > ended || rsp_key !== key) begin
        $error("DBG_QUEUE write of %h ended before the answer", key);
        errors++;
      end
      expect_read(DBG_QUEUE, 32'(key));
      expect_read(DBG_STATE, state_of(key));
      expect_read(DBG_RESIDUE_LO, residue_of(key)[31:0]);
      expect_read(DBG_RESIDUE_HI, residue_of(key)[63:32]);
      answered_cycle = 0;
    end
    rsp_delay = 20;

    // clk domain in reset: accesses end with an error and do nothing
    $display("%0t: clk reset", $time);
    fork
      pulse_rst_n(400);
    join_none
    repeat (8) @(posedge pclk);
    expect_error_read(ID);
    access(1'b1, CTRL, 32'h1);
    if (!read_error) begin
      $error("write during clk reset ended without error");
      errors++;
    end
    wait fork;

    // An access in the first cycle after rst_n ends is refused or carried out
    access(1'b0, ID, '0);
    if (abandoned || !((read_error && read_data == '0) || (!read_error && read_data == 32'h4D46_4101))) begin
      $error("first read after rst_n: %h error %b", read_data, read_error);
      errors++;
    end
    wait_core_active();
    expect_read(CTRL, 32'h0);
    expect_read(SWEEP, 32'h310);

    // rst_n at its minimum length, asserted in each phase of a DBG_QUEUE
    // write that is never answered and of a read that is
    $display("%0t: rst_n in every phase", $time);
    cut_reads = 0;
    for (int offset = 0; offset < 48; offset++) begin
      logic [10:0] key;
      key = 11'($urandom);
      rsp_enable = (offset % 2) == 0;
      requests_before = requests;
      fork
        begin
          repeat (offset) @(posedge clk);
          pulse_rst_n(RST_N_CYCLES);
        end
      join_none
      if (rsp_enable) begin
        access(1'b0, ID, '0);
        if (read_error && read_data == '0) begin
          cut_reads++;
        end else if (read_error || read_data != 32'h4D46_4101) begin
          $error("read across rst_n at %0d: %h error %b", offset, read_data, read_error);
          errors++;
        end
      end else begin
        expect_write(DBG_QUEUE, 32'(key), 1'b1);
      end
      wait fork;
      wait_core_active();
      repeat (20) @(posedge clk);
      if (!rsp_enable && requests > requests_before + 1) begin
        $error("stale debug request after rst_n at %0d", offset);
        errors++;
      end
      rsp_enable = 1'b1;
      expect_read(ID, 32'h4D46_4101);
      expect_read(DBG_QUEUE, 32'h0);
      expect_write(DBG_QUEUE, 32'(key), 1'b0);
      expect_read(DBG_STATE, state_of(key));
    end

    $display("reads ended by rst_n with an error: %0d of 24", cut_reads);

    // apb_presetn at its minimum length in each phase of a DBG_QUEUE write,
    // after which the next accesses see only their own answers
    $display("%0t: apb_presetn in every phase", $time);
    for (int offset = 0; offset < 24; offset++) begin
      logic [10:0] old_key;
      logic [10:0] new_key;
      old_key = 11'($urandom);
      new_key = old_key ^ 11'h7FF;
      rsp_delay = (offset % 2 == 0) ? 24 : 150;
      fork
        begin
          @(negedge pclk);
          repeat (offset) @(negedge pclk);
          presetn = 1'b0;
          repeat (PRESETN_CYCLES) @(negedge pclk);
          presetn = 1'b1;
        end
      join_none
      access(1'b1, DBG_QUEUE, 32'(old_key));
      wait fork;
      @(negedge pclk);
      expect_read(ID, 32'h4D46_4101);
      expect_write(DBG_QUEUE, 32'(new_key), 1'b0);
      expect_read(DBG_QUEUE, 32'(new_key));
      expect_read(DBG_STATE, state_of(new_key));
      expect_read(DBG_RESIDUE_HI, residue_of(new_key)[63:32]);
    end

    // Both resets together
    $display("%0t: both resets", $time);
    fork
      pulse_rst_n(RST_N_CYCLES);
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (PRESETN_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_core_active();
    expect_read(ID, 32'h4D46_4101);
    expect_read(DBG_QUEUE, 32'h0);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
