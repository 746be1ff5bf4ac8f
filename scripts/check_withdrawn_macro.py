#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A cell name, an optional parameter list, an instance name and its port list.
INSTANCE = re.compile(
    r"(?<![\w$])\\?" + WITHDRAWN + r"\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(",
    re.S,
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main(paths):
    if not paths:
        print("check_withdrawn_macro: no netlist given", file=sys.stderr)
        return 1
    faults = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as netlist:
                text = COMMENTS.sub("", netlist.read())
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            faults += 1
            continue
        instances = [match.group(1) for match in INSTANCE.finditer(text)]
        if instances:
            print(f"FAIL {path}: {len(instances)} instance(s) of {WITHDRAWN}, first {instances[0]}")
            faults += 1
        else:
            print(f"PASS {path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
