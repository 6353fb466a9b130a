#!/usr/bin/env python3
"""Collect each level's hand-off files into one folder and write MANIFEST.txt beside them."""

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def source_commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"manifest: no git commit: {head.stderr.strip()}")
    changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changes.returncode:
        sys.exit(f"manifest: git status failed: {changes.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def why_missing(source, make_log):
    """The make line that explains why a file was not built, and the tool's error from its log."""
    name = re.escape(str(source))
    patterns = [
        (rf"No rule to make target '{name}'", "no rule builds it"),
        (rf"\*\*\* \[[^\]]*: {name}\] Error", "its step failed"),
        (rf"Target '{name}' not remade because of errors", "a step before it failed"),
    ]
    for number, line in enumerate(make_log):
        for pattern, meaning in patterns:
            if not re.search(pattern, line):
                continue
            reason = f"{meaning} ({line.strip()})"
            # the run macro names the step's log on the line before make's own
            logged = re.search(r" failed, log in (\S+)", make_log[number - 1]) if number else None
            if logged:
                log = Path(logged.group(1))
                errors = [text.strip() for text in log.read_text(errors="replace").splitlines()
                          if re.match(r"(Error|\[ERROR)", text)] if log.is_file() else []
                reason += f"; {errors[-1] if errors else 'no error line'} in {log}"
            return reason
    failures = [line.strip() for line in make_log if re.search(r" failed, log in ", line)]
    if failures:
        return "not written; failed steps of this run: " + "; ".join(failures)
    return "not built, and the make run names no cause"


def judged_by(report_path, layout_digests):
    """Verdict and time of the level's last sign-off run, and whether it read this layout."""
    if not report_path.is_file():
        return "not judged"
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError) as error:
        return f"not judged (unreadable {report_path}: {error})"
    text = f"{verdict} at {utc(report_path.stat().st_mtime)} ({report_path})"
    if report.get("early"):
        text += ", an early run"
    if report.get("not_run"):
        text += f", with {len(report['not_run'])} of its checks not run"
    layouts = {path: digest for path, digest in inputs.items() if path.endswith((".gds", ".def"))}
    if set(layouts.values()) & layout_digests:
        return text + ", on this layout"
    if layouts:
        return text + ", on another layout (" + ", ".join(sorted(layouts)) + ")"
    return text + ", on no layout that it names"


def collect(level, sources, base, out, make_log):
    """Copy the level's files that exist and are no older than its routed database."""
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    wanted = {Path(source).name for source in sources}
    for old in folder.iterdir():
        if old.is_file() and old.name not in wanted:
            old.unlink()

    rows, misses = [], []
    base_time = base.stat().st_mtime if base.is_file() else None
    for source in map(Path, sources):
        target = folder / source.name
        if not source.is_file():
            reason = why_missing(source, make_log)
        elif source.stat().st_size == 0:
            reason = "empty file"
        elif base_time is None:
            reason = f"its routed database {base} is missing"
        elif source.stat().st_mtime < base_time:
            reason = f"older than the routed database {base}, so it may describe an earlier layout"
        else:
            reason = None
        if reason:
            target.unlink(missing_ok=True)
            misses.append((target, source, reason))
            continue

        # A copy, not a link: the flow rewrites some files in place, which would change a
        # linked file under its listed checksum.
        stat = source.stat()
        if not (target.is_file() and target.stat().st_size == stat.st_size
                and target.stat().st_mtime == stat.st_mtime):
            shutil.copy2(source, target)
        rows.append((target, source, target.stat().st_size, sha256(target)))
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--make-log", type=Path, help="output of the make run that built the views")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs, one per level")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME DATABASE FILE",
                        help="a level's name, its routed database, then every other file that it hands over")
    args = parser.parse_args()

    make_log = []
    if args.make_log:
        if not args.make_log.is_file():
            sys.exit(f"manifest: no make log {args.make_log}")
        make_log = args.make_log.read_text(errors="replace").splitlines()

    commit = source_commit()
    lines = [
        "Kleinia-MTC hand-off views",
        f"written {utc(datetime.datetime.now().timestamp())} from commit {commit}",
        "columns: file (under this folder), bytes, sha256, commit, source in the build",
    ]
    all_misses = []
    for name, base, *sources in args.level:
        rows, misses = collect(name, [base, *sources], Path(base), args.out, make_log)
        layouts = {digest for target, _, _, digest in rows if target.suffix in (".gds", ".def")}
        lines += ["", f"level {name}", f"routed database {base}",
                  f"sign-off {judged_by(args.signoff / name / 'report.json', layouts)}"]
        for target, source, size, digest in rows:
            lines.append(f"{target.relative_to(args.out)}  {size}  {digest}  {commit}  {source}")
        for target, source, reason in misses:
            lines.append(f"{target.relative_to(args.out)}  MISSING  {reason}")
        with open(args.out / name / "SHA256SUMS", "w") as stream:
            for target, _, _, digest in rows:
                stream.write(f"{digest}  {target.name}\n")
        all_misses += misses

    manifest = args.out / "MANIFEST.txt"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"wrote {manifest}")
    if all_misses:
        for target, _, reason in all_misses:
            print(f"missing {target.relative_to(args.out)}: {reason}")
        sys.exit(f"hand-off incomplete: {len(all_misses)} files missing, listed in {manifest}")


if __name__ == "__main__":
    main()
