// Queue key hash against keys worked out by hand and a bitwise reference
module hash_tb;

  logic [63:0] fanout;
  logic [2:0]  class_id;
  logic [10:0] key;
  int          errors = 0;

  mfa_queue_hash u_hash (
    .fanout(fanout),
    .class_id(class_id),
    .key(key)
  );

  // Fanout bit i sits in chunk i / 11 at place i % 11 and moves up by the
  // chunk number, so it lands on key bit (i % 11 + i / 11) % 11.
  function automatic logic [10:0] reference(logic [63:0] bits, logic [2:0] cls);
    logic [10:0] result;
    result = '0;
    for (int i = 0; i < 64; i++) begin
      if (bits[i]) begin
        result[(i % 11 + i / 11) % 11] ^= 1'b1;
      end
    end
    result[2:0] ^= cls;
    result[10:8] ^= cls;
    return result;
  endfunction

  task automatic check(logic [63:0] bits, logic [2:0] cls, logic [10:0] expected);
    fanout = bits;
    class_id = cls;
    #1;
    if (key !== expected) begin
      $error("fanout %h class %0d: key %h, expected %h", bits, cls, key, expected);
      errors++;
    end
  endtask

  initial begin
    // Worked by hand
    check(64'h3, 3'd0, 11'h003);
    check(64'h0, 3'd0, 11'h000);
    check(64'h0, 3'd5, 11'h505);
    check(64'h3, 3'd7, 11'h704);
    check(64'h1 << 11, 3'd0, 11'h002);
    check(64'h1 << 21, 3'd0, 11'h001);
    check(64'h1 << 44, 3'd1, 11'h111);
    check(64'h1 << 63, 3'd0, 11'h004);
    check({64{1'b1}}, 3'd0, 11'h018);

    // Random fanouts against the bitwise rule
    for (int n = 0; n < 2000; n++) begin
      logic [63:0] bits;
      logic [2:0]  cls;
      bits = {$urandom, $urandom};
      cls = 3'($urandom);
      check(bits, cls, reference(bits, cls));
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
