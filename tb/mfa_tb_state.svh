// Variables and types shared by the processes of mfa_tb

// Register map and reset lengths
localparam logic [11:0] REG_ID          = 12'h000;
localparam logic [11:0] REG_CTRL        = 12'h004;
localparam logic [11:0] REG_SWEEP       = 12'h008;
localparam logic [11:0] REG_STATUS      = 12'h00C;
localparam logic [11:0] REG_BIST_CTRL   = 12'h010;
localparam logic [11:0] REG_BIST_FAIL   = 12'h014;
localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
localparam logic [11:0] REG_DBG_QUEUE   = 12'h020;
localparam logic [11:0] REG_DBG_STATE   = 12'h024;
localparam logic [11:0] REG_DBG_LO      = 12'h028;
localparam logic [11:0] REG_DBG_HI      = 12'h02C;

localparam logic [31:0] ID_VALUE        = 32'h4D46_4101;
localparam logic [31:0] SWEEP_RESET     = 32'h0000_0310;

localparam int RESET_GRACE = 4;
localparam int CLK_RESET_CYCLES = 64;
localparam int BIST_OPERATIONS = 2 * 10 * 256;
localparam int APB_RESET_CYCLES = 4;

// Model state
typedef struct {
  int          count;
  logic [19:0] first;
  logic [2:0]  cls;
  logic [63:0] fanout;
  int          seq_number;
  longint      last_arrival;
  bit          used;
} queue_t;

typedef struct {
  logic [10:0] key;
  logic [19:0] first;
  int          count;
  logic [2:0]  cls;
  logic [63:0] fanout;
  int          seq_number;
  longint      last_arrival;
  longint      closed_at;
  logic [63:0] close_multicast;
  logic [63:0] multicast_seen;
  logic [63:0] copies_seen;
  bit          descriptor_seen;
  bit          freed;
  longint      first_copy_at;
  longint      last_handoff_at;
  longint      freed_at;
} frame_t;

queue_t      queues [2048];
frame_t      frames [int];
longint      empty_cells [int];
logic [10:0] partial_by_first [int];
bit          sweep_may_close [2048];
int          last_frame_index [2048];
int          frames_open = 0;
int          empties_open = 0;
int          closed_order [$];

// Held eligibility, as taken at the port
logic [63:0] held_vector = '0;
bit          held_known = 1'b0;
longint      last_zero [64];
longint      last_one [64];

// Counters
longint      arrivals_total = 0;
longint      copies_total = 0;
longint      frames_total = 0;
longint      frees_total = 0;
longint      errors = 0;
longint      cycle = 0;

// Random streams: 0 stimulus, 1 receivers, 2 reset timing
longint unsigned rng_state [3];

// Descriptor stimulus
typedef struct {
  bit          valid0;
  bit          valid1;
  logic [95:0] data0;
  logic [95:0] data1;
} bundle_t;

bundle_t     stim_q [$];
bit  [1:0]   lane_pending = 2'b00;
logic [19:0] next_cell = 20'h10000;
logic [19:0] last_accepted_cell = '0;
longint      last_accept_cycle = 0;

// Eligibility stimulus
logic [63:0] elig_q [$];
bit          elig_pending = 1'b0;
logic [63:0] scheduler_vector = '0;

// Output receivers
int  frame_ready_percent = 100;
bit  frame_hold_low = 1'b0;
int  free_ready_percent = 100;
bit  free_hold_low = 1'b0;
int  credit_percent [4];
int  credit_owed [4];
int  credit_available [4];

// Shrink latency measurement
bit          measure_armed = 1'b0;
bit          measure_active = 1'b0;
int          measure_destination = 0;
longint      measure_start = 0;
int          measure_latency = 0;
bit          measure_frames [int];
bit          measure_late = 1'b0;
int          shrink_latencies [$];

// Reset tracking
int          reset_edges = 0;
longint      release_cycle = 0;
bit          clk_reset_acted = 1'b0;
bit          apb_reset_acted = 1'b0;
bit          apb_abort = 1'b0;

// Output history for the hold rule
bit          frame_stalled = 1'b0;
logic [127:0] frame_stalled_data;
bit  [1:0]   free_stalled = 2'b00;
logic [23:0] free_stalled_data [2];

// Lane views
wire [3:0]  ucast_valid = {ucast3_valid, ucast2_valid, ucast1_valid, ucast0_valid};
wire [47:0] ucast_data [4];
assign ucast_data[0] = ucast0_data;
assign ucast_data[1] = ucast1_data;
assign ucast_data[2] = ucast2_data;
assign ucast_data[3] = ucast3_data;
logic [3:0] ucast_credit;
assign ucast0_credit = ucast_credit[0];
assign ucast1_credit = ucast_credit[1];
assign ucast2_credit = ucast_credit[2];
assign ucast3_credit = ucast_credit[3];
wire [1:0]  free_valid = {free1_valid, free0_valid};
wire [23:0] free_data [2];
assign free_data[0] = free0_data;
assign free_data[1] = free1_data;
logic [1:0] free_ready;
assign free0_ready = free_ready[0];
assign free1_ready = free_ready[1];

// APB reset edges
int apb_reset_edges = 0;

// APB master
bit     apb_busy = 1'b0;
longint apb_setup_cycle = 0;
real    apb_end_time = 0.0;
int     apb_last_cycles = 0;

int queues_compared = 0;

localparam logic [63:0] UPPER_HALF = 64'hFFFF_FFFF_0000_0000;

bit key_reserved [2048];

// Random pool of sets over all slices
logic [63:0] pool_fanout [$];
logic [2:0]  pool_class [$];

bit background_running = 1'b0;
int background_percent = 0;

// Workload sets: 64 per slice, each with a queue of its own
logic [63:0] set_fanout [8][64];
logic [2:0]  set_class [8][64];
int          set_next [8];
int          stagger_round [8];
int          stagger_index [8];
int          workload_slot = 0;
bit          workload_running = 1'b0;

// Debug read of a queue that is receiving cells: one of the states it passed through
bit          live_recording = 1'b0;
logic [10:0] live_key;
logic [31:0] live_states [$];
logic [63:0] live_residues [$];

// BIST, then traffic
int bist_cycles_seen [$];

// Directed cases written by the Python model
logic [127:0] case_stimulus [0:4095];
logic [255:0] case_expected [0:4095];
logic [255:0] hash_table [0:255];
