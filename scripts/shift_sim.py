#!/usr/bin/env python3
"""Scan shift simulation of the final netlists."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty_models import LibertyError, module, read_cells  # noqa: E402
from netlist_chains import CHAIN_FLOPS_MAX, NetlistError, port_bits, read_modules, trace, trace_all  # noqa: E402

PATTERN_BITS = 64

TESTBENCH = """\
// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int PATTERN_BITS = @PATTERN_BITS@;
  localparam int SHIFTS = @SHIFTS@;
  localparam int LENGTH [CHAINS] = '{@LENGTH@};
  localparam bit INVERTED [CHAINS] = '{@INVERTED@};
  localparam int GROUP [CHAINS] = '{@GROUP@};

  // Clocks
  logic test_clk = 1'b0;
  logic core_clk = 1'b0;

  always #1.25 test_clk = ~test_clk;
  always #0.357 core_clk = ~core_clk;

  // Design under test
  logic core_rst_n = 1'b1;
  logic test_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_phase;
  logic [7:0][255:0] tx;
  logic cfg_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;

  ibist_top dut (
    .core_clk(core_clk), .test_clk(test_clk), .core_rst_n(core_rst_n), .test_rst_n(test_rst_n),
    .stitch_tx_0(tx[0]), .stitch_tx_1(tx[1]), .stitch_tx_2(tx[2]), .stitch_tx_3(tx[3]),
    .stitch_tx_4(tx[4]), .stitch_tx_5(tx[5]), .stitch_tx_6(tx[6]), .stitch_tx_7(tx[7]),
    .stitch_rx_0('0), .stitch_rx_1('0), .stitch_rx_2('0), .stitch_rx_3('0),
    .stitch_rx_4('0), .stitch_rx_5('0), .stitch_rx_6('0), .stitch_rx_7('0),
    .cfg_valid(1'b0), .cfg_data(32'd0), .cfg_ready(cfg_ready),
    .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_ready(1'b0),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // Pattern bit of each chain
  function automatic logic pattern(int chain, int index);
    logic [31:0] mixed;
    mixed = (32'(chain) + 32'd1) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int errors = 0;
  int checked = 0;
  int shifts [4] = '{0, 0, 0, 0};
  int group = -1;
  bit started = 1'b0;

  task automatic drive_group(int shift_group, int index);
    for (int chain = 0; chain < CHAINS; chain++)
      if (GROUP[chain] == shift_group)
        scan_in[chain] = pattern(chain, index);
  endtask

  // Release the test reset so that the shift clocks start
  initial begin
    $display("shift-sim: %0d chains, %0d shifts each, test_clk 2.5 ns", CHAINS, SHIFTS);
    repeat (8) @(posedge test_clk);
    #0.1 test_rst_n = 1'b1;
  end

  // Follow the groups from scan_phase, mid-cycle
  always @(negedge test_clk) begin
    if (test_rst_n && scan_phase === 1'b1) begin
      if (group != -1 && group != 3) begin
        errors++;
        $display("ERROR scan_phase high after the group %0d cycle", group);
      end
      group = 0;
    end else if (group != -1) begin
      group = group + 1;
      if (group > 3) begin
        errors++;
        $display("ERROR scan_phase missing after the group 3 cycle");
        group = 0;
      end
    end
    if (group != -1)
      step(group);
  end

  // Load the first bits, then shift and compare
  // scan_in of group G changes only in the cycle of the group G edge, and
  // scan_en only in the group 3 cycle.
  task automatic step(int shift_group);
    if (!started) begin
      drive_group(shift_group, 0);
      if (shift_group == 3) begin
        scan_en = 1'b1;
        started = 1'b1;
        $display("shift-sim: scan_en set at %0.2f ns", $realtime);
      end
      return;
    end
    if (shifts[shift_group] >= SHIFTS)
      return;
    shifts[shift_group]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (GROUP[chain] != shift_group)
        continue;
      if (shifts[shift_group] >= LENGTH[chain] && shifts[shift_group] < LENGTH[chain] + PATTERN_BITS) begin
        automatic logic expected = pattern(chain, shifts[shift_group] - LENGTH[chain]) ^ INVERTED[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", chain, shifts[shift_group],
                     scan_out[chain], expected);
        end
      end
    end
    drive_group(shift_group, shifts[shift_group]);
    if (shifts[shift_group] % 100 == 0)
      $display("shift-sim: group %0d at shift %0d, %0d bits checked, %0d errors", shift_group,
               shifts[shift_group], checked, errors);
  endtask

  // Report
  initial begin
    wait (shifts[3] >= SHIFTS);
    @(negedge test_clk);
    if (errors == 0 && checked == CHAINS * PATTERN_BITS) begin
      $display("SHIFT-SIM PASS: %0d chains returned %0d bits each after their length", CHAINS, PATTERN_BITS);
    end else begin
      $display("SHIFT-SIM FAIL: %0d errors, %0d of %0d bits checked", errors, checked, CHAINS * PATTERN_BITS);
      $error("scan shift failed");
    end
    $finish;
  end

  initial begin
    #(10.0 * (SHIFTS + 100));
    $display("SHIFT-SIM FAIL: time-out with shifts %p", shifts);
    $error("time-out");
    $finish;
  end

endmodule
"""


def package_value(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        raise NetlistError(f"ibist_pkg has no {name}")
    return match.group(1).strip()


def chain_counts(package):
    text = Path(package).read_text()
    tiles = int(package_value(text, "TILES"))
    tile_chains = int(package_value(text, "TILE_CHAINS"))
    top_chains = int(package_value(text, "TOP_CHAINS"))
    return tiles, tile_chains, top_chains


def masters(modules):
    used = set()
    for item in modules.values():
        for master, _pins in item.instances.values():
            if master != "assign" and master not in modules:
                used.add(master)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--package", default="rtl/common/ibist_pkg.sv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern-bits", type=int, default=PATTERN_BITS)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        tiles, tile_chains, top_chains = chain_counts(args.package)
        chains = tiles * tile_chains + top_chains
        for path in (args.tile_netlist, args.top_netlist):
            if not os.path.isfile(path):
                raise NetlistError(f"missing netlist {path}")

        # Trace the tile's chains, then the top's through every tile
        print(f"shift-sim: reading {args.tile_netlist}")
        tile_modules = read_modules([args.tile_netlist])
        if "ibist_tile" not in tile_modules:
            raise NetlistError(f"{args.tile_netlist} holds no ibist_tile")
        tile = tile_modules["ibist_tile"]
        tile_trace = trace_all(tile, {})
        print(f"shift-sim: reading {args.top_netlist}")
        top_modules = read_modules([args.top_netlist])
        top = top_modules["ibist_top"]
        submodules = {"ibist_tile": tile}
        top.index(submodules)
        table = []
        bits = port_bits(top, "scan_in")
        if len(bits) != chains:
            raise NetlistError(f"the top has {len(bits)} scan inputs, the package gives {chains}")
        for index, bit in enumerate(bits):
            flops, inverted, port, elements = trace(top, bit, submodules,
                                                    {"ibist_tile": {pin: item[:3] for pin, item in tile_trace.items()}})
            if port != f"scan_out[{index}]":
                raise NetlistError(f"{bit} ends on {port}")
            if index < tiles * tile_chains:
                owner = f"u_tile_{index // tile_chains}"
                group = index // tile_chains // 2
                if [item.split(":")[0] for item in elements] != [owner]:
                    raise NetlistError(f"{bit} passes {elements[:3]}, not {owner} alone")
            else:
                owner = "top"
                group = 0
                if any(":" in item for item in elements):
                    raise NetlistError(f"top chain {bit} passes a tile")
            table.append((index, owner, group, flops, inverted))
    except (NetlistError, OSError) as error:
        print(f"SHIFT-SIM FAIL: {error}")
        return 1

    # Report the chains as traced
    with open(out / "chains.txt", "w") as handle:
        handle.write("chain owner group flops inverted\n")
        for row in table:
            handle.write(" ".join(str(value) for value in row) + "\n")
    lengths = [row[3] for row in table]
    print(f"shift-sim: {len(table)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row[4] for row in table)} inverting, chain table in {out / 'chains.txt'}")
    longest = max(table, key=lambda row: row[3])
    print(f"shift-sim: longest chain {longest[0]} ({longest[1]}), {longest[3]} flops, limit {CHAIN_FLOPS_MAX}")
    over = [row for row in table if row[3] > CHAIN_FLOPS_MAX]
    if over:
        print(f"SHIFT-SIM FAIL: {len(over)} chains above {CHAIN_FLOPS_MAX} flops, the longest chain {longest[0]} "
              f"({longest[1]}) with {longest[3]}")
        return 1

    # Write the cell models from the slow Liberty
    libraries = [path for vt in ("RVT", "LVT", "SLVT")
                 for path in sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
                 if "FAKE" not in path]
    wanted = masters({**tile_modules, **top_modules}) - {"fakeram7_128x64"}
    physical = {name for name in wanted if name.startswith(("TAPCELL", "FILLER", "DECAP"))}
    try:
        cells = read_cells(libraries, wanted - physical)
        models = "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical))
        models += "".join(module(name, cells[name]) for name in sorted(wanted - physical))
    except LibertyError as error:
        print(f"SHIFT-SIM FAIL: {error}")
        return 1
    (out / "cells.v").write_text("// Cell models from Liberty\n`timescale 1ns / 1ps\n\n" + models)
    print(f"shift-sim: {len(wanted)} cell models in {out / 'cells.v'}")

    # Write the testbench
    shifts = max(lengths) + args.pattern_bits
    bench = TESTBENCH
    for key, value in (("CHAINS", len(table)), ("PATTERN_BITS", args.pattern_bits), ("SHIFTS", shifts),
                       ("LENGTH", ", ".join(str(row[3]) for row in table)),
                       ("INVERTED", ", ".join(str(int(row[4])) for row in table)),
                       ("GROUP", ", ".join(str(row[2]) for row in table))):
        bench = bench.replace(f"@{key}@", str(value))
    (out / "scan_shift_tb.sv").write_text(bench)
    print(f"shift-sim: testbench {out / 'scan_shift_tb.sv'}, {shifts} shifts a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
