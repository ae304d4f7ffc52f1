`timescale 1ns/1ps

module fp32_add_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] sum;
  logic [31:0] round_in = '0;
  logic [15:0] round_out;

  rsu_fp32_add u_add (
    .stage_clk ({4{clk}}),
    .a         (a),
    .b         (b),
    .sum       (sum)
  );

  rsu_bf16_round u_round (
    .value   (round_in),
    .rounded (round_out)
  );

  always #0.5 clk = ~clk;

  logic [31:0] add_a [MAX_VECTORS];
  logic [31:0] add_b [MAX_VECTORS];
  logic [31:0] add_sum [MAX_VECTORS];
  logic [31:0] round_x [MAX_VECTORS];
  logic [15:0] round_y [MAX_VECTORS];
  int add_count = 0;
  int round_count = 0;
  int passed = 0;
  int failed = 0;

  // vector files: hex fields, lines starting with # are comments
  task automatic load(input string path, input bit is_add);
    int file;
    int fields;
    string line;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fp32_add: 0 passed, 1 failed (cannot open %s)", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (is_add) begin
        fields = $sscanf(line, "%h %h %h", first, second, third);
        if (fields != 3 || add_count == MAX_VECTORS) begin
          $display("fp32_add: 0 passed, 1 failed (bad line in %s: %s)", path, line);
          $fatal(1);
        end
        add_a[add_count] = first;
        add_b[add_count] = second;
        add_sum[add_count] = third;
        add_count++;
      end else begin
        fields = $sscanf(line, "%h %h", first, second);
        if (fields != 2 || round_count == MAX_VECTORS) begin
          $display("fp32_add: 0 passed, 1 failed (bad line in %s: %s)", path, line);
          $fatal(1);
        end
        round_x[round_count] = first;
        round_y[round_count] = second[15:0];
        round_count++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string add_path;
    string round_path;

    if (!$value$plusargs("add_vectors=%s", add_path)) begin
      add_path = "tests/cases/fp32_add.txt";
    end
    if (!$value$plusargs("round_vectors=%s", round_path)) begin
      round_path = "tests/cases/bf16_round.txt";
    end
    load(add_path, 1'b1);
    load(round_path, 1'b0);
    if (add_count == 0 || round_count == 0) begin
      $display("fp32_add: 0 passed, 1 failed (empty vector file)");
      $fatal(1);
    end

    // one pair a cycle, each sum checked LATENCY cycles later
    for (int cycle = 0; cycle < add_count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (sum === add_sum[cycle - LATENCY]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("miss: %08h + %08h = %08h, expected %08h",
                     add_a[cycle - LATENCY], add_b[cycle - LATENCY], sum, add_sum[cycle - LATENCY]);
          end
        end
      end
      if (cycle < add_count) begin
        a = add_a[cycle];
        b = add_b[cycle];
      end
    end

    // rounding is combinational
    for (int index = 0; index < round_count; index++) begin
      round_in = round_x[index];
      #0.1;
      if (round_out === round_y[index]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("miss: bf16(%08h) = %04h, expected %04h", round_x[index], round_out, round_y[index]);
        end
      end
    end

    $display("fp32_add: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
