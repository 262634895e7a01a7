`timescale 1ns / 1ps

module carry_tb;

  logic [3:0]  a4, b04, b14;
  logic        select4, enable4;
  logic        plain4, muxed4;
  logic [11:0] a12, b012, b112;
  logic        select12, enable12;
  logic        plain12, muxed12;
  logic [3:0]  x4, y4;
  logic        keep_x4, keep_y4;
  logic [4:0]  sum4;
  logic [10:0] x11, y11;
  logic        keep_x11, keep_y11;
  logic [11:0] sum11;
  int          errors;

  carry_le #(.WIDTH(4))                 u_plain4   (.a(a4), .b0(b04), .b1(b14), .select(select4), .enable(enable4), .y(plain4));
  carry_le #(.WIDTH(4), .MUXED(1'b1))   u_muxed4   (.a(a4), .b0(b04), .b1(b14), .select(select4), .enable(enable4), .y(muxed4));
  carry_le #(.WIDTH(12))                u_plain12  (.a(a12), .b0(b012), .b1(b112), .select(select12), .enable(enable12), .y(plain12));
  carry_le #(.WIDTH(12), .MUXED(1'b1))  u_muxed12  (.a(a12), .b0(b012), .b1(b112), .select(select12), .enable(enable12), .y(muxed12));
  carry_add #(.WIDTH(4))                u_add4     (.a(x4), .keep_a(keep_x4), .b(y4), .keep_b(keep_y4), .sum(sum4));
  carry_add #(.WIDTH(11))               u_add11    (.a(x11), .keep_a(keep_x11), .b(y11), .keep_b(keep_y11), .sum(sum11));

  task automatic check(input logic got, input logic want, input string what);
    if (got !== want) begin
      $display("FAIL %s: got %b, expected %b", what, got, want);
      errors++;
      if (errors == 10) $finish;
    end
  endtask

  initial begin
    errors = 0;

    // every input of the four-bit chains
    for (int i = 0; i < 1 << 14; i++) begin
      {a4, b04, b14, select4, enable4} = 14'(i);
      #1;
      check(plain4, enable4 && a4 <= b04, $sformatf("plain4 a %0d b %0d enable %b", a4, b04, enable4));
      check(muxed4, enable4 && a4 <= (select4 ? b14 : b04),
            $sformatf("muxed4 a %0d b0 %0d b1 %0d select %b enable %b", a4, b04, b14, select4, enable4));
    end
    for (int i = 0; i < 1 << 10; i++) begin
      {x4, keep_x4, y4, keep_y4} = 10'(i);
      #1;
      if (sum4 !== 5'(keep_x4 ? x4 : 4'd0) + 5'(keep_y4 ? y4 : 4'd0)) begin
        $display("FAIL add4 %0d %b %0d %b: %0d", x4, keep_x4, y4, keep_y4, sum4);
        errors++;
        if (errors == 10) $finish;
      end
    end

    // the widths of the lane, at random and at the edges
    for (int i = 0; i < 20000; i++) begin
      a12 = 12'($urandom);
      b012 = i % 4 == 0 ? a12 : 12'($urandom);
      b112 = i % 8 == 1 ? a12 : i % 8 == 2 ? a12 - 12'd1 : 12'($urandom);
      {select12, enable12} = 2'($urandom);
      x11 = 11'($urandom);
      y11 = i % 16 == 0 ? 11'h7ff : 11'($urandom);
      {keep_x11, keep_y11} = 2'($urandom);
      #1;
      check(plain12, enable12 && a12 <= b012, $sformatf("plain12 a %0d b %0d", a12, b012));
      check(muxed12, enable12 && a12 <= (select12 ? b112 : b012),
            $sformatf("muxed12 a %0d b0 %0d b1 %0d select %b", a12, b012, b112, select12));
      if (sum11 !== 12'(keep_x11 ? x11 : 11'd0) + 12'(keep_y11 ? y11 : 11'd0)) begin
        $display("FAIL add11 %0d %b %0d %b: %0d", x11, keep_x11, y11, keep_y11, sum11);
        errors++;
        if (errors == 10) $finish;
      end
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
