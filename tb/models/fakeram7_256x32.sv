// Simulation model of fakeram7_256x32 in which a write replaces the word
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] fault_mask;
  string         text;
  string         path;
  int            fault_bit;
  reg [BITS-1:0] word_fault_mask;
  int            word_fault_address;
  int            word_fault_bit;

  // +sram_fault=TEXT holds read bit +sram_fault_bit=N (default 0) at 0 in every instance whose path contains TEXT
  initial begin
    fault_mask = '0;
    fault_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", text)) begin
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      for (int i = 0; i + text.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + text.len() - 1) == text) begin
          fault_mask[fault_bit % BITS] = 1'b1;
        end
      end
      if (fault_mask != '0) begin
        $display("%m: bit %0d stuck at 0", fault_bit % BITS);
      end
    end
  end

  // +sram_word_fault=TEXT holds read bit +sram_word_fault_bit=N at 1 in word +sram_word_fault_address=N only
  initial begin
    word_fault_mask = '0;
    word_fault_address = 0;
    word_fault_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_word_fault=%s", text)) begin
      void'($value$plusargs("sram_word_fault_address=%d", word_fault_address));
      void'($value$plusargs("sram_word_fault_bit=%d", word_fault_bit));
      for (int i = 0; i + text.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + text.len() - 1) == text) begin
          word_fault_mask[word_fault_bit % BITS] = 1'b1;
        end
      end
      if (word_fault_mask != '0) begin
        $display("%m: bit %0d of word %0d stuck at 1", word_fault_bit % BITS, word_fault_address % WORD_DEPTH);
      end
    end
  end

  // Like the kit's model, an unknown address or write enable clears the
  // whole array to X, and a cycle without ce_in leaves X on rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= 'x;
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram7_256x32", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (int'(addr_in) == word_fault_address % WORD_DEPTH) begin
        rd_out <= (mem[addr_in] & ~fault_mask) | word_fault_mask;
      end else begin
        rd_out <= mem[addr_in] & ~fault_mask;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
