// Response link
module rsp_link #(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [31:0]                push_data,
  output logic [$clog2(DEPTH):0]     fill,
  output logic                       pending_next,
  output logic                       rsp_valid,
  output logic [31:0]                rsp_data,
  input  logic                       rsp_ready
);

  localparam int PW = $clog2(DEPTH);

  logic             store_clk;
  logic             skid_clk;
  logic             send_clk;
  logic [31:0]      store [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      fill_next;
  logic             feed;
  logic             skid_valid;
  logic [31:0]      skid_data;
  logic             accept;

  // Queue
  // The queue hands its head on whenever the skid word is free, which the
  // port cannot change within the cycle. rsp_ready therefore reaches only
  // rsp_valid, the skid's valid, the output gate and cfg_ready.
  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  assign feed = (fill != '0) && !skid_valid;
  assign fill_next = fill + (PW+1)'(push) - (PW+1)'(feed);

  always_ff @(posedge store_clk) begin
    store[write_ptr] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      fill <= fill_next;
      if (push) begin
        write_ptr <= write_ptr + PW'(1);
      end
      if (feed) begin
        read_ptr <= read_ptr + PW'(1);
      end
    end
  end

  // Skid word, taken whenever the queue hands one on
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (feed),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= store[read_ptr];
  end

  // Output register, loaded when it is empty or taken
  assign accept = !rsp_valid || rsp_ready;

  clock_gate u_send_gate (
    .clk        (clk),
    .enable     (accept && (skid_valid || feed)),
    .test_enable(scan_en),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    rsp_data <= skid_valid ? skid_data : store[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (accept) begin
      rsp_valid <= skid_valid || feed;
      skid_valid <= 1'b0;
    end else if (feed) begin
      skid_valid <= 1'b1;
    end
  end

  // A word is held next cycle unless the port takes the last one
  assign pending_next = (fill_next != '0) || feed || skid_valid || (rsp_valid && !rsp_ready);

endmodule
