`timescale 1ns/1ps

module arith_vectors_tb;

  import rsu_fp_pkg::*;

  initial begin
    string path;
    string line;
    int file;
    int fields;
    int line_number;
    int vectors;
    int failed;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] sum;
    bit [31:0] bf16;
    bit [31:0] got_sum;
    bit [15:0] got_bf16;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/arith_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("arith_vectors: cannot open %s", path);
      $display("BENCH FAIL");
      $fatal(1);
    end

    // columns: a b sum bf16, hex, lines starting with # are comments
    vectors = 0;
    failed = 0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%h %h %h %h", a, b, sum, bf16);
      if (fields != 4) begin
        $display("arith_vectors: %s line %0d not read: %s", path, line_number, line);
        failed++;
        continue;
      end
      vectors++;
      got_sum = fp32_add(a, b);
      got_bf16 = fp32_to_bf16(got_sum);
      if (got_sum != sum || got_bf16 != bf16[15:0]) begin
        failed++;
        if (failed <= 20) begin
          $display("arith_vectors: %08h + %08h gives %08h (bf16 %04h), file has %08h (bf16 %04h)",
                   a, b, got_sum, got_bf16, sum, bf16[15:0]);
        end
      end
    end
    $fclose(file);

    $display("arith_vectors: %0d vectors, %0d failed", vectors, failed);
    if (vectors == 0 || failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
