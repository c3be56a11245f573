# Routed wires of single nets as lists of wire-encoder steps, to carry them from the scratch
# routing into the patched database without a DEF round trip
import odb

STEPS = {
    odb.dbWireDecoder.PATH: "path",
    odb.dbWireDecoder.JUNCTION: "junction",
    odb.dbWireDecoder.SHORT: "short",
    odb.dbWireDecoder.VWIRE: "vwire",
    odb.dbWireDecoder.POINT: "point",
    odb.dbWireDecoder.POINT_EXT: "point_ext",
    odb.dbWireDecoder.VIA: "via",
    odb.dbWireDecoder.TECH_VIA: "tech_via",
    odb.dbWireDecoder.RECT: "rect",
    odb.dbWireDecoder.ITERM: "iterm",
    odb.dbWireDecoder.BTERM: "bterm",
    odb.dbWireDecoder.RULE: "rule",
}


def export_wire(net, rects=()):
    """The steps of a net's wire; each point and via keeps the shape id that junctions name.
    The binding gives no patch offsets, so rects lists them in order, as the net's DEF entry
    writes them."""
    rects = iter(rects)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            if next(rects, None) is not None:
                raise ValueError(f"{net.getName()}: fewer patches in the wire than in its DEF entry")
            return steps
        kind = STEPS[opcode]
        if kind == "path":
            steps.append([kind, decoder.getLayer().getName(), decoder.getWireType()])
        elif kind in ("junction", "short", "vwire"):
            steps.append([kind, decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif kind == "point":
            steps.append([kind, decoder.getJunctionId(), *decoder.getPoint()])
        elif kind == "point_ext":
            steps.append([kind, decoder.getJunctionId(), *decoder.getPoint_ext()])
        elif kind == "via":
            steps.append([kind, decoder.getJunctionId(), decoder.getVia().getName()])
        elif kind == "tech_via":
            steps.append([kind, decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif kind == "rect":
            offsets = next(rects, None)
            if offsets is None:
                raise ValueError(f"{net.getName()}: more patches in the wire than in its DEF entry")
            steps.append([kind, *offsets])
        elif kind == "iterm":
            iterm = decoder.getITerm()
            steps.append([kind, iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif kind == "bterm":
            steps.append([kind, decoder.getBTerm().getName()])
        else:
            raise ValueError(f"{net.getName()}: a wire with a {kind} step is not carried over")


def import_wire(block, net, steps):
    """Writes the steps as the net's wire, replacing any wire that it has."""
    tech = block.getDataBase().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    shape = {}

    def layer(name):
        found = tech.findLayer(name)
        assert found is not None, f"no layer {name}"
        return found

    for step in steps:
        kind, *values = step
        if kind == "path":
            encoder.newPath(layer(values[0]), values[1])
        elif kind == "junction":
            encoder.newPath(shape[values[0]], values[2])
        elif kind == "short":
            encoder.newPathShort(shape[values[0]], layer(values[1]), values[2])
        elif kind == "vwire":
            encoder.newPathVirtualWire(shape[values[0]], layer(values[1]), values[2])
        elif kind == "point":
            shape[values[0]] = encoder.addPoint(values[1], values[2])
        elif kind == "point_ext":
            shape[values[0]] = encoder.addPoint(values[1], values[2], values[3])
        elif kind == "via":
            via = block.findVia(values[1])
            assert via is not None, f"no via {values[1]}"
            shape[values[0]] = encoder.addVia(via)
        elif kind == "tech_via":
            via = tech.findVia(values[1])
            assert via is not None, f"no via {values[1]}"
            shape[values[0]] = encoder.addTechVia(via)
        elif kind == "rect":
            encoder.addRect(*values)
        elif kind == "iterm":
            inst = block.findInst(values[0])
            assert inst is not None, f"no instance {values[0]}"
            encoder.addITerm(inst.findITerm(values[1]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(values[0]))
    encoder.end()
