"""Write a small layout of two long gate nets, one of them open to the stricter antenna deck."""

import argparse

import klayout.db as db

VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# pin A of both cells on Metal1, in nm from the cell origin
INVERTER_PIN = db.Box(310, 1520, 625, 1850)
DIODE_PIN = db.Box(380, 1130, 630, 2410)

VIA_SIZE = 190
WIRE_WIDTH = 500
WIRE_LENGTH = 1_000_000
DIODE_DROP = 10_000


def via(cell, layout, layer, centre):
    half = VIA_SIZE // 2
    box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    cell.shapes(layout.layer(*layer)).insert(box)


def copy_cell(layout, library, name):
    source = library.cell(name)
    if source is None:
        raise SystemExit(f"the cell library has no {name}")
    target = layout.create_cell(name)
    target.copy_tree(source)
    return target


# An inverter's input runs 1,000 um on Metal2 to a diode. A bridged diode
# reaches the wire only over Metal3, so the gate sees the whole wire while
# Metal2 is etched. The kit's deck passes both kinds.
def draw_net(layout, top, inverter, diode, origin_y, bridged):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, origin_y)))
    diode_x = WIRE_LENGTH
    diode_y = origin_y - DIODE_DROP
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(diode_x, diode_y)))

    # inverter input up to the Metal2 wire
    pin = INVERTER_PIN.moved(0, origin_y)
    via(top, layout, VIA1, pin.center())
    wire = db.Box(pin.left, pin.center().y - WIRE_WIDTH // 2, diode_x + 2_000, pin.center().y + WIRE_WIDTH // 2)
    top.shapes(layout.layer(*METAL2)).insert(wire)

    # diode pin up to its own Metal2 stub
    diode_pin = DIODE_PIN.moved(diode_x, diode_y)
    via(top, layout, VIA1, diode_pin.center())
    stub_x = diode_pin.center().x
    stub_top = wire.bottom - 2_000 if bridged else wire.bottom + 250
    stub = db.Box(stub_x - 250, diode_pin.center().y - 250, stub_x + 250, stub_top)
    top.shapes(layout.layer(*METAL2)).insert(stub)
    if not bridged:
        return

    # Metal3 bridge from the stub to the wire
    bridge_bottom = db.Point(stub_x, stub.top - 250)
    bridge_top = db.Point(stub_x, wire.center().y)
    via(top, layout, VIA2, bridge_bottom)
    via(top, layout, VIA2, bridge_top)
    bridge = db.Box(stub_x - 250, bridge_bottom.y - 250, stub_x + 250, bridge_top.y + 250)
    top.shapes(layout.layer(*METAL3)).insert(bridge)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="standard-cell GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = db.Layout()
    library.read(args.cells)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(args.top)
    inverter = copy_cell(layout, library, "sg13g2_inv_1")
    diode = copy_cell(layout, library, "sg13g2_antennanp")

    draw_net(layout, top, inverter, diode, origin_y=0, bridged=True)
    draw_net(layout, top, inverter, diode, origin_y=40_000, bridged=False)

    layout.write(args.out)
    print(f"{args.out}: {args.top}, nets bridged at y = 0 um and joined at y = 40 um")


if __name__ == "__main__":
    main()
