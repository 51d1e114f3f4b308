"""Streams the final DEF to GDS with the platform's layer map, the cells kept as instances of the kit's own layouts."""

import argparse
import datetime
import pathlib
import re
import struct
import sys

import klayout.db as db


# stream record types
HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02


def stamp_dates(path, date):
    """Writes one date into the BGNLIB and BGNSTR records, which the writer left zero."""
    fields = struct.pack(">6h", date.year, date.month, date.day, date.hour, date.minute, date.second) * 2
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    stamped = 0
    ended = False
    while position + 4 <= len(data):
        length, record, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if position == 0 and record != HEADER:
            raise ValueError("stream does not begin with HEADER")
        if record in (BGNLIB, BGNSTR):
            if length != 28 or datatype != INT16:
                raise ValueError(f"date record {record:#04x} at byte {position} has length {length}, type {datatype}")
            if any(data[position + 4:position + 28]):
                raise ValueError(f"date record at byte {position} is not zero")
            data[position + 4:position + 28] = fields
            stamped += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("stream has no ENDLIB")
    with open(path, "wb") as stream:
        stream.write(data)
    return stamped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--empty", nargs="*", default=[], help="masters with no layout, kept as empty cells")
    parser.add_argument("--date", required=True, type=datetime.datetime.fromisoformat,
                        help="library and structure date, such as 2026-12-25T12:00:00")
    args = parser.parse_args()

    # LEF paths are made absolute, because the .lyt's own count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # masters placed by the DEF
    text = pathlib.Path(args.def_file).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))

    # Cells from the LEF views are emptied and filled again from the kit's
    # GDS; masters with no layout stay empty.
    libraries = db.Layout()
    for path in args.gds:
        libraries.read(path)
    library_names = {cell.name for cell in libraries.each_cell()}
    missing = sorted(masters - library_names - set(args.empty))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the libraries bring cells that the design doesn't place
    placed = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in placed:
            layout.delete_cell(cell.cell_index())

    if missing:
        print(f"gds: no layout for {len(missing)} masters, such as {sorted(missing)[:5]}", file=sys.stderr)
        return 1

    # The writer can only stamp the time of the run, so it writes zero dates
    # and the level's fixed date goes in afterwards, to keep a rebuild's
    # checksum equal to the release's. The stream takes its final name only
    # once every date is in.
    out = pathlib.Path(args.out)
    unstamped = out.with_name(out.name + ".zero")
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(out.name)
    save.gds2_write_timestamps = False
    layout.write(str(unstamped), save)
    structures = sum(1 for cell in layout.each_cell() if not cell.is_ghost_cell())
    try:
        stamped = stamp_dates(unstamped, args.date)
    except ValueError as error:
        print(f"gds: {unstamped}: {error}", file=sys.stderr)
        unstamped.unlink()
        return 1
    if stamped != structures + 1:
        print(f"gds: {stamped} dates written for {structures} structures and the library", file=sys.stderr)
        unstamped.unlink()
        return 1
    unstamped.replace(out)
    print(f"gds: {top.name} with {len(masters & library_names)} masters from the kit's GDS written to {args.out}, "
          f"dated {args.date.isoformat()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
