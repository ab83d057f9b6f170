// Directed sequences for requests that meet at BIST, the clear and the shrink path

// Eight cells of one new set in the slice, lane by lane
task automatic send_frame_of(int slice, logic [2:0] cls, logic [63:0] required, logic [63:0] pool, int ones);
  logic [63:0] fanout;
  fanout = set_with_bits(slice, cls, required, pool, ones);
  for (int c = 0; c < 8; c++) begin
    void'(send(fanout, cls, c & 1));
  end
endtask

// A BIST start while frames wait at the frame port is refused with pslverr.
// No run starts, and the frames then leave and are freed as if nothing had
// been written.
task automatic bist_start_held(string where);
  logic [31:0] earlier;
  logic [31:0] status;
  logic [31:0] rdata;
  bit          slverr;
  bit          completed;

  frame_hold_low = 1'b1;
  for (int f = 0; f < 3; f++) begin
    send_frame_of(4, 3'(f), 64'h1 << 40, UPPER_HALF, 4);
  end
  wait_sent(100);
  apb_read(REG_STATUS, earlier);
  apb_access(1'b1, REG_BIST_CTRL, 32'h1, rdata, slverr, completed);
  apb_read(REG_STATUS, status);
  if (!completed || !slverr) begin
    fail($sformatf("%s: BIST start with frames waiting ended with completed %0d pslverr %0d, expected an error",
                   where, completed, slverr));
  end
  if (status[1] || status[0] || status[2] != earlier[2]) begin
    fail($sformatf("%s: STATUS %02h after the refused start, %02h before", where, status[4:0], earlier[4:0]));
  end
  frame_hold_low = 1'b0;
  settle(where);
  check_idle(where);
endtask

// Two cells of one queue, the second closing the first as a one-cell frame,
// taken around a BIST start. The APB slave raises its request on the second
// apb_pclk edge after apb_psel, and the register file sees it three clk
// edges later, so the pair is sent offset clk cycles after that apb_pclk
// edge. The offsets put the takes from just before the register file sees
// the write to after the lanes close. Either the start is refused, or it is
// taken and no cell taken before it is lost or freed twice.
task automatic bist_start_race(string where);
  logic [63:0] fanout;
  logic [2:0]  cls;
  logic [31:0] rdata;
  bit          slverr;
  bit          completed;

  for (int offset = 0; offset < 6; offset++) begin
    cls = 3'(offset);
    fanout = set_in_slice(offset % 8, cls, 4);
    fork
      apb_access(1'b1, REG_BIST_CTRL, 32'h1, rdata, slverr, completed);
      begin
        while (apb_psel !== 1'b1) begin
          @(posedge clk);
        end
        repeat (2) @(posedge apb_pclk);
        wait_cycles(offset);
        void'(send(fanout, cls, 0));
        void'(send(fanout ^ null_fanout(offset), cls, 0));
      end
    join
    if (!completed) begin
      fail($sformatf("%s: BIST start at offset %0d did not complete", where, offset));
    end else if (!slverr) begin
      model_reset(1'b0);
      wait_init(where);
    end
    settle($sformatf("%s, offset %0d", where, offset), 8000);
    drain_all(where);
  end
endtask

// rst_n while the March test runs, then a debug read of the queue that the
// clear reaches last. Its words still hold the March data, and the read must
// return zero words, as it does while BIST runs.
task automatic debug_read_in_clear(string where);
  logic [31:0] sweep;
  logic [31:0] status;
  logic [31:0] state;
  logic [31:0] low;
  logic [31:0] high;

  apb_read(REG_SWEEP, sweep);
  apb_write(REG_BIST_CTRL, 32'h1);
  model_reset(1'b0);
  wait_cycles(800);
  reset_clk(1'b1);

  // The APB side sees the clk domain out of reset two apb_pclk edges later
  wait_cycles(30);
  apb_write(REG_DBG_QUEUE, 32'h7F8);
  apb_read(REG_STATUS, status);
  apb_read(REG_DBG_STATE, state);
  apb_read(REG_DBG_LO, low);
  apb_read(REG_DBG_HI, high);
  if (!status[3]) begin
    fail($sformatf("%s: the clear had ended before the debug read completed (STATUS %02h)", where, status[4:0]));
  end else if (state != 0 || {high, low} != 0) begin
    fail($sformatf("%s: debug read during the clear returned state %08h residue %h, expected zero words",
                   where, state, {high, low}));
  end
  if (status[2:1] != 2'b00) begin
    fail($sformatf("%s: STATUS %02h after rst_n in the March test, expected no BIST result", where, status[4:0]));
  end
  wait_init(where);
  apb_write(REG_SWEEP, sweep);
  wait_vector_taken(where);
endtask

// Shrink of a multicast frame that reached eight cells while the slice's
// copy sets were full. Five frames with 31 copies each fill the four copy sets
// and wait with the credits held, and two multicast frames that name
// destination 63 reach eight cells behind them. With the credits back the
// vector drops 63, and the first copy to 63 must come as a shrink copy within
// the limit.
task automatic shrink_behind_copy_sets(string where);
  logic [63:0] vector;

  vector = scheduler_vector;
  present_vector(UPPER_HALF);
  wait_vector_taken(where);
  frame_hold_low = 1'b1;
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 0;
  end
  for (int f = 0; f < 5; f++) begin
    send_frame_of(0, 3'(f), 64'h0000_0001_FFFF_FFFE, ~(64'h1 << 63), 32);
  end
  wait_sent(150);
  for (int f = 0; f < 2; f++) begin
    send_frame_of(0, 3'(f + 5), 64'h1 << 63, UPPER_HALF, 4);
  end
  wait_sent(150);
  for (int lane = 0; lane < 4; lane++) begin
    credit_percent[lane] = 100;
  end
  wait_cycles(12);
  measure_shrink(UPPER_HALF & ~(64'h1 << 63), 63, where, 1'b1);
  wait_cycles(220);
  frame_hold_low = 1'b0;
  settle(where, 6000);
  present_vector(vector);
  wait_vector_taken(where);
endtask
