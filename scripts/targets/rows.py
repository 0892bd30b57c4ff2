# ============================================================================
# rows.py  Result rows shared by the target checks
# ============================================================================

import json
import os

STATUSES = ("pass", "miss", "report", "error")


def row(target, level, limit, measured, status, note=""):
    if status not in STATUSES:
        raise ValueError("unknown status %s" % status)
    return {"target": target, "level": level, "limit": limit, "measured": measured,
            "status": status, "note": note}


def judged(target, level, limit, measured, passed, note=""):
    return row(target, level, limit, measured, "pass" if passed else "miss", note)


def write(path, rows):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        json.dump(rows, handle, indent=1)
        handle.write("\n")
    for item in rows:
        print("  %-6s %-22s %-13s %s (limit %s)%s" % (
            item["status"], item["target"], item["level"], item["measured"], item["limit"],
            "  " + item["note"] if item["note"] else ""))
