import re
import sys

EXPECTED = [f"u_engine.u_loop.beam_s13[{bit}]" for bit in range(8)]

status_path, verdict_path = sys.argv[1], sys.argv[2]
total = None
unproven_total = None
unproven = []
for line in open(status_path):
    line = line.strip()
    if not line or re.fullmatch(r"(\d+\. )?Executing EQUIV_STATUS pass\.", line):
        continue
    match = re.fullmatch(r"Found (\d+) \$equiv cells in equiv:", line)
    if match:
        total = int(match.group(1))
        continue
    if re.fullmatch(r"Of those cells \d+ are proven and \d+ are unproven\.", line):
        continue
    match = re.fullmatch(r"Unproven \$equiv \S+: \\(\S+)_gold \[(\d+)\] \\(\S+)_gate \[(\d+)\]", line)
    if match and match.group(1) == match.group(3) and match.group(2) == match.group(4):
        unproven.append(f"{match.group(1)}[{match.group(2)}]")
        continue
    match = re.fullmatch(r"Unproven \$equiv \S+: \\(\S+)_gold \\(\S+)_gate", line)
    if match and match.group(1) == match.group(2):
        unproven.append(match.group(1))
        continue
    match = re.fullmatch(r"Found a total of (\d+) unproven \$equiv cells\.", line)
    if match:
        unproven_total = int(match.group(1))
        continue
    if line == "Equivalence successfully proven!":
        unproven_total = 0
        continue
    sys.exit(f"changed_registers: line not understood: {line}")

if total is None or unproven_total is None or unproven_total != len(unproven):
    sys.exit("changed_registers: the equivalence status is incomplete")

beam = sorted(set(unproven) & set(EXPECTED))
other = sorted(set(unproven) - set(EXPECTED))
for name in sorted(set(unproven)):
    print(name)
print(f"FIGURE signals_compared {total}")
if len(beam) == 8 and not other:
    verdict = "CHANGED PASS: the 8 beam_s13 bits differ, no other signal"
else:
    verdict = f"CHANGED FAIL: {len(beam)} of 8 beam_s13 bits differ, {len(other)} other signals"
print(verdict)
open(verdict_path, "w").write(verdict + "\n")
sys.exit(0 if verdict.startswith("CHANGED PASS") else 1)
