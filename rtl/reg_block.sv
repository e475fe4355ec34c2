// Register port and the clk_reg side of the configuration and status handshakes
// The host's request is answered with a registered one-cycle reg_ack. CTRL and
// THRESHOLD live here and are sent to the core side as one 23-bit word with a
// toggle, held stable until the core side echoes the toggle. The word is sent
// again after a write, after either side leaves reset, and whenever the core
// side reports that it has not loaded a configuration. Status comes back the
// same way from the core side and is kept in a shadow for reads.
module reg_block (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_toggle,
  output logic [22:0] cfg_word,
  input  logic        cfg_echo,
  input  logic        cfg_loaded,
  input  logic        status_toggle,
  input  logic [23:0] status_word,
  output logic        status_echo
);

  localparam logic [31:0] ID_VALUE = 32'h4644_4145;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_STATUS    = 8'h0C;
  localparam logic [7:0] ADDR_ERRORS    = 8'h10;
  localparam logic [7:0] ADDR_SET_COUNT = 8'h14;

  logic        core_in_reset;
  logic        core_loaded;
  logic        cfg_echo_sync;
  logic        status_toggle_sync;
  logic        link_rst;

  logic        ack_q;
  logic        accept;
  logic        write_access;
  logic [31:0] read_value;

  logic        cov_enable;
  logic        solve_enable;
  logic [1:0]  max_paths;
  logic [2:0]  sweeps;
  logic [15:0] threshold;

  logic        cfg_write;
  logic        cfg_idle;
  logic        cfg_idle_q;
  logic        cfg_pending;
  logic        cfg_send;
  logic        core_needs_cfg;

  logic        status_arrival;
  logic [15:0] set_count;
  logic [3:0]  error_count;
  logic        busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic        error_base_valid;
  logic [3:0]  error_base;
  logic        index_event;
  logic        index_error;
  logic [18:0] core_status;

  // Crossings from the core side. They run free of this side's reset, so
  // their outputs are already valid in the first cycle after it.
  sync_bit u_core_rst_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  sync_bit u_cfg_loaded_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_loaded),
    .sync_out (core_loaded)
  );

  sync_bit u_cfg_echo_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_echo),
    .sync_out (cfg_echo_sync)
  );

  sync_bit u_status_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_toggle),
    .sync_out (status_toggle_sync)
  );

  // A core reset restarts the configuration send on this side too
  assign link_rst = rst | core_in_reset;

  // Host request
  assign accept       = reg_req & ~ack_q & ~rst;
  assign write_access = accept & reg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= accept;
    end
  end

  assign reg_ack = ack_q & ~rst;

  always_comb begin
    case (reg_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {21'd0, sweeps, 2'd0, max_paths, 2'd0, solve_enable, cov_enable};
      ADDR_THRESHOLD: read_value = {16'd0, threshold};
      ADDR_STATUS:    read_value = {27'd0, core_status[2:0], core_in_reset, core_loaded};
      ADDR_ERRORS:    read_value = {31'd0, index_error};
      ADDR_SET_COUNT: read_value = {16'd0, core_status[18:3]};
      default:        read_value = '0;
    endcase
  end

  // The core side's status reads as zero while the core is in reset.
  assign core_status = core_in_reset ? '0 : {set_count, busy, mbist_fail, mbist_done};

  // Above bit 15 only the ID register has set bits, so one flop holds them all.
  logic [15:0] read_low;
  logic        read_id;

  always_ff @(posedge clk) begin
    if (accept) begin
      read_low <= reg_write ? 16'd0 : read_value[15:0];
      read_id  <= ~reg_write & (reg_addr == ADDR_ID);
    end
  end

  assign reg_rdata = {ID_VALUE[31:16] & {16{read_id}}, read_low};

  // Configuration copy
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_enable   <= 1'b1;
      solve_enable <= 1'b1;
      max_paths    <= 2'd3;
      sweeps       <= 3'd5;
    end else if (write_access && reg_addr == ADDR_CTRL) begin
      cov_enable   <= reg_wdata[0];
      solve_enable <= reg_wdata[1];
      max_paths    <= reg_wdata[5:4];
      sweeps       <= reg_wdata[10:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 16'h0400;
    end else if (write_access && reg_addr == ADDR_THRESHOLD) begin
      threshold <= reg_wdata[15:0];
    end
  end

  assign cfg_write = write_access & ((reg_addr == ADDR_CTRL) | (reg_addr == ADDR_THRESHOLD));

  // Configuration send
  assign cfg_idle = cfg_echo_sync == cfg_toggle;

  // The echo and cfg_loaded cross on separate synchronizers and may arrive a
  // cycle apart, so cfg_loaded is only trusted after two idle cycles.
  assign core_needs_cfg = cfg_idle & cfg_idle_q & ~core_loaded;
  assign cfg_send       = cfg_pending & cfg_idle & ~link_rst;

  // The toggle moves only with a send, except in a reset of this side while
  // it also sees the core in reset, which gives it a known value after the
  // reset at power-up. The core side takes a toggle moved then as it stands
  // and loads nothing, because it holds off loads during either reset.
  always_ff @(posedge clk) begin
    if (rst && core_in_reset) begin
      cfg_toggle <= 1'b0;
    end else if (cfg_send) begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      cfg_idle_q  <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      cfg_idle_q <= cfg_idle;
      if (cfg_send) begin
        cfg_pending <= cfg_write;
      end else begin
        cfg_pending <= cfg_pending | cfg_write | core_needs_cfg;
      end
    end
  end

  // Held stable from one send to the next
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_word <= {16'h0400, 3'd5, 2'd3, 1'b1, 1'b1};
    end else if (cfg_send) begin
      cfg_word <= {threshold, sweeps, max_paths, solve_enable, cov_enable};
    end
  end

  // Status receive. A core reset does not stop a word from being taken,
  // because the core side sends as soon as it leaves reset, before the
  // core_in_reset synchronizer here has seen the end of it. The core side
  // clears its toggle in a reset of this side, and that change can arrive
  // up to two cycles after the reset ends, so arrivals are ignored for four
  // cycles. The core's first word comes at least seven cycles after the end.
  logic [2:0] status_blank;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_blank <= 3'd4;
    end else if (status_blank != 3'd0) begin
      status_blank <= status_blank - 3'd1;
    end
  end

  assign status_arrival = ~rst & (status_blank == 3'd0) & (status_toggle_sync != status_echo);

  always_ff @(posedge clk) begin
    status_echo <= status_toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_count   <= '0;
      error_count <= '0;
      busy        <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else if (status_arrival) begin
      set_count   <= status_word[15:0];
      error_count <= status_word[19:16];
      busy        <= status_word[20];
      mbist_done  <= status_word[21];
      mbist_fail  <= status_word[22];
    end
  end

  // Index errors. The first word after a reset of this side only sets the
  // base, because ERRORS starts clear. A word marked fresh counts from a core
  // reset, so its error count is compared with zero.
  always_comb begin
    if (!error_base_valid) begin
      error_base = status_word[19:16];
    end else if (status_word[23]) begin
      error_base = 4'd0;
    end else begin
      error_base = error_count;
    end
  end

  assign index_event = status_arrival & (status_word[19:16] != error_base);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_base_valid <= 1'b0;
    end else if (status_arrival) begin
      error_base_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_error <= 1'b0;
    end else if (index_event) begin
      index_error <= 1'b1;
    end else if (write_access && reg_addr == ADDR_ERRORS && reg_wdata[0]) begin
      index_error <= 1'b0;
    end
  end

endmodule
