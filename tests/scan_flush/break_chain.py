import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")


def next_flop(net, buffers, sinks, depth=0):
    # hold and repair buffers may stand between one flop's output and the next flop's scan input
    for name, pin in sinks.get(net, []):
        if pin == "SI":
            return name
    if depth < 8:
        for name, pin in sinks.get(net, []):
            found = next_flop(buffers[name], buffers, sinks, depth + 1) if pin == "A" else None
            if found:
                return found
    return None


def trace(flops, buffers, sinks, chain):
    members = []
    net = f"scan_in[{chain}]"
    while len(members) < len(flops):
        flop = next_flop(net, buffers, sinks)
        if flop is None:
            break
        members.append(flop)
        net = flops[flop].get("QN")
    return members


def reconnect(text, flops, name, net):
    start, end = flops[name]["span"]
    block = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda match: f".SI({net} )", text[start:end])
    return text[:start] + block + text[end:]


def main():
    netlist, output, bypass_chain, foreign_chain = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    text = Path(netlist).read_text()

    # scan flops, buffers, and the scan inputs and buffer inputs on every net
    flops = {}
    buffers = {}
    sinks = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        if cell.startswith("SDFH"):
            pins["span"] = match.span(3)
            flops[name] = pins
            sinks.setdefault(pins.get("SI"), []).append((name, "SI"))
        elif BUFFER.match(cell) and "A" in pins:
            buffers[name] = pins.get("Y")
            sinks.setdefault(pins["A"], []).append((name, "A"))

    bypass = trace(flops, buffers, sinks, bypass_chain)
    foreign = trace(flops, buffers, sinks, foreign_chain)
    if len(bypass) < 3 or len(foreign) < 3:
        print(f"chains {bypass_chain} and {foreign_chain} could not be traced from their ports")
        return 1

    # The later edit goes first, so the span of the earlier one still holds.
    middle = len(bypass) // 2
    skipped = bypass[middle - 1]
    changed = foreign[len(foreign) // 2]
    edits = [
        (bypass[middle], flops[skipped]["SI"]),
        (changed, flops[changed]["D"]),
    ]
    for name, net in sorted(edits, key=lambda edit: flops[edit[0]]["span"][0], reverse=True):
        text = reconnect(text, flops, name, net)

    Path(output).write_text(text)
    print(f"chain {bypass_chain}: flop {middle} of {len(bypass)} ({skipped.strip()}) bypassed")
    print(f"chain {foreign_chain}: flop {len(foreign) // 2 + 1} of {len(foreign)} ({changed.strip()}) shifts its D net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
