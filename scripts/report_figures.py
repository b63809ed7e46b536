# ============================================================================
# report_figures.py : figures and check states from report.json
# ============================================================================

import json
import math
from pathlib import Path


class ReportError(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no file {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as fault:
        raise ReportError(f"{path} is not JSON: {fault}") from fault
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path} has no checks")
    report["path"] = str(path)
    return report


def figure(report, name, check=None):
    """A figure from one check, or from the report's own list."""
    sources = [report["checks"].get(check, {}).get("figures", {})] if check else []
    sources.append(report.get("figures", {}))
    for figures in sources:
        if name not in figures:
            continue
        value = figures[name]
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value):
            return float(value)
        raise ReportError(f"figure {name} in {report['path']} is not a number: {value!r}")
    raise ReportError(f"no figure {name} in {report['path']}")


def check_status(report, check):
    if check not in report["checks"]:
        raise ReportError(f"{report['path']} did not run the {check} check")
    return report["checks"][check].get("status")


def item_status(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("status")
    raise ReportError(f"{report['path']} has no item {check}/{item}")
