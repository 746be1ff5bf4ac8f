#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def routed_nets(def_path):
    nets = {}
    with open(def_path) as file:
        inside = False
        name = None
        text = []
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            line = line.strip()
            if line.startswith("- "):
                name = line.split()[1].replace("\\", "")
                text = []
            text.append(line)
            if not line.endswith(";"):
                continue
            lengths = {}
            vias = 0
            for segment in " ".join(text).split("NEW"):
                match = re.search(r"(Metal\d|TopMetal\d)\s+(.*)", segment)
                if not match:
                    continue
                layer, rest = match.groups()
                if "Via" in rest:
                    vias += 1
                    continue
                if "RECT" in rest:
                    continue
                x0 = y0 = None
                for x, y in POINT.findall(rest):
                    x = x0 if x == "*" else int(x)
                    y = y0 if y == "*" else int(y)
                    if x0 is not None:
                        lengths[layer] = lengths.get(layer, 0) + (abs(x - x0) + abs(y - y0)) / 1000
                    x0, y0 = x, y
            nets[name] = (lengths, vias)
    return nets


def extracted_nets(spef_path):
    names = {}
    caps = {}
    ohms = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    with open(spef_path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                caps[net] = float(total) * cap_unit
                ohms[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) == 4:
                    ohms[net] += float(fields[3]) * res_unit
    return caps, ohms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    nets = routed_nets(args.def_path)
    caps, ohms = extracted_nets(args.spef)
    rows = []
    cap_values = []
    res_values = []
    for name, (lengths, vias) in nets.items():
        if name in caps and sum(lengths.values()) > args.min_length and "clk" not in name:
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias])
            cap_values.append(caps[name])
            res_values.append(ohms[name])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} routed nets matched the extraction")

    matrix = np.array(rows)
    used = matrix.any(axis=0)
    columns = [name for name, keep in zip(LAYERS + ["via"], used) if keep]
    matrix = matrix[:, used]
    cap_fit = np.linalg.lstsq(matrix, np.array(cap_values), rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, np.array(res_values), rcond=None)[0]
    error = np.median(np.abs(matrix @ cap_fit - cap_values) / np.array(cap_values))
    print(f"{len(rows)} nets, median capacitance error {error:.1%}")
    print(f"{'layer':<10} {'fF/um':>8} {'ohm/um':>8}")
    for name, cap, res in zip(columns, cap_fit, res_fit):
        unit = "per via" if name == "via" else ""
        print(f"{name:<10} {cap:8.4f} {res:8.4f} {unit}")


if __name__ == "__main__":
    main()
