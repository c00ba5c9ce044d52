# ==============================================================================
# picture.tcl     Layout pictures of a stage's database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $build/$stage.odb

# Drawn without a display. The placement picture hides the layers, so that
# cells, macros, regions and blockages show. Later pictures keep the layers
# and hide the supply nets, whose straps would cover the signal routing.
if {$stage eq "place"} {
    save_image -resolution 0.2 -display_option {Layers/* false} $build/$stage.png
    exit
}
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png

# ------------------------------------------------------------------------------
# Small picture
# ------------------------------------------------------------------------------
# Routing, supply nets and the taps, fill and decaps are hidden, so that the
# macros (their obstructions), the logic cells, the pin markers and the empty
# notch show.
set hidden {
    {Shape Types/Routing/*}
    {Shape Types/Special Routing/*}
    Nets/Power
    Nets/Ground
    Instances/Physical/*
    Misc/Instances/Pins
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set small $build/${stage}_small.png
save_image -resolution 0.25 {*}$options $build/${stage}_small_rgba.png

# Qt writes 32-bit colour, and the cell texture then costs over 500 kB. The
# picture is written again with a palette of its 256 most frequent colours,
# each other colour taking the nearest of them.
set palette {
import struct, sys, zlib
from collections import Counter

source, target = sys.argv[1:3]
data = open(source, "rb").read()
position, stream = 8, b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    position += 12 + length
    if kind == b"IHDR":
        width, height, depth, colour = struct.unpack(">IIBB", body[:10])
    elif kind == b"IDAT":
        stream += body
if depth != 8 or colour not in (2, 6):
    sys.exit(f"{source}: 8-bit RGB or RGBA expected")

step = 4 if colour == 6 else 3
stride = width * step
raw = zlib.decompress(stream)
rows, previous = [], bytearray(stride)
for y in range(height):
    start = y * (stride + 1)
    method, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
    for x in range(stride):
        left = line[x - step] if x >= step else 0
        up = previous[x]
        corner = previous[x - step] if x >= step else 0
        if method == 1:
            line[x] = (line[x] + left) & 255
        elif method == 2:
            line[x] = (line[x] + up) & 255
        elif method == 3:
            line[x] = (line[x] + ((left + up) >> 1)) & 255
        elif method == 4:
            guess = left + up - corner
            near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
            line[x] = (line[x] + near) & 255
    rows.append([bytes(line[x:x + 3]) for x in range(0, stride, step)])
    previous = line

counts = Counter(pixel for row in rows for pixel in row)
colours = [pixel for pixel, count in counts.most_common(256)]
index = {pixel: number for number, pixel in enumerate(colours)}
def nearest(pixel):
    return min(range(len(colours)), key=lambda number: sum((a - b) ** 2 for a, b in zip(colours[number], pixel)))
packed = bytearray()
for row in rows:
    packed.append(0)
    for pixel in row:
        if pixel not in index:
            index[pixel] = nearest(pixel)
        packed.append(index[pixel])

def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
with open(target, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", b"".join(colours)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
    out.write(chunk(b"IEND", b""))
print(f"{target}: {width} x {height}, {len(counts)} colours in {len(colours)}")
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python -c $palette $build/${stage}_small_rgba.png $small]
file delete $build/${stage}_small_rgba.png
puts "$small: [file size $small] bytes"
