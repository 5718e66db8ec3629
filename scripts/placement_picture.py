# Placement density picture: standard-cell area per 20 um bin in grey, macros in blue.
# Run as: openroad -python -no_splash -no_init scripts/placement_picture.py DATABASE PNG
import odb, sys, zlib, struct
import numpy as np
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
W, H = die.xMax()/1000, die.yMax()/1000
bin_um = 20.0
columns, rows = int(W / bin_um) + 1, int(H / bin_um) + 1
density = np.zeros((rows, columns))
macro = np.zeros((rows, columns), bool)
for inst in block.getInsts():
    b = inst.getBBox()
    x0, y0, x1, y1 = b.xMin()/1000, b.yMin()/1000, b.xMax()/1000, b.yMax()/1000
    if inst.getMaster().isBlock():
        macro[int(y0/bin_um):int(y1/bin_um)+1, int(x0/bin_um):int(x1/bin_um)+1] = True
        continue
    if inst.getMaster().getName().startswith(("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
        continue
    cx, cy = (x0+x1)/2, (y0+y1)/2
    density[int(cy/bin_um), int(cx/bin_um)] += (x1-x0)*(y1-y0)
density /= bin_um*bin_um
print("max bin density %.2f, bins over 0.7: %d, mean over occupied %.2f" % (density.max(), (density>0.7).sum(), density[density>0].mean()))
img = np.zeros((rows, columns, 3), np.uint8)
v = np.clip(density/0.9, 0, 1)
img[..., 0] = (255*v).astype(np.uint8)
img[..., 1] = (255*v).astype(np.uint8)
img[..., 2] = (255*v).astype(np.uint8)
img[macro] = [40, 80, 160]
img = img[::-1].repeat(2, 0).repeat(2, 1)
h, w = img.shape[:2]
raw = b''.join(b'\x00' + img[r].tobytes() for r in range(h))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


open(sys.argv[2], 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', w, h, 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(raw)) + chunk(b'IEND', b''))
