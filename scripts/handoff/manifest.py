#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit_lines():
    head = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changes:
        return [f"commit {head}, tree clean"]
    listed = ", ".join(changes[:10]) + (f" and {len(changes) - 10} more" if len(changes) > 10 else "")
    return [f"commit {head}, tree not clean: {len(changes)} files differ from it ({listed})"]


# the verdict of the sign-off run on exactly these inputs, or why there is none
def verdict_line(report_path, layout):
    if not os.path.exists(report_path):
        return f"signoff: no verdict for this run, {report_path} does not exist"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        return f"signoff: no verdict for this run, {report_path} is not readable ({error})"

    # the report holds for this run only if every file that it judged is unchanged since
    differ = [path for path, digest in sorted(inputs.items())
              if not os.path.exists(path) or sha256(path) != digest]
    layouts = [path for path in inputs if path.endswith(".gds")]
    if len(layouts) != 1:
        differ.append(f"{len(layouts)} GDS files among its inputs")
    elif sha256(layout) != inputs[layouts[0]]:
        differ.append(f"the handed-off GDS against {layouts[0]}")
    when = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(report_path)))
    if differ:
        return (f"signoff: no verdict for this run, {report_path} ({verdict}, {when}) was made from "
                f"other inputs: {', '.join(differ[:5])}{' and more' if len(differ) > 5 else ''}")

    counts = {}
    for check in checks.values():
        counts[check.get("status", "unknown")] = counts.get(check.get("status", "unknown"), 0) + 1
    summary = ", ".join(f"{count} {status}" for status, count in sorted(counts.items(), key=lambda item: -item[1]))
    partial = f", not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""
    return f"signoff: SIGNOFF {verdict} {report.get('name', '')} ({report_path}, {when}; checks {summary}{partial})"


def main():
    parser = argparse.ArgumentParser(description="write the hand-off manifest, which sha256sum -c reads")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff-report", required=True, action="append",
                        help="report.json of a sign-off run, once for each speed grade")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--release", required=True, help="release that the views belong to")
    options = parser.parse_args()

    manifest = os.path.join(options.folder, f"{options.design}_manifest.sha256")
    names = sorted(name for name in os.listdir(options.folder)
                   if os.path.isfile(os.path.join(options.folder, name))
                   and name != os.path.basename(manifest))
    if not names:
        print(f"manifest: {options.folder} holds no file", file=sys.stderr)
        return 1
    layout = os.path.join(options.folder, f"{options.design}.gds")
    if not os.path.exists(layout):
        print(f"manifest: {layout} is missing", file=sys.stderr)
        return 1

    try:
        header = [f"{options.design} release {options.release} hand-off from {options.flow_dir}"] + commit_lines()
    except RuntimeError as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1
    header += [verdict_line(report, layout) for report in options.signoff_report]

    lines = [f"# {line}" for line in header]
    lines += [f"{sha256(os.path.join(options.folder, name))}  {name}" for name in names]
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in header:
        print(f"manifest: {line}")
    print(f"manifest: {len(names)} files in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
