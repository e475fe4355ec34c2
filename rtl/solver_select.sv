// Signal eigenvalue selection. The trace is summed and multiplied by the
// threshold bit-serially, the four largest eigenvalues are found by four
// scans of the diagonal (ties go to the lower slot), and the leading ranks
// whose eigenvalue times 2^16 exceeds threshold times trace are counted, up
// to max_paths.
module solver_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [21:0] diagonal [8],
  input  logic [15:0] threshold,
  input  logic [1:0]  max_paths_minus_one,
  output logic        done,
  output logic [2:0]  count,
  output logic [2:0]  rank_slot [4],
  output logic [21:0] largest
);

  typedef enum logic [2:0] {IDLE, TRACE, PRODUCT, SORT, COUNT} state_t;

  state_t      state;
  logic [3:0]  index;
  logic [1:0]  rank;
  logic [24:0] trace;
  logic [40:0] product;
  logic [7:0]  taken;
  logic        have_best;
  logic [21:0] best;
  logic [2:0]  best_slot;
  logic [21:0] rank_value [4];
  logic        counting;
  logic [21:0] candidate;
  logic        better;
  logic [2:0]  winner_slot;
  logic [21:0] winner;
  logic [40:0] scaled;

  assign candidate   = diagonal[index[2:0]];
  assign better      = !taken[index[2:0]] && (!have_best || $signed(candidate) > $signed(best));
  assign winner_slot = better ? index[2:0] : best_slot;
  assign winner      = better ? candidate : best;
  assign scaled      = {{3{rank_value[rank][21]}}, rank_value[rank], 16'h0000};

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TRACE;
            index <= '0;
            trace <= '0;
          end
        end

        // Trace, one eigenvalue a cycle
        TRACE: begin
          trace <= trace + 25'($signed(candidate));
          index <= index + 4'd1;
          if (index == 4'd7) begin
            state   <= PRODUCT;
            index   <= 4'd15;
            product <= '0;
          end
        end

        // Threshold times trace, most significant threshold bit first
        PRODUCT: begin
          product <= {product[39:0], 1'b0} + (threshold[index] ? 41'($signed(trace)) : 41'd0);
          index   <= index - 4'd1;
          if (index == 4'd0) begin
            state     <= SORT;
            index     <= '0;
            rank      <= '0;
            taken     <= '0;
            have_best <= 1'b0;
          end
        end

        // Four scans for the four largest
        SORT: begin
          have_best <= have_best | better;
          best      <= winner;
          best_slot <= winner_slot;
          index     <= index + 4'd1;
          if (index == 4'd7) begin
            rank_slot[rank]     <= winner_slot;
            rank_value[rank]    <= winner;
            taken[winner_slot]  <= 1'b1;
            have_best           <= 1'b0;
            index               <= '0;
            rank                <= rank + 2'd1;
            if (rank == 2'd3) begin
              state    <= COUNT;
              rank     <= '0;
              count    <= '0;
              counting <= 1'b1;
            end
          end
        end

        // Leading ranks above the threshold
        COUNT: begin
          if (counting && $signed(scaled) > $signed(product)) begin
            count <= count + 3'd1;
          end else begin
            counting <= 1'b0;
          end
          rank <= rank + 2'd1;
          if (rank == max_paths_minus_one) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign largest = rank_value[0];

endmodule
