#!/usr/bin/env python3
import argparse
import re
import sys


def read_rows(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


# A row LEVEL/CHECK covers the whole check, and rows LEVEL/CHECK/ITEM cover the items on the report's
# 'over:' lines when those are all that failed. A row under which nothing fails fails, as in sign-off.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--key", required=True, help="LEVEL/CHECK")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--verdict", required=True, help="regular expression of the report's verdict line")
    parser.add_argument("--items-verdict", default=r"FAIL, \d+ reset net\(s\) over [0-9.]+ of the supply$",
                        help="regular expression of a verdict that the 'over:' lines explain in full")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as report:
            lines = report.read().splitlines()
        rows = read_rows(arguments.pending)
    except OSError as error:
        print(f"{arguments.key}: FAIL, {error}")
        return 1
    verdicts = [line for line in lines if re.match(arguments.verdict, line)]
    if len(verdicts) != 1 or not re.search(r"\b(PASS|pass|FAIL)\b", verdicts[0]):
        print(f"{arguments.key}: FAIL, the report has no single verdict line")
        return 1
    verdict = verdicts[0]
    failed = "FAIL" in verdict
    items = [line.split()[1] for line in lines if line.startswith("over: ")]
    whole = arguments.key in rows
    item_rows = {key[len(arguments.key) + 1:] for key in rows if key.startswith(arguments.key + "/")}

    if not failed:
        if whole or item_rows:
            print(f"{arguments.key}: FAIL, the check passes and signoff/pending still lists it: remove the row")
            return 1
        print(f"{arguments.key}: pass")
        return 0
    if whole:
        print(f"{arguments.key}: OPEN, listed in signoff/pending ({verdict})")
        return 0
    only_items = re.search(arguments.items_verdict, verdict)
    unlisted = [item for item in items if item not in item_rows]
    stale = sorted(item_rows - set(items))
    if only_items and items and not unlisted and not stale:
        print(f"{arguments.key}: OPEN, {len(items)} item(s) listed in signoff/pending: {' '.join(items)}")
        return 0
    if stale:
        print(f"{arguments.key}: FAIL, pending rows match no failure: {' '.join(stale)}")
    if unlisted or not only_items:
        print(f"{arguments.key}: FAIL, not listed in signoff/pending: {verdict} {' '.join(unlisted)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
