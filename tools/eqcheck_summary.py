import argparse
import json
import re
import time
from pathlib import Path

OUTCOMES = {
    0: "equivalent",
    1: "not equivalent",
    2: "undecided",
    3: "refused, the revised netlist",
    4: "refused, the job, a library or the golden netlist",
    5: "not run, the tool failed",
    124: "undecided, stopped at the time limit",
}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def count_cells(path):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                count += 1
    return count


def job_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(":")
        if key in ("threads", "budget_wall_s", "hints"):
            settings[key] = value.strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--started", type=float, required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    elapsed = time.time() - args.started
    report_path = folder / "report.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else None
    unfinished = report.get("why") if report and report.get("exit_code") is None else None
    if unfinished:
        report = None
    outcome = OUTCOMES.get(args.status, "failed")
    settings = job_settings(folder / "job.yaml")

    rows = [
        ("result", f"{outcome} (exit {args.status})"),
        ("golden", f"{args.golden}, {count_cells(folder / 'in/golden.v')} cells"),
        ("revised", f"{args.revised}, {count_cells(folder / 'in/revised.v')} cells"),
    ]
    if report:
        golden = report["designs"][0]
        points = golden["compare_points"]
        registers = report.get("registers", {})
        held = next((item.partition(": ")[2] for item in report.get("assumes", [])
                     if item.startswith("inputs held")), "none")
        if "paired" in registers:
            rows.append(("registers paired", str(registers["paired"])))
        rows += [
            ("compare points", f"{report['comparison']['compare_points_compared']} compared of "
                               f"{points['collected']} ({points['top_outputs']} outputs, "
                               f"{points['sequential_inputs']} register pins, {points['other']} macro pins)"),
            ("inputs", f"{golden['free_variables']['top_inputs']}, held: {held}"),
            ("wall time", f"{report['resources']['wall_s']:.1f} s in the tool, {elapsed:.1f} s in all"),
        ]
    else:
        rows.append(("wall time", f"{elapsed:.1f} s, no finished report"))
    rows.append(("tried", ", ".join(f"{key} {settings.get(key, 'none')}"
                                    for key in ("threads", "budget_wall_s", "hints"))))
    if unfinished:
        rows.append(("why", unfinished))
    if report:
        rows += [(label, report[key]) for label, key in (("why", "why"), ("claim", "claim")) if report.get(key)]

    width = max(len(label) for label, _ in rows)
    print(args.name)
    for label, value in rows:
        print(f"  {label:<{width}}  {value}")


if __name__ == "__main__":
    main()
