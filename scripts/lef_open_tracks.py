#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--offset", type=float, default=0.016, help="first reserved track, um")
    parser.add_argument("--pitch", type=float, default=0.192, help="reserved track pitch, um")
    parser.add_argument("--corridor", type=float, default=0.096,
                        help="open width around each reserved track, um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit("lef_open_tracks: no SIZE in " + args.lef)
    width, height = size

    # find the M7 layer inside OBS
    try:
        start = lines.index("  OBS")
    except ValueError:
        sys.exit("lef_open_tracks: no OBS section in " + args.lef)
    m7 = None
    for index in range(start, len(lines)):
        if re.match(r"\s*LAYER M7 ;", lines[index]):
            m7 = index
            break
        if re.match(r"\s*END\b", lines[index]):
            break
    if m7 is None:
        sys.exit("lef_open_tracks: no M7 obstruction in " + args.lef)
    end = m7 + 1
    while end < len(lines) and re.match(r"\s*RECT\b", lines[end]):
        end += 1
    if end == m7 + 1:
        sys.exit("lef_open_tracks: the M7 obstruction has no rectangle")

    # The layout blocks the reserved tracks, so the abstract writer covers all of M7. The chip
    # routes its column buses there, so M7 is obstructed in strips that leave each reserved
    # track open with a wire's spacing on either side.
    half = args.corridor / 2
    strips = []
    left = 0.0
    track = args.offset
    tracks = 0
    while track < width:
        tracks += 1
        if track - half > left:
            strips.append((left, track - half))
        left = track + half
        track += args.pitch
    if left < width:
        strips.append((left, width))
    rects = ["     RECT  %.3f 0 %.3f %g ;" % (low, high, height) for low, high in strips]

    lines[m7 + 1:end] = rects
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print("lef_open_tracks: %d reserved M7 tracks opened, %d strips" % (tracks, len(strips)))


if __name__ == "__main__":
    main()
