#!/usr/bin/env python3
# ==================================================================
# bump_sources.py   Supply bump feed points for static IR drop
# ==================================================================

import sys

# M9 straps from flow/pdn.tcl: 1.6 um wide on a 21.6 um pitch, VSS
# first at x = 6.16 um and VDD 3.2 um east of it, from y = 2.151 um to
# the top of the core.
strap_pitch = 21.6
vss_first = 6.16
vdd_first = vss_first + 3.2
strap_count = 9
strap_bottom = 2.151
strap_top = 209.5

# Each rail has a bump on every second strap of its own, 43.2 um apart
# in both directions, and the two rails are staggered by half that in y.
# A bump pad is 16 um across, so it lands on 16 um of its strap; the
# feed points are spread along that length.
bump_pitch = 2 * strap_pitch
pad_half = 8.0
pad_points = [-8.0, -4.0, 0.0, 4.0, 8.0]


def rail_points(first_x, first_strap, first_y):
    points = []
    for strap in range(first_strap, strap_count, 2):
        x = first_x + strap * strap_pitch
        y = first_y
        while y + pad_half <= strap_top:
            if y - pad_half >= strap_bottom:
                for offset in pad_points:
                    points.append((x, round(y + offset, 3)))
            y += bump_pitch
    return points


def main():
    out = sys.argv[1]
    vdd = rail_points(vdd_first, 0, 21.6)
    vss = rail_points(vss_first, 1, 43.2)
    with open(out, "w") as channel:
        channel.write("# ------------------------------------------------------------------\n")
        channel.write("# hfe_power.toml   supply bump feed points (generated)\n")
        channel.write("# ------------------------------------------------------------------\n")
        channel.write("# Written by scripts/bump_sources.py; edit that script, not this file.\n\n")
        channel.write("[power]\n")
        for name, points in (("VDD", vdd), ("VSS", vss)):
            entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
            channel.write("sources.%s = [%s]\n" % (name, entries))
    print("%s: %d VDD and %d VSS feed points, %d and %d bumps"
          % (out, len(vdd), len(vss), len(vdd) // len(pad_points), len(vss) // len(pad_points)))


if __name__ == "__main__":
    main()
