#!/usr/bin/env python3
import json
import sys

MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def shorten(text, limit=400):
    return text if len(text) <= limit else text[:limit] + " ..."


def main():
    report_path, output_path, status, elapsed = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    print(f"equivalence: exit {status} ({MEANINGS.get(status, 'unknown')}) after {elapsed} s")
    try:
        with open(output_path) as output:
            verdicts = [line.split("Verdict:", 1)[1].strip() for line in output if "Verdict:" in line]
    except OSError:
        verdicts = []
    for verdict in verdicts[-1:]:
        print(f"verdict: {verdict}")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError):
        print("equivalence: the checker wrote no report")
        return

    resources = report.get("resources") or {}
    if report.get("why"):
        print(f"why: {shorten(report['why'])}")
    print(f"checker time: {resources.get('wall_s', 0):.0f} s wall, {resources.get('cpu_s', 0)} s cpu, "
          f"{resources.get('peak_rss_mb', 0)} MB peak")

    counted = report.get("counted") or {}
    comparison = report.get("comparison") or {}
    stores = counted.get("stores") or ["?", "?"]
    print(f"outputs compared: {counted.get('outputs_compared')}, memory pins compared: "
          f"{counted.get('box_pins_compared')}, registers: {stores[0]} in the RTL, {stores[1]} in the netlist")
    print(f"compare points compared: {comparison.get('compare_points_compared')} of "
          f"{comparison.get('compare_points_comparable')}")
    for difference in comparison.get("differences") or []:
        print(f"difference: {difference.get('golden')} after {difference.get('frames')} clock frames")

    # points left open are only named by the diagnosis and the hint search
    diagnosis = report.get("diagnosis") or {}
    if diagnosis:
        print(f"points that differ: {diagnosis.get('failing_found', 0)}, undecided: {diagnosis.get('undecided', 0)}")
        for point in (diagnosis.get("failing") or [])[:16]:
            print(f"  differs: {point.get('golden')}")
    for reason in report.get("reasons") or []:
        print(f"reason: {reason.get('code')}: {shorten(reason.get('detail', ''))}")
    if status != 0 and report.get("hints") not in (None, "", "data only"):
        print(f"hints: {shorten(report['hints'])}")


if __name__ == "__main__":
    main()
