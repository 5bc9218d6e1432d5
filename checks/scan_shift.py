#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py -- scan chain trace and shift testbench of routed netlists
# ==============================================================================

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL_SUFFIX = "_ASAP7_75t_R"
WINDOW = 256


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\").strip()


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        self.scan_flops = 0

        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            for port in names.split(","):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                self.ports[plain(port)] = (direction, width)

        for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.aliases.setdefault(plain(rhs), []).append(plain(lhs))

        instance_pattern = re.compile(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
        for cell, name, body in instance_pattern.findall(text):
            if cell in ("module", "input", "output", "wire") or PHYSICAL_CELL.match(cell):
                continue
            pins = {}
            for pin, expression in pin_pattern.findall(body):
                nets = split_concat(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            name = plain(name)
            self.instances[name] = (cell, pins)
            if SCAN_FLOP.match(cell):
                self.scan_flops += 1
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

        if not self.ports or not self.instances:
            raise NetlistError(f"module {name} has no ports or no cells")

    def port_direction(self, net):
        base = net.split("[")[0]
        if base not in self.ports:
            return None
        direction, width = self.ports[base]
        if (width == 1) == (base == net):
            return direction
        return None

    # The next scan load from a net, through buffers, inverters and assigns,
    # as (kind, object, inversions). Exactly one must be found.
    def next_scan_load(self, net, blocks):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.port_direction(current) == "output":
                found.append(("port", current, inversions))
            for alias in self.aliases.get(current, []):
                queue.append((alias, inversions))
            for instance, pin in self.loads.get(current, []):
                cell, pins = self.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif PASS_CELL.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], inversions + ("INV" in cell)))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
        if len(found) != 1:
            where = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
            raise NetlistError(f"{self.name}: net {net} reaches {where}")
        return found[0]

    # Follows one chain from an input port to an output port.
    def trace(self, start, blocks):
        net = start
        length = 0
        inversions = 0
        flops = set()
        while True:
            kind, item, inverted = self.next_scan_load(net, blocks)
            inversions += inverted
            if kind == "port":
                return item, length, inversions % 2, flops
            if kind == "flop":
                if item in flops:
                    raise NetlistError(f"{self.name}: chain from {start} loops at {item}")
                flops.add(item)
                length += 1
                inversions += 1
                net = self.instances[item][1]["QN"]
                continue
            instance, pin = item
            cell, pins = self.instances[instance]
            if pin not in blocks[cell]:
                raise NetlistError(f"{self.name}: {cell} has no chain from {pin}")
            sink, block_length, block_inversions = blocks[cell][pin]
            if sink not in pins:
                raise NetlistError(f"{self.name}: {instance}/{sink} is left open")
            length += block_length
            inversions += block_inversions
            flops.add(f"{instance}/{pin}")
            net = pins[sink]


def read_module(path, name):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    match = re.search(rf"^module\s+{name}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise NetlistError(f"{path} holds no module {name}")
    return Module(name, match.group(0)), match.group(0)


def chains_of(module, blocks):
    chains = {}
    covered = 0
    for port, (direction, width) in sorted(module.ports.items()):
        if port != "scan_in" or direction != "input":
            continue
        for bit in range(width):
            sink, length, inversions, flops = module.trace(f"scan_in[{bit}]", blocks)
            chains[f"scan_in[{bit}]"] = (sink, length, inversions)
            covered += sum(1 for flop in flops if "/" not in flop)
    if not chains:
        raise NetlistError(f"{module.name} has no scan_in port")
    sinks = [sink for sink, _, _ in chains.values()]
    if len(set(sinks)) != len(sinks):
        raise NetlistError(f"{module.name}: two chains end at one scan_out")
    if covered != module.scan_flops:
        raise NetlistError(f"{module.name}: {module.scan_flops - covered} of "
                           f"{module.scan_flops} scan flops lie on no chain")
    return chains


# ------------------------------------------------------------------------------
# Simulation files
# ------------------------------------------------------------------------------

# The kit ships behavioural models for RVT only. The LVT and SLVT cells are
# the same logic, so each model is copied under their names.
def write_cell_models(model_dir, skip, path):
    parts = []
    written = set()
    for source in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        parts.append(f"// {source.name}\n")
        for block in re.findall(r"(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?(?:primitive|module)\b.*?"
                                r"(?:endprimitive|endmodule)(?:\s*`endcelldefine)?", text, re.S):
            name = re.match(r"(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?(?:primitive|module)\s+(\w+)",
                            block).group(1)
            if name in skip or name in written:
                continue
            written.add(name)
            parts.append(block + "\n")
            if name.endswith(CELL_SUFFIX):
                for flavour in ("_ASAP7_75t_L", "_ASAP7_75t_SL"):
                    parts.append(block.replace(name, name[:-len(CELL_SUFFIX)] + flavour, 1) + "\n")
    if len(parts) < 100:
        raise NetlistError(f"no cell models found in {model_dir}")
    pathlib.Path(path).write_text("".join(parts))


def write_netlist(text, path):
    kept = [line for line in text.splitlines() if not PHYSICAL_CELL.match(line.strip())]
    pathlib.Path(path).write_text("\n".join(kept) + "\n")


def write_testbench(module, chains, path):
    order = sorted(chains, key=lambda port: int(port[8:-1]))
    lengths = [chains[port][1] for port in order]
    inverts = [chains[port][2] for port in order]
    sinks = [int(chains[port][0][9:-1]) for port in order]
    count = len(order)
    cycles = max(lengths) + WINDOW
    clocks = [port for port in ("clk", "reg_clk") if port in module.ports]

    connections = []
    declarations = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port in clocks or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            declarations.append(f"  wire [{width - 1}:0] open_{port};")
            connections.append(f"    .{port}(open_{port})")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    text = f"""// ============================================================================
// scan_shift_tb.sv -- shift through every chain of {module.name}
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = {array(lengths)};
  localparam bit INVERT [CHAINS] = {array(inverts)};
  localparam int SINK   [CHAINS] = {array(sinks)};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  // shift clock, 100 MHz
  initial forever begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end
{"  wire reg_clk = clk;" if "reg_clk" in clocks else ""}

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  bit          sent   [CHAINS][CYCLES + 1];
  int unsigned state  [CHAINS];
  int          early  [CHAINS];
  int          wrong  [CHAINS];
  int          checked[CHAINS];

  // Every flop starts unknown, so a chain output stays unknown until the
  // first bit has passed all of its flops.
  task automatic check(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      logic expected;
      seen = scan_out[SINK[chain]];
      if (edges < LENGTH[chain]) begin
        if (seen !== 1'bx) begin
          if (early[chain] == 0)
            $display("chain %0d: scan_out[%0d] is %b after %0d edges, before its length", chain, SINK[chain], seen, edges);
          early[chain]++;
        end
      end else begin
        expected = sent[chain][edges - LENGTH[chain] + 1] ^ INVERT[chain];
        checked[chain]++;
        if (seen !== expected) begin
          if (wrong[chain] == 0)
            $display("chain %0d: scan_out[%0d] is %b after %0d edges, %b expected", chain, SINK[chain], seen, edges, expected);
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1);

    // The bit for each rising edge is set while the clock is low, and the
    // outputs are sampled at the falling edge after it.
    for (int edges = 1; edges <= CYCLES; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][edges] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      @(posedge clk);
      @(negedge clk);
      check(edges);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  scan_out[%0d]  length %0d  inverting %0d  bits checked %0d  early %0d  wrong %0d",
               chain, SINK[chain], LENGTH[chain], INVERT[chain], checked[chain], early[chain], wrong[chain]);
      if (early[chain] != 0 || wrong[chain] != 0 || checked[chain] < {WINDOW})
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
"""
    pathlib.Path(path).write_text(text)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed slice netlist")
    parser.add_argument("--top", help="routed top netlist, with the slice as a block")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and the clock gate")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        slice_module, slice_text = read_module(arguments.slice, "cdpi_slice")
        slice_chains = chains_of(slice_module, {})
        module, chains = slice_module, slice_chains
        files = [(slice_text, out / "slice.v")]
        if arguments.top:
            module, top_text = read_module(arguments.top, "cdpi_top")
            chains = chains_of(module, {"cdpi_slice": slice_chains})
            files.append((top_text, out / "top.v"))

        models = [pathlib.Path(path) for path in arguments.models]
        skip = {re.search(r"^module\s+(\w+)", path.read_text(), re.M).group(1) for path in models}
        write_cell_models(arguments.cell_models, skip, out / "cells.v")
        for text, path in files:
            write_netlist(text, path)
        write_testbench(module, chains, out / "scan_shift_tb.sv")
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}")
        return 1

    listing = [out / "cells.v", *[path.resolve() for path in models], *[path for _, path in files],
               out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in listing))

    for port in sorted(chains, key=lambda port: int(port[8:-1])):
        sink, length, inversions = chains[port]
        print(f"{module.name:<11} {port:<12} -> {sink:<12} {length:>6} flops  "
              f"{'inverting' if inversions else 'not inverting'}")
    print(f"{module.name:<11} {module.scan_flops} scan flops of its own, all on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
