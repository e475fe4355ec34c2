// March C- engine for the ten SRAMs
// While mbist_en is high and the core is out of reset, the engine runs March
// C- over the hop SRAMs 0 to 3, then 4 to 7, then the two aperture SRAMs, each
// group with a solid and then a checkerboard background. The SRAM wrappers
// make the data and compare it, and the engine only collects their mismatch
// flags. mbist_done and mbist_fail hold until mbist_en falls or a core reset.
module mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_se,
  input  logic       mbist_en,
  output logic [9:0] bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic [1:0] bist_pattern,
  output logic       bist_check,
  input  logic [9:0] bist_mismatch,
  output logic       mbist_done,
  output logic       mbist_fail
);

  // A read issued from the state in cycle c returns its mismatch flag in
  // cycle c+3: one cycle in the output registers and two in the wrapper.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       enable_sync;
  logic       active;
  logic [1:0] drain;
  logic       start;
  logic       stop;
  logic       unit_enable;
  logic       gated_clk;

  logic       background;
  logic [1:0] group;
  logic [2:0] element;
  logic       op;
  logic [7:0] address;

  logic       two_ops;
  logic       down;
  logic       next_down;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic       last_group;
  logic       read_op;
  logic       value;
  logic [2:0] group_select;
  logic [2:0] group_enable;

  // mbist_en is a static pin, but the start still goes through a synchronizer.
  sync_bit u_enable_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (mbist_en),
    .sync_out (enable_sync)
  );

  assign start = enable_sync & ~active & ~mbist_done & (drain == 2'd0);
  assign stop  = ~enable_sync & (active | mbist_done | mbist_fail | (drain != 2'd0) | (bist_ce != '0));

  // Unit clock
  assign unit_enable = rst | start | stop | active | (drain != 2'd0);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Element decode
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign next_down    = (element == 3'd2) | (element == 3'd3);
  assign last_op      = ~two_ops | op;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == 3'd5;
  assign last_group   = group == 2'd2;
  assign read_op      = (two_ops & ~op) | last_element;

  always_comb begin
    case (element)
      3'd1, 3'd3: value = op;
      3'd2, 3'd4: value = ~op;
      default:    value = 1'b0;
    endcase
  end

  always_comb begin
    case (group)
      2'd0:    group_select = 3'b001;
      2'd1:    group_select = 3'b010;
      default: group_select = 3'b100;
    endcase
  end

  // March sequence
  always_ff @(posedge gated_clk) begin
    if (rst || !enable_sync) begin
      active <= 1'b0;
      drain  <= '0;
    end else if (start) begin
      active     <= 1'b1;
      background <= 1'b0;
      group      <= '0;
      element    <= '0;
      op         <= 1'b0;
      address    <= '0;
    end else if (active) begin
      op <= ~last_op;
      if (last_op) begin
        if (!last_address) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end else begin
          address <= next_down ? 8'd255 : 8'd0;
          element <= last_element ? 3'd0 : element + 3'd1;
          if (last_element) begin
            background <= ~background;
            if (background) begin
              group <= group + 2'd1;
              if (last_group) begin
                active <= 1'b0;
                drain  <= DRAIN_CYCLES;
              end
            end
          end
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // BIST port, registered
  always_ff @(posedge gated_clk) begin
    if (rst || !enable_sync || !active) begin
      group_enable <= '0;
      bist_we      <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      group_enable <= group_select;
      bist_we      <= ~read_op;
      bist_check   <= read_op;
    end
  end

  // One enable per group, so that no two flops hold the same bit
  assign bist_ce = {{2{group_enable[2]}}, {4{group_enable[1]}}, {4{group_enable[0]}}};

  always_ff @(posedge gated_clk) begin
    if (active) begin
      bist_addr    <= address;
      bist_pattern <= {background, value};
    end
  end

  // Result
  always_ff @(posedge gated_clk) begin
    if (rst || !enable_sync) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (drain == 2'd1) begin
        mbist_done <= 1'b1;
      end
      if ((active || drain != 2'd0) && bist_mismatch != '0) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
