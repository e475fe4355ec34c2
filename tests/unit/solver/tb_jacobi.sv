// Jacobi core against the model: eigenvalues and eigenvectors bit for bit
module tb_jacobi;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        prepare = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  sweeps_minus_one = '0;
  logic        done;
  logic        load_en = 1'b0;
  logic [5:0]  load_entry = '0;
  logic [21:0] load_re = '0;
  logic [21:0] load_im = '0;
  logic [21:0] diagonal [8];
  logic        read_en = 1'b0;
  logic [2:0]  read_row = '0;
  logic [2:0]  read_slot = '0;
  logic [35:0] read_data;

  jacobi_core dut (.*);

  always #5 clk = ~clk;

  logic [63:0] vectors [0:200000];
  int          position;
  int          errors;
  int          checks;
  int          cases;
  int          cycles;
  int          longest;

  function automatic logic [63:0] next_word();
    next_word = vectors[position];
    position++;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "jacobi_cases.hex";
    $readmemh(path, vectors);
    position = 0;
    errors   = 0;
    checks   = 0;
    longest  = 0;
    cases    = int'(next_word());
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int c = 0; c < cases; c++) begin
      logic [63:0] word;
      sweeps_minus_one <= 3'(next_word());
      @(posedge clk);
      prepare <= 1'b1;
      @(posedge clk);
      prepare <= 1'b0;
      for (int e = 0; e < 36; e++) begin
        word = next_word();
        @(posedge clk);
        load_en    <= 1'b1;
        load_entry <= 6'(e);
        load_re    <= word[21:0];
        load_im    <= word[43:22];
      end
      @(posedge clk);
      load_en <= 1'b0;
      start   <= 1'b1;
      @(posedge clk);
      start  <= 1'b0;
      cycles = 0;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > longest) longest = cycles;
      for (int i = 0; i < 8; i++) begin
        word = next_word();
        checks++;
        if (diagonal[i] !== word[21:0]) begin
          errors++;
          $display("case %0d eigenvalue %0d: rtl %0d model %0d", c, i,
                   $signed(diagonal[i]), $signed(word[21:0]));
        end
      end
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          word = next_word();
          @(posedge clk);
          read_en   <= 1'b1;
          read_row  <= 3'(k);
          read_slot <= 3'(j);
          @(posedge clk);
          read_en <= 1'b0;
          @(negedge clk);
          checks++;
          if (read_data !== word[35:0]) begin
            errors++;
            if (errors < 20) $display("case %0d V(%0d,%0d): rtl %h model %h", c, k, j,
                                      read_data, word[35:0]);
          end
        end
      end
      $display("case %0d: %0d sweeps in %0d cycles", c, sweeps_minus_one + 1, cycles);
    end
    $display("FIGURE jacobi_cycles_max %0d", longest);
    $display("jacobi: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
