// APB slave in the apb_pclk domain. Each access is held in the request
// registers and handed to the clk domain by a four-phase request and
// acknowledge, and the read data and error come back held stable under the
// acknowledge. While the clk domain is seen in reset, an access ends at once
// with pslverr, and one waiting for its acknowledge is abandoned the same way.
module mfa_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_active,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   pready_q;
  logic   core_ready;
  logic   acknowledge_sync;
  logic   unused_inputs;

  // An access starts on psel alone, so penable is not needed.
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

  // Signals from the clk domain
  mfa_sync u_core_sync (
    .clk(clk),
    .d(core_active),
    .q(core_ready)
  );

  mfa_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // rst_n comes straight from the reset synchronizer, so pready drops as soon
  // as apb_presetn is asserted.
  assign apb_pready = pready_q & rst_n;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
      apb_prdata <= '0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            request_address <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_wdata <= apb_pwdata;
            state <= START;
          end
        end

        // A new request waits until the last acknowledge has fallen.
        START: begin
          if (!core_ready) begin
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= FINISH;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_ready) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= FINISH;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_prdata <= response_data;
            pready_q <= 1'b1;
            apb_pslverr <= response_error;
            state <= FINISH;
          end
        end

        FINISH: begin
          apb_prdata <= '0;
          pready_q <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
