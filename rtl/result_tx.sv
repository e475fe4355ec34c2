// Result word buffer and the result stream port
// Words from the solver go into a six-entry FIFO, and the FIFO drains into
// the output register and a skid register, eight words in all. The FIFO only
// looks at the skid register's state, so res_ready reaches nothing but the
// D inputs of the output and skid registers and the free-entry count.
module result_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_se,
  input  logic        tx_push,
  input  logic [63:0] tx_word,
  output logic [3:0]  tx_free,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        set_sent
);

  localparam int DEPTH = 6;
  localparam logic [3:0] CAPACITY = 4'd8;

  logic [63:0] fifo_data [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  fifo_count;
  logic        pop;
  logic [63:0] head;

  logic        out_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_load;
  logic        transfer;

  logic [3:0]  free_count;
  logic        unit_enable;
  logic        gated_clk;

  // Unit clock, open while any word is held
  assign unit_enable = rst | tx_push | (free_count != CAPACITY);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // FIFO
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tx_push && write_index == 3'(i)) begin
        fifo_data[i] <= tx_word;
      end
    end
  end

  assign pop  = (fifo_count != 3'd0) & ~skid_valid;
  assign head = fifo_data[read_index];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      fifo_count  <= '0;
    end else begin
      if (tx_push) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      fifo_count <= fifo_count + 3'(tx_push) - 3'(pop);
    end
  end

  // Output and skid registers
  assign transfer = res_valid & res_ready;
  assign out_load = ~out_valid | res_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load && (skid_valid || pop)) begin
      out_data <= skid_valid ? skid_data : head;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!out_load && pop) begin
      skid_data <= head;
    end
  end

  // Free entries over FIFO, skid and output register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      free_count <= CAPACITY;
    end else begin
      free_count <= free_count - 4'(tx_push) + 4'(transfer);
    end
  end

  assign tx_free = free_count;

  // Ports, held off while the unit is in reset
  assign res_valid = out_valid & ~rst;
  assign res_data  = out_data;

  // Stays on the root clock, because the last header of a burst can leave the unit idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_sent <= 1'b0;
    end else begin
      set_sent <= transfer & (out_data[63:62] == 2'b10);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tx_push && free_count == 4'd0));
    end
  end

endmodule
