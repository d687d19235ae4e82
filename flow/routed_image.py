#!/usr/bin/env python3
"""Routed layout picture from the final GDS."""
import sys

import klayout.lay as lay


def main(gds_path, png_path):
    view = lay.LayoutView()
    view.load_layout(gds_path)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1000, 1500)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
