// FIFO and skid buffer against a queue model, with random valid and ready
module common_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // FIFO
  logic             fifo_in_valid;
  logic             fifo_in_ready;
  logic [WIDTH-1:0] fifo_in_data;
  logic             fifo_out_valid;
  logic             fifo_out_ready;
  logic [WIDTH-1:0] fifo_out_data;
  logic [2:0]       fifo_count;

  mfa_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(fifo_in_valid),
    .in_ready(fifo_in_ready),
    .in_data(fifo_in_data),
    .out_valid(fifo_out_valid),
    .out_ready(fifo_out_ready),
    .out_data(fifo_out_data),
    .count(fifo_count)
  );

  // Skid buffer
  logic             skid_in_valid;
  logic             skid_in_ready;
  logic [WIDTH-1:0] skid_in_data;
  logic             skid_out_valid;
  logic             skid_out_ready;
  logic [WIDTH-1:0] skid_out_data;

  mfa_skid #(.WIDTH(WIDTH)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(skid_in_valid),
    .in_ready(skid_in_ready),
    .in_data(skid_in_data),
    .out_valid(skid_out_valid),
    .out_ready(skid_out_ready),
    .out_data(skid_out_data)
  );

  logic [WIDTH-1:0] fifo_model[$];
  logic [WIDTH-1:0] skid_model[$];
  int               fifo_words = 0;
  int               skid_words = 0;
  int               skid_full_rate = 0;

  // Stimulus and check, sampled just before each rising edge
  initial begin
    fifo_in_valid = 1'b0;
    fifo_out_ready = 1'b0;
    fifo_in_data = '0;
    skid_in_valid = 1'b0;
    skid_out_ready = 1'b0;
    skid_in_data = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 4000; cycle++) begin
      int phase;
      phase = cycle / 1000;

      @(negedge clk);
      fifo_in_valid = ($urandom_range(3) < ((phase == 1) ? 3 : 2));
      fifo_out_ready = ($urandom_range(3) < ((phase == 2) ? 3 : (phase == 1) ? 1 : 2));
      fifo_in_data = WIDTH'($urandom);
      skid_in_valid = (phase == 3) ? 1'b1 : ($urandom_range(3) != 0);
      skid_out_ready = (phase == 3) ? 1'b1 : ($urandom_range(1) != 0);
      skid_in_data = WIDTH'($urandom);

      #2;
      if (fifo_count != 3'(fifo_model.size())) begin
        $error("fifo count %0d, expected %0d", fifo_count, fifo_model.size());
        errors++;
      end
      if (fifo_in_ready != (fifo_model.size() < DEPTH) || fifo_out_valid != (fifo_model.size() > 0)) begin
        $error("fifo flags wrong at %0d words", fifo_model.size());
        errors++;
      end
      if (fifo_out_valid && fifo_out_ready) begin
        if (fifo_out_data != fifo_model.pop_front()) begin
          $error("fifo data %h wrong", fifo_out_data);
          errors++;
        end
        fifo_words++;
      end
      if (fifo_in_valid && fifo_in_ready) begin
        fifo_model.push_back(fifo_in_data);
      end

      if (skid_out_valid != (skid_model.size() > 0) || skid_model.size() > 2) begin
        $error("skid valid wrong at %0d words", skid_model.size());
        errors++;
      end
      if (skid_out_valid && skid_out_ready) begin
        if (skid_out_data != skid_model.pop_front()) begin
          $error("skid data %h wrong", skid_out_data);
          errors++;
        end
        skid_words++;
        if (phase == 3) begin
          skid_full_rate++;
        end
      end
      if (skid_in_valid && skid_in_ready) begin
        skid_model.push_back(skid_in_data);
      end
    end

    // Full rate through the skid buffer when both sides are always ready
    if (skid_full_rate < 995) begin
      $error("skid passed %0d words in 1000 cycles", skid_full_rate);
      errors++;
    end
    $display("fifo words %0d, skid words %0d", fifo_words, skid_words);
    if (errors == 0 && fifo_words > 1000 && skid_words > 1000) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
