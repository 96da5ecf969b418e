import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [os.path.abspath(path) for pattern in args.lef for path in sorted(glob.glob(pattern))]
    options.lefdef_config.read_lef_with_def = False
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width()) + 1
    view.save_image(args.out, args.width, height)
    print("%s: %d x %d pixels" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
