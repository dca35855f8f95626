// Central register port of the tiles
module tile_bus
  import ibist_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Host requests
  input  logic                   host_valid,
  input  logic                   host_write,
  input  logic [9:0]             host_addr,
  input  logic [31:0]            host_wdata,
  input  logic [TILES-1:0]       host_select,
  output logic                   host_grant,

  // Builder reads, broadcast to every tile
  input  logic                   build_valid,
  input  logic [9:0]             build_addr,

  // Toward the relays, read data one cycle after its valid
  output logic [TILES-1:0]       req_valid,
  output logic                   req_write,
  output logic [9:0]             req_addr,
  output logic [31:0]            req_wdata,
  input  logic [TILES-1:0]       tile_rvalid,
  input  logic [TILES-1:0][31:0] tile_rdata,
  output logic [TILES-1:0][31:0] rdata
);

  logic request_clk;
  logic return_clk;
  logic any_request;
  logic returning;

  assign host_grant = !build_valid;
  assign any_request = host_valid | build_valid;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (any_request),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (returning),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  // Request register, builder first
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else if (build_valid) begin
      req_valid <= '1;
    end else if (host_valid) begin
      req_valid <= host_select;
    end else begin
      req_valid <= '0;
    end
  end

  always_ff @(posedge request_clk) begin
    if (build_valid) begin
      req_write <= 1'b0;
      req_addr <= build_addr;
    end else begin
      req_write <= host_write;
      req_addr <= host_addr;
      req_wdata <= host_wdata;
    end
  end

  // Register the read valids beside the gate
  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 1'b0;
    end else begin
      returning <= |tile_rvalid;
    end
  end

  // Read data at the center
  always_ff @(posedge return_clk) begin
    rdata <= tile_rdata;
  end

endmodule
