#!/usr/bin/env python3
"""Judge a sign-off run or one of the project's own checks against signoff/pending."""

import argparse
import json
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

PENDING = "signoff/pending"
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) (\S+)")


class CheckError(Exception):
    pass


def read_pending(path):
    """Rows of the pending list as (key, reason); a key without a colon names an own check."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if not reason.strip():
            raise CheckError(f"{path}:{number}: row {key} gives no reason")
        if ":" in key and len([part for part in key.split(":", 2) if part]) < 2:
            raise CheckError(f"{path}:{number}: unparsed key {key}")
        rows.append((key, reason.strip()))
    return rows


def covers(key, item):
    """Whether a pending key (NAME:CHECK or NAME:CHECK:ITEM, * allowed in NAME and ITEM)
    covers a failing item given as NAME:CHECK:ITEM."""
    if ":" not in key:
        return False
    key_parts = key.split(":", 2)
    item_parts = item.split(":", 2)
    if len(item_parts) < 2:
        return False
    name, check = key_parts[0], key_parts[1]
    if not (fnmatchcase(item_parts[0], name) or item_parts[0].startswith(name + "-")):
        return False
    if check != item_parts[1]:
        return False
    if len(key_parts) == 2:
        return True
    return len(item_parts) == 3 and fnmatchcase(item_parts[2], key_parts[2])


def listed(rows, item):
    """The first pending row that covers an item, or None. An own check is matched by name."""
    for key, reason in rows:
        if (":" not in item and key == item) or covers(key, item):
            return key, reason
    return None


def write_summary(path, lines):
    if path:
        with open(path, "a") as stream:
            for line in lines:
                stream.write(line + "\n")


# a whole sign-off run: its verdict line and report

def judge_signoff(args, rows):
    lines = []
    log_lines = [line for line in Path(args.log).read_text().splitlines() if line.strip()]
    if not log_lines:
        raise CheckError(f"{args.log} is empty")
    match = VERDICT.match(log_lines[-1])
    if match is None:
        raise CheckError(f"no verdict on the last line of {args.log}: {log_lines[-1][:120]}")
    verdict, name = match.groups()
    report = json.loads(Path(args.report).read_text())
    if report.get("verdict") != verdict:
        raise CheckError(f"{args.report} gives {report.get('verdict')}, the log {verdict}")
    if report.get("not_run"):
        raise CheckError(f"checks not run: {', '.join(report['not_run'])}")

    # every failing item of an open run must stand in the list
    unlisted = []
    open_items = []
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            if item.get("status") not in ("fail", "error"):
                continue
            key = f"{name}:{check}:{item['name']}"
            row = listed(rows, key)
            if row is None or "pending" not in item:
                unlisted.append(f"{key}: {item.get('text', '')[:160]}")
            else:
                open_items.append(f"{key} (listed as {row[0]})")
        if result.get("status") in ("fail", "error") and not result.get("items"):
            unlisted.append(f"{name}:{check}: {result.get('status')} with no item")

    passed = verdict == "PASS" or (verdict == "OPEN" and not unlisted)
    lines.append(f"{'pass' if passed else 'FAIL'}  signoff {name}: SIGNOFF {verdict}, "
                 f"{len(open_items)} listed, {len(unlisted)} not listed")
    lines += [f"        open {text}" for text in open_items]
    lines += [f"        not listed {text}" for text in unlisted]
    if verdict in ("FAIL", "ERROR", "PARTIAL") and not unlisted:
        lines.append(f"        SIGNOFF {verdict} is never a pass")
    return passed, lines


# one of the project's own checks: its exit status, or a pass or FAIL line in its report

def judge_own(args, rows):
    if args.report_line:
        text = Path(args.report).read_text()
        found = [line for line in text.splitlines()
                 if re.match(rf"^(pass|FAIL): {re.escape(args.report_line)}\b", line)]
        if len(found) != 1:
            raise CheckError(f"no single '{args.report_line}' verdict in {args.report}")
        failed = found[0].startswith("FAIL")
        detail = found[0]
    else:
        failed = args.exit_code != 0
        detail = f"exit {args.exit_code}"
    row = listed(rows, args.name)
    if not failed:
        lines = [f"pass  {args.name}: {detail}"]
        if row is not None:
            lines.append(f"        note: listed in {PENDING} but passed; the row can go")
        return True, lines
    if row is not None:
        return True, [f"open  {args.name}: {detail}, listed: {row[1][:120]}"]
    return False, [f"FAIL  {args.name}: {detail}, not listed in {PENDING}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default=PENDING)
    parser.add_argument("--summary", help="append the verdict lines to this file")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("signoff", help="a whole sign-off run")
    run.add_argument("--log", required=True, help="the run's output, ending in its verdict line")
    run.add_argument("--report", required=True, help="the run's report.json")
    own = commands.add_parser("own", help="an own check by its name in the list")
    own.add_argument("name")
    own.add_argument("--exit-code", type=int, help="the check's exit status")
    own.add_argument("--report", help="a report with 'pass:' and 'FAIL:' lines")
    own.add_argument("--report-line", help="the words after 'pass:' or 'FAIL:' to judge")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
        if args.command == "signoff":
            passed, lines = judge_signoff(args, rows)
        else:
            if args.report_line is None and args.exit_code is None:
                raise CheckError("give --exit-code or --report with --report-line")
            if args.report_line is not None and not args.report:
                raise CheckError("--report-line needs --report")
            passed, lines = judge_own(args, rows)
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        what = getattr(args, "name", None) or getattr(args, "log", "")
        passed, lines = False, [f"FAIL  {args.command} {what}: {error}"]
    print("\n".join(lines))
    write_summary(args.summary, lines)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
