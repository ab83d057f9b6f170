// Top level of Lydney-MFA. Eight slices stand in two rows of four columns,
// with the dispatcher, eligibility broadcast and output merge in the south
// strip and the register file, APB slave and BIST controller in the west strip.
// Slice s sits in column s % 4, in the near row for s < 4. Each column has its
// own reset and control registers next to its two slices.
module mfa_top (
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [95:0]  desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [95:0]  desc1_data,
  input  logic         elig_valid,
  output logic         elig_ready,
  input  logic [63:0]  elig_vector,
  input  logic         clk,
  input  logic         rst_n,
  output logic         ucast0_valid,
  input  logic         ucast0_credit,
  output logic [47:0]  ucast0_data,
  output logic         ucast1_valid,
  input  logic         ucast1_credit,
  output logic [47:0]  ucast1_data,
  output logic         ucast2_valid,
  input  logic         ucast2_credit,
  output logic [47:0]  ucast2_data,
  output logic         ucast3_valid,
  input  logic         ucast3_credit,
  output logic [47:0]  ucast3_data,
  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [127:0] frame_data,
  output logic         free0_valid,
  input  logic         free0_ready,
  output logic [23:0]  free0_data,
  output logic         free1_valid,
  input  logic         free1_ready,
  output logic [23:0]  free1_data,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [163:0] scan_in,
  output logic [163:0] scan_out
);

  // Resets. Both are released through a synchronizer in their own domain. The
  // clk reset then passes a root register at the pin and one register per
  // region, so every top flop leaves reset on the same edge and each slice one
  // edge later, behind its own pin register. The ready outputs also take the
  // synchronizer output and fall as soon as rst_n is asserted. In scan_mode the
  // pins control every reset directly.
  logic       core_reset_n;
  logic       apb_reset_n;
  logic       reset_root;
  logic [3:0] reset_column;
  logic       reset_port;
  logic       reset_merge;
  logic       reset_west;
  logic [3:0] column_reset_n;
  logic       port_reset_n;
  logic       merge_reset_n;
  logic       west_reset_n;

  mfa_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  mfa_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_async_n(apb_presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_root <= 1'b0;
    end else begin
      reset_root <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_root) begin
      reset_column <= '0;
      reset_port <= 1'b0;
      reset_merge <= 1'b0;
      reset_west <= 1'b0;
    end else begin
      reset_column <= '1;
      reset_port <= 1'b1;
      reset_merge <= 1'b1;
      reset_west <= 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_reset
    mfa_scan_bypass u_bypass (
      .scan_mode(scan_mode),
      .functional(reset_column[c]),
      .test(core_reset_n),
      .selected(column_reset_n[c])
    );
  end

  mfa_scan_bypass u_port_reset (
    .scan_mode(scan_mode),
    .functional(reset_port),
    .test(core_reset_n),
    .selected(port_reset_n)
  );

  mfa_scan_bypass u_merge_reset (
    .scan_mode(scan_mode),
    .functional(reset_merge),
    .test(core_reset_n),
    .selected(merge_reset_n)
  );

  mfa_scan_bypass u_west_reset (
    .scan_mode(scan_mode),
    .functional(reset_west),
    .test(core_reset_n),
    .selected(west_reset_n)
  );

  // Top chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[35:0];
  assign scan_out[35:0] = '0;

  // Slice ports, slice s in bits [s*W +: W]
  logic [7:0]    arr_valid;
  logic [7:0]    arr_ready;
  logic [759:0]  arr_data;
  logic [7:0]    copy0_valid;
  logic [7:0]    copy0_ready;
  logic [383:0]  copy0_data;
  logic [7:0]    copy1_valid;
  logic [7:0]    copy1_ready;
  logic [383:0]  copy1_data;
  logic [7:0]    frm_valid;
  logic [7:0]    frm_ready;
  logic [1023:0] frm_data;
  logic [7:0]    free_valid;
  logic [7:0]    free_ready;
  logic [191:0]  free_data;
  logic [7:0]    dbg_rsp_valid;
  logic [255:0]  dbg_rsp_state;
  logic [511:0]  dbg_rsp_residue;
  logic [7:0]    dbg_idle;
  logic [7:0]    dbg_init_busy;
  logic [31:0]   bist_fail;

  // Dispatcher
  logic arrival_hold;
  logic dispatcher_empty;

  mfa_dispatcher u_dispatcher (
    .clk(clk),
    .sync_rst_n(core_reset_n),
    .rst_n(port_reset_n),
    .column_rst_n(column_reset_n),
    .scan_en(scan_en),
    .desc0_valid(desc0_valid),
    .desc0_ready(desc0_ready),
    .desc0_data(desc0_data),
    .desc1_valid(desc1_valid),
    .desc1_ready(desc1_ready),
    .desc1_data(desc1_data),
    .hold(arrival_hold),
    .empty(dispatcher_empty),
    .arr_valid(arr_valid),
    .arr_ready(arr_ready),
    .arr_data(arr_data)
  );

  // Eligibility broadcast
  logic         elig_seen;
  logic [3:0]   column_elig_valid;
  logic [255:0] column_elig_vector;

  mfa_elig_broadcast u_elig_broadcast (
    .clk(clk),
    .sync_rst_n(core_reset_n),
    .rst_n(port_reset_n),
    .column_rst_n(column_reset_n),
    .scan_en(scan_en),
    .elig_valid(elig_valid),
    .elig_ready(elig_ready),
    .elig_vector(elig_vector),
    .seen(elig_seen),
    .column_valid(column_elig_valid),
    .column_vector(column_elig_vector)
  );

  // Output merge
  logic merge_idle;

  mfa_output_merge u_output_merge (
    .clk(clk),
    .rst_n(merge_reset_n),
    .scan_en(scan_en),
    .copy0_valid(copy0_valid),
    .copy0_ready(copy0_ready),
    .copy0_data(copy0_data),
    .copy1_valid(copy1_valid),
    .copy1_ready(copy1_ready),
    .copy1_data(copy1_data),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_data(free_data),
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
    .idle(merge_idle)
  );

  // APB slave and register file
  logic        core_active;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  mfa_apb_slave u_apb_slave (
    .clk(apb_pclk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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
  logic [3:0]   column_rsp_valid;
  logic [127:0] column_rsp_state;
  logic [255:0] column_rsp_residue;
  logic [7:0]   slice_idle;
  logic [7:0]   slice_init_busy;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [15:0]  bist_cycles;
  logic [31:0]  bist_result;

  mfa_registers u_registers (
    .clk(clk),
    .rst_n(west_reset_n),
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
    .bist_fail(bist_result),
    .arrival_hold(arrival_hold)
  );

  // BIST controller. Its command passes the controller's own register, the
  // column register and the slice pin register. The slice results come back
  // through the column register and the gather register below.
  logic        bist_active;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [31:0] slice_fail;
  logic [31:0] column_fail;

  always_ff @(posedge clk) begin
    if (!west_reset_n) begin
      slice_fail <= '0;
    end else begin
      slice_fail <= column_fail;
    end
  end

  mfa_bist_controller #(
    .BIST_PIPE(3)
  ) u_bist_controller (
    .clk(clk),
    .rst_n(west_reset_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .cycles(bist_cycles),
    .fail(bist_result),
    .slice_fail(slice_fail),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear)
  );

  // Column registers of the slice control ports
  logic [7:0] slice_sweep_interval [4];
  logic [1:0] slice_idle_limit [4];
  logic       slice_drain [4];
  logic [1:0] slice_dbg_req_valid [4];
  logic [7:0] slice_dbg_req_queue [4];
  logic       slice_bist_active [4];
  logic       slice_bist_valid [4];
  logic       slice_bist_write [4];
  logic [7:0] slice_bist_addr [4];
  logic [1:0] slice_bist_pattern [4];
  logic       slice_bist_clear [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int NEAR = column;
    localparam int FAR = column + 4;

    logic [1:0] idle;
    logic [1:0] init_busy;
    logic [7:0] fail;

    mfa_column_control u_column_control (
      .clk(clk),
      .rst_n(column_reset_n[column]),
      .scan_en(scan_en),
      .cfg_sweep_interval(cfg_sweep_interval),
      .cfg_idle_limit(cfg_idle_limit),
      .cfg_drain(cfg_drain),
      .dbg_req_valid({dbg_req_valid[FAR], dbg_req_valid[NEAR]}),
      .dbg_req_queue(dbg_req_queue),
      .bist_active(bist_active),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_clear(bist_clear),
      .slice_cfg_sweep_interval(slice_sweep_interval[column]),
      .slice_cfg_idle_limit(slice_idle_limit[column]),
      .slice_cfg_drain(slice_drain[column]),
      .slice_dbg_req_valid(slice_dbg_req_valid[column]),
      .slice_dbg_req_queue(slice_dbg_req_queue[column]),
      .slice_bist_active(slice_bist_active[column]),
      .slice_bist_valid(slice_bist_valid[column]),
      .slice_bist_write(slice_bist_write[column]),
      .slice_bist_addr(slice_bist_addr[column]),
      .slice_bist_pattern(slice_bist_pattern[column]),
      .slice_bist_clear(slice_bist_clear[column]),
      .slice_dbg_rsp_valid({dbg_rsp_valid[FAR], dbg_rsp_valid[NEAR]}),
      .slice_dbg_rsp_state({dbg_rsp_state[FAR*32 +: 32], dbg_rsp_state[NEAR*32 +: 32]}),
      .slice_dbg_rsp_residue({dbg_rsp_residue[FAR*64 +: 64], dbg_rsp_residue[NEAR*64 +: 64]}),
      .slice_dbg_idle({dbg_idle[FAR], dbg_idle[NEAR]}),
      .slice_dbg_init_busy({dbg_init_busy[FAR], dbg_init_busy[NEAR]}),
      .slice_bist_fail({bist_fail[FAR*4 +: 4], bist_fail[NEAR*4 +: 4]}),
      .dbg_rsp_valid(column_rsp_valid[column]),
      .dbg_rsp_state(column_rsp_state[column*32 +: 32]),
      .dbg_rsp_residue(column_rsp_residue[column*64 +: 64]),
      .idle(idle),
      .init_busy(init_busy),
      .bist_fail(fail)
    );

    assign slice_idle[NEAR] = idle[0];
    assign slice_idle[FAR] = idle[1];
    assign slice_init_busy[NEAR] = init_busy[0];
    assign slice_init_busy[FAR] = init_busy[1];
    assign column_fail[NEAR*4 +: 4] = fail[3:0];
    assign column_fail[FAR*4 +: 4] = fail[7:4];
  end

  // Slices
  mfa_slice u_slice0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .slice_id(3'd0),
    .arr_valid(arr_valid[0]),
    .arr_ready(arr_ready[0]),
    .arr_data(arr_data[0*95 +: 95]),
    .elig_valid(column_elig_valid[0]),
    .elig_vector(column_elig_vector[0*64 +: 64]),
    .copy0_valid(copy0_valid[0]),
    .copy0_ready(copy0_ready[0]),
    .copy0_data(copy0_data[0*48 +: 48]),
    .copy1_valid(copy1_valid[0]),
    .copy1_ready(copy1_ready[0]),
    .copy1_data(copy1_data[0*48 +: 48]),
    .frm_valid(frm_valid[0]),
    .frm_ready(frm_ready[0]),
    .frm_data(frm_data[0*128 +: 128]),
    .free_valid(free_valid[0]),
    .free_ready(free_ready[0]),
    .free_data(free_data[0*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[0]),
    .cfg_idle_limit(slice_idle_limit[0]),
    .cfg_drain(slice_drain[0]),
    .dbg_req_valid(slice_dbg_req_valid[0][0]),
    .dbg_req_queue(slice_dbg_req_queue[0]),
    .dbg_rsp_valid(dbg_rsp_valid[0]),
    .dbg_rsp_state(dbg_rsp_state[0*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[0*64 +: 64]),
    .dbg_idle(dbg_idle[0]),
    .dbg_init_busy(dbg_init_busy[0]),
    .bist_active(slice_bist_active[0]),
    .bist_valid(slice_bist_valid[0]),
    .bist_write(slice_bist_write[0]),
    .bist_addr(slice_bist_addr[0]),
    .bist_pattern(slice_bist_pattern[0]),
    .bist_clear(slice_bist_clear[0]),
    .bist_fail(bist_fail[0*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[36 +: 16]),
    .scan_out(scan_out[36 +: 16])
  );

  mfa_slice u_slice1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .slice_id(3'd1),
    .arr_valid(arr_valid[1]),
    .arr_ready(arr_ready[1]),
    .arr_data(arr_data[1*95 +: 95]),
    .elig_valid(column_elig_valid[1]),
    .elig_vector(column_elig_vector[1*64 +: 64]),
    .copy0_valid(copy0_valid[1]),
    .copy0_ready(copy0_ready[1]),
    .copy0_data(copy0_data[1*48 +: 48]),
    .copy1_valid(copy1_valid[1]),
    .copy1_ready(copy1_ready[1]),
    .copy1_data(copy1_data[1*48 +: 48]),
    .frm_valid(frm_valid[1]),
    .frm_ready(frm_ready[1]),
    .frm_data(frm_data[1*128 +: 128]),
    .free_valid(free_valid[1]),
    .free_ready(free_ready[1]),
    .free_data(free_data[1*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[1]),
    .cfg_idle_limit(slice_idle_limit[1]),
    .cfg_drain(slice_drain[1]),
    .dbg_req_valid(slice_dbg_req_valid[1][0]),
    .dbg_req_queue(slice_dbg_req_queue[1]),
    .dbg_rsp_valid(dbg_rsp_valid[1]),
    .dbg_rsp_state(dbg_rsp_state[1*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[1*64 +: 64]),
    .dbg_idle(dbg_idle[1]),
    .dbg_init_busy(dbg_init_busy[1]),
    .bist_active(slice_bist_active[1]),
    .bist_valid(slice_bist_valid[1]),
    .bist_write(slice_bist_write[1]),
    .bist_addr(slice_bist_addr[1]),
    .bist_pattern(slice_bist_pattern[1]),
    .bist_clear(slice_bist_clear[1]),
    .bist_fail(bist_fail[1*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[52 +: 16]),
    .scan_out(scan_out[52 +: 16])
  );

  mfa_slice u_slice2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .slice_id(3'd2),
    .arr_valid(arr_valid[2]),
    .arr_ready(arr_ready[2]),
    .arr_data(arr_data[2*95 +: 95]),
    .elig_valid(column_elig_valid[2]),
    .elig_vector(column_elig_vector[2*64 +: 64]),
    .copy0_valid(copy0_valid[2]),
    .copy0_ready(copy0_ready[2]),
    .copy0_data(copy0_data[2*48 +: 48]),
    .copy1_valid(copy1_valid[2]),
    .copy1_ready(copy1_ready[2]),
    .copy1_data(copy1_data[2*48 +: 48]),
    .frm_valid(frm_valid[2]),
    .frm_ready(frm_ready[2]),
    .frm_data(frm_data[2*128 +: 128]),
    .free_valid(free_valid[2]),
    .free_ready(free_ready[2]),
    .free_data(free_data[2*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[2]),
    .cfg_idle_limit(slice_idle_limit[2]),
    .cfg_drain(slice_drain[2]),
    .dbg_req_valid(slice_dbg_req_valid[2][0]),
    .dbg_req_queue(slice_dbg_req_queue[2]),
    .dbg_rsp_valid(dbg_rsp_valid[2]),
    .dbg_rsp_state(dbg_rsp_state[2*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[2*64 +: 64]),
    .dbg_idle(dbg_idle[2]),
    .dbg_init_busy(dbg_init_busy[2]),
    .bist_active(slice_bist_active[2]),
    .bist_valid(slice_bist_valid[2]),
    .bist_write(slice_bist_write[2]),
    .bist_addr(slice_bist_addr[2]),
    .bist_pattern(slice_bist_pattern[2]),
    .bist_clear(slice_bist_clear[2]),
    .bist_fail(bist_fail[2*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[68 +: 16]),
    .scan_out(scan_out[68 +: 16])
  );

  mfa_slice u_slice3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .slice_id(3'd3),
    .arr_valid(arr_valid[3]),
    .arr_ready(arr_ready[3]),
    .arr_data(arr_data[3*95 +: 95]),
    .elig_valid(column_elig_valid[3]),
    .elig_vector(column_elig_vector[3*64 +: 64]),
    .copy0_valid(copy0_valid[3]),
    .copy0_ready(copy0_ready[3]),
    .copy0_data(copy0_data[3*48 +: 48]),
    .copy1_valid(copy1_valid[3]),
    .copy1_ready(copy1_ready[3]),
    .copy1_data(copy1_data[3*48 +: 48]),
    .frm_valid(frm_valid[3]),
    .frm_ready(frm_ready[3]),
    .frm_data(frm_data[3*128 +: 128]),
    .free_valid(free_valid[3]),
    .free_ready(free_ready[3]),
    .free_data(free_data[3*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[3]),
    .cfg_idle_limit(slice_idle_limit[3]),
    .cfg_drain(slice_drain[3]),
    .dbg_req_valid(slice_dbg_req_valid[3][0]),
    .dbg_req_queue(slice_dbg_req_queue[3]),
    .dbg_rsp_valid(dbg_rsp_valid[3]),
    .dbg_rsp_state(dbg_rsp_state[3*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[3*64 +: 64]),
    .dbg_idle(dbg_idle[3]),
    .dbg_init_busy(dbg_init_busy[3]),
    .bist_active(slice_bist_active[3]),
    .bist_valid(slice_bist_valid[3]),
    .bist_write(slice_bist_write[3]),
    .bist_addr(slice_bist_addr[3]),
    .bist_pattern(slice_bist_pattern[3]),
    .bist_clear(slice_bist_clear[3]),
    .bist_fail(bist_fail[3*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[84 +: 16]),
    .scan_out(scan_out[84 +: 16])
  );

  mfa_slice u_slice4 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .slice_id(3'd4),
    .arr_valid(arr_valid[4]),
    .arr_ready(arr_ready[4]),
    .arr_data(arr_data[4*95 +: 95]),
    .elig_valid(column_elig_valid[0]),
    .elig_vector(column_elig_vector[0*64 +: 64]),
    .copy0_valid(copy0_valid[4]),
    .copy0_ready(copy0_ready[4]),
    .copy0_data(copy0_data[4*48 +: 48]),
    .copy1_valid(copy1_valid[4]),
    .copy1_ready(copy1_ready[4]),
    .copy1_data(copy1_data[4*48 +: 48]),
    .frm_valid(frm_valid[4]),
    .frm_ready(frm_ready[4]),
    .frm_data(frm_data[4*128 +: 128]),
    .free_valid(free_valid[4]),
    .free_ready(free_ready[4]),
    .free_data(free_data[4*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[0]),
    .cfg_idle_limit(slice_idle_limit[0]),
    .cfg_drain(slice_drain[0]),
    .dbg_req_valid(slice_dbg_req_valid[0][1]),
    .dbg_req_queue(slice_dbg_req_queue[0]),
    .dbg_rsp_valid(dbg_rsp_valid[4]),
    .dbg_rsp_state(dbg_rsp_state[4*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[4*64 +: 64]),
    .dbg_idle(dbg_idle[4]),
    .dbg_init_busy(dbg_init_busy[4]),
    .bist_active(slice_bist_active[0]),
    .bist_valid(slice_bist_valid[0]),
    .bist_write(slice_bist_write[0]),
    .bist_addr(slice_bist_addr[0]),
    .bist_pattern(slice_bist_pattern[0]),
    .bist_clear(slice_bist_clear[0]),
    .bist_fail(bist_fail[4*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[100 +: 16]),
    .scan_out(scan_out[100 +: 16])
  );

  mfa_slice u_slice5 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .slice_id(3'd5),
    .arr_valid(arr_valid[5]),
    .arr_ready(arr_ready[5]),
    .arr_data(arr_data[5*95 +: 95]),
    .elig_valid(column_elig_valid[1]),
    .elig_vector(column_elig_vector[1*64 +: 64]),
    .copy0_valid(copy0_valid[5]),
    .copy0_ready(copy0_ready[5]),
    .copy0_data(copy0_data[5*48 +: 48]),
    .copy1_valid(copy1_valid[5]),
    .copy1_ready(copy1_ready[5]),
    .copy1_data(copy1_data[5*48 +: 48]),
    .frm_valid(frm_valid[5]),
    .frm_ready(frm_ready[5]),
    .frm_data(frm_data[5*128 +: 128]),
    .free_valid(free_valid[5]),
    .free_ready(free_ready[5]),
    .free_data(free_data[5*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[1]),
    .cfg_idle_limit(slice_idle_limit[1]),
    .cfg_drain(slice_drain[1]),
    .dbg_req_valid(slice_dbg_req_valid[1][1]),
    .dbg_req_queue(slice_dbg_req_queue[1]),
    .dbg_rsp_valid(dbg_rsp_valid[5]),
    .dbg_rsp_state(dbg_rsp_state[5*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[5*64 +: 64]),
    .dbg_idle(dbg_idle[5]),
    .dbg_init_busy(dbg_init_busy[5]),
    .bist_active(slice_bist_active[1]),
    .bist_valid(slice_bist_valid[1]),
    .bist_write(slice_bist_write[1]),
    .bist_addr(slice_bist_addr[1]),
    .bist_pattern(slice_bist_pattern[1]),
    .bist_clear(slice_bist_clear[1]),
    .bist_fail(bist_fail[5*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[116 +: 16]),
    .scan_out(scan_out[116 +: 16])
  );

  mfa_slice u_slice6 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .slice_id(3'd6),
    .arr_valid(arr_valid[6]),
    .arr_ready(arr_ready[6]),
    .arr_data(arr_data[6*95 +: 95]),
    .elig_valid(column_elig_valid[2]),
    .elig_vector(column_elig_vector[2*64 +: 64]),
    .copy0_valid(copy0_valid[6]),
    .copy0_ready(copy0_ready[6]),
    .copy0_data(copy0_data[6*48 +: 48]),
    .copy1_valid(copy1_valid[6]),
    .copy1_ready(copy1_ready[6]),
    .copy1_data(copy1_data[6*48 +: 48]),
    .frm_valid(frm_valid[6]),
    .frm_ready(frm_ready[6]),
    .frm_data(frm_data[6*128 +: 128]),
    .free_valid(free_valid[6]),
    .free_ready(free_ready[6]),
    .free_data(free_data[6*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[2]),
    .cfg_idle_limit(slice_idle_limit[2]),
    .cfg_drain(slice_drain[2]),
    .dbg_req_valid(slice_dbg_req_valid[2][1]),
    .dbg_req_queue(slice_dbg_req_queue[2]),
    .dbg_rsp_valid(dbg_rsp_valid[6]),
    .dbg_rsp_state(dbg_rsp_state[6*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[6*64 +: 64]),
    .dbg_idle(dbg_idle[6]),
    .dbg_init_busy(dbg_init_busy[6]),
    .bist_active(slice_bist_active[2]),
    .bist_valid(slice_bist_valid[2]),
    .bist_write(slice_bist_write[2]),
    .bist_addr(slice_bist_addr[2]),
    .bist_pattern(slice_bist_pattern[2]),
    .bist_clear(slice_bist_clear[2]),
    .bist_fail(bist_fail[6*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[132 +: 16]),
    .scan_out(scan_out[132 +: 16])
  );

  mfa_slice u_slice7 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .slice_id(3'd7),
    .arr_valid(arr_valid[7]),
    .arr_ready(arr_ready[7]),
    .arr_data(arr_data[7*95 +: 95]),
    .elig_valid(column_elig_valid[3]),
    .elig_vector(column_elig_vector[3*64 +: 64]),
    .copy0_valid(copy0_valid[7]),
    .copy0_ready(copy0_ready[7]),
    .copy0_data(copy0_data[7*48 +: 48]),
    .copy1_valid(copy1_valid[7]),
    .copy1_ready(copy1_ready[7]),
    .copy1_data(copy1_data[7*48 +: 48]),
    .frm_valid(frm_valid[7]),
    .frm_ready(frm_ready[7]),
    .frm_data(frm_data[7*128 +: 128]),
    .free_valid(free_valid[7]),
    .free_ready(free_ready[7]),
    .free_data(free_data[7*24 +: 24]),
    .cfg_sweep_interval(slice_sweep_interval[3]),
    .cfg_idle_limit(slice_idle_limit[3]),
    .cfg_drain(slice_drain[3]),
    .dbg_req_valid(slice_dbg_req_valid[3][1]),
    .dbg_req_queue(slice_dbg_req_queue[3]),
    .dbg_rsp_valid(dbg_rsp_valid[7]),
    .dbg_rsp_state(dbg_rsp_state[7*32 +: 32]),
    .dbg_rsp_residue(dbg_rsp_residue[7*64 +: 64]),
    .dbg_idle(dbg_idle[7]),
    .dbg_init_busy(dbg_init_busy[7]),
    .bist_active(slice_bist_active[3]),
    .bist_valid(slice_bist_valid[3]),
    .bist_write(slice_bist_write[3]),
    .bist_addr(slice_bist_addr[3]),
    .bist_pattern(slice_bist_pattern[3]),
    .bist_clear(slice_bist_clear[3]),
    .bist_fail(bist_fail[7*4 +: 4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[148 +: 16]),
    .scan_out(scan_out[148 +: 16])
  );

endmodule
