# Placement by unit: one dot per cell at its centre, coloured by unit (buffer manager grey,
# scheduler red, gate control green, configuration registers orange, ingress blue, egress
# purple, time base cyan, clock and reset black), SRAMs light blue. Gate clones, trunk and
# leaf cells of the clock tree are not drawn.
# Run as: openroad -python -no_splash -no_init scripts/unit_picture.py DATABASE PNG
import odb, sys, zlib, struct
import numpy as np
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
die = b.getDieArea(); s = 8.0
cols, rows = int(die.xMax()/1000/s)+1, int(die.yMax()/1000/s)+1
img = np.full((rows, cols, 3), 255, np.uint8)
colours = {'u_buffer_manager': [60,60,60], 'u_release_scheduler': [220,40,40], 'u_gate_control': [40,160,40],
           'u_config_regs': [200,140,0], 'u_ingress': [40,80,220], 'u_egress': [160,40,200], 'u_time_base': [0,180,180], 'u_clock_reset': [0,0,0]}
counts = {}
for inst in b.getInsts():
    bb = inst.getBBox()
    if inst.getMaster().isBlock():
        img[int(bb.yMin()/1000/s):int(bb.yMax()/1000/s), int(bb.xMin()/1000/s):int(bb.xMax()/1000/s)] = [150,180,230]
        continue
    name = inst.getName().replace('\\', '')
    unit = name.split('/')[0]
    if unit in colours:
        r, c = int((bb.yMin()+bb.yMax())/2000/s), int((bb.xMin()+bb.xMax())/2000/s)
        img[r, c] = colours[unit]
        counts[unit] = counts.get(unit, 0) + 1
img = img[::-1]
raw = b''.join(b'\x00' + img[r].tobytes() for r in range(img.shape[0]))
def chunk(k, d): return struct.pack('>I', len(d)) + k + d + struct.pack('>I', zlib.crc32(k + d) & 0xffffffff)
open(sys.argv[2], 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', img.shape[1], img.shape[0], 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(raw)) + chunk(b'IEND', b''))
print(counts)
