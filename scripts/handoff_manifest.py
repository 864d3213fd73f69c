#!/usr/bin/env python3
"""Write the hand-off manifest: every file with its grade and checksum.

The layout, abstract, timing views, netlists and parasitics serve both
speed grades; a constraints file aplite_LEVEL_GRADE_MODE.sdc serves one
grade, named in its file name. Each line of the manifest gives the
checksum (sha256), the grade (150, 166 or 'both'), the core period that the
grade's constraints set in func, and the file's path in the folder.

A constraints file whose grade is not among those given, a grade given with
no constraints file, or an empty folder stops the script with an error.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

SDC_NAME = re.compile(r"^aplite_[a-z]+_(\d+)_(func|shift|capture)\.sdc$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--grades", nargs="+", required=True, help="GRADE:PERIOD_NS for each grade")
    parser.add_argument("--out", required=True, help="the manifest to write")
    args = parser.parse_args()
    folder = Path(args.folder)
    periods = dict(entry.split(":", 1) for entry in args.grades)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and not path.name.startswith("MANIFEST."))
    if not files:
        print(f"ERROR handoff manifest: {folder} holds no file", file=sys.stderr)
        return 1
    lines = []
    seen = set()
    for path in files:
        match = SDC_NAME.match(path.name)
        if match:
            grade = match.group(1)
            if grade not in periods:
                print(f"ERROR handoff manifest: {path.name} is for grade {grade}, not one of {sorted(periods)}",
                      file=sys.stderr)
                return 1
            seen.add(grade)
            period = periods[grade]
        elif path.suffix == ".sdc":
            print(f"ERROR handoff manifest: {path.name} names no grade", file=sys.stderr)
            return 1
        else:
            grade, period = "both", "-"
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {grade:5s} {period:6s} {path.relative_to(folder)}")
    missing = sorted(set(periods) - seen)
    if missing:
        print(f"ERROR handoff manifest: no constraints for grade {', '.join(missing)}", file=sys.stderr)
        return 1
    header = ["# Hand-off manifest, written by scripts/handoff_manifest.py (make handoff).",
              "# sha256, grade ('both' for files that serve every grade), the grade's core period",
              "# in func (ns), file"]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    print(f"handoff manifest: {len(lines)} files, grades " + ", ".join(
        f"{grade} at {periods[grade]} ns" for grade in sorted(periods)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
