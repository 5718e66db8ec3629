# Clock trunk picture: macros in blue, blockages in grey, trunk nets as red lines from
# each driver to its loads, clock gates in green and their leaf buffers in yellow.
# Run as: openroad -python -no_splash -no_init scripts/clock_tree_picture.py DATABASE PNG
import odb, sys, zlib, struct
import numpy as np

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
um_per_pixel = 4.0
columns = int(die.xMax() / 1000 / um_per_pixel) + 1
rows = int(die.yMax() / 1000 / um_per_pixel) + 1
img = np.full((rows, columns, 3), 255, np.uint8)


def pixel(x, y):
    return min(rows - 1, int(y / 1000 / um_per_pixel)), min(columns - 1, int(x / 1000 / um_per_pixel))


def fill_box(box, colour):
    r0, c0 = pixel(box.xMin(), box.yMin())
    r1, c1 = pixel(box.xMax(), box.yMax())
    img[r0:r1 + 1, c0:c1 + 1] = colour


def line(x0, y0, x1, y1, colour):
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) / 1000 / um_per_pixel) + 1
    for t in np.linspace(0.0, 1.0, steps + 1):
        r, c = pixel(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t)
        img[r, c] = colour


def dot(x, y, colour, size=1):
    r, c = pixel(x, y)
    img[max(0, r - size):r + size + 1, max(0, c - size):c + size + 1] = colour


for blockage in block.getBlockages():
    fill_box(blockage.getBBox(), [200, 200, 200])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill_box(inst.getBBox(), [60, 100, 180])

trunk_nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
        elif iterm.isInputSignal():
            loads.append(iterm)
    if driver is None:
        continue
    name = driver.getInst().getName()
    if not (name.startswith(("clock_trunk", "clock_balance", "clkbuf_")) or "u_root_or" in name):
        continue
    trunk_nets += 1
    found, x0, y0 = driver.getAvgXY()
    for load in loads:
        found, x1, y1 = load.getAvgXY()
        line(x0, y0, x1, y1, [210, 30, 30])

gates = leaves = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    x, y = inst.getLocation()
    if "sdlclkp" in master:
        dot(x, y, [0, 150, 0])
        gates += 1
    elif inst.getName().endswith("_leaf"):
        leaves += 1
for inst in block.getInsts():
    if inst.getName().startswith(("clock_trunk", "clkbuf_")):
        x, y = inst.getLocation()
        dot(x, y, [120, 0, 0], 2)
bterm = block.findBTerm("clk_line")
box = bterm.getBPins()[0].getBBox()
dot(box.xCenter(), box.yCenter(), [0, 0, 0], 5)
print("trunk nets %d, clock gates %d, leaf buffers %d" % (trunk_nets, gates, leaves))

img = img[::-1]
raw = b''.join(b'\x00' + img[r].tobytes() for r in range(img.shape[0]))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


open(sys.argv[2], 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', img.shape[1], img.shape[0], 8, 2, 0, 0, 0))
                             + chunk(b'IDAT', zlib.compress(raw)) + chunk(b'IEND', b''))
