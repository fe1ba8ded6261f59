#!/usr/bin/env python3
"""Clock gate activity monitor"""

import argparse
import re
import sys

GATE_CELLS = ("sky130_fd_sc_hd__sdlclkp_4", "sky130_fd_sc_hd__sdlclkp_1")
INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__sdlclkp_[14])(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()\s*$")
COUNTED_CLOCKS = ("clk", "ring_clk")

MONITOR = """\
// Clock gate activity counters

module fse_clock_count #(parameter string NAME = "") (input CLK);
  longint edges = 0;

  always @(posedge CLK) edges++;

  // Append one line at the end of the run
  final begin
    string path;
    int file;
    if (!$value$plusargs("gate_counts=%s", path)) begin
      $display("gate monitor: no +gate_counts file given");
    end else begin
      file = $fopen(path, "a");
      $fwrite(file, "clock\\t%s\\t%0d\\t%0.3f\\n", NAME, edges, $realtime);
      $fclose(file);
    end
  end
endmodule
"""

COUNTED_GATE = """
module fse_counted_{short} #(parameter string NAME = "") (input CLK, input GATE, input SCE, output GCLK);
  longint clocks = 0;
  longint loads = 0;
  longint unknown = 0;
  longint opens = 0;

  {cell} u_cell (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

  // Sample the enable at the rising clock edge, as the latch holds it
  always @(posedge CLK) begin
    clocks++;
    if (GATE === 1'b1) loads++;
    else if (GATE !== 1'b0) unknown++;
  end

  always @(posedge GCLK) opens++;

  final begin
    string path;
    int file;
    if ($value$plusargs("gate_counts=%s", path)) begin
      file = $fopen(path, "a");
      $fwrite(file, "gate\\t%s\\t{short}\\t%0d\\t%0d\\t%0d\\t%0d\\n", NAME, clocks, loads, opens, unknown);
      $fclose(file);
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of fse_top")
    parser.add_argument("--netlist-out", required=True, help="copy of the netlist with counted gates")
    parser.add_argument("--monitor-out", required=True, help="counter modules")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"gate monitor: FAIL, cannot read {args.netlist}: {error.strerror}")

    # Swap each clock gate for its counted wrapper, named after the instance
    counted = {cell: 0 for cell in GATE_CELLS}
    in_top = False
    top_seen = False
    output = []
    for line in lines:
        if re.match(r"\s*module\s+fse_top\b", line):
            in_top = top_seen = True
        match = INSTANCE.match(line)
        if match and in_top:
            indent, cell, space, name, opening = match.groups()
            label = name[1:] if name.startswith("\\") else name
            if '"' in label:
                sys.exit(f"gate monitor: FAIL, cannot quote the instance name {label}")
            short = cell.split("__")[1]
            line = f'{indent}fse_counted_{short} #(.NAME("{label}")){space}{name}{opening}\n'
            counted[cell] += 1
        if in_top and re.match(r"\s*endmodule\b", line):
            for clock in COUNTED_CLOCKS:
                output.append(f'  fse_clock_count #(.NAME("{clock}")) u_gate_monitor_{clock} (.CLK({clock}));\n')
            in_top = False
        output.append(line)

    if not top_seen:
        sys.exit(f"gate monitor: FAIL, no module fse_top in {args.netlist}")
    if counted["sky130_fd_sc_hd__sdlclkp_4"] == 0:
        sys.exit(f"gate monitor: FAIL, no sdlclkp_4 gate in {args.netlist}")

    # Write the copy and the counters
    with open(args.netlist_out, "w") as handle:
        handle.writelines(output)
    with open(args.monitor_out, "w") as handle:
        handle.write(MONITOR)
        for cell in GATE_CELLS:
            handle.write(COUNTED_GATE.format(cell=cell, short=cell.split("__")[1]))
    print(f"gate monitor: {counted['sky130_fd_sc_hd__sdlclkp_4']} sdlclkp_4 and "
          f"{counted['sky130_fd_sc_hd__sdlclkp_1']} sdlclkp_1 gates counted in {args.netlist_out}")


if __name__ == "__main__":
    main()
