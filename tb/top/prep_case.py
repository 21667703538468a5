import json
import os
import sys

STATES = {"IDLE": 0, "OPEN": 1, "DONE": 2, "ERROR": 3, "ABORTED": 4, "REFUSED": 5}


# the abort codes a task may end with, separated by commas, or 0
def abort_field(task):
    value = task.get("abort_code", 0)
    if isinstance(value, list):
        return ",".join(str(code) for code in value)
    return str(value)


def main():
    case_dir = sys.argv[1]
    with open(os.path.join(case_dir, "summary.json")) as handle:
        summary = json.load(handle)
    lines = []
    for task in summary["tasks"]:
        lines.append("%s %d %d %s %d %d %d %d %d %s %d %d" % (
            task["name"], task["link"], task["lane"], task["tag"], task["port"],
            STATES[task["state"]], task["code"], task["datagrams"], task["credit_units"],
            abort_field(task), task.get("rows_seen", 0), task.get("rows_matched", 0)))
    with open(os.path.join(case_dir, "tasks.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
