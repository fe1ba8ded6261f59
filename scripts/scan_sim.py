#!/usr/bin/env python3
"""Scan shift and capture simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "sky130_sram_1kbyte_1rw1r_32x256_8.v")

SCAN_FLOP = re.compile(r"__s(df|edf)[a-z]*_\d+$")
PLAIN_FLOP = re.compile(r"__(df|edf|dl)[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SCAN_CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
UNIT_GATE = re.compile(r"^u_gate_(\w+)\.u_cell$")
NEGATIVE_EDGE = re.compile(r"__s?df[a-z]*n_\d+$")

# Cells that pass a signal from A to X unchanged, or to Y inverted
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
# A chain's last flop reaches scan_out through an AND gate with scan_mode, which passes it in scan mode
AND_GATE = re.compile(r"__and2_\d+$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "COUT_N", "SUM", "dout0", "dout1"}

# Capture bench, written into the work folder beside the chain table
CAPTURE_BENCH = """// Scan capture behind held clock gates

`timescale 1ns / 1ps

module scan_capture_tb;

  // Shift mode clocks, ring_clk a fixed phase behind clk
  localparam real PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.0;
  localparam int CHAINS = 9;
  localparam int REPORT_LIMIT = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [31:0] s_frame_tdata;
  logic        s_frame_tvalid;
  logic        s_frame_tlast;
  logic        s_frame_tready;
  logic [63:0] s_map_tdata;
  logic        s_map_tvalid;
  logic        s_map_tlast;
  logic        s_map_tready;
  logic [63:0] m_map_tdata;
  logic        m_map_tvalid;
  logic        m_map_tlast;
  logic        m_map_tready;
  logic [31:0] m_pix_tdata;
  logic        m_pix_tvalid;
  logic        m_pix_tlast;
  logic        m_pix_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  fse_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .s_frame_tdata  (s_frame_tdata),
    .s_frame_tvalid (s_frame_tvalid),
    .s_frame_tlast  (s_frame_tlast),
    .s_frame_tready (s_frame_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tlast    (s_map_tlast),
    .s_map_tready   (s_map_tready),
    .m_map_tdata    (m_map_tdata),
    .m_map_tvalid   (m_map_tvalid),
    .m_map_tlast    (m_map_tlast),
    .m_map_tready   (m_map_tready),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tready   (m_pix_tready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table from the driver, with a mask of the flops behind inferred gates
  int chain_count = 0;
  int chain_index [CHAINS];
  bit chain_on_ring [CHAINS];
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  string chain_held [CHAINS];
  bit pattern [CHAINS][$];
  logic [31:0] state [CHAINS];
  int seed = 1;
  int longest = 0;

  // Run one edge of each clock, clk first; inputs change only while both are low
  task automatic cycle();
    #(PERIOD_NS / 4.0) clk = 1'b1;
    #(RING_PHASE_NS) ring_clk = 1'b1;
    #(PERIOD_NS / 2.0 - RING_PHASE_NS) clk = 1'b0;
    #(RING_PHASE_NS) ring_clk = 1'b0;
    #(PERIOD_NS / 4.0 - RING_PHASE_NS);
  endtask

  initial begin
    string table_path;
    int table_file;
    int fields;
    int chain;
    int on_ring;
    int length;
    int inverts;
    string held;
    int held_flops [CHAINS];
    int held_wrong [CHAINS];
    int free_flops [CHAINS];
    int free_changed [CHAINS];
    int free_unknown [CHAINS];
    int reported = 0;
    int total_held = 0;
    int total_wrong = 0;
    int total_free = 0;
    int total_changed = 0;
    int total_unknown = 0;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan-capture: FAIL, no chain table (+chains=FILE)");
    end
    void'($value$plusargs("seed=%d", seed));
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan-capture: FAIL, cannot open %s", table_path);
    end
    while (chain_count < CHAINS) begin
      fields = $fscanf(table_file, "%d %d %d %d %s\\n", chain, on_ring, length, inverts, held);
      if (fields != 5) begin
        break;
      end
      if (held.len() != length) begin
        $fatal(1, "scan-capture: FAIL, chain %0d has %0d flops and a mask of %0d", chain, length, held.len());
      end
      chain_index[chain_count] = chain;
      chain_on_ring[chain_count] = on_ring[0];
      chain_length[chain_count] = length;
      chain_inverts[chain_count] = inverts[0];
      chain_held[chain_count] = held;
      if (length > longest) begin
        longest = length;
      end
      chain_count++;
    end
    $fclose(table_file);
    if (chain_count == 0) begin
      $fatal(1, "scan-capture: FAIL, the chain table %s is empty", table_path);
    end

    // Shift mode with both resets released and every other input idle
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 9'h0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    s_frame_tdata = 32'h0;
    s_frame_tvalid = 1'b0;
    s_frame_tlast = 1'b0;
    s_map_tdata = 64'h0;
    s_map_tvalid = 1'b0;
    s_map_tlast = 1'b0;
    m_map_tready = 1'b0;
    m_pix_tready = 1'b0;
    $display("scan-capture: loading %0d chains over %0d edges", chain_count, longest);

    // Load a random pattern
    for (int entry = 0; entry < chain_count; entry++) begin
      state[entry] = 32'h1 + 32'h9e3779b9 * (seed * CHAINS + chain_index[entry]);
    end
    for (int edge_count = 1; edge_count <= longest; edge_count++) begin
      for (int entry = 0; entry < chain_count; entry++) begin
        state[entry] = {state[entry][30:0], state[entry][31] ^ state[entry][21] ^ state[entry][1] ^ state[entry][0]};
        pattern[entry].push_back(state[entry][0]);
        scan_in[chain_index[entry]] = state[entry][0];
      end
      cycle();
    end

    // Capture one edge on each clock
    scan_en = 1'b0;
    scan_in = 9'h0;
    $display("scan-capture: capture edge at %0t", $time);
    cycle();
    scan_en = 1'b1;

    // Unload and compare each flop with the bit it was loaded with.
    // Before unload edge j the output shows flop length - j, which was loaded at edge longest - length + j.
    foreach (held_flops[entry]) begin
      held_flops[entry] = 0;
      held_wrong[entry] = 0;
      free_flops[entry] = 0;
      free_changed[entry] = 0;
      free_unknown[entry] = 0;
    end
    for (int unload = 1; unload <= longest; unload++) begin
      for (int entry = 0; entry < chain_count; entry++) begin
        int position;
        logic observed;
        logic expected;
        if (unload > chain_length[entry]) begin
          continue;
        end
        position = chain_length[entry] - unload;
        observed = scan_out[chain_index[entry]];
        expected = pattern[entry][longest - chain_length[entry] + unload - 1] ^ chain_inverts[entry];
        if (chain_held[entry][position] == "1") begin
          held_flops[entry]++;
          if (observed !== expected) begin
            held_wrong[entry]++;
            if (reported < REPORT_LIMIT) begin
              reported++;
              $display("scan-capture: chain %0d flop %0d behind an inferred gate reads %b after capture, loaded %b",
                       chain_index[entry], position, observed, expected);
            end
          end
        end else begin
          free_flops[entry]++;
          if ($isunknown(observed)) begin
            free_unknown[entry]++;
          end else if (observed !== expected) begin
            free_changed[entry]++;
          end
        end
      end
      cycle();
    end

    for (int entry = 0; entry < chain_count; entry++) begin
      $display("scan-capture: chain %0d (%s) length %0d: %0d held flops, %0d wrong, %0d free flops, %0d changed, %0d unknown",
               chain_index[entry], chain_on_ring[entry] ? "ring_clk" : "clk", chain_length[entry], held_flops[entry],
               held_wrong[entry], free_flops[entry], free_changed[entry], free_unknown[entry]);
      total_held += held_flops[entry];
      total_wrong += held_wrong[entry];
      total_free += free_flops[entry];
      total_changed += free_changed[entry];
      total_unknown += free_unknown[entry];
    end
    $display("scan-capture: %0d of %0d held flops kept their bits, %0d of %0d free flops changed, %0d unknown",
             total_held - total_wrong, total_held, total_changed, total_free, total_unknown);
    if (total_wrong == 0 && total_held > 0 && total_changed > 0) begin
      $display("scan-capture: PASS, %0d chains", chain_count);
    end else begin
      $error("scan-capture: FAIL, %0d held flops wrong, %0d free flops changed", total_wrong, total_changed);
    end
    $finish;
  end

endmodule
"""

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokens(text):
    """Split Verilog text into tokens, dropping comments and attributes."""
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield match.lastgroup, value


class Netlist:
    """A flat structural netlist: ports, instances and their connections."""

    def __init__(self, path, top):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.read(path, top)
        self.index()

    def read(self, path, top):
        with open(path) as source:
            stream = list(tokens(source.read()))
        modules = [stream[i + 1][1] for i, item in enumerate(stream) if item == ("name", "module")]
        if top not in modules:
            raise ValueError(f"{path} holds no module {top}")
        if len(modules) > 1:
            raise ValueError(f"{path} is not flat: it holds {len(modules)} modules")

        # Cut the body into statements
        start = stream.index(("name", "module"))
        statements = []
        current = []
        for item in stream[start:]:
            if item == ("name", "endmodule"):
                break
            if item == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(item)
        else:
            raise ValueError(f"{path} ends before endmodule")

        for statement in statements[1:]:
            words = [value for _, value in statement]
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare(words, keyword)
            elif keyword in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declare(words, None)
            elif keyword == "assign":
                self.assign(statement[1:])
            elif keyword not in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                self.instance(statement)

    def declare(self, words, direction):
        width = None
        body = words[1:]
        if body and body[0] in ("wire", "reg", "logic", "tri"):
            body = body[1:]
        if body and body[0] == "[":
            close = body.index("]")
            msb, lsb = int(body[1]), int(body[3])
            width = (msb, lsb)
            body = body[close + 1:]
        for name in [word for word in body if word != ","]:
            if width:
                self.ranges[name] = width
            if direction:
                self.ports[name] = direction

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items):
        """Return the bits of a net expression, most significant first; constants become None."""
        if not items:
            return []
        kind, value = items[0]
        if value == "{":
            bits = []
            depth = 0
            part = []
            for item in items[1:-1]:
                if item[1] in ("{", "(", "["):
                    depth += 1
                elif item[1] in ("}", ")", "]"):
                    depth -= 1
                if item[1] == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(item)
            return bits + self.expression(part)
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if len(items) >= 4 and items[1][1] == "[":
            if items[3][1] == ":":
                msb, lsb = int(items[2][1]), int(items[4][1])
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{value}[{items[2][1]}]"]
        return self.bits(value)

    def assign(self, items):
        equal = [i for i, item in enumerate(items) if item[1] == "="][0]
        left = self.expression(items[:equal])
        right = self.expression(items[equal + 1:])
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.alias[target] = source

    def instance(self, items):
        master = items[0][1]
        position = 1
        if items[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if items[position][1] == "(":
                    depth += 1
                elif items[position][1] == ")":
                    depth -= 1
                position += 1
                if depth == 0:
                    break
        name = items[position][1]
        position += 1
        if position < len(items) and items[position][1] == "[":
            name += "".join(value for _, value in items[position:position + 3])
            position += 3
        connections = {}
        body = items[position + 1:-1]
        index = 0
        while index < len(body):
            if body[index][1] == ".":
                pin = body[index + 1][1]
                depth = 0
                end = index + 2
                while True:
                    if body[end][1] == "(":
                        depth += 1
                    elif body[end][1] == ")":
                        depth -= 1
                    end += 1
                    if depth == 0:
                        break
                net = self.expression(body[index + 3:end - 1])
                connections[pin] = net[0] if len(net) == 1 else None
                index = end
            else:
                index += 1
        self.instances[name] = (master, connections)

    def find(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)


def forward(netlist, net, inverted):
    """Follow a net through buffers and inverters; return its loads and ports with their polarity."""
    loads = []
    ports = []
    queue = [(net, inverted)]
    seen = set()
    while queue:
        current, polarity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        ports += [(port, polarity) for port in netlist.port_of.get(current, [])]
        for name, pin in netlist.loads.get(current, []):
            master, connections = netlist.instances[name]
            if pin == "A" and BUFFER.search(master) and connections.get("X"):
                queue.append((netlist.find(connections["X"]), polarity))
            elif pin == "A" and INVERTER.search(master) and connections.get("Y"):
                queue.append((netlist.find(connections["Y"]), not polarity))
            elif pin in ("A", "B") and AND_GATE.search(master) and connections.get("X") and \
                    backward(netlist, connections.get("B" if pin == "A" else "A"), False) == ("scan_mode", False):
                queue.append((netlist.find(connections["X"]), polarity))
            else:
                loads.append((name, pin, polarity))
    return loads, ports


def backward(netlist, net, through_gates):
    """Follow a net back through buffers, inverters and optionally clock gates to a port."""
    inverted = False
    for _ in range(256):
        net = netlist.find(net)
        ports = [port for port in netlist.port_of.get(net, []) if netlist.ports.get(port.split("[")[0]) == "input"]
        if ports:
            return ports[0], inverted
        if net not in netlist.driver:
            return None, inverted
        name, _ = netlist.driver[net]
        master, connections = netlist.instances[name]
        if BUFFER.search(master):
            net = connections.get("A")
        elif INVERTER.search(master):
            net = connections.get("A")
            inverted = not inverted
        elif through_gates and CLOCK_GATE.search(master):
            net = connections.get("CLK")
        else:
            return None, inverted
        if net is None:
            return None, inverted
    return None, inverted


def trace(netlist, chain, clock):
    """Trace one chain from scan_in to scan_out; return its flops and output polarity, or raise."""
    start = netlist.find(f"scan_in[{chain}]")
    end_port = f"scan_out[{chain}]"
    flops = []
    members = set()
    outputs = [(start, False)]
    while True:
        loads = []
        ports = []
        for net, polarity in outputs:
            more_loads, more_ports = forward(netlist, net, polarity)
            loads += more_loads
            ports += more_ports
        scan_inputs = [(name, inverted) for name, pin, inverted in loads
                       if pin == "SCD" and SCAN_FLOP.search(netlist.instances[name][0])]
        reached = [inverted for port, inverted in ports if port == end_port]
        where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
        if len(scan_inputs) > 1:
            raise ValueError(f"branches {where} into {len(scan_inputs)} scan inputs")
        if scan_inputs and reached:
            raise ValueError(f"{end_port} taps the chain {where}")
        if not scan_inputs:
            if not reached:
                raise ValueError(f"stops {where}: the net reaches neither a scan input nor {end_port}")
            if not flops:
                raise ValueError(f"holds no scan flop")
            return flops, reached[0]

        name, polarity = scan_inputs[0]
        if name in members:
            raise ValueError(f"loops back to {name}")
        master, connections = netlist.instances[name]
        if NEGATIVE_EDGE.search(master):
            raise ValueError(f"{name} ({master}) shifts on the falling edge")
        enable, enable_inverted = backward(netlist, connections.get("SCE"), False)
        if enable != "scan_en" or enable_inverted:
            raise ValueError(f"SCE of {name} is not driven from scan_en")
        root, clock_inverted = backward(netlist, connections.get("CLK"), True)
        if root != clock or clock_inverted:
            found = "an inverted " + root if clock_inverted and root else root or "no port"
            raise ValueError(f"{name} is clocked from {found}, not {clock}")
        flops.append(name)
        members.add(name)
        outputs = []
        if connections.get("Q"):
            outputs.append((netlist.find(connections["Q"]), polarity))
        if connections.get("Q_N"):
            outputs.append((netlist.find(connections["Q_N"]), not polarity))
        if not outputs:
            raise ValueError(f"stops at {name}, whose outputs are open")


def read_chain_report(path):
    """Read chain lengths from the layout's chain report: chain BIT DOMAIN LENGTH FIRST LAST."""
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[3])
    return lengths


def inferred_gates_behind(netlist, net):
    """Return the inferred clock gates on the clock path of a pin, back to its port."""
    gates = []
    for _ in range(256):
        net = netlist.find(net)
        if net not in netlist.driver:
            break
        name, _ = netlist.driver[net]
        master, connections = netlist.instances[name]
        if CLOCK_GATE.search(master):
            if not UNIT_GATE.match(name):
                gates.append(name)
            net = connections.get("CLK")
        elif BUFFER.search(master) or INVERTER.search(master):
            net = connections.get("A")
        else:
            break
        if net is None:
            break
    return gates


def write_gate_hold(path, bench, gates):
    """Write a top around the bench that holds the functional enable of each clock gate low."""
    # Force the NOR of GATE and SCE inside the kit's cell model to ~SCE, the value it has with GATE low.
    # A force on GATE would hold its whole net, and a unit gate's enable is also a chain flop's output.
    lines = ["// Clock gate enables held low", "", "`timescale 1ns / 1ps", "", "module scan_gate_hold;", "",
             f"  {bench} bench ();", "", "  initial begin"]
    for gate in gates:
        cell = f"bench.dut.\\{gate} "
        lines.append(f"    force {cell}.SCE_GATE = ~{cell}.SCE;")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist, "
                                                 "or load, capture and unload one")
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--top", default="fse_top")
    parser.add_argument("--chain-report", help="chain report of the layout, to hold the traced lengths to")
    parser.add_argument("--ring-chains", type=int, default=1, help="chains on ring_clk, numbered last")
    parser.add_argument("--checks", type=int, default=128, help="pattern bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-gates", action="store_true",
                        help="hold the functional enable of every sdlclkp low, so that only SCE opens them")
    parser.add_argument("--capture", action="store_true",
                        help="load a random pattern, capture one edge with scan_en low behind held clock gates, "
                             "and unload it")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top} and {args} in place of the file list, "
                             "the bench module and its plusargs")
    options = parser.parse_args()
    hold_gates = options.hold_gates or options.capture

    # Trace the chains
    print(f"scan-sim: reading {options.netlist}", flush=True)
    began = time.time()
    try:
        netlist = Netlist(options.netlist, options.top)
    except (OSError, ValueError) as error:
        print(f"scan-sim: FAIL, cannot read the netlist: {error}")
        return 1
    if "scan_in" not in netlist.ranges or "scan_out" not in netlist.ranges:
        print("scan-sim: FAIL, the netlist has no scan_in or scan_out bus")
        return 1
    chain_count = len(netlist.bits("scan_in"))
    print(f"scan-sim: {len(netlist.instances)} instances, {chain_count} chains, "
          f"read in {time.time() - began:.1f} s", flush=True)

    chains = []
    chain_flops = {}
    faults = []
    for chain in range(chain_count):
        clock = "ring_clk" if chain >= chain_count - options.ring_chains else "clk"
        try:
            flops, inverted = trace(netlist, chain, clock)
        except ValueError as error:
            faults.append(f"chain {chain} cannot be traced: it {error}")
            print(f"scan-sim: chain {chain} ({clock}) cannot be traced: it {error}")
            continue
        chains.append((chain, clock, len(flops), inverted))
        chain_flops[chain] = flops
        print(f"scan-sim: chain {chain} ({clock}) holds {len(flops)} flops, "
              f"{'inverting' if inverted else 'not inverting'}, from {flops[0]} to {flops[-1]}")

    # Every flop must be on a chain
    chained = sum(length for _, _, length, _ in chains)
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.search(master)]
    plain_flops = [name for name, (master, _) in netlist.instances.items()
                   if PLAIN_FLOP.search(master) and not SCAN_FLOP.search(master)]
    print(f"scan-sim: {chained} of {len(scan_flops)} scan flops on the chains, {len(plain_flops)} flops without scan")
    if not faults and chained != len(scan_flops):
        faults.append(f"{len(scan_flops) - chained} scan flops are on no chain")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")

    # Hold the lengths to the layout's report
    if options.chain_report:
        try:
            reported = read_chain_report(options.chain_report)
        except OSError as error:
            print(f"scan-sim: FAIL, cannot read the chain report: {error}")
            return 1
        for chain, _, length, _ in chains:
            if reported.get(chain) != length:
                faults.append(f"chain {chain} holds {length} flops, the chain report gives {reported.get(chain)}")
        print(f"scan-sim: lengths compared with {options.chain_report}")

    # Find the clock gates to hold and the flops behind inferred ones
    gates = []
    if hold_gates:
        gates = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_CLOCK_GATE.search(master))
        inferred = [name for name in gates if not UNIT_GATE.match(name)]
        print(f"scan-sim: holding the enables of {len(gates)} clock gates low, {len(gates) - len(inferred)} unit "
              f"gates and {len(inferred)} inferred gates")
        if not gates:
            faults.append("the netlist holds no sdlclkp whose enable could be held")
    masks = {}
    if options.capture:
        for chain, flops in chain_flops.items():
            masks[chain] = "".join(
                "1" if inferred_gates_behind(netlist, netlist.instances[flop][1].get("CLK")) else "0"
                for flop in flops)
        held = sum(mask.count("1") for mask in masks.values())
        print(f"scan-sim: {held} of {chained} chained flops are behind inferred clock gates")
        if held == 0:
            faults.append("no chained flop is behind an inferred clock gate")

    if faults:
        for fault in faults:
            print(f"scan-sim: {fault}")
        print(f"scan-sim: FAIL, {len(faults)} faults before simulation")
        return 1

    # Write the chain table, the benches and the file list
    os.makedirs(options.work, exist_ok=True)
    benches = []
    if options.capture:
        bench = "scan_capture_tb"
        table = os.path.join(options.work, "capture.txt")
        with open(table, "w") as out:
            for chain, clock, length, inverted in chains:
                out.write(f"{chain} {1 if clock == 'ring_clk' else 0} {length} {1 if inverted else 0} "
                          f"{masks[chain]}\n")
        benches.append(os.path.join(options.work, "scan_capture_tb.sv"))
        with open(benches[-1], "w") as out:
            out.write(CAPTURE_BENCH)
        plusargs = [f"+chains={table}", f"+seed={options.seed}"]
    else:
        bench = "scan_shift_tb"
        table = os.path.join(options.work, "chains.txt")
        with open(table, "w") as out:
            for chain, clock, length, inverted in chains:
                out.write(f"{chain} {1 if clock == 'ring_clk' else 0} {length} {1 if inverted else 0}\n")
        benches.append(BENCH)
        plusargs = [f"+chains={table}", f"+checks={options.checks}", f"+seed={options.seed}"]
    if hold_gates:
        benches.append(os.path.join(options.work, "gate_hold.sv"))
        write_gate_hold(benches[-1], bench, gates)
        bench = "scan_gate_hold"
    files = os.path.join(options.work, "files.f")
    with open(files, "w") as out:
        out.write(f"{SRAM_MODEL}\n{os.path.abspath(options.netlist)}\n")
        out.write("".join(f"{path}\n" for path in benches))

    # Run the bench
    command = [word.replace("{files}", files).replace("{top}", bench)
               for word in shlex.split(options.simulator)]
    expanded = []
    for word in command:
        if word == "{args}":
            expanded += plusargs
        else:
            expanded.append(word)
    print(f"scan-sim: simulating, log in {options.work}/sim.log", flush=True)
    began = time.time()
    results = {}
    passed = False
    with open(os.path.join(options.work, "sim.log"), "w") as log:
        process = subprocess.Popen(expanded, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan-shift:", "scan-capture:")):
                print(line.rstrip(), flush=True)
            if options.capture:
                match = re.match(r"scan-capture: chain (\d+) .*?(\d+) held flops, (\d+) wrong, "
                                 r"(\d+) free flops, (\d+) changed, (\d+) unknown", line)
                if match:
                    results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
                if line.startswith("scan-capture: PASS"):
                    passed = True
            else:
                match = re.match(r"scan-shift: chain (\d+) .*?(\d+) wrong, (\d+) unknown", line)
                if match:
                    results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                if line.startswith("scan-shift: PASS"):
                    passed = True
        status = process.wait()
    print(f"scan-sim: simulation ended with status {status} after {time.time() - began:.1f} s")

    # Judge the run
    missing = [chain for chain, _, _, _ in chains if chain not in results]
    reasons = []
    if status != 0:
        reasons.append(f"simulator status {status}")
    if missing:
        reasons.append(f"no result for chains {missing}")
    if options.capture:
        miscounted = [chain for chain, counts in results.items() if counts[0] != masks[chain].count("1")]
        wrong = [chain for chain, counts in results.items() if counts[1] != 0]
        changed = sum(counts[3] for counts in results.values())
        if miscounted:
            reasons.append(f"held flops miscounted on chains {miscounted}")
        if wrong:
            reasons.append(f"flops behind inferred gates changed or unknown after capture on chains {wrong}")
        if results and changed == 0:
            reasons.append("no free flop changed on capture")
    else:
        wrong = [chain for chain, counts in results.items() if counts != (0, 0)]
        if wrong:
            reasons.append(f"wrong or unknown bits on chains {wrong}")
    if not passed and not reasons:
        reasons.append("the bench did not pass")
    if reasons:
        print(f"scan-sim: FAIL, {', '.join(reasons)}")
        return 1
    if options.capture:
        held = sum(counts[0] for counts in results.values())
        free = sum(counts[2] for counts in results.values())
        changed = sum(counts[3] for counts in results.values())
        print(f"scan-sim: PASS, {held} flops behind inferred gates kept their bits through the capture edge, "
              f"{changed} of {free} other flops changed")
        return 0
    lengths = ", ".join(f"{chain}: {length}" for chain, _, length, _ in chains)
    held = f", with {len(gates)} clock gate enables held low" if hold_gates else ""
    print(f"scan-sim: PASS, {len(chains)} chains shift exactly their length (flops {lengths}){held}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
