// Tile run control
module tile_seq
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic run_arm,
  input  logic run_start,
  input  logic run_abort,
  input  logic freeze,
  input  logic tx_drained,
  input  logic rx_drained,
  input  logic marker_hit,
  output logic hold,
  output logic frozen,
  output logic frozen_next,
  output logic arm_command,
  output logic tx_stop,
  output logic tx_begin,
  output logic tx_show_marker,
  output logic rx_stop,
  output logic rx_begin,
  output logic rx_show_marker,
  output logic tx_busy,
  output logic rx_armed,
  output logic marker_seen,
  output logic tx_done,
  output logic rx_done
);

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_LEAD,
    TX_RUN
  } tx_state_t;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_WAIT,
    RX_LEAD,
    RX_RUN
  } rx_state_t;

  // Marker at start + 1, gap, stage A loaded at start + 8
  localparam logic [2:0] TX_LEAD_CYCLES = 3'(GAP_CYCLES - 2);

  logic start_command;
  logic abort_command;
  logic freeze_request;
  tx_state_t tx_state;
  rx_state_t rx_state;
  logic [2:0] tx_lead_count;
  logic tx_start_accept;
  logic tx_cancel;

  // Register run control inputs
  always_ff @(posedge clk) begin
    arm_command <= run_arm;
    start_command <= run_start;
    abort_command <= run_abort;
    freeze_request <= freeze;
  end

  // Hold from the first cycle the freeze input register is high
  assign hold = frozen | freeze_request;

  always_comb begin
    if (reset || arm_command) begin
      frozen_next = 1'b0;
    end else begin
      frozen_next = frozen | freeze_request;
    end
  end

  always_ff @(posedge clk) begin
    frozen <= frozen_next;
  end

  // Outgoing side
  assign tx_cancel = abort_command | (arm_command & frozen);
  assign tx_start_accept = start_command & ~hold & ~tx_cancel & ~reset;
  assign tx_stop = tx_cancel | tx_start_accept;
  assign tx_show_marker = tx_start_accept;
  assign tx_begin = (tx_state == TX_LEAD) & (tx_lead_count == 3'd0) & ~hold & ~tx_stop & ~reset;
  assign tx_busy = tx_state != TX_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_state <= TX_IDLE;
      tx_lead_count <= 3'd0;
      tx_done <= 1'b0;
    end else if (tx_cancel) begin
      tx_state <= TX_IDLE;
    end else if (tx_start_accept) begin
      tx_state <= TX_LEAD;
      tx_lead_count <= TX_LEAD_CYCLES;
      tx_done <= 1'b0;
    end else if (!hold) begin
      case (tx_state)
        TX_LEAD: begin
          if (tx_lead_count == 3'd0) begin
            tx_state <= TX_RUN;
          end else begin
            tx_lead_count <= tx_lead_count - 3'd1;
          end
        end
        TX_RUN: begin
          if (tx_drained) begin
            tx_state <= TX_IDLE;
            tx_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Incoming side
  assign rx_stop = arm_command | abort_command;
  assign rx_show_marker = rx_state == RX_WAIT;
  assign rx_begin = (rx_state == RX_LEAD) & ~hold & ~rx_stop & ~reset;
  assign rx_armed = rx_state != RX_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_state <= RX_IDLE;
      marker_seen <= 1'b0;
      rx_done <= 1'b0;
    end else if (arm_command) begin
      rx_state <= RX_WAIT;
      marker_seen <= 1'b0;
      rx_done <= 1'b0;
    end else if (abort_command) begin
      rx_state <= RX_IDLE;
    end else if (!hold) begin
      case (rx_state)
        RX_WAIT: begin
          if (marker_hit) begin
            rx_state <= RX_LEAD;
            marker_seen <= 1'b1;
          end
        end
        RX_LEAD: begin
          rx_state <= RX_RUN;
        end
        RX_RUN: begin
          if (rx_drained) begin
            rx_state <= RX_IDLE;
            rx_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
