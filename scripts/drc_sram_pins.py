"""Runs the flow's ASAP7 DRC deck over each SRAM of the top's GDS, with the SRAMs' LEF pins drawn into their empty cells."""

import argparse
import collections
import concurrent.futures
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DECK = KIT / "drc" / "asap7.lydrc"
TECHNOLOGY = KIT / "KLayout" / "asap7.lyt"
WINDOW_MARGIN_UM = 2.0
CUT_MARGIN_UM = 0.6
LATCHUP_REACH_UM = 30.0
DECK_MINUTES = 30
FINISHED = "DECK FINISHED"

# rule classes that stock ASAP7 blocks break, as sign-off lists them (signoff help decks, ASAP7)
STOCK = {
    *"GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1".split(),
    *"V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6 M5.W.2 V8.M8.EN.1 V8.M9.EN.2".split(),
    *(f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)),
    *(f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")),
    *(f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)),
}
WATCHED = "M4.W.3"


class CannotRun(Exception):
    pass


def layer_map():
    text = TECHNOLOGY.read_text()
    entries = {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not entries:
        raise CannotRun(f"{TECHNOLOGY} has no layer map")
    return entries


def read_lef(path):
    """{macro: (width, height, [(layer, x1, y1, x2, y2)])} in um, pins only."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    macros = {}
    for name, body in re.findall(r"^\s*MACRO[ \t]+(\S+)(.*?)^\s*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise CannotRun(f"{path}: {name} has no SIZE")
        # the cell is drawn from its own origin; an offset one would need moving first
        for offset in re.findall(r"\b(?:FOREIGN\s+\S+|ORIGIN)\s+([-\d.]+)\s+([-\d.]+)", body):
            if any(float(value) for value in offset):
                raise CannotRun(f"{path}: {name} has an origin offset {offset}, which is not handled")
        shapes, pins = [], re.findall(r"^\s*PIN[ \t]+(\S+)(.*?)^\s*END[ \t]+\1[ \t]*$", body, re.S | re.M)
        if len(pins) != len(re.findall(r"^\s*PIN\s", body, re.M)):
            raise CannotRun(f"{path}: some pins of {name} are not understood")
        for pin, pin_body in pins:
            layer = None
            for statement in pin_body.split(";"):
                if re.search(r"\b(POLYGON|PATH|VIA)\b", statement):
                    raise CannotRun(f"{path}: pin {pin} of {name} has a shape that is not a RECT")
                if found := re.search(r"\bLAYER\s+(\S+)\s*$", statement):
                    layer = found[1]
                elif found := re.search(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", statement):
                    if layer is None:
                        raise CannotRun(f"{path}: pin {pin} of {name} has a RECT before its LAYER")
                    shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise CannotRun(f"{path}: {name} has no pin shapes")
        macros[name] = (float(size[1]), float(size[2]), shapes)
    if not macros:
        raise CannotRun(f"{path} holds no MACRO")
    return macros


def draw_pins(layout, macros, layers):
    drawn = 0
    for name, (_, _, shapes) in macros.items():
        cell = layout.cell(name)
        for layer, *box in shapes:
            if f"{layer}.PIN" not in layers:
                raise CannotRun(f"the kit's layer map has no {layer}.PIN for {name}")
            target = layout.layer(*layers[f"{layer}.PIN"])
            cell.shapes(target).insert(db.DBox(*box).to_itype(layout.dbu))
            drawn += 1
    return drawn


def holds_more_than(cell, excluded):
    for index in cell.layout().layer_indexes():
        search = cell.begin_shapes_rec(index)
        search.unselect_cells(excluded)
        if not search.at_end():
            return True
    return False


def sram_windows(top, macros):
    """[(instance path, window box in dbu)] for every SRAM under the top."""
    layout = top.layout()
    srams = [layout.cell(name).cell_index() for name in macros]
    search = top.begin_instances_rec()
    search.targets = srams
    windows, masters, checked = [], set(), set()
    for found in search.each():
        masters.add(found.inst_cell().name)
        path = [element.inst() for element in found.path()] + [found.current_inst_element().inst()]
        for parent in {inst.cell.cell_index() for inst in path[:-1]} - checked:
            checked.add(parent)
            if not holds_more_than(layout.cell(parent), srams):
                raise CannotRun(f"{layout.cell(parent).name} holds nothing but SRAMs in the top's GDS: stream the top with its blocks' layouts merged in")
        name = "/".join(str(inst.property(1) or f"#{inst.cell.name}") for inst in path)
        width, height = macros[found.inst_cell().name][:2]
        outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        place = found.trans() * found.inst_trans()
        windows.append((name, (place * outline).enlarged(round(WINDOW_MARGIN_UM / layout.dbu))))
    if unplaced := set(macros) - masters:
        raise CannotRun(f"the top's GDS has no instance of {', '.join(sorted(unplaced))}")
    return windows


def cut(top, window, pin_layers, path, cells=None):
    """Every shape touching the window and its margin, whole, on the drawn datatype; of the given cells only, if any."""
    layout, part = top.layout(), db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(round(CUT_MARGIN_UM / layout.dbu))
    reach = zone.enlarged(round(LATCHUP_REACH_UM / layout.dbu))

    # taps within the latch-up rule's reach come along whole, so that ACTIVE.LUP.1 sees the
    # substrate contacts that lie outside the cut
    taps = []
    if cells is None:
        search = top.begin_instances_rec_touching(reach)
        search.targets = "TAPCELL*"
        taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = pin_layers.get((info.layer, info.datatype)) or (info.datatype == 0 and (info.layer, 0))
        if not target:
            continue
        search = top.begin_shapes_rec_touching(index, zone)
        if cells is not None:
            search.unselect_all_cells()
            search.select_cells(cells)
        shapes = cell.shapes(part.layer(*target))
        shapes.insert(db.Region(search))
        for tap, place in taps:
            shapes.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    if cell.bbox().empty():
        raise CannotRun(f"nothing to check in {path.name}")
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    cell.write(str(path), options)
    return path


def run_deck(deck, gds, top_name):
    deck, gds = deck.resolve(), gds.resolve()
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    values = {"input": gds, "report": report, "top_cell": top_name, "topcell": top_name, "thr": 1, "threads": 1,
              "in_gds": gds, "report_file": report}
    argv = ["klayout", "-b", "-r", str(deck), *(word for key, value in values.items() for word in ("-rd", f"{key}={value}"))]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, cwd=gds.parent, timeout=60 * DECK_MINUTES).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the deck ran over {DECK_MINUTES} minutes on {gds.name}") from None
    if status or FINISHED not in log.read_text():
        raise CannotRun(f"the deck stopped early on {gds.name} (exit {status}); see {log}")
    return read_report(report, top_name)


def rule_name(name, description):
    # the deck leaves one name blank, and runs some names into their text
    text = (name.strip() or description.strip()).split(" :")[0].strip()
    half = len(text) // 2
    return text[:half] if len(text) % 2 == 0 and text[:half] == text[half:] else text


def read_report(report, top_name):
    """(declared rules, [(rule, box in um)])"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"no readable report {report}: {error}") from None
    if root.findtext("top-cell") != top_name or root.find("items") is None:
        raise CannotRun(f"{report} is no report on {top_name}")
    rules = {entry.findtext("name"): rule_name(entry.findtext("name") or "", entry.findtext("description") or "")
             for entry in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'\"")
        values = [value.text or "" for value in item.iterfind("values/value")]
        if category not in rules or not values:
            raise CannotRun(f"{report}: an item of category '{category}' is not understood")
        points = []
        for value in values:
            if not re.match(r"(polygon|edge|edge-pair|box): \(", value):
                raise CannotRun(f"{report}: a marker reads '{value[:80]}'")
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", value)]
        if not points:
            raise CannotRun(f"{report}: a marker of {category} has no coordinates")
        xs, ys = zip(*points)
        markers.append((rules[category], (min(xs), min(ys), max(xs), max(ys))))
    return set(rules.values()), markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out", type=Path)
    parser.add_argument("--lef", action="append", default=[], help="an SRAM master's LEF")
    parser.add_argument("--no-pins", action="store_true", help="leave the SRAM cells as streamed")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    started = time.monotonic()

    # deck, as the sign-off command runs it: flat, one thread, no tiles
    if not DECK.is_file():
        raise CannotRun(f"no deck {DECK}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in arguments.out.glob("window*"):
        stale.unlink()
    text = ElementTree.parse(DECK).findtext("text") or ""
    deck = arguments.out / "deck.drc"
    deck.write_text(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M) + f'\nputs "{FINISHED}"\n')

    # masters and layers
    if not arguments.lef:
        raise CannotRun("no SRAM LEF given")
    macros = {}
    for lef in arguments.lef:
        macros |= read_lef(lef)
    layers = layer_map()
    pin_layers = {layers[name]: layers[name[:-len(".PIN")]] for name in layers if name.endswith(".PIN") and name[:-len(".PIN")] in layers}

    # copy of the top with the pins drawn
    if not Path(arguments.gds).is_file():
        raise CannotRun(f"no GDS {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top) or layout.cell(arguments.top).bbox().empty():
        raise CannotRun(f"{arguments.gds} has no cell {arguments.top} with shapes")
    missing = [name for name in macros if not layout.has_cell(name)]
    if missing:
        raise CannotRun(f"{arguments.gds} has no cell {', '.join(missing)}")
    drawn = 0 if arguments.no_pins else draw_pins(layout, macros, layers)
    copy = arguments.out / f"{arguments.top}.gds"
    layout.write(str(copy))
    layout = db.Layout()
    layout.read(str(copy))
    top = layout.cell(arguments.top)
    print(f"drc_sram_pins: {drawn} pin shapes drawn into {', '.join(macros)}; copy {copy}")

    # one window an SRAM, and beside it the same cut of the SRAMs' pins alone
    windows = sram_windows(top, macros)
    (arguments.out / "windows.txt").write_text("".join(f"window{at:02d} {name} {box.to_dtype(layout.dbu)}\n" for at, (name, box) in enumerate(windows)))
    files = [cut(top, box, pin_layers, arguments.out / f"window{at:02d}.gds") for at, (_, box) in enumerate(windows)]
    srams = [layout.cell(name).cell_index() for name in macros]
    abstracts = [] if arguments.no_pins else [
        cut(top, box, pin_layers, arguments.out / f"window{at:02d}_pins.gds", srams) for at, (_, box) in enumerate(windows)]
    print(f"drc_sram_pins: {len(windows)} windows, each an SRAM's outline and {WINDOW_MARGIN_UM:g} um")

    # deck runs
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4)))
    try:
        results = list(pool.map(lambda file: run_deck(deck, file, arguments.top), files + abstracts))
    finally:
        pool.shutdown(cancel_futures=True)
    for rules, _ in results:
        if lost := (STOCK | {WATCHED}) - rules:
            raise CannotRun(f"the deck did not declare {', '.join(sorted(lost)[:5])}")

    # markers that touch their window, each place once. The LEF's pins break some M4 rules among
    # themselves (a signal pin 24 nm from a supply line, a lone 24 nm pin): what the pins alone
    # make at the very same place is the abstract's, not the layout's, and is counted apart.
    found, own = collections.defaultdict(dict), collections.defaultdict(set)
    pins_only = results[len(files):] or [(set(), [])] * len(files)
    for (name, box), (_, markers), (_, abstract) in zip(windows, results[:len(files)], pins_only):
        window, abstract = box.to_dtype(layout.dbu), set(abstract)
        for rule, marker in markers:
            if not db.DBox(*marker).touches(window):
                continue
            if (rule, marker) in abstract:
                own[rule].add(marker)
            else:
                found[rule].setdefault(marker, name)
    (arguments.out / "violations.txt").write_text("".join(
        f"{rule} {' '.join(f'{value:g}' for value in marker)} {name}\n" for rule in sorted(found) for marker, name in found[rule].items()))

    # verdict
    beyond = sorted(set(found) - STOCK)
    for rule in sorted(found):
        print(f"drc_sram_pins: {rule} {len(found[rule])} markers{'' if rule in STOCK else ', beyond stock blocks'}")
    for rule in sorted(own):
        print(f"drc_sram_pins: {rule} {len(own[rule])} markers of the SRAM pins alone, not counted")
    for rule in beyond:
        (x1, y1, x2, y2), name = next(iter(found[rule].items()))
        print(f"FAIL rule/{rule}: {len(found[rule])} markers, the first at ({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) by {name}")
    peak, deck_peak = (resource.getrusage(who).ru_maxrss / 1024 for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN))
    print(f"drc_sram_pins: {time.monotonic() - started:.0f} s, peak memory {peak:.0f} MB here and {deck_peak:.0f} MB in a deck run")
    if beyond:
        print(f"drc_sram_pins: FAIL, {sum(len(found[rule]) for rule in beyond)} markers beyond stock blocks ({', '.join(beyond)}) over {len(windows)} windows")
        return 1
    print(f"drc_sram_pins: PASS, no rule beyond stock blocks over {len(windows)} windows")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"drc_sram_pins: ERROR, {error}")
        sys.exit(2)
