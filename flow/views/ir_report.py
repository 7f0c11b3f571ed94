import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"error: {message}")


def read_log(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        text = stream.read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*([-0-9.e+]+)", text, re.M)
        if not match:
            fail(f"no '{label}' line in {path}")
        figures[key] = float(match.group(1))
    return figures


def workload_power(report, config_path):
    # the power goal's figure, a formula of sign-off's figures in the configuration
    with open(config_path, "rb") as stream:
        goals = tomllib.load(stream).get("goal", [])
    formula = [goal.get("value") for goal in goals if goal.get("figure") == "workload_power_mw"]
    if not formula or not formula[0]:
        fail(f"no goal workload_power_mw with a formula in {config_path}")
    if not re.fullmatch(r"[a-z_]+ - [0-9.]+", formula[0]):
        fail(f"the formula '{formula[0]}' of {config_path} is not a figure less a constant")
    name, constant = formula[0].split(" - ")
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"no figure {name} in the sign-off report")
    value = figures[name] - float(constant)
    if "workload_power_mw" in figures and abs(figures["workload_power_mw"] - value) > 1e-6:
        fail(f"the report's workload_power_mw {figures['workload_power_mw']} differs from {formula[0]}")
    return value


def memory_basis(report, limits_path, config_path, netlist_path):
    with open(limits_path, "rb") as stream:
        added = tomllib.load(stream).get("power", {}).get("macro_mw")
    if not added:
        fail(f"no [power] macro_mw in {limits_path}")
    if not os.path.isfile(netlist_path):
        fail(f"{netlist_path} not found")
    with open(netlist_path) as stream:
        netlist = stream.read()
    counts = {master: len(re.findall(rf"^\s*{master}\s+\S+\s*\(", netlist, re.M)) for master in added}
    if not any(counts.values()):
        fail(f"no macro of {', '.join(added)} in {netlist_path}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"no figure {name} in the sign-off report")
    total = figures["power_mw"]
    memories = figures["macro_power_mw"]
    extra = total - workload_power(report, config_path)
    print(f"power {total:.2f} mW, {memories:.2f} mW of it in the memories")
    print("each memory is charged its Liberty power on the workload plus the limits' macro_mw, so at least its")
    print("full-activity draw (2.5 mW a 256x64, 4 mW a 256x128):")
    for master in added:
        print(f"  {counts[master]:>3} x {master:<18} macro_mw {added[master]:.3f} mW")
    print(f"on the workload (sign-off's workload_power_mw, power_mw less {extra:.3f} mW): block "
          f"{total - extra:.2f} mW, memories {memories - extra:.2f} mW")


def main(signoff, bumps_path, supply, map_name, limits_path, config_path, netlist_path):
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} not found")
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    if "ir" not in checks or not checks["ir"].get("items"):
        fail(f"{report_path} has no ir check with items")
    items = {item["name"]: item for item in checks["ir"]["items"]}
    with open(bumps_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})

    database = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    print(f"static drop of {report.get('name', 'pyxis_bt')}")
    print(f"sign-off run {os.path.relpath(signoff)}, verdict {report.get('verdict')}, signoff {report.get('version')}")
    print(f"database {database[0] if database else 'not recorded'}")
    print(f"supply {supply:.2f} V")
    memory_basis(report, limits_path, config_path, netlist_path)
    print()

    print(f"{'rail':<6}{'worst mV':>10}{'worst %':>10}{'mean mV':>10}  {'status':<8}worst place")
    for rail in RAILS:
        log = read_log(os.path.join(signoff, "ir", f"{rail}.log"))
        # the ground rail is analysed at 0 V
        expected = supply if rail == "VDD" else 0.0
        if abs(log["supply"] - expected) > 1e-6:
            fail(f"{rail} was analysed at {log['supply']} V, not {expected} V")
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"no drop/{rail} item in {report_path}")
        place = re.search(r" at (.*)$", item["text"])
        print(f"{rail:<6}{log['worst'] * 1000:>10.1f}{log['percent']:>10.2f}{log['average'] * 1000:>10.1f}  "
              f"{item['status']:<8}{place.group(1) if place else ''}")
    limit = re.search(r"at most ([0-9.]+)", items[f"drop/{RAILS[0]}"]["text"])
    print(f"limit {limit.group(1) if limit else 'not recorded'} % of the supply per rail")
    print()

    # the run must have been fed at the points listed, which its notes count
    notes = " ".join(checks["ir"].get("notes", []))
    for rail in RAILS:
        count = re.search(rf"{rail} at the (\d+) points", notes)
        if not count:
            fail(f"the ir notes of {report_path} do not say where {rail} was fed")
        if int(count.group(1)) != len(sources.get(rail, [])):
            fail(f"the run fed {rail} at {count.group(1)} points, {bumps_path} lists {len(sources.get(rail, []))}")

    print("feed points (bumps on the rail's M7 straps)")
    print(f"{'rail':<6}{'layer':<7}{'x um':>10}{'y um':>10}")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"no feed point for {rail} in {bumps_path}")
        for layer, x, y in points:
            print(f"{rail:<6}{layer:<7}{x:>10.3f}{y:>10.3f}")
    print()

    print(f"map {map_name}: each rail a panel, west to east and south to north, blue for no drop and red for the worst")
    for note in checks["ir"].get("notes", []) + checks.get("power", {}).get("notes", []):
        print(f"note: {note}")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit("usage: ir_report.py SIGNOFF_DIR BUMPS.toml SUPPLY_V MAP.png LIMITS.toml CONFIG.toml NETLIST.v")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5], sys.argv[6], sys.argv[7])
