import os
import re
import sys
import time
import tkinter

import pya

# the platform flow's own stream scripts, imported without leaving bytecode in the installed tree
sys.dont_write_bytecode = True
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds
from generate_klayout_tech import generate_klayout_tech

# settings
setup = tkinter.Tcl()
setup.eval("source {%s}" % os.environ["FLOW_SETUP"])


def setting(name):
    return list(setup.splitlist(setup.eval("set " + name)))


design = setting("design")[0]
build = setting("build")[0]
platform_dir = setting("platform_dir")[0]
lef_files = setting("tech_lef") + setting("cell_lef") + setting("macro_lefs")
in_def = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "final.def")
out_gds = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "final.gds")
allow_empty = "fake.*"

# cell and macro layouts
# a cell library's layout carries its LEF's name without the _1x scale tag
gds_files = []
for lef in setting("cell_lef"):
    name = os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds")
    gds_files.append(os.path.join(platform_dir, "gds", name))
for macro in setting("macros"):
    path = os.path.join(platform_dir, "gds", macro + ".gds")
    if os.path.exists(path):
        gds_files.append(path)
    elif not re.match(allow_empty, macro):
        sys.exit("[ERROR] macro %s has no layout at %s" % (macro, path))
for path in [in_def] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit("[ERROR] missing input " + path)

# wire ends with their own extension
# the DEF reader takes only the first and last extension of a path of more than two points, and folds a short end
# segment into the segment before it, which drops the half-width extension past the inner point. Such an end
# segment is written as a path of its own, as the database holds it
routing_layers = set()
via_layers = {}
for lef in setting("tech_lef"):
    with open(lef) as stream:
        tech = stream.read()
    routing_layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s+TYPE\s+ROUTING\b", tech, re.M))
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\b", tech, re.M | re.S):
        via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)

with open(in_def) as stream:
    text = stream.read()
for line in re.search(r"^VIAS .*?^END VIAS", text, re.S | re.M).group(0).splitlines()[1:-1]:
    words = line.split()
    via_layers[words[1]] = words
via_layers = {name: [layer for layer in dict.fromkeys(words) if layer in routing_layers]
              for name, words in via_layers.items()}


def split_extended_ends(net):
    tokens = re.findall(r"\([^()]*\)|[^\s()]+", net)
    output = []
    layer = None
    path = []
    x = y = None
    for index, token in enumerate(tokens):
        values = token[1:-1].split() if token.startswith("(") else []
        if layer is None or not values or not re.fullmatch(r"-?\d+|\*", values[0]):
            if token in via_layers and layer in via_layers[token]:
                layer = [other for other in via_layers[token] if other != layer][0]
                path = path[-1:]
            elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                path = []
            elif token in ("+", ";"):
                layer = None
            output.append(token)
            continue
        x = x if values[0] == "*" else values[0]
        y = y if values[1] == "*" else values[1]
        last = index + 1 == len(tokens) or not tokens[index + 1].startswith("(")
        if len(values) > 2 and last and len(path) > 1:
            output.append("NEW %s ( %s %s )" % (layer, path[-1][0], path[-1][1]))
            path = path[-1:]
        output.append(token)
        path.append((x, y))
        if len(path) == 2 and not last and re.fullmatch(r"\(\s*\S+\s+\S+\s+\S+\s*\)", output[-2]):
            output.append("NEW %s ( %s %s )" % (layer, x, y))
            path = path[-1:]
    return " ".join(output)


stream_def = os.path.join(os.path.dirname(out_gds), os.path.basename(in_def).replace(".def", ".stream.def"))
nets = re.search(r"^NETS .*?^END NETS", text, re.S | re.M)
statements = re.split(r"(?m)^(?=\s*- )", nets.group(0))
split = 0
for index, statement in enumerate(statements):
    if re.search(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s+-?\d+\s*\)", statement):
        rewritten = split_extended_ends(statement)
        if rewritten.count(" NEW ") > statement.count(" NEW "):
            statements[index] = rewritten + "\n"
            split += rewritten.count(" NEW ") - statement.count(" NEW ")
with open(stream_def, "w") as stream:
    stream.write(text[:nets.start()] + "".join(statements) + text[nets.end():])
print("[INFO] %d wire ends with their own extension written as separate paths" % split)

# klayout technology
# the .lyt names its LEF files relative to the folder of the DEF it reads, so it is written for this DEF on every run
tech_template = os.path.join(platform_dir, "KLayout", "asap7.lyt")
tech_file = os.path.join(os.path.dirname(out_gds), "klayout.lyt")
generate_klayout_tech(tech_template, tech_file, lef_files, os.path.dirname(os.path.abspath(stream_def)), [], True)

# merge
# the fakeram and fakeregfile abstracts have no layout in the kit, so their cells stay empty
start = time.time()
partial = re.sub(r"\.gds$", "", out_gds) + ".partial.gds"
errors = merge_gds(pya, tech_file, "", stream_def, design, " ".join(gds_files), "", partial, allow_empty)

# stream checks
# a via that the reader can't resolve, such as a LEF via when a LEF is not found, is dropped with a warning only
layout = pya.Layout()
layout.read(partial)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print("[ERROR] top cells are %s, not %s" % (tops, design))
    errors += 1

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(allow_empty, cell.name)]
if empty:
    print("[ERROR] %d cells have no layout: %s" % (len(empty), " ".join(empty[:10])))
    errors += 1

cut_layers = {}
for name, number, datatype in re.findall(r"'(V[1-9]) : (\d+)/(\d+)'", open(tech_template).read()):
    index = layout.find_layer(int(number), int(datatype))
    if index is not None:
        cut_layers[name] = index

components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
used_vias = set()
for section in re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", text, re.S | re.M):
    used_vias.update(re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)", section))
used_vias -= {"NEW", "RECT", "VIRTUAL", "MASK"}
del text

missing_vias = []
for via in sorted(used_vias):
    cell = layout.cell("VIA_" + via)
    if cell is None or not any(not cell.shapes(index).is_empty() for index in cut_layers.values()):
        missing_vias.append(via)
if missing_vias:
    print("[ERROR] %d of %d vias in the DEF have no cuts in the stream: %s"
          % (len(missing_vias), len(used_vias), " ".join(missing_vias[:10])))
    errors += 1

top = layout.cell(design)
instances = 0
for instance in top.each_inst() if top else []:
    if not instance.cell.name.startswith("VIA_"):
        instances += instance.size()
if instances != components:
    print("[ERROR] the stream places %d cells, the DEF %d" % (instances, components))
    errors += 1

cuts = {}
for name, index in sorted(cut_layers.items()):
    cuts[name] = pya.Region(top.begin_shapes_rec(index)).count() if top else 0
if sum(cuts.values()) == 0:
    print("[ERROR] the stream has no vias")
    errors += 1

# summary
cells = sum(1 for cell in layout.each_cell() if cell.name != design and not cell.name.startswith("VIA_"))
print("[INFO] %s: %d instances of %d cells, %d via types, cuts %s" % (out_gds, instances, cells, len(used_vias),
      " ".join("%s %d" % item for item in cuts.items())))
print("[INFO] stream and checks took %.1f s, %.1f MB" % (time.time() - start, os.path.getsize(partial) / 1e6))
if errors:
    os.remove(partial)
    sys.exit("[ERROR] %d errors, %s not written" % (errors, out_gds))
os.replace(partial, out_gds)
