"""Congestion map of a global route"""

import re
import struct
import sys
import zlib

# Read the congestion report, the routed DEF and the output name
rpt, out, def_file = sys.argv[1], sys.argv[2], sys.argv[3]
size = re.search(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', open(def_file).read())
W, H = int(size.group(1)) / 1000, int(size.group(2)) / 1000
scale = 2  # pixels per um
px, py = int(W*scale)+1, int(H*scale)+1
grid = [[0]*px for _ in range(py)]
cong = None
for line in open(rpt):
    m = re.search(r'congestion:(\d+)', line)
    if m: cong = int(m.group(1))
    m = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
    if m and cong is not None:
        x0,y0,x1,y1 = map(float, m.groups())
        for y in range(int(y0*scale), min(py, int(y1*scale)+1)):
            for x in range(int(x0*scale), min(px, int(x1*scale)+1)):
                grid[y][x] += cong
        cong = None
# macro outlines from the DEF
macros = []
for line in open(def_file):
    m = re.search(r'fakeram_256x128 \+ \w+ \( (\d+) (\d+) \)', line)
    if m: macros.append((int(m.group(1))/1000, int(m.group(2))/1000))
peak = max(max(r) for r in grid) or 1
rows = []
for y in range(py-1, -1, -1):
    row = bytearray([0])
    for x in range(px):
        v = grid[y][x]
        um_x, um_y = x/scale, y/scale
        inside = any(mx <= um_x <= mx+16.72 and my <= um_y <= my+84.0 for mx, my in macros)
        if v:
            t = min(1.0, v/ (peak*0.3))
            row += bytes([255, int(255*(1-t)), 0])
        elif inside:
            row += bytes([90, 90, 140])
        else:
            row += bytes([235, 235, 235])
    rows.append(bytes(row))
def chunk(t, d): return struct.pack('>I', len(d)) + t + d + struct.pack('>I', zlib.crc32(t+d) & 0xffffffff)
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', px, py, 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(b''.join(rows), 9)) + chunk(b'IEND', b'')
open(out, 'wb').write(png)
print(f"congestion_map: {len(macros)} macros, worst gcell {peak} tracks over, {px} x {py} pixels, wrote {out}")
