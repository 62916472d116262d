#!/usr/bin/env python3
# ============================================================
# drc_windows.py  Centres of the windows a DRC run drew
# ============================================================
"""Prints, for each sign-off output folder given, the centres of the
windows that its DRC deck ran on, from each window's via-2 shapes, or its
metal-1 shapes where it has no via.
Run with the Python that has the klayout module ($PYTHON_EXE)."""

import glob
import sys

import klayout.db as db


def window_number(path):
    return int(path.rsplit("window", 1)[1].split(".")[0])


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py OUT_FOLDER...")
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"), key=window_number)
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window")
        centres = []
        for path in files:
            layout = db.Layout()
            layout.read(path)
            box = None
            for layer, datatype in ((25, 0), (19, 0)):
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region = db.Region(layout.top_cell().begin_shapes_rec(index))
                    if not region.is_empty():
                        box = region.bbox().to_dtype(layout.dbu)
                        break
            if box is None:
                sys.exit(f"drc_windows: {path} has neither via-2 nor metal-1 shapes")
            centres.append((round(box.center().x), round(box.center().y)))
        name = folder.rstrip("/").split("/")[-1]
        print(f"{name}: {len(files)} windows, centres in um: "
              + " ".join(f"({x},{y})" for x, y in sorted(centres)))


if __name__ == "__main__":
    main()
