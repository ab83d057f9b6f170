// Register file in the clk domain. An APB access arrives as a synchronized
// request with its address and data held stable by the APB side, and is
// answered with the data and error set a cycle before the acknowledge. A
// DBG_QUEUE write completes only once the key's slice has answered with the
// queue's state. The unit also gathers status and holds the descriptor lanes
// from reset or a BIST start until every slice has cleared its queue state.
// A BIST start is checked against the idle flags once the lanes have been held
// for a few cycles, and is refused with an error while anything is held.
module mfa_registers (
  input  logic         clk,
  input  logic         rst_n,

  output logic         active,
  input  logic         request,
  input  logic [9:0]   request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,

  output logic [7:0]   cfg_sweep_interval,
  output logic [1:0]   cfg_idle_limit,
  output logic         cfg_drain,

  output logic [7:0]   dbg_req_valid,
  output logic [7:0]   dbg_req_queue,
  input  logic [3:0]   column_rsp_valid,
  input  logic [127:0] column_rsp_state,
  input  logic [255:0] column_rsp_residue,

  input  logic [7:0]   slice_idle,
  input  logic [7:0]   slice_init_busy,
  input  logic         merge_idle,
  input  logic         dispatcher_empty,
  input  logic         elig_seen,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [15:0]  bist_cycles,
  input  logic [31:0]  bist_fail,

  output logic         arrival_hold
);

  localparam logic [31:0] ID_VALUE = 32'h4D46_4101;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_SWEEP = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDRESS_BIST_FAIL = 10'h005;
  localparam logic [9:0] ADDRESS_BIST_CYCLES = 10'h006;
  localparam logic [9:0] ADDRESS_DBG_QUEUE = 10'h008;
  localparam logic [9:0] ADDRESS_DBG_STATE = 10'h009;
  localparam logic [9:0] ADDRESS_DBG_RESIDUE_LO = 10'h00A;
  localparam logic [9:0] ADDRESS_DBG_RESIDUE_HI = 10'h00B;

  // Gathered from the columns and the south strip
  logic [7:0]  idle_q;
  logic [7:0]  init_busy_q;
  logic        merge_idle_q;
  logic        empty_q;
  logic        elig_seen_q;
  logic        rsp_valid;
  logic [31:0] rsp_state;
  logic [63:0] rsp_residue;

  // The debug answer is taken straight into DBG_STATE and DBG_RESIDUE, which
  // are the registers at this end of the columns' response registers.
  always_comb begin
    rsp_state = '0;
    rsp_residue = '0;
    for (int column = 0; column < 4; column++) begin
      rsp_state = rsp_state | ({32{column_rsp_valid[column]}} & column_rsp_state[column*32 +: 32]);
      rsp_residue = rsp_residue | ({64{column_rsp_valid[column]}} & column_rsp_residue[column*64 +: 64]);
    end
  end

  assign rsp_valid = |column_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      init_busy_q <= '0;
      merge_idle_q <= 1'b0;
      empty_q <= 1'b0;
      elig_seen_q <= 1'b0;
    end else begin
      idle_q <= slice_idle;
      init_busy_q <= slice_init_busy;
      merge_idle_q <= merge_idle;
      empty_q <= dispatcher_empty;
      elig_seen_q <= elig_seen;
    end
  end

  // A slice's idle comes through its pin and column registers and the
  // dispatcher reports empty a cycle late, so a cell moving from the
  // dispatcher into a slice is always seen by one of the two.
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (&idle_q) & merge_idle_q & empty_q;
    end
  end

  // BIST start check. A start needs a block that holds nothing, apart from
  // slices that are still clearing, which hold nothing after a reset or a run.
  // The lanes are held for SETTLE_CYCLES before the check, because a cell
  // taken just before the hold shows in the idle flags only some cycles later.
  localparam int SETTLE_CYCLES = 8;

  logic       bist_allowed;
  logic       start_hold;
  logic [2:0] settle_count;
  logic       settle_end;

  assign bist_allowed = (&(idle_q | init_busy_q)) & merge_idle_q & empty_q;
  assign settle_end = settle_count == 3'(SETTLE_CYCLES - 1);

  // Descriptor hold. After reset or a BIST start, every slice must be seen
  // clearing and then done before the lanes open again.
  logic [7:0] clear_seen;
  logic       clear_pending;
  logic       clear_done;

  assign clear_done = ~bist_start & ~bist_busy & (&clear_seen) & ~(|init_busy_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
      clear_pending <= 1'b1;
      arrival_hold <= 1'b1;
    end else begin
      if (bist_start || bist_busy) begin
        clear_seen <= '0;
      end else begin
        clear_seen <= clear_seen | init_busy_q;
      end
      if (bist_start) begin
        clear_pending <= 1'b1;
      end else if (clear_done) begin
        clear_pending <= 1'b0;
      end
      arrival_hold <= clear_pending | bist_start | bist_busy | (|init_busy_q) | start_hold;
    end
  end

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    DEBUG,
    SETTLE,
    RESPOND,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        dropped;
  logic [9:0]  address;
  logic        write;
  logic [31:0] wdata;
  logic        mapped;
  logic [31:0] read_data;
  logic [10:0] dbg_queue;
  logic [31:0] dbg_state;
  logic [63:0] dbg_residue;
  logic        unused_wdata;

  assign unused_wdata = ^wdata[31:11];

  mfa_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // Read decode
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CTRL: read_data = {31'd0, cfg_drain};
      ADDRESS_SWEEP: read_data = {22'd0, cfg_idle_limit, cfg_sweep_interval};
      ADDRESS_STATUS: read_data = {27'd0, elig_seen_q, |init_busy_q, bist_done, bist_busy, idle};
      ADDRESS_BIST_CTRL: read_data = {31'd0, bist_busy};
      ADDRESS_BIST_FAIL: read_data = bist_fail;
      ADDRESS_BIST_CYCLES: read_data = {16'd0, bist_cycles};
      ADDRESS_DBG_QUEUE: read_data = {21'd0, dbg_queue};
      ADDRESS_DBG_STATE: read_data = dbg_state;
      ADDRESS_DBG_RESIDUE_LO: read_data = dbg_residue[31:0];
      ADDRESS_DBG_RESIDUE_HI: read_data = dbg_residue[63:32];
      default: mapped = 1'b0;
    endcase
  end

  // The response is cleared in reset only after the APB side has dropped its
  // request, so that an acknowledge already crossing still reads its own data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!request_sync) begin
        response_data <= '0;
        response_error <= 1'b0;
      end
    end else if (state == ACCESS) begin
      response_data <= write ? 32'd0 : read_data;
      response_error <= ~mapped;
    end else if (state == SETTLE && settle_end) begin
      response_error <= ~bist_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      dropped <= 1'b0;
      address <= '0;
      write <= 1'b0;
      wdata <= '0;
      acknowledge <= 1'b0;
      cfg_drain <= 1'b0;
      cfg_sweep_interval <= 8'd16;
      cfg_idle_limit <= 2'd3;
      dbg_queue <= '0;
      dbg_state <= '0;
      dbg_residue <= '0;
      dbg_req_valid <= '0;
      dbg_req_queue <= '0;
      bist_start <= 1'b0;
      start_hold <= 1'b0;
      settle_count <= '0;
    end else begin
      active <= 1'b1;
      dbg_req_valid <= '0;
      bist_start <= 1'b0;

      // A request that falls before its answer was abandoned by the APB side.
      if (state != IDLE && state != DONE && !request_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_sync) begin
            address <= request_address;
            write <= request_write;
            wdata <= request_wdata;
            dropped <= 1'b0;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= RESPOND;
          if (write) begin
            case (address)
              ADDRESS_CTRL: begin
                cfg_drain <= wdata[0];
              end
              ADDRESS_SWEEP: begin
                cfg_sweep_interval <= wdata[7:0];
                cfg_idle_limit <= wdata[9:8];
              end
              ADDRESS_BIST_CTRL: begin
                if (wdata[0] && !bist_busy) begin
                  start_hold <= 1'b1;
                  settle_count <= '0;
                  state <= SETTLE;
                end
              end
              ADDRESS_DBG_QUEUE: begin
                dbg_queue <= wdata[10:0];
                dbg_req_valid <= 8'(1) << wdata[2:0];
                dbg_req_queue <= wdata[10:3];
                state <= DEBUG;
              end
              default: begin
              end
            endcase
          end
        end

        DEBUG: begin
          if (rsp_valid) begin
            dbg_state <= rsp_state;
            dbg_residue <= rsp_residue;
            state <= RESPOND;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_end) begin
            start_hold <= 1'b0;
            bist_start <= bist_allowed;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (dropped || !request_sync) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
