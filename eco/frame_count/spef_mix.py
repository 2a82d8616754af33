#!/usr/bin/env python3
"""Sign-off's SPEF for untouched nets, placement estimates for the rest.

The ECO stage times the patched v1.0 database before the changed nets are
routed. The timer drops every parasitic that a SPEF file it reads does not
hold, so a SPEF read over placement estimates leaves the new nets with no
wire at all (seen in a trial: a net of 1.41 fF of estimated wire read
0.00 fF after the SPEF); and a v1.0 net whose pins the patch changed would
keep the wires of its old pins, which hide its new branch (run F13's
counter reset path lost 360 ps against that). This script writes one SPEF
for the timer to read:

* every net of sign-off's SPEF (units and name map kept), except the
  nets listed in NETS_FILE, whose pins the patch changed;
* for those nets and every net that sign-off's SPEF lacks, the placement
  estimate that the flow wrote with `estimate_parasitics -spef_file`,
  converted to the units of sign-off's SPEF.

    spef_mix.py NETS_FILE SIGNOFF_SPEF ESTIMATE_SPEF OUT_SPEF

The script stops with an error if a listed net is in neither file, if a
unit line is missing or of another kind than expected, or if a section of
the estimate cannot be read, so that no net is timed on wrong wires
without notice.
"""

import re
import sys

UNIT_SCALE = {
    "T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}


def plain(name):
    return name.replace("\\", "")


def read_units(lines):
    units = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0][1:] in UNIT_SCALE:
            kind = fields[0][1:]
            scale = UNIT_SCALE[kind].get(fields[2].upper())
            if scale is None:
                sys.exit(f"spef_mix: unknown unit {line.strip()}")
            units[kind] = float(fields[1]) * scale
    for kind in ("C_UNIT", "R_UNIT"):
        if kind not in units:
            sys.exit(f"spef_mix: no {kind} line")
    return units


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    nets_file, signoff_path, estimate_path, out_path = sys.argv[1:]
    with open(nets_file) as stream:
        omit = {plain(name) for name in stream.read().split()}

    # Sign-off's SPEF, without the omitted nets
    names = {}
    present = set()
    omitted_ids = set()
    header = []
    kept = omitted = 0
    with open(signoff_path) as source, open(out_path, "w") as target:
        section = "header"
        skipping = False
        for line in source:
            if section == "header":
                header.append(line)
                target.write(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    name = plain(fields[1].strip())
                    names[fields[0]] = name
                    if name in omit:
                        omitted_ids.add(fields[0])
                    target.write(line)
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                net_id = line.split()[1]
                skipping = net_id in omitted_ids
                if skipping:
                    omitted += 1
                else:
                    kept += 1
                    present.add(names.get(net_id, plain(net_id)))
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        if section != "body":
            sys.exit(f"spef_mix: no name map in {signoff_path}")
        units = read_units(header)

        # The estimates, for every net that the output does not hold yet
        with open(estimate_path) as stream:
            estimate = stream.read().split("\n")
        estimate_units = read_units(estimate[:40])
        c_scale = estimate_units["C_UNIT"] / units["C_UNIT"]
        r_scale = estimate_units["R_UNIT"] / units["R_UNIT"]
        estimated = set()
        added = 0
        index = 0
        total = len(estimate)
        while index < total:
            line = estimate[index]
            if not line.startswith("*D_NET"):
                index += 1
                continue
            fields = line.split()
            name = plain(fields[1])
            end = index
            while end < total and not estimate[end].startswith("*END"):
                end += 1
            if end == total:
                sys.exit(f"spef_mix: section of {name} has no *END in {estimate_path}")
            if name not in present:
                block = [f"*D_NET {fields[1]} {float(fields[2]) * c_scale:.6g}"]
                part = None
                for entry in estimate[index + 1:end]:
                    if entry.startswith("*CONN"):
                        part = "conn"
                    elif entry.startswith("*CAP"):
                        part = "cap"
                    elif entry.startswith("*RES"):
                        part = "res"
                    elif entry.strip() and part in ("cap", "res"):
                        values = entry.split()
                        if len(values) < 3:
                            sys.exit(f"spef_mix: cannot read '{entry}' of {name}")
                        scale = c_scale if part == "cap" else r_scale
                        values[-1] = f"{float(values[-1]) * scale:.6g}"
                        entry = " ".join(values)
                    block.append(entry)
                block.append("*END")
                target.write("\n" + "\n".join(block) + "\n")
                estimated.add(name)
                added += 1
            index = end + 1

    missing = sorted(omit - estimated)
    if missing:
        sys.exit(f"spef_mix: {len(missing)} changed nets have no estimate, first {missing[0]}")
    print(f"spef_mix: {kept} nets from sign-off's SPEF, {added} estimated "
          f"({omitted} of them changed v1.0 nets), {out_path}")


if __name__ == "__main__":
    main()
