"""Stand-in check for the top's DRC at the lanes' SRAM pins.

The sign-off's DRC of fde_top takes the kit's model-only SRAMs as their LEF
pins only where the top itself places them. Inside the hardened lanes the
same SRAM cells are empty in the GDS, so the wires that end on their pins end
on nothing, and the deck flags them; the lane's own DRC takes those pins and
passes. This check reads the sign-off's DRC report and its marker list and
passes only if every marker of every failing rule lies on a pin of an SRAM
inside a lane, within TOLERANCE_UM. It judges nothing else: a failing rule
with a marker anywhere else fails it.

Run with: openroad -python -exit scripts/check_drc_black_boxes.py, with
TOP_ODB, LANE_ODB, DRC_REPORT (the sign-off's report.json) and VIOLATIONS (its
drc/violations.txt) in the environment.
"""

import json
import os
import sys

import odb

TOLERANCE_UM = 0.2


def fail(message):
    print(f"FAIL drc-black-boxes: {message}")
    sys.exit(1)


def need(name):
    path = os.environ.get(name, "")
    if not path or not os.path.isfile(path):
        fail(f"{name} does not name a file: '{path}'")
    return path


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    chip = database.getChip()
    if chip is None:
        fail(f"{path} holds no design")
    return database, chip.getBlock()


def failing_rules(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    # "open" is a failure that a pending row lists, as the 'tool:' row does.
    if drc.get("status") not in ("pass", "fail", "open"):
        fail(f"the drc check has status '{drc.get('status')}', not pass, fail or open")
    rules = set()
    for item in drc.get("items", []):
        name = item.get("name", "")
        if name.startswith("rule/") and item.get("status") == "fail":
            rules.add(name[len("rule/"):])
    return drc.get("status"), rules


def read_markers(path, rules):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rule = fields[0]
            try:
                box = [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if rule in rules:
                markers.append((rule, box))
    return markers


def sram_pins(top, lane_block):
    """Every pin box of every SRAM inside every lane, in the top's um."""
    top_units = top.getDbUnitsPerMicron()
    lane_units = lane_block.getDbUnitsPerMicron()
    if top_units != lane_units:
        fail(f"the top has {top_units} units per um and the lane {lane_units}")
    lanes = [inst for inst in top.getInsts() if inst.getMaster().getName() == lane_block.getName()]
    if not lanes:
        fail(f"the top places no {lane_block.getName()}")
    srams = [inst for inst in lane_block.getInsts() if inst.getMaster().isBlock()]
    if not srams:
        fail("the lane places no SRAM")
    boxes = []
    for lane in lanes:
        lane_transform = lane.getTransform()
        for sram in srams:
            sram_transform = sram.getTransform()
            for mterm in sram.getMaster().getMTerms():
                for mpin in mterm.getMPins():
                    for geometry in mpin.getGeometry():
                        xs, ys = [], []
                        for x, y in ((geometry.xMin(), geometry.yMin()), (geometry.xMax(), geometry.yMax())):
                            point = odb.Point(x, y)
                            sram_transform.apply(point)
                            lane_transform.apply(point)
                            xs.append(point.x() / top_units)
                            ys.append(point.y() / top_units)
                        boxes.append((geometry.getTechLayer().getName(), min(xs), min(ys), max(xs), max(ys),
                                      f"{lane.getName()}/{sram.getName()}/{mterm.getName()}"))
    return len(lanes), len(srams), boxes


def on_pin(box, pins):
    x0, y0, x1, y1 = box
    for layer, px0, py0, px1, py1, name in pins:
        if (x0 <= px1 + TOLERANCE_UM and x1 >= px0 - TOLERANCE_UM
                and y0 <= py1 + TOLERANCE_UM and y1 >= py0 - TOLERANCE_UM):
            return name
    return None


def main():
    top_db, top = read_block(need("TOP_ODB"))
    lane_db, lane = read_block(need("LANE_ODB"))
    status, rules = failing_rules(need("DRC_REPORT"))
    markers = read_markers(need("VIOLATIONS"), rules)
    if status in ("fail", "open") and not rules:
        fail("the drc check fails on no rule, so its failure is not at a rule's markers")
    if rules and not markers:
        fail(f"the failing rules {sorted(rules)} have no marker in the marker list")
    lanes, srams, pins = sram_pins(top, lane)
    print(f"{lanes} lanes, {srams} SRAMs in each, {len(pins)} SRAM pin boxes")
    print(f"failing rules: {', '.join(sorted(rules)) if rules else 'none'}; {len(markers)} markers")
    away = []
    per_rule = {}
    for rule, box in markers:
        name = on_pin(box, pins)
        if name is None:
            away.append((rule, box))
        else:
            per_rule[rule] = per_rule.get(rule, 0) + 1
    for rule in sorted(rules):
        print(f"  {rule}: {per_rule.get(rule, 0)} markers on SRAM pins inside the lanes")
    if away:
        for rule, box in away[:10]:
            print(f"  away from every SRAM pin: {rule} at ({box[0]:.3f}, {box[1]:.3f})")
        fail(f"{len(away)} of {len(markers)} markers lie away from the lanes' SRAM pins")
    print(f"PASS drc-black-boxes: all {len(markers)} markers of the failing rules lie on the lanes' SRAM pins")


main()
