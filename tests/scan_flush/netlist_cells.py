import argparse
import gzip
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.MULTILINE)
CELL = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")

ICG_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

"""


def netlist_cells(text):
    counts = {}
    connected = set()
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        counts[cell] = counts.get(cell, 0) + 1
        if match.group(3) is None:
            connected.add(cell)
    return counts, connected


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# A single assign per output keeps the flat netlist small for Verilator. Functions use only
# !, *, + and parentheses in these libraries, and anything else stops the run.
def combinational_model(name, body):
    ports = []
    lines = []
    pins = list(PIN.finditer(body))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        section = body[pin.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section).group(1)
        ports.append(f"  {direction} {pin.group(1)}")
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
        if direction == "output" and function:
            expression = function.group(1)
            if re.search(r"[^\w\s()!*+]|\w\s+\w", expression):
                raise ValueError(f"{name}: function {expression} is not understood")
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {pin.group(1)} = {expression};")
    return f"module {name} (\n" + ",\n".join(ports) + "\n);\n\n" + "\n".join(lines) + "\n\nendmodule\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--models", nargs="+", default=[])
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    counts, connected = netlist_cells(text)
    defined = set(MODULE.findall(text))
    for path in arguments.models:
        defined.update(MODULE.findall(Path(path).read_text()))
    wanted = set(counts) - defined

    models = []
    for path in arguments.liberty:
        library = liberty_text(path)
        cells = list(CELL.finditer(library))
        for index, cell in enumerate(cells):
            name = cell.group(1)
            if name not in wanted:
                continue
            body = library[cell.end():cells[index + 1].start() if index + 1 < len(cells) else len(library)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            try:
                models.append(combinational_model(name, body))
            except (AttributeError, ValueError) as error:
                print(f"no model for {name}: {error}")
                return 1
            wanted.discard(name)

    # The clock gates are described by a state table that read_liberty cannot turn into logic, so
    # they all get the latch model. Cells without connections are physical only.
    unknown = []
    for name in sorted(wanted):
        if name.startswith("ICG"):
            models.append(ICG_MODEL.format(name=name))
        elif name not in connected:
            models.append(f"module {name};\nendmodule\n\n")
        else:
            unknown.append(name)
    if unknown:
        print(f"no simulation model for {', '.join(unknown)}")
        return 1

    Path(arguments.output).write_text("".join(models))
    print(sum(count for cell, count in counts.items() if cell.startswith("SDFH")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
