#!/usr/bin/env python3
# ============================================================================
# four_state_models.py : kit cell and bank models for simulation
# ============================================================================

"""Write Verilog models of the ASAP7 standard cells and of fakeram7_256x32.

Combinational outputs become continuous assignments of the Liberty function,
so Icarus propagates unknowns gate by gate. Flip-flops, latches and clock
gates are built from their ff, latch and statetable groups. Physical cells
of the LEF without a Liberty entry become empty modules.

With --shift, scan flops take 0 in place of D, so that Verilator drops the
functional logic that only feeds D. With scan_en high the cell ignores D
anyway, and a flop whose SE is low still breaks its chain.

Usage: four_state_models.py [--shift] OUTPUT.v
"""

import gzip
import os
import re
import sys
from pathlib import Path

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
LEF_SUFFIXES = ["L", "R", "SL"]

# The kit's ICG table: transparent while CLK is low, open when ENA or SE
ICG_TABLE = ["LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"]


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^(){};]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]+?)\s*;)',
    re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = Group(match.group("group"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ModelError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1].replace("\\\n", " ")
            stack[-1].attrs[match.group("name")] = value
    cells = []
    for library in root.find("library"):
        cells.extend(library.find("cell"))
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(function):
    """Translate a Liberty function (! ' * & + | ^, space as AND) to Verilog."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            raise ModelError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(function) and function[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{function}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ModelError(f"unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def xor_of():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = xor_of()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_of()})"
        return result

    def sum_of():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    result = sum_of()
    if index != len(tokens):
        raise ModelError(f"trailing text in '{function}'")
    return result


def edge_of(expression):
    """Event control for an asynchronous Liberty condition ("!RN" or "SN")."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", expression)
    if not match:
        raise ModelError(f"asynchronous condition '{expression}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_model(cell, shift):
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attrs.get("direction", "")
        if direction in ("input", "output"):
            pins.append((pin.args, direction, pin.attrs))
    name = cell.args
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    # State elements
    flops = cell.find("ff")
    latches = cell.find("latch")
    tables = cell.find("statetable")
    if flops:
        flop = flops[0]
        state, inverse = [part.strip() for part in flop.args.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = flop.attrs.get("clear")
        preset = flop.attrs.get("preset")
        events = [edge_of(flop.attrs["clocked_on"])]
        body = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(flop.attrs.get("clear_preset_var1", "X"), "1'bx")
            body.append(f"if (({to_verilog(clear)}) && ({to_verilog(preset)})) {state} <= {both};")
            body.append(f"else if ({to_verilog(clear)}) {state} <= 1'b0;")
            body.append(f"else if ({to_verilog(preset)}) {state} <= 1'b1;")
            events += [edge_of(clear), edge_of(preset)]
        elif clear:
            body.append(f"if ({to_verilog(clear)}) {state} <= 1'b0;")
            events.append(edge_of(clear))
        elif preset:
            body.append(f"if ({to_verilog(preset)}) {state} <= 1'b1;")
            events.append(edge_of(preset))
        next_state = to_verilog(flop.attrs["next_state"])
        if shift and {"SE", "SI", "D"} <= {pin for pin, _, _ in pins}:
            next_state = re.sub(r"\bD\b", "1'b0", next_state)
        next_state = f"{state} <= {next_state};"
        body.append(("else " if body else "") + next_state)
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.extend(f"    {line}" for line in body)
        lines.append("  end")
    elif latches:
        latch = latches[0]
        state, inverse = [part.strip() for part in latch.args.split(",")]
        enable = to_verilog(latch.attrs["enable"])
        data = to_verilog(latch.attrs["data_in"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data};")
    elif tables:
        table = re.sub(r"[\s,\\]", "", tables[0].attrs.get("table", ""))
        if cell.attrs.get("clock_gating_integrated_cell") != "latch_posedge_precontrol" \
                or table != "".join(ICG_TABLE) or tables[0].args.replace(" ", "") != 'CLKENASE","IQ':
            raise ModelError(f"{name}: statetable other than the kit's ICG")
        lines.append("  reg IQ;")
        lines.append("  always @* if (~CLK) IQ = ENA | SE;")

    # Outputs
    for pin, direction, attrs in pins:
        if direction != "output":
            continue
        function = attrs.get("function") or attrs.get("state_function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Physical cells and the bank
# ----------------------------------------------------------------------------

def physical_cells(lef_paths, known):
    models = []
    for path in lef_paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if name in known:
                continue
            signals = [pin for pin in re.findall(r"^\s*PIN\s+(\S+)", body, re.M) if pin not in ("VDD", "VSS")]
            if not signals:
                models.append(f"module {name} ();\nendmodule")
    return models


# The kit's model ORs each write into the old word. This one replaces the
# word, and otherwise keeps the kit's unknowns: an unknown address or write
# enable with ce_in high spoils the whole array, and rd_out is unknown after
# a cycle with ce_in low.
BANK_MODEL = """\
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;
  reg        [31:0] mem [0:255];
  integer           index;
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= 32'bx;
        rd_out <= 32'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end
endmodule"""


def main():
    arguments = sys.argv[1:]
    shift = "--shift" in arguments
    arguments = [argument for argument in arguments if argument != "--shift"]
    if len(arguments) != 1:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    output = Path(arguments[0])
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    liberty_paths = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no TT Liberty for {family} {threshold}")
            liberty_paths.append(found[0])

    models = {}
    for path in liberty_paths:
        for cell in read_liberty(path):
            if cell.args not in models:
                models[cell.args] = cell_model(cell, shift)
    lef_paths = [sorted((platform / "lef").glob(f"asap7sc7p5t_28_{suffix}_1x_*.lef"))[0] for suffix in LEF_SUFFIXES]
    physical = physical_cells(lef_paths, models)

    header = ["// ============================================================================",
              f"// {output.name} : generated kit cell and bank models",
              "// ============================================================================",
              "", "`timescale 1ns/1ps", ""]
    body = list(models.values()) + physical + [BANK_MODEL]
    output.write_text("\n".join(header) + "\n\n".join(body) + "\n")
    print(f"models: {len(models)} Liberty cells, {len(physical)} physical cells, 1 bank")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, KeyError, IndexError, OSError) as error:
        print(f"models: error: {error}", file=sys.stderr)
        sys.exit(1)
