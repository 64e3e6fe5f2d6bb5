# ----------------------------------------------------------------------------
# sine_table.py
# Quarter-wave sine table and NCO phase lookup
# ----------------------------------------------------------------------------

import math

TABLE = tuple(
    math.floor(2047 * math.sin(2 * math.pi * (index + 0.5) / 1024) + 0.5)
    for index in range(256)
)


def trig(phase):
    """Return (sin, cos) in Q.11 for a 16-bit NCO phase."""
    angle = (phase >> 6) & 0x3FF
    quadrant = angle >> 8
    index = angle & 0xFF
    near = TABLE[index]
    far = TABLE[255 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near
