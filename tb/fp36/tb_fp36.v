// fp36 primitives against the bit-exact model vectors
`timescale 1ns / 1ps
`include "fp36_latency.vh"

module tb_fp36;

  localparam MAX_VECTORS = 262144;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg [111:0] add_vec   [0:MAX_VECTORS-1];
  reg [111:0] mul_vec   [0:MAX_VECTORS-1];
  reg [111:0] rmul_vec  [0:MAX_VECTORS-1];
  reg [75:0]  recip_vec [0:MAX_VECTORS-1];
  reg [75:0]  coef_vec  [0:MAX_VECTORS-1];

  integer n_add, n_mul, n_rmul, n_recip, n_coef, n_max;
  reg [1023:0] dir;

  // operands
  reg  [35:0] add_a, add_b, mul_a, mul_b, rmul_a, recip_a, coef_a;
  reg  [25:0] rmul_c;
  wire [35:0] add_y, mul_y, rmul_y, recip_y;
  wire [25:0] coef_y;
  wire        add_sat, mul_sat, rmul_sat, recip_sat, coef_sat;

  fp36_add   u_add   (.clk(clk), .a(add_a), .b(add_b), .y(add_y), .sat(add_sat));
  fp36_mul   u_mul   (.clk(clk), .a(mul_a), .b(mul_b), .y(mul_y), .sat(mul_sat));
  fp36_rmul  u_rmul  (.clk(clk), .c(rmul_c), .a(rmul_a), .y(rmul_y), .sat(rmul_sat));
  fp36_recip u_recip (.clk(clk), .a(recip_a), .y(recip_y), .sat(recip_sat));
  fp36_coef  u_coef  (.clk(clk), .a(coef_a), .y(coef_y), .sat(coef_sat));

  integer cycle = 0;
  integer pass_add = 0, pass_mul = 0, pass_rmul = 0, pass_recip = 0, pass_coef = 0;
  integer fail_add = 0, fail_mul = 0, fail_rmul = 0, fail_recip = 0, fail_coef = 0;
  integer k;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = "build/arith/fp36";
    if (!$value$plusargs("n_add=%d", n_add)) n_add = 0;
    if (!$value$plusargs("n_mul=%d", n_mul)) n_mul = 0;
    if (!$value$plusargs("n_rmul=%d", n_rmul)) n_rmul = 0;
    if (!$value$plusargs("n_recip=%d", n_recip)) n_recip = 0;
    if (!$value$plusargs("n_coef=%d", n_coef)) n_coef = 0;
    if (n_add > 0) $readmemh({dir, "/add.hex"}, add_vec, 0, n_add - 1);
    if (n_mul > 0) $readmemh({dir, "/mul.hex"}, mul_vec, 0, n_mul - 1);
    if (n_rmul > 0) $readmemh({dir, "/rmul.hex"}, rmul_vec, 0, n_rmul - 1);
    if (n_recip > 0) $readmemh({dir, "/recip.hex"}, recip_vec, 0, n_recip - 1);
    if (n_coef > 0) $readmemh({dir, "/coef.hex"}, coef_vec, 0, n_coef - 1);
    n_max = n_add;
    if (n_mul > n_max) n_max = n_mul;
    if (n_rmul > n_max) n_max = n_rmul;
    if (n_recip > n_max) n_max = n_recip;
    if (n_coef > n_max) n_max = n_coef;
  end

  // Drive vector `cycle` during cycle `cycle`; its result is read at the
  // edge that ends cycle `cycle + LAT`.
  always @(posedge clk) begin
    add_a   <= add_vec[cycle % MAX_VECTORS][111:76];
    add_b   <= add_vec[cycle % MAX_VECTORS][75:40];
    mul_a   <= mul_vec[cycle % MAX_VECTORS][111:76];
    mul_b   <= mul_vec[cycle % MAX_VECTORS][75:40];
    rmul_c  <= rmul_vec[cycle % MAX_VECTORS][101:76];
    rmul_a  <= rmul_vec[cycle % MAX_VECTORS][75:40];
    recip_a <= recip_vec[cycle % MAX_VECTORS][75:40];
    coef_a  <= coef_vec[cycle % MAX_VECTORS][75:40];
    cycle   <= cycle + 1;
  end

  // result checks
  always @(posedge clk) begin
    k = cycle - 1 - `FP36_ADD_LAT;
    if (k >= 0 && k < n_add) begin
      if (add_y === add_vec[k][39:4] && add_sat === add_vec[k][0]) pass_add = pass_add + 1;
      else begin
        if (fail_add == 0)
          $display("add %0d: a %h b %h got %h sat %b want %h sat %b", k, add_vec[k][111:76],
                   add_vec[k][75:40], add_y, add_sat, add_vec[k][39:4], add_vec[k][0]);
        fail_add = fail_add + 1;
      end
    end

    k = cycle - 1 - `FP36_MUL_LAT;
    if (k >= 0 && k < n_mul) begin
      if (mul_y === mul_vec[k][39:4] && mul_sat === mul_vec[k][0]) pass_mul = pass_mul + 1;
      else begin
        if (fail_mul == 0)
          $display("mul %0d: a %h b %h got %h sat %b want %h sat %b", k, mul_vec[k][111:76],
                   mul_vec[k][75:40], mul_y, mul_sat, mul_vec[k][39:4], mul_vec[k][0]);
        fail_mul = fail_mul + 1;
      end
    end

    k = cycle - 1 - `FP36_RMUL_LAT;
    if (k >= 0 && k < n_rmul) begin
      if (rmul_y === rmul_vec[k][39:4] && rmul_sat === rmul_vec[k][0]) pass_rmul = pass_rmul + 1;
      else begin
        if (fail_rmul == 0)
          $display("rmul %0d: c %h a %h got %h sat %b want %h sat %b", k, rmul_vec[k][101:76],
                   rmul_vec[k][75:40], rmul_y, rmul_sat, rmul_vec[k][39:4], rmul_vec[k][0]);
        fail_rmul = fail_rmul + 1;
      end
    end

    k = cycle - 1 - `FP36_RECIP_LAT;
    if (k >= 0 && k < n_recip) begin
      if (recip_y === recip_vec[k][39:4] && recip_sat === recip_vec[k][0]) pass_recip = pass_recip + 1;
      else begin
        if (fail_recip == 0)
          $display("recip %0d: a %h got %h sat %b want %h sat %b", k, recip_vec[k][75:40],
                   recip_y, recip_sat, recip_vec[k][39:4], recip_vec[k][0]);
        fail_recip = fail_recip + 1;
      end
    end

    k = cycle - 1 - `FP36_COEF_LAT;
    if (k >= 0 && k < n_coef) begin
      if (coef_y === coef_vec[k][29:4] && coef_sat === coef_vec[k][0]) pass_coef = pass_coef + 1;
      else begin
        if (fail_coef == 0)
          $display("coef %0d: a %h got %h sat %b want %h sat %b", k, coef_vec[k][75:40],
                   coef_y, coef_sat, coef_vec[k][29:4], coef_vec[k][0]);
        fail_coef = fail_coef + 1;
      end
    end

    if (cycle > n_max + 64) finish;
  end

  task finish;
    integer passed, failed;
    begin
      passed = pass_add + pass_mul + pass_rmul + pass_recip + pass_coef;
      failed = fail_add + fail_mul + fail_rmul + fail_recip + fail_coef;
      // a vector that was never compared counts as failed
      failed = failed + (n_add - pass_add - fail_add) + (n_mul - pass_mul - fail_mul)
             + (n_rmul - pass_rmul - fail_rmul) + (n_recip - pass_recip - fail_recip)
             + (n_coef - pass_coef - fail_coef);
      if (n_max == 0) failed = failed + 1;
      $display("add %0d/%0d mul %0d/%0d rmul %0d/%0d recip %0d/%0d coef %0d/%0d vectors passed",
               pass_add, n_add, pass_mul, n_mul, pass_rmul, n_rmul, pass_recip, n_recip,
               pass_coef, n_coef);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "fp36 primitive mismatches");
      $finish;
    end
  endtask

endmodule
