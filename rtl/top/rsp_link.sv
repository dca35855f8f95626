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
  logic [31:0]      store [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic             pop;
  logic             valid_next;
  logic [PW:0]      fill_next;

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  assign pop = (fill != '0) && (!rsp_valid || rsp_ready);
  assign valid_next = pop || (rsp_valid && !rsp_ready);
  assign fill_next = fill + (PW+1)'(push) - (PW+1)'(pop);
  assign pending_next = valid_next || (fill_next != '0);

  // Queue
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
      if (pop) begin
        read_ptr <= read_ptr + PW'(1);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data <= 32'd0;
    end else begin
      rsp_valid <= valid_next;
      if (pop) begin
        rsp_data <= store[read_ptr];
      end
    end
  end

endmodule
