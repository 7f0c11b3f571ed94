import re
import sys

GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);\s*$')
INDEX = re.compile(r'^\s*index_\d\("([^"]*)"\);\s*$')
COMPLEX = re.compile(r'^\s*[A-Za-z_]+\s*\([^{}]*\)\s*;\s*$')


def read(path):
    # every number of a timing model, keyed by its pin, arc and table
    figures = {}
    stack = []
    timing = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("/*") or text.startswith("*"):
            continue
        match = GROUP.match(line)
        if match:
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "timing":
                timing = {}
            continue
        if text == "}":
            if not stack:
                sys.exit(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        match = VALUES.match(line)
        if match:
            pin = next((name for kind, name in stack if kind == "pin"), "")
            table = stack[-1][0]
            key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""), table)
            if key in figures:
                sys.exit(f"{path}:{number}: table {key} appears twice")
            figures[key] = [float(value) for value in match.group(1).split(",")]
            continue
        if INDEX.match(line) or COMPLEX.match(line):
            continue
        match = ATTRIBUTE.match(line)
        if match:
            name, value = match.group(1), match.group(2).strip()
            if stack and stack[-1][0] == "timing":
                timing[name] = value
            elif name in ("capacitance", "area") and stack:
                pin = stack[-1][1] if stack[-1][0] == "pin" else stack[-1][0]
                figures[(pin, "", name, "")] = [float(value)]
            continue
        sys.exit(f"{path}:{number}: line not understood: {text}")
    if stack:
        sys.exit(f"{path}: unclosed group {stack[-1]}")
    return figures


old = read(sys.argv[1])
new = read(sys.argv[2])
only = sorted(set(old) ^ set(new))
changed = []
for key in sorted(set(old) & set(new)):
    if len(old[key]) != len(new[key]):
        only.append(key)
        continue
    difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
    if difference > 0:
        changed.append((difference, key))
changed.sort(reverse=True)
print(f"{sys.argv[2]}: {len(old)} tables, {len(changed)} differ, {len(only)} in one file only")
for difference, key in changed[:5]:
    print(f"  {difference:.5f}  {' '.join(part for part in key if part)}")
for key in only:
    print(f"  only in one file: {' '.join(part for part in key if part)}")
sys.exit(1 if only else 0)
