# Layout facts of one database, as JSON

import json
import sys

import odb


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    path_codes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT)
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in path_codes:
            layers.add(decoder.getLayer().getName())
        elif code == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        elif code == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
    return layers


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/layout_dump.py DATABASE OUTPUT.json")
        sys.exit(2)
    database_path, output_path = sys.argv[1:]

    # Read the database
    print(f"layout_dump: reading {database_path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"layout_dump: {database_path} holds no block")
        sys.exit(1)
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # Describe the block and its technology
    facts = {
        "design": block.getName(),
        "dbu": dbu,
        "die": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "max_routing_level": block.getMaxRoutingLayer(),
        "routing_levels": {layer.getName(): layer.getRoutingLevel()
                           for layer in tech.getLayers() if layer.getType() == "ROUTING"},
        "rows": [box_um(row.getBBox(), dbu) for row in block.getRows()],
        "blockages": [],
        "masters": {},
        "insts": [],
        "bterms": [],
        "nets": [],
        "regions": [],
        "groups": [],
    }
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box_um(blockage.getBBox(), dbu),
                                   "soft": bool(blockage.isSoft())})

    # Describe every master in use; macros and blocks keep their pin shapes
    used = {}
    for inst in block.getInsts():
        used[inst.getMaster().getName()] = inst.getMaster()
    for name, master in used.items():
        terms = {}
        for mterm in master.getMTerms():
            entry = {"dir": mterm.getIoType(), "sig": mterm.getSigType()}
            if master.isBlock():
                entry["boxes"] = [[shape.getTechLayer().getName()] + box_um(shape, dbu)
                                  for mpin in mterm.getMPins() for shape in mpin.getGeometry()
                                  if shape.getTechLayer() is not None]
            terms[mterm.getName()] = entry
        facts["masters"][name] = {"type": master.getType(), "width": master.getWidth() / dbu,
                                  "height": master.getHeight() / dbu, "terms": terms}

    # Number the nets, so that instances and ports can name them compactly
    net_index = {}
    for net in block.getNets():
        net_index[net.getName()] = len(facts["nets"])
        entry = {"name": net.getName(), "sig": net.getSigType(), "special": bool(net.isSpecial()),
                 "wire_layers": [], "guide_layers": []}
        wire = net.getWire()
        if wire is not None:
            entry["wire_layers"] = sorted(wire_layers(wire))
        entry["guide_layers"] = sorted({guide.getLayer().getName() for guide in net.getGuides()})
        facts["nets"].append(entry)

    # List the instances with their placement and connections
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None:
                pins[iterm.getMTerm().getName()] = net_index[net.getName()]
        halo = inst.getHalo()
        facts["insts"].append({
            "name": inst.getName(),
            "master": inst.getMaster().getName(),
            "box": box_um(inst.getBBox(), dbu),
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "halo": box_um(halo, dbu) if halo is not None else None,
            "pins": pins,
        })

    # List the ports with their pin shapes
    for bterm in block.getBTerms():
        net = bterm.getNet()
        boxes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                boxes.append([layer.getName() if layer is not None else "?"] + box_um(shape, dbu))
        facts["bterms"].append({"name": bterm.getName(), "dir": bterm.getIoType(), "sig": bterm.getSigType(),
                                "net": net_index[net.getName()] if net is not None else None,
                                "boxes": boxes})

    # List the placement regions and their groups
    for region in block.getRegions():
        facts["regions"].append({"name": region.getName(), "type": str(region.getRegionType()),
                                 "boxes": [box_um(box, dbu) for box in region.getBoundaries()],
                                 "insts": [inst.getName() for inst in region.getRegionInsts()]})
    for group in block.getGroups():
        region = group.getRegion()
        facts["groups"].append({"name": group.getName(), "type": str(group.getType()),
                                "region": region.getName() if region is not None else None,
                                "members": [inst.getName() for inst in group.getInsts()]})

    with open(output_path, "w") as output:
        json.dump(facts, output)
    print(f"layout_dump: {len(facts['insts'])} instances, {len(facts['nets'])} nets, "
          f"{len(facts['bterms'])} ports, {len(facts['regions'])} regions written to {output_path}", flush=True)


main()
