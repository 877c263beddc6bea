module tb_fp_pkg;

  import fp_pkg::*;

  int vectors = 0;
  int mismatches = 0;

  initial begin
    string path;
    int file;
    int fields;
    string operation;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] result;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %h %h %h\n", operation, a, b, expected);
      if (fields != 4) begin
        if (!$feof(file))
          $fatal(1, "unreadable vector line after %0d vectors", vectors);
        break;
      end
      vectors++;
      case (operation)
        "gt": result = 32'(f_gt(a, b));
        "ge": result = 32'(f_ge(a, b));
        "lt": result = 32'(f_lt(a, b));
        "le": result = 32'(f_le(a, b));
        "abs": result = f_abs(a);
        "neg": result = f_neg(a);
        "nan": result = 32'(f_is_nan(a));
        "u2f": result = u2f_exact(a[23:0]);
        "scale2": result = f_scale2(a, int'(signed'(b)));
        default: $fatal(1, "unknown operation %s", operation);
      endcase
      if (result !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH %s a=%08h b=%08h result %08h expected %08h", operation, a, b, result, expected);
      end
    end

    $display("SUMMARY fp_pkg vectors %0d mismatches %0d", vectors, mismatches);
    if (mismatches != 0 || vectors == 0)
      $fatal(1, "FAIL");
    $finish;
  end

endmodule
