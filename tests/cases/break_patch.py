#!/usr/bin/env python3
"""Write a copy of a functional patch whose first reconnected endpoint reads its old value's complement instead of
its new logic: a bad input on which the patch proof of flow/eco_diff.py must fail."""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    patch = json.load(stream)
records = patch["reconnections"] or patch["drivers"]
if not records:
    sys.exit(f"{source} reconnects nothing and cuts nothing, so it cannot be broken here")
record = records[0]
inverter = {"name": f"{patch['prefix']}_broken_inverter", "master": "sg13g2_inv_1",
            "inputs": {"A": record["source"]}, "outputs": {"Y": f"{patch['prefix']}_broken_net"}}
patch["gates"].append(inverter)
record["source"] = {"new": inverter["name"], "pin": "Y"}
patch["broken"] = f"{source} with the source of its first {'reconnection' if patch['reconnections'] else 'cut point'} inverted"
with open(target, "w") as stream:
    json.dump(patch, stream, indent=1)
    stream.write("\n")
