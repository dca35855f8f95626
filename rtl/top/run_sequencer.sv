// Run sequencer
module run_sequencer
  import ibist_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Commands
  input  logic             cmd_valid,
  input  logic [2:0]       cmd_code,
  output logic [3:0]       cmd_status,
  input  logic [19:0]      timeout,
  input  logic             freeze,
  input  logic             bist_busy,
  output logic             freeze_clear,
  output logic             discard,
  output logic             bist_map_start,
  output logic             bist_log_start,

  // Tiles
  input  logic [TILES-1:0] marker_seen,
  input  logic [TILES-1:0] tx_done,
  input  logic [TILES-1:0] rx_done,
  output logic             tile_arm,
  output logic             tile_start,
  output logic [TILES-1:0] tile_abort,

  // Repair map
  input  logic             build_done,
  output logic             build_start,
  output logic             frozen_run,
  output logic [1:0]       next_slot,
  output logic [1:0]       last_slot,
  output logic [7:0]       maps_built,

  // Status
  output logic [1:0]       state,
  output logic             run_done,
  output logic             run_aborted,
  output logic             tx_only,
  output logic [TILES-1:0] missing
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] BUILD = 2'd2;

  localparam logic [2:0] CMD_ARM = 3'd1;
  localparam logic [2:0] CMD_START = 3'd2;
  localparam logic [2:0] CMD_ABORT = 3'd3;
  localparam logic [2:0] CMD_BIST_MAP = 3'd4;
  localparam logic [2:0] CMD_BIST_LOG = 3'd5;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd3;
  localparam logic [3:0] STATUS_FROZEN = 4'd4;

  // Tile status lags a command by nine cycles through the relays, so it is ignored for ten
  localparam logic [3:0] HOLDOFF = 4'd10;

  // Wait until the last recorded event of a frozen run has reached the fail log
  localparam logic [3:0] FREEZE_SETTLE = 4'd12;

  // Events and mismatches of compares made before a tile saw an ABORT reach
  // the center up to 14 cycles after it, and a new run's first mismatch comes
  // 19 cycles after its ARM at the earliest, so both are discarded for 16.
  localparam logic [4:0] DRAIN = 5'd16;

  logic             armed;
  logic             started;
  logic [3:0]       rx_hold;
  logic [3:0]       tx_hold;
  logic [3:0]       freeze_wait;
  logic [4:0]       drain;
  logic [19:0]      timer;
  logic             timer_active;
  logic [TILES-1:0] abort_pending;
  logic             accept_arm;
  logic             accept_start;
  logic             accept_abort;
  logic             rx_settled;
  logic             tx_settled;
  logic [TILES-1:0] marker_valid;
  logic [TILES-1:0] tx_valid;
  logic [TILES-1:0] rx_ok;
  logic [TILES-1:0] tx_ok;
  logic             complete;
  logic             finish;
  logic             timer_expire;
  logic [TILES-1:0] abort_now;

  // Judge the command
  always_comb begin
    cmd_status = STATUS_OK;
    accept_arm = 1'b0;
    accept_start = 1'b0;
    accept_abort = 1'b0;
    bist_map_start = 1'b0;
    bist_log_start = 1'b0;
    if (cmd_valid) begin
      case (cmd_code)
        CMD_ARM: begin
          if (bist_busy || state == BUILD || armed) begin
            cmd_status = STATUS_BUSY;
          end else begin
            accept_arm = 1'b1;
          end
        end
        CMD_START: begin
          if (freeze) begin
            cmd_status = STATUS_FROZEN;
          end else if (bist_busy || state == BUILD || started) begin
            cmd_status = STATUS_BUSY;
          end else begin
            accept_start = 1'b1;
          end
        end
        CMD_ABORT: begin
          accept_abort = (state != BUILD);
        end
        CMD_BIST_MAP: begin
          if (bist_busy || state != IDLE) begin
            cmd_status = STATUS_BUSY;
          end else begin
            bist_map_start = 1'b1;
          end
        end
        CMD_BIST_LOG: begin
          if (bist_busy || state != IDLE) begin
            cmd_status = STATUS_BUSY;
          end else begin
            bist_log_start = 1'b1;
          end
        end
        default: begin
          cmd_status = STATUS_OK;
        end
      endcase
    end
  end

  assign freeze_clear = accept_arm;
  assign discard = (drain != 5'd0);

  // Drain the tile paths after an abort or an arm
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 5'd0;
    end else if (accept_arm || accept_abort) begin
      drain <= DRAIN;
    end else if (discard) begin
      drain <= drain - 5'd1;
    end
  end

  // Completion
  assign rx_settled = (rx_hold == 4'd0);
  assign tx_settled = (tx_hold == 4'd0);
  assign marker_valid = marker_seen & {TILES{rx_settled}};
  assign tx_valid = tx_done & {TILES{tx_settled}};
  assign rx_ok = ~{TILES{armed}} | (rx_done & {TILES{rx_settled}}) | missing;
  assign tx_ok = ~{TILES{started}} | tx_valid;
  assign complete = &rx_ok && &tx_ok && rx_settled && tx_settled;
  assign finish = (state == RUN) && !cmd_valid && (complete || freeze_wait == FREEZE_SETTLE);
  assign timer_expire = (state == RUN) && timer_active && (timer == 20'd1);
  assign abort_now = abort_pending & (~{TILES{started}} | tx_valid);

  // Run state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      started <= 1'b0;
      run_done <= 1'b0;
      run_aborted <= 1'b0;
      tx_only <= 1'b0;
      missing <= '0;
      frozen_run <= 1'b0;
      build_start <= 1'b0;
    end else begin
      build_start <= 1'b0;
      if ((accept_arm || accept_start) && state == IDLE) begin
        state <= RUN;
        run_done <= 1'b0;
        run_aborted <= 1'b0;
        tx_only <= 1'b0;
        missing <= '0;
        frozen_run <= 1'b0;
      end
      if (accept_arm) begin
        armed <= 1'b1;
        missing <= '0;
      end
      if (accept_start) begin
        started <= 1'b1;
      end
      if (timer_expire) begin
        missing <= ~marker_valid;
      end
      if (accept_abort && state == RUN) begin
        state <= IDLE;
        armed <= 1'b0;
        started <= 1'b0;
        run_done <= 1'b1;
        run_aborted <= 1'b1;
      end
      if (finish) begin
        armed <= 1'b0;
        started <= 1'b0;
        frozen_run <= freeze;
        if (armed) begin
          state <= BUILD;
          build_start <= 1'b1;
        end else begin
          state <= IDLE;
          run_done <= 1'b1;
          tx_only <= 1'b1;
        end
      end
      if (build_done && state == BUILD) begin
        state <= IDLE;
        run_done <= 1'b1;
      end
    end
  end

  // Status holdoff and freeze settling
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_hold <= 4'd0;
      tx_hold <= 4'd0;
      freeze_wait <= 4'd0;
    end else begin
      if (accept_arm) begin
        rx_hold <= HOLDOFF;
      end else if (!rx_settled) begin
        rx_hold <= rx_hold - 4'd1;
      end
      if (accept_start) begin
        tx_hold <= HOLDOFF;
      end else if (!tx_settled) begin
        tx_hold <= tx_hold - 4'd1;
      end
      if (state != RUN || !freeze || accept_arm) begin
        freeze_wait <= 4'd0;
      end else if (freeze_wait != FREEZE_SETTLE) begin
        freeze_wait <= freeze_wait + 4'd1;
      end
    end
  end

  // Marker time-out
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 20'd0;
      timer_active <= 1'b0;
    end else if (accept_arm) begin
      timer <= timeout;
      timer_active <= (timeout != 20'd0);
    end else if (state != RUN || timer_expire) begin
      timer_active <= 1'b0;
    end else if (timer_active) begin
      timer <= timer - 20'd1;
    end
  end

  // Tile commands
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_arm <= 1'b0;
      tile_start <= 1'b0;
      tile_abort <= '0;
      abort_pending <= '0;
    end else begin
      tile_arm <= accept_arm;
      tile_start <= accept_start;
      if (accept_abort) begin
        tile_abort <= '1;
        abort_pending <= '0;
      end else if (finish) begin
        tile_abort <= abort_pending;
        abort_pending <= '0;
      end else begin
        tile_abort <= abort_now;
        if (timer_expire) begin
          abort_pending <= ~marker_valid;
        end else begin
          abort_pending <= abort_pending & ~abort_now;
        end
      end
      if (accept_arm) begin
        abort_pending <= '0;
      end
    end
  end

  // Map slots
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 2'd0;
      last_slot <= 2'd0;
      maps_built <= 8'd0;
    end else if (build_done && state == BUILD) begin
      last_slot <= next_slot;
      next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
      maps_built <= maps_built + 8'd1;
    end
  end

endmodule
