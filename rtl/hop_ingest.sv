// Hop stream ingest and set admission
// Each accepted tone is checked against the position that ingest expects next
// and written into the hop SRAM of that position, flagged when its own indices
// disagree. hop_ready is a flop that looks one tone ahead, so it never depends
// on hop_valid in the same cycle. A set's first tone waits until its aperture
// buffer is free and the covariance engine will be free when its stitch ends.
module hop_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         hop_valid,
  output logic         hop_ready,
  input  logic [111:0] hop_data,
  input  logic         cfg_loaded,
  input  logic [39:0]  cfg_desc,
  output logic         hw_en,
  output logic [2:0]   hw_sel,
  output logic [7:0]   hw_addr,
  output logic [127:0] hw_data,
  output logic [7:0]   hop_full,
  input  logic         hop_release,
  input  logic [2:0]   hop_release_sel,
  input  logic [1:0]   buf_free,
  input  logic         cov_pending,
  input  logic [15:0]  cov_remaining,
  output logic         set_admit,
  output logic         set_buf,
  output logic [39:0]  set_desc,
  output logic         set_index_error,
  output logic         ingest_buf
);

  // Cycles from an admitted first tone to the end of its set's stitch at one
  // tone per cycle, derived in the dataflow section of the specification.
  localparam logic [15:0] ADMIT_LEAD = 16'd2860;

  logic         accept;
  logic         ready_q;
  logic         admit_ok;
  logic [7:0]   tone;
  logic [2:0]   hop;
  logic [2:0]   hop_next;
  logic         last_tone;
  logic         full_now;
  logic         full_next;
  logic         ready_stay;
  logic         ready_advance;

  logic         tone_valid;
  logic [107:0] tone_word;
  logic [10:0]  tone_position;
  logic         tone_first;
  logic         tone_error;

  logic         gated_clk;
  logic         front_clk;
  logic         unit_enable;
  logic [15:0]  set_number;
  logic         word_error;
  logic [107:0] word_bits;

  // Stream handshake
  assign hop_ready = ready_q & ~rst;
  assign accept    = hop_valid & hop_ready;

  // Position of the next tone
  assign last_tone = &tone;
  assign hop_next  = hop + 3'd1;

  always_ff @(posedge front_clk) begin
    if (rst) begin
      tone <= '0;
      hop  <= '0;
    end else if (accept) begin
      tone <= tone + 8'd1;
      if (last_tone) begin
        hop <= hop_next;
      end
    end
  end

  // The admission terms only move towards admission until this unit admits a
  // set, so sampling them one cycle early never admits a set too soon.
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_ok <= 1'b0;
    end else begin
      admit_ok <= buf_free[~set_number[0]] & ~cov_pending & (cov_remaining <= ADMIT_LEAD);
    end
  end

  // Ready one tone ahead. Only tone 0 of hop 0 waits for admission.
  assign full_now      = hop_full[hop];
  assign full_next     = hop_full[hop_next];
  assign ready_stay    = ~full_now & ((|tone) | (|hop) | admit_ok);
  assign ready_advance = last_tone ? ~full_next & ((hop != 3'd7) | admit_ok) : ~full_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_loaded & (accept ? ready_advance : ready_stay);
    end
  end

  // Stream front. Its own unit-level gate opens on hop_valid, so the word is
  // taken on hop_valid alone, which keeps hop_ready off the wide enable. A
  // word offered while ready is low is offered again.
  clock_gate u_front_gate (
    .clk       (clk),
    .enable    (rst | hop_valid),
    .test_se   (test_se),
    .gated_clk (front_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= accept;
    end
  end

  always_ff @(posedge front_clk) begin
    tone_word     <= hop_data[107:0];
    tone_position <= {hop, tone};
  end

  // Index check against the expected position
  assign tone_first = ~|tone_position;
  assign tone_error = (tone_word[103:96] != tone_position[7:0])
                    | (tone_word[106:104] != tone_position[10:8])
                    | (tone_word[107] != tone_first);

  // Unit clock
  assign unit_enable = rst | tone_valid | hw_en | hop_release;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Hop SRAM write
  always_ff @(posedge clk) begin
    if (rst) begin
      hw_en <= 1'b0;
    end else begin
      hw_en <= tone_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tone_valid) begin
      hw_sel     <= tone_position[10:8];
      hw_addr    <= tone_position[7:0];
      word_bits  <= tone_word;
      word_error <= tone_error;
    end
  end

  assign hw_data = {19'd0, word_error, word_bits};

  // Hop occupancy
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hop_full <= '0;
    end else begin
      if (hop_release) begin
        hop_full[hop_release_sel] <= 1'b0;
      end
      if (hw_en && hw_addr == 8'd255) begin
        hop_full[hw_sel] <= 1'b1;
      end
    end
  end

  // Set admission and errors
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      set_admit       <= 1'b0;
      set_index_error <= 1'b0;
    end else begin
      set_admit       <= tone_valid & tone_first;
      set_index_error <= tone_valid & tone_error;
    end
  end

  // Starts at all ones, so the first admitted set gets number 0.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      set_number <= '1;
    end else if (tone_valid && tone_first) begin
      set_number <= set_number + 16'd1;
    end
  end

  assign set_buf    = set_number[0];
  assign ingest_buf = set_number[0];
  assign set_desc   = {1'b0, cfg_desc[38:16], set_number};

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(hw_en && hop_full[hw_sel]));
      assert (!(hop_release && !hop_full[hop_release_sel]));
    end
  end

endmodule
