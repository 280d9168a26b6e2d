# ============================================================================
# record_figures.py
# Sign-off figures of one level into runs/signoff.csv
# ============================================================================

# Usage: python3 flow/checks/record_figures.py LEVEL build/signoff/LEVEL.full/report.json
# The rows already recorded for the level take the run's values. A figure
# that the report lacks stops the update, and nothing is written.

import csv
import json
import sys

level, report_path = sys.argv[1], sys.argv[2]
with open(report_path) as report_file:
    report = json.load(report_file)
figures = report["figures"]

with open("runs/signoff.csv", newline="") as record_file:
    rows = list(csv.reader(record_file))

header, body = rows[0], rows[1:]
missing = [figure for name, figure, value in body if name == level and figure not in figures]
if missing:
    sys.exit(f"record_figures: {report_path} has no figure {', '.join(missing)}")

updated = []
for name, figure, value in body:
    if name == level:
        value = f"{figures[figure]:.6g}"
    updated.append([name, figure, value])

with open("runs/signoff.csv", "w", newline="") as record_file:
    writer = csv.writer(record_file, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(updated)
print(f"record_figures: {sum(1 for row in updated if row[0] == level)} figures of {level} recorded")
