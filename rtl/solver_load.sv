// Covariance load. The eight diagonal entries are read first to find the
// block exponent that puts the largest one in [2^16, 2^17). All 36 entries
// are then read again, rounded, shifted by that exponent, saturated to 22
// bits and written into the Jacobi matrix registers.
module solver_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic [5:0]  cv_index,
  input  logic [87:0] cv_data,
  output logic        load_en,
  output logic [5:0]  load_entry,
  output logic [21:0] load_re,
  output logic [21:0] load_im,
  output logic [7:0]  exponent,
  output logic        done
);

  localparam logic [21:0] POSITIVE_LIMIT = 22'h1FFFFF;
  localparam logic [21:0] NEGATIVE_LIMIT = 22'h200000;

  // Entry number of diagonal element i
  function automatic logic [5:0] diagonal_entry(input logic [2:0] i);
    case (i)
      3'd0:    return 6'd0;
      3'd1:    return 6'd8;
      3'd2:    return 6'd15;
      3'd3:    return 6'd21;
      3'd4:    return 6'd26;
      3'd5:    return 6'd30;
      3'd6:    return 6'd33;
      default: return 6'd35;
    endcase
  endfunction

  typedef enum logic [1:0] {IDLE, DIAGONAL, EXPONENT, ENTRIES} state_t;

  state_t      state;
  logic [5:0]  count;
  logic        diagonal_valid;
  logic        entry_valid;
  logic [5:0]  entry_number;
  logic [43:0] largest;
  logic [43:0] largest_next;
  logic        largest_set;
  logic [5:0]  msb;
  logic [5:0]  shift;
  logic        shift_right;

  // Read sequence
  always_ff @(posedge clk) begin
    diagonal_valid <= 1'b0;
    entry_valid    <= 1'b0;
    if (rst) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIAGONAL;
            count <= '0;
          end
        end
        DIAGONAL: begin
          diagonal_valid <= 1'b1;
          count          <= count + 6'd1;
          if (count == 6'd7) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          state <= ENTRIES;
          count <= '0;
        end
        ENTRIES: begin
          entry_valid  <= 1'b1;
          entry_number <= count;
          count        <= count + 6'd1;
          if (count == 6'd35) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign cv_index = (state == DIAGONAL) ? diagonal_entry(count[2:0]) : count;

  // Largest diagonal entry, signed compare
  assign largest_next = (diagonal_valid && (!largest_set || $signed(cv_data[43:0]) > $signed(largest))) ?
                        cv_data[43:0] : largest;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      largest_set <= 1'b0;
    end else if (diagonal_valid) begin
      largest_set <= 1'b1;
      largest     <= largest_next;
    end
  end

  // The last diagonal entry arrives in the EXPONENT cycle itself, so the
  // exponent is taken from the compare result rather than the register.
  always_comb begin
    msb = '0;
    if (!largest_next[43]) begin
      for (int b = 0; b < 43; b++) begin
        if (largest_next[b]) msb = 6'(b);
      end
    end
  end

  // Block exponent msb - 16, from -16 to 26
  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      shift_right <= msb >= 6'd16;
      shift       <= (msb >= 6'd16) ? msb - 6'd16 : 6'd16 - msb;
      exponent    <= 8'(msb) - 8'd16;
    end
  end

  // Normalize: round, shift, saturate
  logic        stage_valid;
  logic [5:0]  stage_entry;
  logic        stage_diagonal;
  logic [44:0] rounded_re;
  logic [44:0] rounded_im;
  logic [44:0] half;

  function automatic logic [21:0] normalize(input logic [44:0] value, input logic right,
                                            input logic [5:0] amount);
    logic [60:0] wide;
    wide = right ? 61'($signed(value) >>> amount) : 61'($signed(value)) << amount;
    if ($signed(wide) > $signed(61'(POSITIVE_LIMIT))) return POSITIVE_LIMIT;
    if ($signed(wide) < -$signed(61'(NEGATIVE_LIMIT))) return NEGATIVE_LIMIT;
    return wide[21:0];
  endfunction

  assign half = (shift_right && shift != 6'd0) ? 45'd1 << (shift - 6'd1) : '0;

  always_ff @(posedge clk) begin
    stage_valid <= entry_valid;
    if (entry_valid) begin
      stage_entry    <= entry_number;
      stage_diagonal <= entry_number == diagonal_entry(3'd0) || entry_number == 6'd8 ||
                        entry_number == 6'd15 || entry_number == 6'd21 ||
                        entry_number == 6'd26 || entry_number == 6'd30 ||
                        entry_number == 6'd33 || entry_number == 6'd35;
      rounded_re     <= {cv_data[43], cv_data[43:0]} + half;
      rounded_im     <= {cv_data[87], cv_data[87:44]} + half;
    end
  end

  always_ff @(posedge clk) begin
    load_en <= stage_valid;
    done    <= stage_valid && stage_entry == 6'd35;
    if (stage_valid) begin
      load_entry <= stage_entry;
      load_re    <= normalize(rounded_re, shift_right, shift);
      load_im    <= stage_diagonal ? '0 : normalize(rounded_im, shift_right, shift);
    end
  end

endmodule
