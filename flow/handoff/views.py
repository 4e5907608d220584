# Hand-off views of one level

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HANDOFF = Path("build/handoff")
WORK = HANDOFF / "work"
TILE = Path("build/mce_tile")
TOP = Path("build/mce_top")
MODES = ("func", "shift", "capture")
CORNERS = {"slow": ("0.63", "100.0"), "typical": ("0.70", "25.0"), "fast": ("0.77", "0.0")}
PHYSICAL_CELLS = re.compile(r"^\s*(DECAP\w*|FILLER\w*|TAPCELL\w*)\s+\S+\s*\(", re.M)
TILE_COUNT = 8
BUMP_LAYER = "M9"


def say(text):
    print(f"handoff: {text}", flush=True)


def stop(text):
    say(text)
    print("handoff: FAIL", flush=True)
    sys.exit(1)


def view_name(level, mode, corner):
    """The flow's naming: functional views carry no mode, so that the top reads them by corner alone."""
    return f"{level}_{corner}" if mode == "func" else f"{level}_{mode}_{corner}"


def final_inputs(level):
    """Every file that a level's views are made from, each with the database or file it must not be older than."""
    if level == "tile":
        database = TILE / "6_final.odb"
        inputs = {database: None}
        for suffix in ("v", "gds", "spef", "def"):
            inputs[TILE / f"6_final.{suffix}"] = database
        inputs[TILE / "mce_tile.lef"] = database
        inputs[TILE / "mce_tile_model.v"] = database
        for mode in MODES:
            inputs[TILE / "abstract_sdc" / f"mce_tile_{mode}.sdc"] = None
            for corner in CORNERS:
                inputs[TILE / f"{view_name('mce_tile', mode, corner)}.lib"] = database
        inputs[TILE / "abstract_sdc" / "mce_tile_boundary.sdc"] = None
        return inputs
    database = TOP / "6_final.odb"
    inputs = {database: None}
    for suffix in ("v", "spef", "def"):
        inputs[TOP / f"6_final.{suffix}"] = database
    # The top's stream holds the tile's layout, so it must be newer than the tile's own
    inputs[TOP / "6_final.gds"] = TILE / "6_final.gds"
    return inputs


def check_inputs(level):
    """Fail on a missing, empty or stale input; no flow is started from here."""
    builds = {"tile": "make tile-final tile-abstract", "top": "make top-final"}
    problems = []
    for path, base in final_inputs(level).items():
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
        elif base is not None and base.is_file() and path.stat().st_mtime < base.stat().st_mtime:
            problems.append(f"{path} is older than {base}")

    # The tile's Liberty must come from constraints without driving cells, equal to the committed ones otherwise
    if level == "tile":
        for name in [f"mce_tile_{mode}.sdc" for mode in MODES] + ["mce_tile_boundary.sdc"]:
            written = TILE / "abstract_sdc" / name
            committed = Path("constraints") / name
            if not written.is_file() or not committed.is_file():
                continue
            expected = "".join(line for line in committed.read_text().splitlines(True) if "set_driving_cell" not in line)
            if written.read_text() != expected:
                problems.append(f"{written} differs from {committed} without its driving cells")
    for problem in problems:
        say(problem)
    if problems:
        stop(f"the {level}'s final views are not all there or not current; {builds[level]} builds them "
             f"(make handoff starts no flow)")
    say(f"the {level}'s final database and views are present and current")


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def tile_instances(netlist_text):
    return re.findall(r"^\s*mce_tile\s+\\?(\S+)\s*\(", netlist_text, re.M)


def collect_tile():
    folder = HANDOFF / "mce_tile"
    sources = {
        "mce_tile.gds": TILE / "6_final.gds",
        "mce_tile.lef": TILE / "mce_tile.lef",
        "mce_tile.v": TILE / "6_final.v",
        "mce_tile_sim.v": TILE / "mce_tile_model.v",
        "mce_tile.spef": TILE / "6_final.spef",
    }
    for mode in MODES:
        for corner in CORNERS:
            name = f"{view_name('mce_tile', mode, corner)}.lib"
            sources[name] = TILE / name
        sources[f"mce_tile_{mode}.sdc"] = WORK / f"mce_tile_{mode}.sdc"
    for name, source in sources.items():
        copy(source, folder / name)
    say(f"copied {len(sources)} files into {folder}")
    return folder, sources


def collect_top():
    folder = HANDOFF / "mce_top"
    sources = {
        "mce_top.gds": TOP / "6_final.gds",
        "mce_top.lef": WORK / "mce_top.lef",
    }
    for mode in MODES:
        for corner in CORNERS:
            name = f"{view_name('mce_top', mode, corner)}.lib"
            sources[name] = WORK / name
        sources[f"mce_top_{mode}.sdc"] = WORK / f"mce_top_{mode}.sdc"
    for name, source in sources.items():
        copy(source, folder / name)

    # Join the tile's module to the top's netlist, so that the file holds the whole engine
    top_text = (TOP / "6_final.v").read_text()
    tile_text = (TILE / "6_final.v").read_text()
    if re.search(r"^\s*module\s+mce_tile\b", top_text, re.M):
        stop(f"{TOP / '6_final.v'} already defines mce_tile")
    with open(folder / "mce_top.v", "w") as out:
        out.write(f"// Generated by flow/handoff/views.py from {TOP / '6_final.v'} and {TILE / '6_final.v'}: "
                  "the routed top with the routed tile's module\n")
        out.write(top_text)
        out.write("\n")
        out.write(tile_text)
    sources["mce_top.v"] = TOP / "6_final.v"

    # Name the tile's parasitics for each tile instance (IEEE 1481 *DEFINE), ahead of the first net
    instances = tile_instances(top_text)
    written = False
    with open(TOP / "6_final.spef") as source, open(folder / "mce_top.spef", "w") as out:
        for line in source:
            if not written and line.startswith("*D_NET"):
                out.write("// Added by flow/handoff/views.py: each tile instance takes the parasitics of mce_tile.spef, "
                          "whose *DESIGN is \"mce_tile\"\n")
                for instance in instances:
                    out.write(f"*DEFINE {instance} \"mce_tile\"\n")
                out.write("\n")
                written = True
            out.write(line)
    if not written:
        stop(f"{TOP / '6_final.spef'} has no *D_NET")
    sources["mce_top.spef"] = TOP / "6_final.spef"
    say(f"copied and derived {len(sources)} files into {folder}")
    return folder, sources


class Views:
    """Judges each view and keeps a line of findings for the manifest."""

    def __init__(self, folder):
        self.folder = folder
        self.findings = {}
        self.failures = []

    def fail(self, name, text):
        self.failures.append(f"{name}: {text}")
        say(f"{name}: FAIL, {text}")

    def present(self, name):
        path = self.folder / name
        if not path.is_file():
            self.fail(name, "missing")
            return None
        if path.stat().st_size == 0:
            self.fail(name, "empty")
            return None
        return path

    def note(self, name, text):
        self.findings[name] = text
        say(f"{name}: {text}")

    def gds(self, name, top, tiles):
        path = self.present(name)
        if path is None:
            return
        try:
            import pya
        except ImportError:
            self.fail(name, "no KLayout module in this Python, so the stream cannot be read")
            return
        layout = pya.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            self.fail(name, f"top cells {tops}, expected [{top}]")
            return
        shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
        box = layout.cell(top).dbbox()
        text = f"top cell {top}, {box.width():.3f} x {box.height():.3f} um, {shapes} shapes"
        if tiles:
            tile = layout.cell("mce_tile")
            placed = sum(instance.size() for instance in layout.cell(top).each_inst()
                         if instance.cell.name == "mce_tile")
            tile_shapes = 0 if tile is None else sum(tile.shapes(layer).size() for layer in layout.layer_indexes())
            if placed != tiles or tile is None or tile.child_cells() == 0 or tile_shapes == 0:
                self.fail(name, f"{placed} mce_tile instances (expected {tiles}), tile layout "
                                f"{'missing' if tile is None else 'empty' if tile_shapes == 0 else 'present'}")
                return
            text += f", {placed} mce_tile instances with the tile's layout ({tile_shapes} shapes at its top)"
        self.note(name, text)

    def lef(self, name, macro, signal_edges, supply_layer, top_layer):
        path = self.present(name)
        if path is None:
            return
        text = path.read_text()
        found = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
        if found is None or size is None:
            self.fail(name, f"no MACRO {macro} with a SIZE")
            return
        width, height = float(size.group(1)), float(size.group(2))
        body = found.group(1)
        pins = re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S)
        layer_order = [f"M{index}" for index in range(1, 10)]
        edges = {"west": 0, "east": 0, "south": 0, "north": 0}
        problems = []
        supplies = {}
        for pin, pin_body in pins:
            use = re.search(r"USE (\w+)", pin_body)
            rects = []
            layer = None
            for line in pin_body.splitlines():
                layer_match = re.match(r"\s*LAYER (\S+)", line)
                rect_match = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)
                if layer_match:
                    layer = layer_match.group(1)
                elif rect_match:
                    rects.append((layer, *[float(value) for value in rect_match.groups()]))
            if not rects:
                problems.append(f"pin {pin} has no shape")
                continue
            if use and use.group(1) in ("POWER", "GROUND"):
                supplies[pin] = (use.group(1), sorted({rect[0] for rect in rects}), len(rects))
                continue
            for layer, x_low, y_low, x_high, y_high in rects:
                if layer not in layer_order or layer_order.index(layer) > layer_order.index(top_layer):
                    problems.append(f"pin {pin} on {layer}")
                touching = [edge for edge, hit in (("west", x_low == 0), ("east", abs(x_high - width) < 1e-3),
                                                   ("south", y_low == 0), ("north", abs(y_high - height) < 1e-3)) if hit]
                if not set(touching) & set(signal_edges):
                    problems.append(f"pin {pin} off the {' and '.join(signal_edges)} edge")
                for edge in touching:
                    edges[edge] += 1
        expected_supplies = {"VDD": "POWER", "VSS": "GROUND"}
        for rail, use in expected_supplies.items():
            if rail not in supplies or supplies[rail][0] != use or supplies[rail][1] != [supply_layer]:
                problems.append(f"{rail} is not a {use} pin on {supply_layer} alone "
                                f"({supplies.get(rail, 'absent')})")
        obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
        covered = set(re.findall(r"LAYER (M\d)", obstruction.group(1))) if obstruction else set()
        highest = max(supply_layer, top_layer, key=layer_order.index)
        wanted = set(layer_order[:layer_order.index(highest) + 1])
        if covered != wanted:
            problems.append(f"obstructions on {sorted(covered)}, expected {sorted(wanted)}")
        for problem in problems[:10]:
            self.fail(name, problem)
        if problems:
            return
        signals = len(pins) - len(supplies)
        sides = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
        self.note(name, f"macro {macro} {width} x {height} um, {signals} signal pins ({sides}) up to {top_layer}, "
                        f"VDD and VSS on {supply_layer} ({supplies['VDD'][2]} and {supplies['VSS'][2]} shapes), "
                        f"obstructions {min(covered, key=layer_order.index)} to {max(covered, key=layer_order.index)}")

    def liberty(self, name, cell, corner):
        path = self.present(name)
        if path is None:
            return
        text = path.read_text()
        library = re.search(r"^library \((\S+)\)", text, re.M)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
        temperature = re.search(r"nom_temperature\s*:\s*([\d.]+);", text)
        arcs = {kind: len(re.findall(rf"timing_type : {kind}\b", text)) for kind in ("setup_rising", "hold_rising",
                                                                                     "rising_edge")}
        problems = []
        if library is None or library.group(1) != Path(name).stem:
            problems.append(f"library {library.group(1) if library else 'absent'}, expected {Path(name).stem}")
        if not re.search(rf'^\s*cell \("?{cell}"?\)', text, re.M):
            problems.append(f"no cell {cell}")
        if (voltage and voltage.group(1), temperature and temperature.group(1)) != CORNERS[corner]:
            problems.append(f"nominal {voltage and voltage.group(1)} V {temperature and temperature.group(1)} C, "
                            f"expected the {corner} corner's {CORNERS[corner][0]} V {CORNERS[corner][1]} C")
        if not all(arcs.values()):
            problems.append(f"arcs {arcs}")
        for problem in problems:
            self.fail(name, problem)
        if not problems:
            self.note(name, f"cell {cell} at {voltage.group(1)} V {temperature.group(1)} C, {arcs['setup_rising']} setup, "
                            f"{arcs['hold_rising']} hold and {arcs['rising_edge']} clock-to-output arcs")

    def netlist(self, name, modules, tiles=0, physical=True):
        path = self.present(name)
        if path is None:
            return
        text = path.read_text()
        defined = re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M)
        problems = []
        if sorted(defined) != sorted(modules):
            problems.append(f"modules {defined}, expected {modules}")
        placed = tile_instances(text)
        if len(placed) != tiles:
            problems.append(f"{len(placed)} mce_tile instances, expected {tiles}")
        cells = len(PHYSICAL_CELLS.findall(text))
        if not physical and cells:
            problems.append(f"{cells} physical-only cells (decap, fill, taps)")
        for problem in problems:
            self.fail(name, problem)
        if not problems:
            detail = f", {len(placed)} mce_tile instances" if tiles else ""
            self.note(name, f"modules {', '.join(modules)}{detail}, {cells} physical-only cells")

    def spef(self, name, design, defines=None):
        path = self.present(name)
        if path is None:
            return
        nets = 0
        found_design = None
        found_defines = []
        with open(path) as file:
            for line in file:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    found_design = line.split('"')[1]
                elif line.startswith("*DEFINE "):
                    parts = line.split()
                    found_defines.append((parts[1], parts[2].strip('"')))
        problems = []
        if found_design != design:
            problems.append(f"*DESIGN {found_design}, expected {design}")
        if nets == 0:
            problems.append("no *D_NET")
        if defines is not None and sorted(found_defines) != sorted((instance, "mce_tile") for instance in defines):
            problems.append(f"*DEFINE entries {found_defines}, expected each of {defines} to take mce_tile")
        for problem in problems:
            self.fail(name, problem)
        if not problems:
            detail = f", {len(found_defines)} tile instances defined to take mce_tile.spef" if defines else ""
            self.note(name, f"design {design}, {nets} nets{detail}")

    def sdc(self, name, level, mode):
        path = self.present(name)
        if path is None:
            return
        text = path.read_text()
        problems = []
        if not re.search(r"^create_clock ", text, re.M):
            problems.append("no create_clock")
        for word in ("source ", "/opt/", "at_mean_arrival"):
            if word in text:
                problems.append(f"holds '{word.strip()}', so it is not self-contained")
        slacks = {}
        for kind in ("committed", "handoff"):
            slack_file = WORK / f"{level}_{mode}.{kind}"
            slacks[kind] = slack_file.read_text().strip() if slack_file.is_file() else None
        if slacks["committed"] is None or slacks["committed"] != slacks["handoff"]:
            problems.append(f"read back it gives '{slacks['handoff']}', the committed constraints "
                            f"'{slacks['committed']}'")
        for problem in problems:
            self.fail(name, problem)
        if not problems:
            self.note(name, f"flat, read back on the final database with the committed constraints' slack "
                            f"({slacks['handoff']} ps)")


def commit():
    """The commit that the views were built from, and whether the files that build them differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True,
                              cwd=ROOT).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow", "Makefile"],
                                 capture_output=True, text=True, check=True, cwd=ROOT).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git)"
    changed = [line[3:] for line in changed if line.strip()]
    if not changed:
        return f"{head}, clean"
    listed = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    return f"{head}, with uncommitted changes in {listed}"


def manifest(folder, views, sources, level):
    database = (TILE if level == "mce_tile" else TOP) / "6_final.odb"
    lines = [f"# Hand-off views of {level}, written by flow/handoff/views.py",
             f"# commit {commit()}",
             f"# final database {database}, sha256 {hashlib.sha256(database.read_bytes()).hexdigest()[:16]}",
             "# file  bytes  sha256  source  findings"]
    for name in sorted(views.findings):
        path = folder / name
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        lines.append(f"{name}  {path.stat().st_size}  {digest}  {sources.get(name, '-')}  {views.findings[name]}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    say(f"wrote {folder / 'MANIFEST.txt'}")


def validate(level, folder, sources):
    views = Views(folder)
    cell = f"mce_{level}"
    if level == "tile":
        views.gds("mce_tile.gds", "mce_tile", 0)
        views.lef("mce_tile.lef", "mce_tile", ["west"], "M6", "M6")
        views.netlist("mce_tile.v", ["mce_tile"])
        views.netlist("mce_tile_sim.v", ["mce_tile"], physical=False)
        views.spef("mce_tile.spef", "mce_tile")
    else:
        netlist = folder / "mce_top.v"
        instances = tile_instances(netlist.read_text()) if netlist.is_file() else []
        views.gds("mce_top.gds", "mce_top", TILE_COUNT)
        views.lef("mce_top.lef", "mce_top", ["south", "north"], BUMP_LAYER, "M7")
        views.netlist("mce_top.v", ["mce_top", "mce_tile"], tiles=TILE_COUNT)
        views.spef("mce_top.spef", "mce_top", defines=instances)
    for mode in MODES:
        for corner in CORNERS:
            views.liberty(f"{view_name(cell, mode, corner)}.lib", cell, corner)
        views.sdc(f"{cell}_{mode}.sdc", cell, mode)

    # Nothing else may stand in the folder
    expected = set(views.findings) | {failure.split(":")[0] for failure in views.failures} | {"MANIFEST.txt"}
    for path in sorted(folder.iterdir()):
        if path.name not in expected:
            views.fail(path.name, "not a view of this level")
    if views.failures:
        stop(f"{len(views.failures)} problems in {folder}")
    manifest(folder, views, sources, cell)
    say(f"{len(views.findings)} views of {cell} in {folder}: PASS")


def main():
    global WORK
    parser = argparse.ArgumentParser(description="Check the inputs of a level's hand-off views, or collect and "
                                                 "validate the views.")
    parser.add_argument("step", choices=["inputs", "collect"])
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--work", default=str(WORK), help="the folder where the sessions wrote their files")
    args = parser.parse_args()
    WORK = Path(args.work)
    if args.step == "inputs":
        check_inputs(args.level)
        return
    folder, sources = collect_tile() if args.level == "tile" else collect_top()
    validate(args.level, folder, sources)


if __name__ == "__main__":
    main()
